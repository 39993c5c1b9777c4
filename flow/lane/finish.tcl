set ::clock_tree_built 1
source [file join [file dirname [info script]] open_backend.tcl]
read_modes

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set stem $::env(STAGE_OUT)

# antennas left by the router
set antennas [check_antennas -report_file $stem.antenna_before.rpt]
if {$antennas > 0} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $stem.drc_antenna.rpt -verbose 0
}

# fill, with no decap, which breaks Metal1 spacing in this kit
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# checks of the final layout
set antennas [check_antennas -report_file $stem.antenna.rpt]
detailed_route -check_only -output_drc $stem.drc.rpt
set violations 0
if {[file exists $stem.drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read [set drc [open $stem.drc.rpt]]]]]
    close $drc
}

# metal fill in the database, so that the DEF carries it and the extraction below sees it
source [file join $::env(FLOW_COMMON) metal_fill.tcl]

# the database and DEF go first, since extraction drops the router's patches
source [file join $::env(FLOW_COMMON) save_stage.tcl]
write_verilog -remove_cells $::env(FILL_CELLS) $stem.v

# parasitics with one rule set, which serves every corner, and the cut resistances that sign-off's extraction
# uses where RCX_CUT_RESISTANCE gives them
set kept {}
if {[info exists ::env(RCX_CUT_RESISTANCE)]} {
    foreach {name ohms} $::env(RCX_CUT_RESISTANCE) {
        set layer [[ord::get_db_tech] findLayer $name]
        lappend kept $layer [$layer getResistance]
        $layer setResistance $ohms
    }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
foreach {layer ohms} $kept {
    $layer setResistance $ohms
}
read_spef $stem.spef
write_reports $stem
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt
report_design_area > $stem.area.rpt

# cells for the clock and hold-buffer report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [open $stem.cells.tsv w]
puts $cells "instance\tmaster\tarea_um2\tkind"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
    puts $cells "[$inst getName]\t[$master getName]\t[format %.3f $area]\t$kind"
}
close $cells

set summary [open $stem.summary.rpt a]
puts $summary "antenna_violations $antennas"
puts $summary "router_violations $violations"
puts $summary "fill_shapes $fill_count"
close $summary
