source [file join $::env(FLOW_COMMON) read_kit.tcl]
read_db $::env(STAGE_IN)
read_sdc $::env(STAGE_SDC)
foreach port $::env(FREE_PORTS) {
    unset_case_analysis [get_ports $port]
}
if {$::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# the global routes again, as the route stage made them, for the estimate on the routes
if {$::env(PARASITICS) eq "global_routing"} {
    global_route
}

set out [open $::env(STAGE_OUT) w]
puts $out "stage\tvalues\tparasitics\tworst_setup_ns\tpath_slack_ns\tlong_net_load_ff"

# one line of slack: $name is the label, $rc_files the wire values sourced before the estimate, or a SPEF
proc time_once {name rc_files by_layer spef} {
    if {$spef ne ""} {
        read_spef $spef
        set kind [file tail $spef]
    } else {
        foreach file $rc_files {
            source $file
        }
        if {$by_layer} {
            set_wire_rc -signal -layer Metal3
            set_wire_rc -clock -layer Metal4
        }
        estimate_parasitics -$::env(PARASITICS)
        set kind $::env(PARASITICS)
    }
    set ends [find_timing_paths -from [get_cells $::env(PATH_FROM)] -to [get_cells $::env(PATH_TO)] -path_delay max]
    if {[llength $ends] == 0} {
        error "no path from $::env(PATH_FROM) to $::env(PATH_TO)"
    }
    set path_slack [get_property [lindex $ends 0] slack]

    # wire and pin load of the path's two long nets
    set loads {}
    foreach pin $::env(PATH_DRIVERS) {
        if {[llength [get_pins -quiet $pin]] == 0} {
            lappend loads "$pin=absent"
            continue
        }
        set net [get_nets -of_objects [get_pins $pin]]
        with_output_to_variable text {
            report_net -digits 4 $net
        }
        set total "-"
        regexp {Total capacitance:\s+([0-9.]+)} $text -> total
        if {$total eq "-"} {
            error "no capacitance of [get_full_name $net] in report_net"
        }
        lappend loads "$pin=[format %.1f [expr {$total * 1e3}]]"
    }

    with_output_to_variable text {
        report_checks -from [get_cells $::env(PATH_FROM)] -to [get_cells $::env(PATH_TO)] -path_delay max \
            -fields {capacitance slew} -digits 3
    }
    puts $::report "== $name, $kind\n$text"
    puts $::out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $::env(RATE_STAGE) $name $kind [sta::worst_slack -max] $path_slack [join $loads " "]]
}

set report [open [file rootname $::env(STAGE_OUT)].paths.rpt w]
# each run is NAME=FILES=LAYERS: a SPEF, or wire value files with the flow's -layer lines (1) or without (0)
foreach run $::env(RATE_RUNS) {
    lassign [split $run =] name files by_layer
    if {[string match *.spef $files]} {
        time_once $name {} 0 $files
    } else {
        time_once $name [split $files ,] $by_layer ""
    }
}
close $report
close $out
