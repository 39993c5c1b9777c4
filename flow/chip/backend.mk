CHIP_BACKEND := $(BUILD)/chip-backend
CHIP_PLACED := $(CHIP)/3_place.odb

# the routed lane: timing views by corner, abstract, layout, netlist and parasitics
CHIP_LANE_VIEWS := $(BUILD)/lane-backend
CHIP_LANE_LEF := $(CHIP_LANE_VIEWS)/bronzite_lane.lef
CHIP_LANE_GDS := $(CHIP_LANE_VIEWS)/bronzite_lane.gds
CHIP_LANE_NETLIST := $(CHIP_LANE_VIEWS)/6_1_final.v
CHIP_LANE_SPEF := $(CHIP_LANE_VIEWS)/6_1_final.spef
CHIP_LANE_CELLS := $(CHIP_LANE_VIEWS)/6_1_final.cells.tsv
chip_lane_lib = $(CHIP_LANE_VIEWS)/bronzite_lane_$(1).lib

CHIP_PAD_LIB_FAST := $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
CHIP_TABLE_LIB_FAST := $(SRAM_DIR)/lib/$(CHIP_TABLE)_fast_1p32V_m55C.lib
CHIP_PAD_LIB_TYP := $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
CHIP_TABLE_LIB_TYP := $(SRAM_DIR)/lib/$(CHIP_TABLE)_typ_1p20V_25C.lib
CHIP_BACKEND_LIBS_SLOW := $(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) $(call chip_lane_lib,slow_1p08V_125C)
CHIP_BACKEND_LIBS_FAST := $(CELL_LIB_FAST) $(CHIP_PAD_LIB_FAST) $(CHIP_TABLE_LIB_FAST) $(call chip_lane_lib,fast_1p32V_m40C)

# clock trees
CHIP_CLOCK_LAYERS := Metal3-Metal5
CHIP_CTS_ROOT_BUFFER := sg13g2_buf_16
CHIP_CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CHIP_CTS_CLUSTER_SIZE := 8
CHIP_CTS_CLUSTER_DIAMETER := 60
# the tree builder counts each lane's own clock latency from its timing view, so this limit covers the lane
# flops too; the 0.6 ns of the specification less the lane's 0.15 ns and a reserve for routing
CHIP_CTS_SKEW_LIMIT := 0.30
CHIP_CTS_HOOK := tools/hooks/chip_clock_tree.tcl
CHIP_TEST_CLOCK_MUX := sg13g2_mux2_2
CHIP_OUTPUT_CLOCK_MUXES := u_spi_clock_mux.u_cell
# each test input is fed from the core_clk tree through a line of tap buffers; the reach takes in the tree's root
# buffer beside the core_clk pad, 428 um east of the spi_sck mux
CHIP_TEST_CLOCK_TAP_REACH := 500
CHIP_TEST_CLOCK_TAP_BUFFER := sg13g2_buf_2
CHIP_TEST_CLOCK_TAP_TOLERANCE := 0.05
CHIP_TEST_CLOCK_TAP_MAX_BUFFERS := 16
CHIP_SRAM_CLOCK_PIN := A_CLK
CHIP_SRAM_TAP_BUFFER := sg13g2_buf_1
CHIP_SRAM_TAP_TOLERANCE := 0.10
# the lane's clock report, whose insertion at slow sets the delay of each lane clock pin; left empty, the pins keep
# the tree's arrival
CHIP_LANE_CLOCK_REPORT :=
CHIP_LANE_CLOCK_TAP_BUFFER := sg13g2_buf_4
CHIP_LANE_CLOCK_TAP_TOLERANCE := 0.05
# how much earlier than the chip's registers, by the tree stage's placement estimate, the lanes' mean stands
CHIP_LANE_CLOCK_TAP_LEAD := 0
# hold margin for the table inputs, which sign-off times on extracted wires that the flow only estimates
CHIP_HOLD_MARGIN := 0.10
CHIP_BACKEND_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* \
	sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*

# routing
CHIP_ROUTE_LAYERS := Metal2-Metal5
CHIP_ANTENNA_CELL := sg13g2_antennanp
CHIP_ANTENNA_MARGIN := 30
CHIP_ROUTE_SETUP_FLOOR := -0.10
CHIP_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CHIP_BOND_PAD := bondpad_70x70

