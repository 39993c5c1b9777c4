# lane, func mode, 140 MHz grade (release 2.0)
# the period and setup uncertainty are set once here; every budget and bound below is written from them
set core_period 7.142
set core_setup_uncertainty 0.215

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode holds the test controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# chip-level drivers and loads
# an output drives a register input and about 100 um of wire in the chip's column, taken as 20 fF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# the chip launches every lane input from a register in its west or east column, so an input gets 30% of the
# period (2.143 ns) for clock-to-output, the column wire and the skew between the levels
set input_max [expr {0.30 * $core_period}]

# lin_ and rs_ on the west edge
set west_inputs [get_ports {lin_data[*] lin_valid lin_start lin_end lin_close rs_ack rs_rdata[*]}]
set west_outputs [get_ports {lin_ready rs_req rs_write rs_program[*] rs_wdata[*]}]
set_input_delay {*}$outside -max $input_max $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# the dispatcher, egress and controllers decode lane outputs before their registers, so an output gets 40% of
# the period (2.857 ns)
set output_max [expr {0.40 * $core_period}]
set_output_delay {*}$outside -max $output_max $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# lout_ and rc_ on the east edge
set east_inputs [get_ports {lout_ready rc_ack rc_threshold[*] rc_emergency}]
set east_outputs [get_ports {lout_data[*] lout_valid lout_start lout_end lout_packet_ready rc_req rc_op rc_program[*] rc_picture_type[*] rc_bytes[*]}]
set_input_delay {*}$outside -max $input_max $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max $output_max $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# cfg_ and st_ on the west edge
set_input_delay {*}$outside -max $input_max [get_ports cfg_enable]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_enable]
set status [get_ports {st_idle st_syntax_error st_converted st_emergency}]
set_output_delay {*}$outside -max $output_max $status
set_output_delay {*}$outside -min 0.0 $status

# test pins
set test_inputs [get_ports {test_mode scan_en scan_in}]
set_input_delay {*}$outside -max $input_max $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $output_max [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# reset
# rst_n is asserted asynchronously and reaches only the lane's own reset synchroniser, so its assertion is
# bounded by one period and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
