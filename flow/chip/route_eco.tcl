source [file join [file dirname [info script]] .. lane open_backend.tcl]
read_modes

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set stem $::env(STAGE_OUT)

# routed parasitics as sign-off extracts them: its rules and via resistances, then its scale for each corner
proc extract_as_signoff {spef} {
    set tech [ord::get_db_tech]
    set kept {}
    foreach {name ohms} $::env(ECO_CUT_RESISTANCE) {
        set layer [$tech findLayer $name]
        lappend kept $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $spef.raw
    foreach {layer ohms} $kept {
        $layer setResistance $ohms
    }

    # pad to bond pad nets have no wire, and sign-off gives them none
    set file [open $spef.raw]
    set nets [split [string map [list "\n*D_NET " "\x01*D_NET "] [read $file]] "\x01"]
    close $file
    set text [join [lsearch -all -inline -not $nets "*\\*D $::env(BOND_PAD)\n*"] "\n"]
    foreach {corner scale} $::env(ECO_SPEF_SCALES) {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "no capacitance unit of 1 PF in $spef.raw"
        }
        set file [open $spef.$corner w]
        puts -nonewline $file $scaled
        close $file
        foreach scene [list $corner ${corner}_shift] {
            read_spef -corner $scene $spef.$corner
        }
    }
}

proc long_driver {pin} {
    global block dbu
    if {[get_property $pin direction] ne "output" || [catch {get_property $pin instance} sta_inst]} {
        return {}
    }
    set inst [$block findInst [get_full_name $sta_inst]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
        return {}
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return {}
    }
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    if {$length < $::env(ECO_LONG_NET)} {
        return {}
    }
    list $inst $net $length
}

# the next stronger cell of the same function, or none
proc stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> function drive]} {
        return NULL
    }
    set best NULL
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^[string map {. \\.} $function]_(\[0-9\]+)\$" [$candidate getName] -> other]
                    && $other > $drive && ($best eq "NULL" || $other < $best_drive)
                    && [lsearch -exact $::env(BACKEND_DONT_USE) [$candidate getName]] < 0} {
                set best $candidate
                set best_drive $other
            }
        }
    }
    return $best
}

proc slack_summary {label} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set line [format "%s: setup %.3f ns (%d endpoints below %.3f ns), hold %.3f ns" $label $setup \
        [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $::env(ECO_SETUP_TARGET)]] $::env(ECO_SETUP_TARGET) $hold]
    puts $line
    return $line
}

extract_as_signoff $stem.before.spef
set before [slack_summary "before"]
set hold_before [sta::worst_slack -min]

# drivers of long nets on the late paths, one size up a round
set changes {}
set changed {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set sized 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $::env(ECO_SETUP_TARGET)] {
        foreach point [get_property $path points] {
            set driver [long_driver [get_property $point pin]]
            if {$driver eq {}} {
                continue
            }
            lassign $driver inst net length
            if {[dict exists $changed [$inst getName]] && [dict get $changed [$inst getName]] == $round} {
                continue
            }
            set master [$inst getMaster]
            set next [stronger $master]
            if {$next eq "NULL"} {
                continue
            }
            replace_cell [$inst getName] [$next getName]
            dict set changed [$inst getName] $round
            lappend changes [list $round [$inst getName] [$master getName] [$next getName] [$net getName] $length]
            incr sized
        }
    }
    puts "round $round: $sized drivers sized up"
    if {$sized == 0} {
        break
    }
}
set after_sizing [slack_summary "after sizing, before routing"]
if {[sta::worst_slack -min] < min(0.0, $hold_before)} {
    error "sizing left hold at [format %.3f [sta::worst_slack -min]] ns"
}

# resized cells find legal sites, every other cell stays
set moved {}
if {[llength $changes] > 0} {
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    set places {}
    foreach name [dict keys $changed] {
        dict set places $name [[$block findInst $name] getLocation]
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach name [dict keys $changed] {
        if {[[$block findInst $name] getLocation] ne [dict get $places $name]} {
            lappend moved $name
        }
    }
    check_placement -verbose
}

# the nets on every resized cell lose their wires and are routed again, alone
set rerouted {}
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[lsearch -exact $rerouted [$net getName]] < 0} {
            lappend rerouted [$net getName]
        }
    }
}
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[llength $rerouted] > 0} {
    global_route -verbose
    detailed_route -output_drc $stem.drc.rpt -verbose 1
}
set unrouted {}
foreach name $rerouted {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] nets left without wires: $unrouted"
}

extract_as_signoff $stem.after.spef
set after [slack_summary "after routing"]

set report [open $stem.rpt w]
puts $report $before
puts $report $after_sizing
puts $report $after
puts $report "sized [llength $changes], moved by legalization [llength $moved], nets routed again [llength $rerouted]"
puts $report "round\tinstance\tfrom\tto\tnet\trouted_um"
foreach change $changes {
    lassign $change round name from to net length
    puts $report [format "%d\t%s\t%s\t%s\t%s\t%.1f" $round $name $from $to $net $length]
}
puts $report "moved: [lsort $moved]"
puts $report "nets routed again: [lsort $rerouted]"
close $report
file delete {*}[glob -nocomplain $stem.before.spef.* $stem.after.spef.*]

write_reports $stem
source [file join $::env(FLOW_COMMON) save_stage.tcl]
