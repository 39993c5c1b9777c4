# chip, func mode, 140 MHz grade (release 2.0)
# the core_clk period and setup uncertainty are set once here; every crossing, rst_n and irq bound below is one
# core_clk period
set core_period 7.142
set core_setup_uncertainty 0.215

# functional mode holds the test mode off, which selects each domain's own clock pad
set_case_analysis 0 [get_ports test_mode]
# functional mode holds scan shifting off at every scan flop and clock gate
set_case_analysis 0 [get_ports scan_en]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name if_clk -period 20.0 [get_ports if_clk]
set_clock_uncertainty -setup 0.6 [get_clocks if_clk]
set_clock_uncertainty -hold 0.05 [get_clocks if_clk]

create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# stream input, at the pins
set stream_in [get_ports {in_data[*] in_valid in_start in_end out_ready}]
set_input_delay -clock if_clk -max 10.0 $stream_in
set_input_delay -clock if_clk -min 2.0 $stream_in

# stream output, at the pins
set stream_out [get_ports {out_data[*] out_valid out_start out_end in_ready}]
set_output_delay -clock if_clk -max 8.0 $stream_out
set_output_delay -clock if_clk -min 0.0 $stream_out

# spi
# a mode 0 host shifts spi_cs_n and spi_mosi out on the falling edge of spi_sck
set spi_in [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -clock_fall -max 40.0 $spi_in
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_in
set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# spi_miso output enable
# the pin must be driven and released within 7 ns of spi_cs_n at the pins, which the port budgets cannot express
# inside half a period of spi_sck
# under this bound the timer counts the 40 ns input delay without its falling edge and the 40 ns output delay,
# and takes the 3 ns setup uncertainty off, so 40 + 10 + 40 = 90 ns leaves 7 ns from pin to pin
set_max_delay 90.0 -from [get_ports spi_cs_n] -through [get_pins u_pad_spi_miso.u_cell/c2p_en] -to [get_ports spi_miso]

# reset and interrupt
# rst_n is asserted at any time and removed through synchronisers, so only its delay to the first stages is bounded
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset input, which has no clock at the board
set_false_path -hold -from [get_ports rst_n]
# irq is a level that the host samples at any time, so its path to the pad is bounded and not clocked
set_max_delay $core_period -ignore_clock_latency -to [get_ports irq]
# no hold check on the unclocked interrupt output
set_false_path -hold -to [get_ports irq]

# scan data
# scan_in is idle in functional use and timed against the scan clock in shift, so here it is only bounded
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# no hold check on the idle scan inputs
set_false_path -hold -from [get_ports {scan_in[*]}]

# crossings between core_clk and if_clk
# gray pointers, held FIFO words and reset synchronisers, bounded to one core_clk period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks if_clk] -to [get_clocks core_clk]
# the same crossings in the other direction, bounded to one core_clk period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks if_clk]
# hold between asynchronous clocks has no meaning at the synchroniser inputs
set_false_path -hold -from [get_clocks if_clk] -to [get_clocks core_clk]
# hold between asynchronous clocks has no meaning at the synchroniser inputs
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks if_clk]

# crossings between spi_sck and core_clk
# spi request and held frame data, sampled through a synchroniser, bounded to one core_clk period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# acknowledge and read data, held while the shift logic waits, bounded to one core_clk period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# hold between asynchronous clocks has no meaning at the synchroniser inputs
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
# hold between asynchronous clocks has no meaning at the synchroniser inputs
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