# finishing
CHIP_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
CHIP_CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
CHIP_PAD_GDS := $(CHIP_PLATFORM)/gds/sg13g2_io.gds $(CHIP_PLATFORM)/gds/bondpad_70x70.gds
CHIP_TABLE_GDS := $(SRAM_DIR)/gds/$(CHIP_TABLE).gds
# metal fill on every layer outside the lanes, which carry their own below TopMetal2
# The kit's seal ring ends 36.4 um in from the die edge, and its inner edge steps in to 44.8 um at the corners,
# where fill from 40 um broke the fill spacing rules (M2Fil.c, M3Fil.c, TM1Fil.c, TM2Fil.c).
CHIP_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
CHIP_FILL_INSET := 48
CHIP_METAL_FILL := FILL_SCRIPT=$(abspath flow/common/fill.py) FILL_GDS="$(CHIP_CELL_GDS) $(CHIP_PAD_GDS) $(CHIP_TABLE_GDS)" \
	LAYER_MAP=$(CHIP_PLATFORM)/sg13g2.map FILL_LAYERS="$(CHIP_FILL_LAYERS)" FILL_INSET=$(CHIP_FILL_INSET) \
	FILL_BLOCKS=$(LANE_TOP) FILL_THREADS=$(THREADS)

# the constraints with the clocks propagated, for the stages behind the tree
$(CHIP_BACKEND)/chip_%_built.sdc: $(CHIP_SDC_PREFIX)%.sdc
	@mkdir -p $(CHIP_BACKEND)
	printf 'source %s\nset_propagated_clock [all_clocks]\n' $(abspath $<) > $@

CHIP_BUILT_SDCS := $(CHIP_BACKEND)/chip_func_built.sdc $(CHIP_BACKEND)/chip_shift_built.sdc

CHIP_BACKEND_ENV := FLOW_COMMON=$(abspath flow/common) TECH_LEF=$(CHIP_TECH_LEF) CELL_LEF=$(CHIP_CELL_LEF) \
	MACRO_LEFS="$(CHIP_MACRO_LEFS)" TIMING_LIBS= SLOW_LIBS="$(CHIP_BACKEND_LIBS_SLOW)" FAST_LIBS="$(CHIP_BACKEND_LIBS_FAST)" \
	RC_TCL=$(CHIP_RC_TCL) WIRE_LAYERS="$(CHIP_WIRE_LAYERS)" STAGE_SDC=$(abspath $(CHIP_BACKEND)/chip_func_built.sdc) \
	SHIFT_SDC=$(abspath $(CHIP_BACKEND)/chip_shift_built.sdc) DESIGN_TOP=$(CHIP_TOP) \
	SIGNAL_LAYERS=$(CHIP_ROUTE_LAYERS) CLOCK_LAYERS=$(CHIP_CLOCK_LAYERS) SETUP_MARGIN=$(CHIP_SETUP_MARGIN) \
	FREE_PORTS="$(CHIP_FREE_PORTS)" BACKEND_DONT_USE="$(CHIP_BACKEND_DONT_USE)" HOLD_MARGIN=$(CHIP_HOLD_MARGIN)

chip_backend_start = date +%s > $(CHIP_BACKEND)/$(1).start
chip_backend_end = echo "$(1) $$(( $$(date +%s) - $$(cat $(CHIP_BACKEND)/$(1).start) )) s" >> $(CHIP_BACKEND)/stage_times.txt

.PHONY: cts-chip route-chip route-eco-chip finish-chip gds-chip clock-report-chip

cts-chip: $(CHIP_BACKEND)/4_1_cts.odb
route-chip: $(CHIP_BACKEND)/5_2_route.odb
route-eco-chip: $(CHIP_BACKEND)/5_3_eco.odb
finish-chip: $(CHIP_BACKEND)/6_1_final.odb
gds-chip: $(CHIP_BACKEND)/bronzite_chip.gds
clock-report-chip: $(CHIP_BACKEND)/clock_report.txt

