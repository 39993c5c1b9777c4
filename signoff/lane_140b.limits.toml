# Bronzite-TR lane partition, 140 MHz grade with one code per cycle (releases 2.1 to 2.3): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 25500                      # twice the 12,700 cells of one lane at its first synthesis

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
ir_drop_pct = 1.0                  # the lane's share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142                  # 140 MHz
uncertainty_ns = [0.05, 0.215]     # 50 ps hold, 3% of the period for setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# lane band fixed at RTL freeze by the chip plan: 1,383.84 x 449.82 um
[[goal]]
figure = "die_area_um2"
max = 622480.0
