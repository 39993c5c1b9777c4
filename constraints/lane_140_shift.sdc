# lane, shift mode, 140 MHz grade (release 2.0): scan shift stays at 25 MHz
set shift_period 40.0
set shift_setup_uncertainty 1.2

# scan clock on the core_clk pin
create_clock -name core_clk -period $shift_period [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup $shift_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode holds the test controls high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# chip-level drivers and loads
# an output drives a register input and about 100 um of wire in the chip's column, taken as 20 fF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# the chip's share of each scan path is the same as in functional mode, 30% of the period at inputs (12 ns) and
# 40% at outputs (16 ns)
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# scan_in and scan_out
set_input_delay {*}$outside -max [expr {0.30 * $shift_period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs
