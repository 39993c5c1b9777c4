# chip, shift mode, 140 MHz grade (release 2.0): scan shift stays at 25 MHz
set shift_period 40.0
set shift_setup_uncertainty 1.2

# test_mode switches the if_clk and spi_sck trees to the core_clk pad and holds the spi_miso pad enabled
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# scan clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup $shift_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# tester drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# every port against the scan clock
set tester_in [get_ports {in_data[*] in_valid in_start in_end out_ready rst_n spi_cs_n spi_mosi scan_in[*]}]
set_input_delay -clock core_clk -max 8.0 $tester_in
set_input_delay -clock core_clk -min 0.0 $tester_in
set_output_delay -clock core_clk -max 8.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
