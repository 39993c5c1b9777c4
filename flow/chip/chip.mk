CHIP := $(BUILD)/chip
CHIP_TOP := bronzite_chip
CHIP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chip/*.sv))
CHIP_SDC_FUNC := constraints/chip_func.sdc
CHIP_SDC_SHIFT := constraints/chip_shift.sdc
# the constraints of a mode are $(CHIP_SDC_PREFIX)MODE.sdc
CHIP_SDC_PREFIX := constraints/chip_

# the layout reads the platform's technology and cell LEFs, which are those that sign-off reads the DEF with
CHIP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_TECH_LEF := $(CHIP_PLATFORM)/lef/sg13g2_tech.lef
CHIP_CELL_LEF := $(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef
CHIP_PAD_LEFS := $(CHIP_PLATFORM)/lef/sg13g2_io.lef $(CHIP_PLATFORM)/lef/bondpad_70x70.lef
CHIP_PAD_LIB_SLOW := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CHIP_TABLE := RM_IHPSG13_1P_64x64_c2_bm_bist
CHIP_TABLE_LEF := $(SRAM_DIR)/lef/$(CHIP_TABLE).lef
CHIP_TABLE_LIB_SLOW := $(SRAM_DIR)/lib/$(CHIP_TABLE)_slow_1p08V_125C.lib

# the lane as a hardened block: its abstract and timing view from the lane's layout
LANE_VIEW_LEF ?= $(LANE)/bronzite_lane.lef
LANE_VIEW_LIB ?= $(LANE)/bronzite_lane_slow_1p08V_125C.lib

CHIP_LIBS_SLOW := $(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) $(LANE_VIEW_LIB)
CHIP_MACRO_LEFS := $(CHIP_PAD_LEFS) $(CHIP_TABLE_LEF) $(LANE_VIEW_LEF)

# outline
# the plan counts the standard cells of both levels with scan flops and all SRAMs, at the starting utilization
CHIP_UTILIZATION := 0.56
CHIP_COLUMN := 100
CHIP_TABLE_BAND_ROWS := 10
CHIP_HALO_PIN := 10
CHIP_HALO := 5
# pad ring from the core edge out: gap for the core ring, pad cell, bond pad and seal ring band
# the kit's seal ring ends 36.4 um in from the die edge, and the recommended 25 um from it to a pad opening
# (Pad.dR, for wire bonding) needs a band of 60 um; 50 um left 15.6 um
CHIP_RING_GAP := 40
CHIP_PAD_DEPTH := 180
CHIP_BOND_DEPTH := 70
CHIP_SEAL_BAND := 60

# placement
# scan_en stays free in layout so that repair gives it a buffer tree; test_mode stays held, since it selects the
# clocks of the if_clk and spi_sck domains
CHIP_FREE_PORTS := scan_en
# clock muxes placed at the core edge by their functional clock's pad; the spi_sck mux stands by its output
# register instead
CHIP_PAD_CLOCK_MUXES := u_if_clock_mux.u_cell
CHIP_SIGNAL_LAYERS := Metal2-Metal5
CHIP_PLACE_DENSITY := 0.55
# wire values of the estimates from placement to global routing; a release may give its own in place of the
# platform's, with its own wire values rather than those of these two layers
CHIP_RC_TCL = $(RC_TCL)
CHIP_WIRE_LAYERS := Metal3 Metal4
CHIP_SETUP_MARGIN := 0.05

CHIP_STAGE_ENV := FLOW_COMMON=$(abspath flow/common) TECH_LEF=$(CHIP_TECH_LEF) CELL_LEF=$(CHIP_CELL_LEF) \
	MACRO_LEFS="$(CHIP_MACRO_LEFS)" TIMING_LIBS="$(CHIP_LIBS_SLOW)" RC_TCL=$(CHIP_RC_TCL) \
	WIRE_LAYERS="$(CHIP_WIRE_LAYERS)" STAGE_SDC=$(abspath $(CHIP_SDC_FUNC)) DESIGN_TOP=$(CHIP_TOP) SIGNAL_LAYERS=$(CHIP_SIGNAL_LAYERS) \
	PLACE_DENSITY=$(CHIP_PLACE_DENSITY) SETUP_MARGIN=$(CHIP_SETUP_MARGIN) FREE_PORTS="$(CHIP_FREE_PORTS)" \
	PAD_CLOCK_MUXES="$(CHIP_PAD_CLOCK_MUXES)"

.PHONY: chip plan synth-chip chip-synth floorplan-chip pdn-chip place-chip check-chip timing-chip check-floorplan-chip \
	check-chip-floorplan check-chip-floorplan-bad picture-chip

chip: place-chip check-chip timing-chip check-floorplan-chip picture-chip
synth-chip: $(CHIP)/synth.v
chip-synth: synth-chip
floorplan-chip: $(CHIP)/2_1_floorplan.odb
pdn-chip: $(CHIP)/2_3_pdn.odb
place-chip: $(CHIP)/3_place.odb
timing-chip: $(CHIP)/timing_func.rpt $(CHIP)/timing_shift.rpt
check-chip: $(CHIP)/layout_check_func.rpt $(CHIP)/layout_check_shift.rpt
picture-chip: $(CHIP)/chip.png

# synthesis with the lanes as black boxes, from the lane's timing view
$(CHIP)/synth.v: $(CHIP_RTL) $(CHIP_SDC_FUNC) tools/synth.tcl $(LANE_VIEW_LIB) $(LANE_VIEW_LEF)
	@mkdir -p $(CHIP)
	$(call synthesize,$(CHIP_TOP),$(CHIP_RTL),$(CHIP_SDC_FUNC),$(CHIP)/synth,$(CHIP_LIBS_SLOW),$(CELL_LEF) $(CHIP_MACRO_LEFS))
	cp $(CHIP)/synth/synth.v $@
	python3 flow/common/cell_report.py $@ --liberty $(CHIP_LIBS_SLOW) --block $(LANE_TOP) \
		--json $(CHIP)/synth_cells.json > $(CHIP)/synth_cells.rpt
	cat $(CHIP)/synth_cells.rpt

# the plan of both levels is committed, and made again by hand after a synthesis that changes the areas, until
# RTL freeze
plan: $(LANE)/synth.v $(CHIP)/synth.v
	python3 flow/common/chip_plan.py --lane-cells $(LANE)/synth_cells.json --chip-cells $(CHIP)/synth_cells.json \
		--lane-master $(LANE_TOP) --liberty $(CELL_LIB_SLOW) --scan-map $(LANE_SCAN_MAP) \
		--table $(CHIP_TABLE) $(CHIP_TABLE_LEF) --utilization $(CHIP_UTILIZATION) --column $(CHIP_COLUMN) \
		--band-rows $(CHIP_TABLE_BAND_ROWS) --halo-pin $(CHIP_HALO_PIN) --site $(LANE_SITE) \
		--ring $(CHIP_RING_GAP) $(CHIP_PAD_DEPTH) $(CHIP_BOND_DEPTH) $(CHIP_SEAL_BAND) \
		--mk flow/common/plan.mk --rst flow/common/plan.rst

# outline from the plan, pad ring, lanes and tables
$(CHIP)/2_1_floorplan.odb: $(CHIP)/synth.v flow/common/plan.mk flow/chip/floorplan.tcl flow/chip/pads.tcl flow/chip/macros.tcl \
		$(CHIP_SDC_FUNC) flow/chip/chip.mk
	$(CHIP_STAGE_ENV) SYNTH_NETLIST=$(CHIP)/synth.v STAGE_OUT=$(CHIP)/2_1_floorplan LANE_MASTER=$(LANE_TOP) \
		PLAN_LANES=$(PLAN_LANES) PLAN_DIE=$(PLAN_DIE) PLAN_CORE="$(PLAN_CORE)" PLAN_BAND="$(PLAN_BAND_WIDTH) $(PLAN_BAND_HEIGHT)" \
		PLAN_WEST_COLUMN=$(PLAN_WEST_COLUMN) PLAN_NORTH_STRIP=$(PLAN_NORTH_STRIP) HALO_PIN=$(CHIP_HALO_PIN) HALO=$(CHIP_HALO) \
		PAD_DEPTH=$(CHIP_PAD_DEPTH) BOND_DEPTH=$(CHIP_BOND_DEPTH) SEAL_BAND=$(CHIP_SEAL_BAND) \
		$(call layout,flow/chip/floorplan.tcl,$(CHIP)/2_1_floorplan.log)
	@grep -h "^die\|^lanes" $(CHIP)/2_1_floorplan.log

# scan flops in place of plain ones, before the grid
CHIP_SCAN_MAP := $(LANE_SCAN_MAP)
CHIP_SCAN_ENABLE := u_pad_scan_en.u_cell/p2c

$(CHIP)/2_2_scan.odb: $(CHIP)/2_1_floorplan.odb flow/common/scan_swap.tcl
	$(CHIP_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(CHIP)/2_2_scan SCAN_ENABLE=$(CHIP_SCAN_ENABLE) SCAN_MAP="$(CHIP_SCAN_MAP)" \
		$(call layout,flow/common/scan_swap.tcl,$(CHIP)/2_2_scan.log)
	@cat $(CHIP)/2_2_scan.rpt

$(CHIP)/2_3_pdn.odb: $(CHIP)/2_2_scan.odb flow/chip/pdn.tcl
	$(CHIP_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(CHIP)/2_3_pdn \
		$(call layout,flow/chip/pdn.tcl,$(CHIP)/2_3_pdn.log)

# the SPI logic fenced in the north strip east of the resume table
CHIP_SPI_FENCE := SPI_FENCE_CELLS="u_spi.* u_spi_clock_mux.*" SPI_FENCE_BESIDE=u_resume.u_table.u_macro SPI_FENCE_GAP=10 SPI_FENCE_WIDTH=300 \
	PLAN_NORTH_STRIP=$(PLAN_NORTH_STRIP)

# the database that global placement starts from, which a release may give a stage of its own
CHIP_PLACE_START = $(CHIP)/2_3_pdn.odb

$(CHIP)/3_1_place.odb: $(CHIP_PLACE_START) flow/chip/place.tcl $(CHIP_RC_TCL)
	$(CHIP_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(CHIP)/3_1_place $(CHIP_SPI_FENCE) \
		$(call layout,flow/chip/place.tcl,$(CHIP)/3_1_place.log)

# four chains by location after global placement: each chip flop goes to the chain that is shortest with its
# lane's own chain counted
CHIP_SCAN_COLUMN := 60
CHIP_SCAN_LANE_REPORT := $(LANE)/3_2_stitch.rpt
CHIP_SCAN_PADS := SCAN_IN_PAD="g_pad_scan_in[%d].u_pad.u_cell" SCAN_OUT_PAD="g_pad_scan_out[%d].u_pad.u_cell" \
	SCAN_TEST_PAD=u_pad_test_mode.u_cell

$(CHIP)/3_2_stitch.odb: $(CHIP)/3_1_place.odb flow/chip/scan_stitch.tcl $(CHIP_SCAN_LANE_REPORT)
	$(CHIP_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(CHIP)/3_2_stitch SCAN_COLUMN=$(CHIP_SCAN_COLUMN) $(CHIP_SCAN_PADS) \
		SCAN_LANE_LENGTH=$$(awk '$$1 == "flops" {print $$2}' $(CHIP_SCAN_LANE_REPORT)) \
		SCAN_TIE_HIGH=sg13g2_tiehi SCAN_LOCKUP=$(LANE_SCAN_LOCKUP) SCAN_BUFFERS="sg13g2_buf_*" SCAN_INVERTERS="sg13g2_inv_*" SCAN_GATE="sg13g2_and2_*" \
		$(call layout,flow/chip/scan_stitch.tcl,$(CHIP)/3_2_stitch.log)
	@cat $(CHIP)/3_2_stitch.summary.rpt

# repair and detailed placement
$(CHIP)/3_place.odb: $(CHIP)/3_2_stitch.odb flow/chip/repair.tcl
	$(CHIP_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(CHIP)/3_place \
		$(call layout,flow/chip/repair.tcl,$(CHIP)/3_place.log)
	@grep -h "worst slack\|tns" $(CHIP)/3_place.setup.rpt
	@cat $(CHIP)/3_place.area.rpt

# unconstrained endpoints, unmatched constraints, illegal macros and loose supplies
$(CHIP)/layout_check_%.rpt: $(CHIP)/3_place.odb flow/common/check_layout.tcl $(CHIP_SDC_PREFIX)%.sdc
	$(CHIP_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$@ CHECK_SDCS=$(CHIP_SDC_PREFIX)$*.sdc CHECK_MACRO_ORIENT="R0 MX" \
		CHECK_SUPPLIES="VDD VSS" $(call layout,flow/common/check_layout.tcl,$(CHIP)/layout_check_$*.log)

# outline, bands, tables, pads, keep-outs and layers against the plan, the specification and the pad list
# $(call check_chip_floorplan,DEF)
check_chip_floorplan = python3 scripts/check_floorplan.py $(1) --level chip --plan flow/common/plan.mk \
	--settings flow/chip/chip.mk,flow/chip/backend.mk,flow/chip/pads.mk,flow/lane/lane.mk --pad-list $(PAD_LIST) \
	--lef $(CELL_LEF) $(CHIP_TABLE_LEF) $(LANE_MACRO_LEFS) $(LANE_VIEW_LEF) $(CHIP_PAD_LEFS)

check-floorplan-chip: $(CHIP)/3_place.odb $(LANE)/3_4_detail.odb
	$(call check_chip_floorplan,$(CHIP)/3_place.def) --lane-def $(LANE)/3_4_detail.def

# the same on the floorplan stage, which needs no placement
check-chip-floorplan: $(CHIP)/2_1_floorplan.odb
	$(call check_chip_floorplan,$(CHIP)/2_1_floorplan.def)

# a stream input traded with a stream output across the die must fail by name
CHIP_FLOORPLAN_BAD := $(CHIP)/floorplan_bad
check-chip-floorplan-bad: $(CHIP)/2_1_floorplan.odb
	rm -rf $(CHIP_FLOORPLAN_BAD) && mkdir -p $(CHIP_FLOORPLAN_BAD)
	python3 scripts/swap_placements.py $(CHIP)/2_1_floorplan.def $(CHIP_FLOORPLAN_BAD)/2_1_floorplan.def \
		u_pad_in_valid.u_cell u_pad_out_valid.u_cell IO_BOND_u_pad_in_valid.u_cell IO_BOND_u_pad_out_valid.u_cell
	! $(call check_chip_floorplan,$(CHIP_FLOORPLAN_BAD)/2_1_floorplan.def) > $(CHIP_FLOORPLAN_BAD)/check.log 2>&1
	grep "^FAIL pad u_pad_in_valid\.u_cell (in_valid) on the east side, not west" $(CHIP_FLOORPLAN_BAD)/check.log

# placed timing by mode at the slow corner, ideal clocks
$(CHIP)/timing_%.rpt: $(CHIP)/3_place.odb flow/common/timing_report.tcl $(CHIP_SDC_PREFIX)%.sdc
	$(CHIP_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$@ REPORT_SDC=$(CHIP_SDC_PREFIX)$*.sdc \
		$(call layout,flow/common/timing_report.tcl,$(CHIP)/timing_$*.log)
	@echo "chip, $* mode" && cat $@

$(CHIP)/chip.png: $(CHIP)/3_place.odb flow/chip/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(CHIP_TECH_LEF) CELL_LEF=$(CHIP_CELL_LEF) MACRO_LEFS="$(CHIP_MACRO_LEFS)" \
		PICTURE_DEF=$(CHIP)/3_place.def PICTURE_OUT=$(CHIP)/chip_full.png \
		openroad -no_splash -threads $(THREADS) -exit flow/chip/picture.tcl \
		> $(CHIP)/picture.log 2>&1 || { tail -5 $(CHIP)/picture.log; exit 1; }
	$(call shrink_picture,$(CHIP)/chip_full.png,$@)

include flow/chip/backend.mk
