# Bronzite-TR chip, 140 MHz grade with one code per cycle (releases 2.1 to 2.3, with the function of release 2.0): the specification's limits, with the path delay bound of the enable arc
kind = "block"
kit = "ihp-sg13g2"
cells = 11000                      # twice the planned 5,500 cells of the chip level, lanes excluded

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 2.0                  # the chip level's share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                     # the delivered GDS carries fill

[timing]
# the spi_cs_n to spi_miso enable arc: 40 ns input delay, 10 ns at the pins, 40 ns output delay; the timer
# takes the 3 ns spi_sck uncertainty from it, which leaves 7 ns; crossings and asynchronous pins keep one core_clk
# period in the SDC, which this bound does not enforce
max_delay_ns = 90.0

# functional clocks, all asynchronous to each other
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142                  # 140 MHz
uncertainty_ns = [0.05, 0.215]     # 50 ps hold, 3% of the period for setup

[[timing.clock]]
name = ["if_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 100.0                  # 10 MHz
uncertainty_ns = [0.05, 3.0]

# scan shift: every domain on the core_clk pad
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 1.2]

# stream ports, system-synchronous to if_clk
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [2.0, 10.0]             # 10 ns input delay, 2 ns hold
output_ns = [0.0, 8.0]             # 12 ns clock-to-out in a 20 ns period
load_ff = 10000.0                  # 10 pF
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
load_ff = 10000.0
driver = "sg13g2_buf_4"
against = "pin"

# other functional pins: reset, interrupt, test and scan pins
[[timing.port]]
name = "*"
modes = ["func"]
load_ff = 10000.0
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
load_ff = 10000.0
driver = "sg13g2_buf_4"
against = "pin"

# throughput, from the testbench's sustained workload run
[[goal]]
figure = "bench_lane_bits_per_cycle"
min = 1.0                          # each lane takes at least one input bit per core_clk cycle

[[goal]]
figure = "bench_input_mbps"
min = 400.0                        # the lanes together take the full input rate

# the lane's floor: one lane saturated, the lowest over the floor cases, each measured over its target pictures
[[goal]]
figure = "bench_floor_bits_per_cycle"
min = 1.0                          # at least one bit per core_clk cycle, 140 Mb/s of stream a lane

# outline fixed at RTL freeze: 56% utilization gives a 1,584 um square core in a 2,284 um square die
[[goal]]
figure = "die_area_um2"
max = 5216656.0                    # 2,284 x 2,284 um
