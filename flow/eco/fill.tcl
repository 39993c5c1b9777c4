source [file join $::env(FLOW_COMMON) .. lane open_backend.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set stem $::env(STAGE_OUT)

# every row stays filled, since the gate took exactly the place of its fillers
check_placement -verbose

# checks of the routed layout before fill
set antennas [check_antennas -report_file $stem.antenna.rpt]
detailed_route -check_only -output_drc $stem.drc.rpt
set violations 0
if {[file exists $stem.drc.rpt]} {
    set drc [open $stem.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
    close $drc
}

# metal fill over the whole die again, with the settings of release 1.0
source [file join $::env(FLOW_COMMON) metal_fill.tcl]

set summary [open $stem.summary.rpt w]
puts $summary "antenna_violations $antennas"
puts $summary "router_violations $violations"
puts $summary "fill_shapes $fill_count"
close $summary
if {$antennas > 0 || $violations > 0} {
    error "$antennas antenna and $violations router violations after the ECO"
}
source [file join $::env(FLOW_COMMON) save_stage.tcl]
