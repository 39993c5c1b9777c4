source [file join $::env(FLOW_COMMON) open_stage.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS)
# wire values of the estimates from two layers' values, unless the wire file gives its own
if {[llength $::env(WIRE_LAYERS)] == 2} {
    set_wire_rc -signal -layer [lindex $::env(WIRE_LAYERS) 0]
    set_wire_rc -clock -layer [lindex $::env(WIRE_LAYERS) 1]
}

# no incremental global placement after stitching: the scan nets would pull registers off their pads, as
# they did spi_miso by 700 um, and the chains' few latches stand beside their flops already
# clock muxes at their pads
# a functional clock's mux stands at the core edge nearest its pad, so that its tree starts there rather than
# where the registers drew it; placed among the egress registers, the if_clk mux made the tree run back north
# and took insertion from 1.6 to 2.1 ns
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach name $::env(PAD_CLOCK_MUXES) {
    set mux [$block findInst $name]
    set net [[$mux findITerm A0] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match sg13g2_IOPad* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq ""} {
        error "no pad drives $name"
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    puts "$name placed at the core edge by [$driver getName]"
}

# the tables' pins allow only 0.06 pF and 0.6 ns, which legalizing can push a driver past, so slew and load are
# repaired with a margin
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
# logic keeps its form, as in the lane
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# reports in functional mode, with scan_en held again
read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement
set reports $::env(STAGE_OUT)
report_checks -path_delay max -group_path_count 3 -format end -digits 3 > $reports.setup.rpt
report_checks -path_delay max -group_path_count 1 -digits 3 >> $reports.setup.rpt
report_worst_slack -max -digits 3 >> $reports.setup.rpt
report_tns -digits 3 >> $reports.setup.rpt
report_design_area > $reports.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt

write_verilog $::env(STAGE_OUT).v
source [file join $::env(FLOW_COMMON) save_stage.tcl]
