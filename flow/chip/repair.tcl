source [file join $::env(FLOW_COMMON) open_stage.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# the chains' latches join the placement
global_placement -incremental -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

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
