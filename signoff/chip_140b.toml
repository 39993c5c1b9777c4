include = "signoff/chip_140b.limits.toml"
design = "designs/chip_140b.json"

[vars]
lane_views = "build/lane_140b-backend"
io_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

[files]
synth = "build/chip_140b/synth.v"
def = "build/chip_140b-backend/6_1_final.def"
gds = "build/chip_140b-backend/bronzite_chip.gds"

# the pad cells' Liberty beside the kit's cells at every corner, which the netlist runs of the bench read
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/chip_140_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/chip_140_shift.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the lane, hardened once and placed three times; its own run is that of signoff/lane_140b.toml
[[macro]]
name = "bronzite_lane"
lef = "$lane_views/bronzite_lane.lef"
gds = "$lane_views/bronzite_lane.gds"
lib = { slow = "$lane_views/bronzite_lane_slow_1p08V_125C.lib", typical = "$lane_views/bronzite_lane_typ_1p20V_25C.lib", fast = "$lane_views/bronzite_lane_fast_1p32V_m40C.lib" }
report = "build/signoff/lane_140b/report.json"

# pad ring cells
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadOut4mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadTriOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "$io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
model = ["flow/chip/pad_models.v"]
lib = { slow = "flow/chip/views/bondpad_70x70_slow_1p08V_125C.lib", typical = "flow/chip/views/bondpad_70x70_typ_1p20V_25C.lib", fast = "flow/chip/views/bondpad_70x70_fast_1p32V_m40C.lib" }

# the board's 10 pF is beyond the output pads' own capacitance limit
[[timing.macro_pin]]
name = ["u_pad_in_ready.u_cell/pad", "u_pad_out_valid.u_cell/pad", "u_pad_out_start.u_cell/pad", "u_pad_out_end.u_cell/pad",
        "g_pad_out_data_*.u_pad.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad", "g_pad_scan_out*.u_pad.u_cell/pad"]
reason = "every output drives 10 pF on the board, which the pad cells' Liberty limits to about 2 pF"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan bit for half a cycle wherever a chain passes from one clock tree to another"

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL leaves scan_in unread and scan_out at zero"

# asynchronous FIFOs between if_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.wr_gray", "u_ingress.u_fifo.rd_gray", "u_egress.u_fifo.wr_gray", "u_egress.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.wr_alive", "u_ingress.u_fifo.rd_alive", "u_egress.u_fifo.wr_alive", "u_egress.u_fifo.rd_alive"]
reason = "each side of a FIFO learns that the other has left reset"
[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_entry*.value", "u_egress.u_fifo.g_entry*.value"]
reason = "FIFO words are read only once the synchronised write pointer shows them written"

# spi requests into core_clk and answers back
[[crossing]]
scheme = "synchroniser"
from = ["u_spi.request", "u_spi.done"]
reason = "request and acknowledge of the SPI handshake, each a level held until the other side answers"
[[crossing]]
scheme = "qualified"
from = ["u_spi.command", "u_spi.shift", "u_spi.answer"]
reason = "frame data and the answer hold still from the request until the acknowledge is seen"

# unused resume-record bits
[[crossing]]
scheme = "static"
from = ["g_lane[*].u_lane.rs_wdata"]
to = ["u_resume.table_wdata"]
reason = "bits 63:50 of the resume record are tied to zero inside the lane, so the lane's timing view gives them no clock; the other bits are timed on core_clk"

# scan data in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held low in functional use, so no register samples scan_in"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted at any time and removed through a two-stage synchroniser in each domain"
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_released", "u_reset.if_released"]
modes = ["func"]
reason = "each domain's reset enters the other side of each FIFO through a two-stage synchroniser for both edges"
[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.synced"]
modes = ["func"]
reason = "the core domain's reset is its release flag ANDed with the synchronised rst_n, which clears that flag as well, so it reaches the if_clk side only through the same synchronisers"
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_stop", "u_reset.hold_seen"]
reason = "request and acknowledge of the hold of in_ready ahead of a core soft reset, each a level held until the other side answers"
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.if_soft_toggle"]
reason = "the interface soft reset is started by a toggle from the register file"

