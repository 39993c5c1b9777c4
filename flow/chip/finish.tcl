source [file join [file dirname [info script]] .. lane open_backend.tcl]
read_modes

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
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
    set drc [open $stem.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
    close $drc
}

# metal fill in the database, so that the DEF carries it and the extraction below sees it
source [file join $::env(FLOW_COMMON) metal_fill.tcl]

# the database and DEF go first, since extraction drops the router's patches
source [file join $::env(FLOW_COMMON) save_stage.tcl]
write_verilog -remove_cells $::env(FILL_CELLS) $stem.v

# the platform's one rule set serves every corner
# parasitics without the bond pad nets
# the extraction gives each net from a pad to its bond pad, which abut and have no wire, about 1.5 pF at the pad
# pin, where sign-off's extraction gives none, so those nets are left out of the file that timing reads
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
set spef [open $stem.spef]
set nets [split [string map [list "\n*D_NET " "\x01*D_NET "] [read $spef]] "\x01"]
close $spef
set spef [open $stem.spef w]
puts -nonewline $spef [join [lsearch -all -inline -not $nets "*\\*D $::env(BOND_PAD)\n*"] "\n"]
close $spef
read_spef $stem.spef
write_reports $stem
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt
report_design_area > $stem.area.rpt

# cells for the hold-buffer share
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