# clock trees, then setup and hold repair at the slow and fast corners in both modes
$(CHIP_BACKEND)/4_1_cts.odb: $(CHIP_PLACED) $(CHIP_BUILT_SDCS) flow/chip/cts.tcl flow/lane/open_backend.tcl $(CHIP_CTS_HOOK) \
		$(CHIP_BACKEND_LIBS_SLOW) $(CHIP_BACKEND_LIBS_FAST) $(CHIP_LANE_CLOCK_REPORT)
	@$(call chip_backend_start,clock_tree)
	$(CHIP_BACKEND_ENV) STAGE_IN=$< STAGE_OUT=$(CHIP_BACKEND)/4_1_cts \
		CTS_ROOT_BUFFER=$(CHIP_CTS_ROOT_BUFFER) CTS_BUFFERS="$(CHIP_CTS_BUFFERS)" \
		CTS_CLUSTER_SIZE=$(CHIP_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CHIP_CTS_CLUSTER_DIAMETER) \
		LANE_MASTER=$(LANE_TOP) CTS_SKEW_LIMIT=$(CHIP_CTS_SKEW_LIMIT) CTS_HOOK=$(abspath $(CHIP_CTS_HOOK)) TEST_CLOCK_MUX=$(CHIP_TEST_CLOCK_MUX) \
		OUTPUT_CLOCK_MUXES="$(CHIP_OUTPUT_CLOCK_MUXES)" PAD_CLOCK_MUXES="$(CHIP_PAD_CLOCK_MUXES)" TEST_CLOCK_TAP_REACH=$(CHIP_TEST_CLOCK_TAP_REACH) \
		TEST_CLOCK_TAP_BUFFER=$(CHIP_TEST_CLOCK_TAP_BUFFER) TEST_CLOCK_TAP_TOLERANCE=$(CHIP_TEST_CLOCK_TAP_TOLERANCE) \
		TEST_CLOCK_TAP_MAX_BUFFERS=$(CHIP_TEST_CLOCK_TAP_MAX_BUFFERS) \
		SRAM_CLOCK_PIN=$(CHIP_SRAM_CLOCK_PIN) SRAM_TAP_BUFFER=$(CHIP_SRAM_TAP_BUFFER) SRAM_TAP_TOLERANCE=$(CHIP_SRAM_TAP_TOLERANCE) \
		LANE_CLOCK_REPORT=$(CHIP_LANE_CLOCK_REPORT) LANE_CLOCK_TAP_BUFFER=$(CHIP_LANE_CLOCK_TAP_BUFFER) \
		LANE_CLOCK_TAP_TOLERANCE=$(CHIP_LANE_CLOCK_TAP_TOLERANCE) LANE_CLOCK_TAP_LEAD=$(CHIP_LANE_CLOCK_TAP_LEAD) \
		$(call layout,flow/chip/cts.tcl,$(CHIP_BACKEND)/4_1_cts.log)
	@$(call chip_backend_end,clock_tree)
	@cat $(CHIP_BACKEND)/4_1_cts.summary.rpt

# global route, judged before detailed routing, with diodes at the lanes' pins
$(CHIP_BACKEND)/5_2_route.odb: $(CHIP_BACKEND)/4_1_cts.odb flow/chip/route.tcl
	@$(call chip_backend_start,routing)
	$(CHIP_BACKEND_ENV) STAGE_IN=$< GLOBAL_OUT=$(CHIP_BACKEND)/5_1_global STAGE_OUT=$(CHIP_BACKEND)/5_2_route \
		LANE_MASTER=$(LANE_TOP) \
		ANTENNA_CELL=$(CHIP_ANTENNA_CELL) ANTENNA_MARGIN=$(CHIP_ANTENNA_MARGIN) ROUTE_SETUP_FLOOR=$(CHIP_ROUTE_SETUP_FLOOR) \
		RCX_RULES=$(CHIP_RCX_RULES) BOND_PAD=$(CHIP_BOND_PAD) \
		$(call layout,flow/chip/route.tcl,$(CHIP_BACKEND)/5_2_route.log)
	@$(call chip_backend_end,routing)
	@cat $(CHIP_BACKEND)/5_1_global.summary.rpt $(CHIP_BACKEND)/5_2_route.summary.rpt

# drivers of long nets on late paths sized up on the sign-off extraction, and their nets routed again, where a
# release asks for it; the stage's report lists each change
CHIP_ROUTE_ECO :=
CHIP_ROUTED = $(if $(CHIP_ROUTE_ECO),$(CHIP_BACKEND)/5_3_eco.odb,$(CHIP_BACKEND)/5_2_route.odb)
CHIP_ECO_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CHIP_ECO_CUT_RESISTANCE := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
CHIP_ECO_SPEF_SCALES := slow 1.12 fast 0.88
CHIP_ECO_LONG_NET := 150
CHIP_ECO_SETUP_TARGET := 0.05
CHIP_ECO_ROUNDS := 4

