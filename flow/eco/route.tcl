source [file join $::env(FLOW_COMMON) .. lane open_backend.tcl]
read_modes
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# metal fill comes off until the nets are routed, and goes back in the fill stage
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# the nets that the earlier stages left without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
set report [open $::env(STAGE_OUT).rpt w]
puts $report "unrouted [llength $unrouted]: [lsort $unrouted]"
close $report
if {[llength $unrouted] != $::env(ECO_NETS)} {
    error "[llength $unrouted] nets to route, $::env(ECO_NETS) expected: $unrouted"
}

# only nets without wires are routed, so every other net keeps its wiring
global_route -verbose
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(STAGE_OUT).antenna.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations on the routed nets"
}

estimate_parasitics -global_routing
write_reports $::env(STAGE_OUT)
source [file join $::env(FLOW_COMMON) save_stage.tcl]
