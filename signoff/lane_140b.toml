include = "signoff/lane_140b.limits.toml"
design = "designs/lane_140b.json"

[vars]
io_lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
io_gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
io_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

[files]
synth = "build/lane_140b/synth.v"
def = "build/lane_140b-backend/6_1_final.def"
gds = "build/lane_140b-backend/bronzite_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_140_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/lane_140_shift.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# pad cells, which only the chip around the lane uses
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$io_lef"
gds = "$io_gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadOut4mA"
lef = "$io_lef"
gds = "$io_gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$io_lef"
gds = "$io_gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadTriOut16mA"
lef = "$io_lef"
gds = "$io_gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$io_lef"
gds = "$io_gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadVss"
lef = "$io_lef"
gds = "$io_gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$io_lef"
gds = "$io_gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$io_lef"
gds = "$io_gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[timing]
max_delay_ns = 7.142               # rst_n, at most one core_clk period

# port budgets against the chip's west and east columns
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.143]            # 30% of the period
output_ns = [0.0, 2.857]           # 40% of the period
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
against = "mean"

# scan flops, lockup latches and the chain are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chain is stitched after placement, so the RTL leaves scan_in unread and scan_out at zero"

# the resume record's bits 63:50 are zero
[[allow]]
what = "constant_output"
names = ["rs_wdata[50]", "rs_wdata[51]", "rs_wdata[52]", "rs_wdata[53]", "rs_wdata[54]", "rs_wdata[55]", "rs_wdata[56]", "rs_wdata[57]", "rs_wdata[58]", "rs_wdata[59]", "rs_wdata[60]", "rs_wdata[61]", "rs_wdata[62]", "rs_wdata[63]"]
reason = "bits 63:50 of the resume record are unused and written as zero"
[[allow]]
what = "unread_input"
names = ["rs_rdata[50]", "rs_rdata[51]", "rs_rdata[52]", "rs_rdata[53]", "rs_rdata[54]", "rs_rdata[55]", "rs_rdata[56]", "rs_rdata[57]", "rs_rdata[58]", "rs_rdata[59]", "rs_rdata[60]", "rs_rdata[61]", "rs_rdata[62]", "rs_rdata[63]"]
reason = "bits 63:50 of the resume record are unused"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the scan chain passes from one clock tree to the next"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n comes from the chip's synchroniser and is timed again through the lane's own two stages"
