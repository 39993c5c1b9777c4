source [file join $::env(FLOW_COMMON) read_kit.tcl]
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the pad driven from a port, and the net on its core-side pin
proc port_pad {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match $::env(PAD_CELLS) [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
            return [$inst findITerm $pin]
        }
    }
    error "no pad cell on port $port"
}

proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set enable_pin [port_pad $::env(ECO_PORT) $::env(ECO_ENABLE_PIN)]
lassign [center $enable_pin] target_x target_y

# select input at its pad's own output, ahead of the hold delay cells on that input
set select_net [[port_pad $::env(ECO_SELECT_PORT) p2c] getNet]

# test input from the net of its buffer tree nearest the enable pin
set test_net NULL
set test_distance -1
set nets [list [[port_pad $::env(ECO_TEST_PORT) p2c] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [center $iterm] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$test_distance < 0 || $distance < $test_distance} {
            set test_net $net
            set test_distance $distance
        }
        set inst [$iterm getInst]
        if {[string match $::env(ECO_TREE_BUFFERS) [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# fillers in runs along each row
set gate_master [$db findMaster $::env(ECO_GATE_MASTER)]
set gate_width [$gate_master getWidth]
set fillers {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        set box [$inst getBBox]
        lappend fillers [list [$box yMin] [$box xMin] [$box xMax] $inst]
    }
}
set fillers [lsort -integer -index 1 $fillers]
set fillers [lsort -integer -index 0 $fillers]

# the gate in place of a run of fillers exactly its width, nearest the enable pin
set best {}
set best_distance -1
set count [llength $fillers]
for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $fillers $first] row x_start
    set x_end $x_start
    set width 0
    for {set last $first} {$last < $count && $width < $gate_width} {incr last} {
        lassign [lindex $fillers $last] next_row next_start next_end
        if {$next_row != $row || $next_start != $x_end} {
            break
        }
        set x_end $next_end
        set width [expr {$x_end - $x_start}]
    }
    if {$width == $gate_width} {
        set distance [expr {abs($x_start + $gate_width / 2 - $target_x) + abs($row - $target_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [lrange $fillers $first [expr {$last - 1}]]
            set best_distance $distance
        }
    }
}
if {$best eq {}} {
    error "no run of fillers $gate_width units wide"
}
lassign [lindex $best 0] row x_start
set orient [[lindex $best 0 3] getOrient]
set removed {}
foreach filler $best {
    set inst [lindex $filler 3]
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}

set gate [odb::dbInst_create $block $gate_master $::env(ECO_GATE_NAME)]
$gate setOrient $orient
$gate setLocation $x_start $row
$gate setPlacementStatus PLACED

# enable net
set enable_net [odb::dbNet_create $block $::env(ECO_ENABLE_NET)]
$enable_net setSigType SIGNAL
[$gate findITerm $::env(ECO_GATE_OUTPUT)] connect $enable_net
$enable_pin connect $enable_net
[$gate findITerm $::env(ECO_GATE_TEST_PIN)] connect $test_net
[$gate findITerm $::env(ECO_GATE_SELECT_PIN)] connect $select_net
global_connect

# nets that gained a pin are routed again
foreach net [list $select_net $test_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
check_placement -verbose

set report [open $::env(STAGE_OUT).rpt w]
puts $report "gate $::env(ECO_GATE_NAME) $::env(ECO_GATE_MASTER) at [expr {$x_start / double($dbu)}] [expr {$row / double($dbu)}] $orient, [expr {$best_distance / double($dbu)}] um from $::env(ECO_ENABLE_PIN)"
foreach filler $removed {
    puts $report "removed $filler"
}
puts $report "net $::env(ECO_ENABLE_NET) [$gate getName]/$::env(ECO_GATE_OUTPUT) -> [[$enable_pin getInst] getName]/$::env(ECO_ENABLE_PIN)"
puts $report "net [$test_net getName] -> $::env(ECO_GATE_TEST_PIN), [expr {$test_distance / double($dbu)}] um from the enable pin"
puts $report "net [$select_net getName] -> $::env(ECO_GATE_SELECT_PIN)"
close $report

source [file join $::env(FLOW_COMMON) save_stage.tcl]