$(CHIP_BACKEND)/5_3_eco.odb: $(CHIP_BACKEND)/5_2_route.odb flow/chip/route_eco.tcl
	@$(call chip_backend_start,route_eco)
	$(CHIP_BACKEND_ENV) STAGE_IN=$< STAGE_OUT=$(CHIP_BACKEND)/5_3_eco BOND_PAD=$(CHIP_BOND_PAD) \
		ECO_RCX_RULES=$(CHIP_ECO_RCX_RULES) ECO_CUT_RESISTANCE="$(CHIP_ECO_CUT_RESISTANCE)" \
		ECO_SPEF_SCALES="$(CHIP_ECO_SPEF_SCALES)" ECO_LONG_NET=$(CHIP_ECO_LONG_NET) \
		ECO_SETUP_TARGET=$(CHIP_ECO_SETUP_TARGET) ECO_ROUNDS=$(CHIP_ECO_ROUNDS) \
		$(call layout,flow/chip/route_eco.tcl,$(CHIP_BACKEND)/5_3_eco.log)
	@$(call chip_backend_end,route_eco)
	@head -4 $(CHIP_BACKEND)/5_3_eco.rpt

# antennas left after routing, fill cells, metal fill, final database, DEF, netlist and parasitics
$(CHIP_BACKEND)/6_1_final.odb: $(CHIP_ROUTED) flow/chip/finish.tcl flow/common/metal_fill.tcl flow/common/fill.py
	@$(call chip_backend_start,finishing)
	$(CHIP_BACKEND_ENV) STAGE_IN=$< STAGE_OUT=$(CHIP_BACKEND)/6_1_final \
		ANTENNA_CELL=$(CHIP_ANTENNA_CELL) ANTENNA_MARGIN=$(CHIP_ANTENNA_MARGIN) FILL_CELLS="$(CHIP_FILL_CELLS)" \
		RCX_RULES=$(CHIP_RCX_RULES) BOND_PAD=$(CHIP_BOND_PAD) $(CHIP_METAL_FILL) \
		$(call layout,flow/chip/finish.tcl,$(CHIP_BACKEND)/6_1_final.log)
	@$(call chip_backend_end,finishing)
	@cat $(CHIP_BACKEND)/6_1_final.summary.rpt

