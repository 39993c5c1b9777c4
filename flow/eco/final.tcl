source [file join $::env(FLOW_COMMON) .. lane open_backend.tcl]
read_modes
set stem $::env(STAGE_OUT)

# the database and netlist go first, since extraction drops the router's patches
write_db $stem.odb
write_verilog -remove_cells $::env(FILL_CELLS) $stem.v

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
