source [file join $::env(FLOW_COMMON) open_stage.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cuts {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set cut_above [dict create Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2]

# routed length by layer and vias by cut layer of every wired net
# A wire shape runs half its width past each end, so its length is the long side less the short one.
set out [open $::env(STAGE_OUT) w]
puts $out [join [concat net class driver [lmap layer $metals {set layer}] [lmap cut $cuts {set cut}]] "\t"]
set shape [odb::dbShape]
set nets 0
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind ne "SIGNAL" && $kind ne "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set length [dict create]
    set vias [dict create]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set bottom [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$shape getVia] getBottomLayer] getName]}]
            dict incr vias [dict get $cut_above $bottom]
        } else {
            set dx [$shape getDX]
            set dy [$shape getDY]
            set layer [[$shape getTechLayer] getName]
            set previous [expr {[dict exists $length $layer] ? [dict get $length $layer] : 0}]
            dict set length $layer [expr {$previous + abs($dx - $dy)}]
        }
    }
    set driver "-"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set row [list [$net getName] [string tolower $kind] $driver]
    foreach layer $metals {
        lappend row [format %.3f [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0) / $dbu}]]
    }
    foreach cut $cuts {
        lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
    }
    puts $out [join $row "\t"]
    incr nets
}
close $out
puts "$nets routed nets"

# the flow's estimates of the same nets, with each set of wire values: NAME=FILES=LAYERS as in rc_timing.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
proc estimate {kind} {
    foreach run $::env(RATE_RUNS) {
        lassign [split $run =] name files by_layer
        foreach file [split $files ,] {
            source $file
        }
        if {$by_layer} {
            set_wire_rc -signal -layer Metal3
            set_wire_rc -clock -layer Metal4
        }
        estimate_parasitics -$kind -spef_file $::env(ESTIMATE_STEM)_${name}_$kind.spef
    }
}
estimate placement
global_route
estimate global_routing
