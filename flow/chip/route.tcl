source [file join [file dirname [info script]] .. lane open_backend.tcl]
read_modes

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# wire values of the estimates from two layers' values, unless the wire file gives its own
if {[llength $::env(WIRE_LAYERS)] == 2} {
    set_wire_rc -signal -layer [lindex $::env(WIRE_LAYERS) 0]
    set_wire_rc -clock -layer [lindex $::env(WIRE_LAYERS) 1]
}
set_dont_use $::env(BACKEND_DONT_USE)

# diodes at the lanes
# the lane is an abstract here, so a long chip wire into a lane pin is not held to the gate area behind it, and a
# chip gate driven from a lane pin sees no diode of the lane's. A diode goes beside every lane input pin and beside
# every gate that a lane output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LANE_MASTER)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            set guarded [list $iterm]
        } else {
            set guarded {}
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    lappend guarded $sink
                }
            }
        }
        foreach pin $guarded {
            set box [$pin getBBox]
            set name "lane_diode_[incr diodes]"
            set cell [odb::dbInst_create $block $diode $name]
            $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
        }
    }
}
puts "$diodes diodes beside the lanes' pins and the gates that they drive"
global_connect
detailed_placement
check_placement -verbose

# global route
# the full capacity of every layer is offered, since the band under the resume table overflows Metal3 and Metal5
# with any held back
set congestion $::env(GLOBAL_OUT).congestion.rpt
file delete $congestion
global_route -verbose -congestion_report_file $congestion

# repair on the routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion

# judge the global route
# the router goes on past an overflow that the rows' free tracks could take, and reports each such gcell edge
estimate_parasitics -global_routing
write_reports $::env(GLOBAL_OUT)
write_db $::env(GLOBAL_OUT).odb
write_def $::env(GLOBAL_OUT).def
set overflow 0
if {[file exists $congestion]} {
    set report [open $congestion]
    set overflow [llength [regexp -all -inline -line {^violation type} [read $report]]]
    close $report
}
set summary [open $::env(GLOBAL_OUT).summary.rpt a]
puts $summary "overflow_edges $overflow"
close $summary
set setup_wns [sta::worst_slack -max]
if {$overflow > 0} {
    error "$overflow gcell edges overflow at global route"
}
if {$setup_wns < $::env(ROUTE_SETUP_FLOOR)} {
    error "setup slack [format %.3f $setup_wns] ns at global route is below $::env(ROUTE_SETUP_FLOOR) ns"
}

# antennas on the global routes
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $::env(GLOBAL_OUT).antenna.rpt

# detailed route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

# parasitics without the bond pad nets
# the extraction gives each net from a pad to its bond pad, which abut and have no wire, about 1.5 pF at the pad
# pin, where sign-off's extraction gives none, so those nets are left out of the file that timing reads
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef
set spef [open $::env(STAGE_OUT).spef]
set nets [split [string map [list "\n*D_NET " "\x01*D_NET "] [read $spef]] "\x01"]
close $spef
set spef [open $::env(STAGE_OUT).spef w]
puts -nonewline $spef [join [lsearch -all -inline -not $nets "*\\*D $::env(BOND_PAD)\n*"] "\n"]
close $spef
read_spef $::env(STAGE_OUT).spef
write_reports $::env(STAGE_OUT)

source [file join $::env(FLOW_COMMON) save_stage.tcl]