# stream out with KLayout: cells, tables, pads and bond pads from the kit, the lanes from their own layout, metal
# fill from the DEF, then the kit's seal ring and the project's own device fill
CHIP_LANE_MACRO_GDS := $(foreach macro,$(LANE_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(CHIP_BACKEND)/bronzite_chip.gds: $(CHIP_BACKEND)/6_1_final.odb flow/chip/gds.py flow/common/fill.py $(CHIP_LANE_GDS) $(CHIP_LANE_LEF)
	@$(call chip_backend_start,stream_out)
	python3 flow/chip/gds.py --def $(CHIP_BACKEND)/6_1_final.def --top $(CHIP_TOP) \
		--lef $(CHIP_TECH_LEF) $(CHIP_CELL_LEF) $(CHIP_PAD_LEFS) $(CHIP_TABLE_LEF) $(CHIP_LANE_LEF) \
		--gds $(CHIP_CELL_GDS) $(CHIP_PAD_GDS) $(CHIP_TABLE_GDS) $(CHIP_LANE_MACRO_GDS) $(CHIP_LANE_GDS) \
		--layer-map $(CHIP_PLATFORM)/sg13g2.map --die $(PLAN_DIE) --kit-scripts $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
		--work $(CHIP_BACKEND)/gds --out $@ > $(CHIP_BACKEND)/gds.log 2>&1 || { tail -20 $(CHIP_BACKEND)/gds.log; exit 1; }
	@$(call chip_backend_end,stream_out)
	@tail -3 $(CHIP_BACKEND)/gds.log

# insertion and skew per domain from each clock pad to every register and SRAM clock pin, through the lanes,
# and flat setup and hold slack in both modes, at the slow and fast corners
CHIP_INSERTION_LIMIT := 3.5
CHIP_SKEW_LIMIT := 0.6
CHIP_HOLD_SHARE_LIMIT := 8
CHIP_BOND_PAD_VIEW := flow/chip/views/$(CHIP_BOND_PAD)

CHIP_FLAT_CLOCK_VIEWS := --top $(CHIP_TOP) --block $(LANE_TOP) $(CHIP_LANE_NETLIST) $(CHIP_LANE_SPEF) \
	--mode func $(CHIP_SDC_FUNC) --mode shift $(CHIP_SDC_SHIFT) \
	--corner slow_1p08V_125C $(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) $(LANE_MACRO_LIBS_SLOW) \
		$(CHIP_BOND_PAD_VIEW)_slow_1p08V_125C.lib \
	--corner typ_1p20V_25C $(CELL_LIB_TYP) $(CHIP_PAD_LIB_TYP) $(CHIP_TABLE_LIB_TYP) $(LANE_MACRO_LIBS_TYP) \
		$(CHIP_BOND_PAD_VIEW)_typ_1p20V_25C.lib \
	--corner fast_1p32V_m40C $(CELL_LIB_FAST) $(CHIP_PAD_LIB_FAST) $(CHIP_TABLE_LIB_FAST) $(LANE_MACRO_LIBS_FAST) \
		$(CHIP_BOND_PAD_VIEW)_fast_1p32V_m40C.lib \
	--timer "$(LAYOUT)"

$(CHIP_BACKEND)/clock_report.txt: $(CHIP_BACKEND)/6_1_final.odb scripts/flat_clock_report.py scripts/clock_report.py \
		$(CHIP_LANE_NETLIST) $(CHIP_LANE_SPEF) $(CHIP_LANE_CELLS)
	@$(call chip_backend_start,clock_report)
	python3 scripts/flat_clock_report.py $(CHIP_FLAT_CLOCK_VIEWS) --netlist $(CHIP_BACKEND)/6_1_final.v \
		--spef $(CHIP_BACKEND)/6_1_final.spef --cells $(CHIP_BACKEND)/6_1_final.cells.tsv --block-cells $(CHIP_LANE_CELLS) \
		--work $(CHIP_BACKEND)/clock_report \
		--insertion-limit $(CHIP_INSERTION_LIMIT) --skew-limit $(CHIP_SKEW_LIMIT) \
		--hold-limit $(CHIP_HOLD_SHARE_LIMIT) > $@.part || { cat $@.part; exit 1; }
	@$(call chip_backend_end,clock_report)
	mv $@.part $@
	cat $@

# the same report on the clock tree stage's database, with every corner on the placement estimate of the slow
# corner, so that a change of the trees can be judged before routing
.PHONY: cts-report-chip clock-report-chip-bad
cts-report-chip: $(CHIP_BACKEND)/4_1_cts.clock_report.txt

$(CHIP_BACKEND)/4_1_cts.v: $(CHIP_BACKEND)/4_1_cts.odb flow/chip/estimate.tcl
	$(CHIP_BACKEND_ENV) STAGE_IN=$< STAGE_OUT=$(CHIP_BACKEND)/4_1_cts \
		$(call layout,flow/chip/estimate.tcl,$(CHIP_BACKEND)/4_1_cts.estimate.log)

$(CHIP_BACKEND)/4_1_cts.clock_report.txt: $(CHIP_BACKEND)/4_1_cts.v scripts/flat_clock_report.py scripts/clock_report.py \
		$(CHIP_LANE_NETLIST) $(CHIP_LANE_SPEF)
	python3 scripts/flat_clock_report.py $(CHIP_FLAT_CLOCK_VIEWS) --netlist $< --spef $(CHIP_BACKEND)/4_1_cts_slow.spef \
		--work $(CHIP_BACKEND)/cts_clock_report --insertion-limit $(CHIP_INSERTION_LIMIT) --skew-limit $(CHIP_SKEW_LIMIT) \
		> $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# the report must fail on the shift clock's skew over all trees above a low limit
checks-bad: clock-report-chip-bad
clock-report-chip-bad: $(CHIP_BACKEND)/4_1_cts.v scripts/flat_clock_report.py
	! python3 scripts/flat_clock_report.py $(CHIP_FLAT_CLOCK_VIEWS) --netlist $< --spef $(CHIP_BACKEND)/4_1_cts_slow.spef \
		--work $(CHIP_BACKEND)/clock_report_bad --skew-limit 0.05 > $(CHIP_BACKEND)/clock_report_bad.txt
	grep "^FAIL slow_1p08V_125C shift all trees: skew .* over 0.05 ns" $(CHIP_BACKEND)/clock_report_bad.txt
