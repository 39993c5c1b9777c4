LANE := $(BUILD)/lane
LANE_TOP := bronzite_lane
LANE_RTL_ALL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_RTL := $(filter %_pkg.sv,$(LANE_RTL_ALL)) $(filter-out %_pkg.sv,$(LANE_RTL_ALL))
LANE_SDC_FUNC := constraints/lane_func.sdc
LANE_SDC_SHIFT := constraints/lane_shift.sdc
# the constraints of a mode are $(LANE_SDC_PREFIX)MODE.sdc
LANE_SDC_PREFIX := constraints/lane_
LANE_LIBS_SLOW := $(CELL_LIB_SLOW) $(LANE_MACRO_LIBS_SLOW)
LANE_LEFS := $(CELL_LEF) $(LANE_MACRO_LEFS)

# floorplan
LANE_HALO_PIN := 10
LANE_HALO := 5
LANE_MARGIN := 3.84 3.78
LANE_SITE := 0.48 3.78
LANE_MACRO_ORIENT := R0
LANE_WEST_PINS := st_* cfg_* rs_req rs_write rs_program rs_wdata core_clk rst_n test_mode scan_en scan_in rs_ack rs_rdata lin_*
LANE_EAST_PINS := rc_* lout_* scan_out

# scan
LANE_SCAN_MAP := sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
	sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
LANE_SCAN_COLUMN := 40
LANE_SCAN_LOCKUP := sg13g2_dllrq_1
# registers that take a scan flop with less setup
LANE_SCAN_FAST_CELLS :=
LANE_SCAN_FAST_MASTER := sg13g2_sdfbbp_1

# placement and repair
# the test controls stay free in layout, since repair treats a pin behind a constant as free logic and would
# rebuild the scan path
LANE_FREE_PORTS := scan_en test_mode
LANE_SIGNAL_LAYERS := Metal2-Metal5
LANE_PLACE_DENSITY := 0.60
LANE_SETUP_MARGIN := 0.05
LANE_RC_TCL = $(RC_TCL)
# pairs of a macro and the registers placed at its output pins
LANE_PIN_REGISTERS :=

LANE_STAGE_ENV := FLOW_COMMON=$(abspath flow/common) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(LANE_MACRO_LEFS)" TIMING_LIBS="$(LANE_LIBS_SLOW)" RC_TCL=$(LANE_RC_TCL) \
	STAGE_SDC=$(abspath $(LANE_SDC_FUNC)) DESIGN_TOP=$(LANE_TOP) SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) \
	PLACE_DENSITY=$(LANE_PLACE_DENSITY) SETUP_MARGIN=$(LANE_SETUP_MARGIN) FREE_PORTS="$(LANE_FREE_PORTS)"

stage_start = date +%s > $(LANE)/$(1).start
stage_end = echo "$(1) $$(( $$(date +%s) - $$(cat $(LANE)/$(1).start) )) s" >> $(LANE)/stage_times.txt

.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-stitch lane-repair lane-detail \
	lane-check lane-timing lane-picture lane-equivalence lane-check-floorplan lane-bench lane-early

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/2_1_floorplan.odb
lane-scan: $(LANE)/2_2_scan.odb
lane-pdn: $(LANE)/2_3_pdn.odb
lane-place: $(LANE)/3_1_place.odb
lane-stitch: $(LANE)/3_2_stitch.odb
lane-repair: $(LANE)/3_3_repair.odb
lane-detail: $(LANE)/3_4_detail.odb
lane-check: $(LANE)/layout_check_func.rpt $(LANE)/layout_check_shift.rpt
lane-timing: $(LANE)/timing_func.rpt $(LANE)/timing_shift.rpt
lane-picture: $(LANE)/lane.png

# synthesis
$(LANE)/synth.v: $(LANE_RTL) $(LANE_SDC_FUNC) tools/synth.tcl
	@mkdir -p $(LANE)
	@$(call stage_start,synthesis)
	$(call synthesize,$(LANE_TOP),$(LANE_RTL),$(LANE_SDC_FUNC),$(LANE)/synth,$(LANE_LIBS_SLOW),$(LANE_LEFS))
	@$(call stage_end,synthesis)
	cp $(LANE)/synth/synth.v $@
	python3 flow/common/cell_report.py $@ --liberty $(LANE_LIBS_SLOW) --json $(LANE)/synth_cells.json > $(LANE)/synth_cells.rpt
	cat $(LANE)/synth_cells.rpt

# floorplan: outline from the chip plan, SRAMs on the north edge, pins by side
$(LANE)/plan.tcl: $(LANE)/synth.v flow/common/band_plan.py flow/common/plan.mk
	python3 flow/common/band_plan.py --cells $(LANE)/synth_cells.json \
		$(foreach m,$(LANE_MACROS),--macro $(m) $(SRAM_DIR)/lef/$(m).lef) \
		--liberty $(CELL_LIB_SLOW) --scan-map $(LANE_SCAN_MAP) --band $(PLAN_BAND_WIDTH) $(PLAN_BAND_HEIGHT) \
		--halo-pin $(LANE_HALO_PIN) --halo $(LANE_HALO) --site $(LANE_SITE) --margin $(LANE_MARGIN) \
		--tcl $@ --report $(LANE)/plan.rpt

$(LANE)/2_1_floorplan.odb: $(LANE)/plan.tcl flow/lane/floorplan.tcl $(LANE_SDC_FUNC) flow/lane/lane.mk
	@$(call stage_start,floorplan)
	$(LANE_STAGE_ENV) SYNTH_NETLIST=$(LANE)/synth.v PLAN_TCL=$(LANE)/plan.tcl STAGE_OUT=$(LANE)/2_1_floorplan \
		WEST_PINS="$(LANE_WEST_PINS)" EAST_PINS="$(LANE_EAST_PINS)" \
		$(call layout,flow/lane/floorplan.tcl,$(LANE)/2_1_floorplan.log)
	@$(call stage_end,floorplan)

# scan flops in place of plain ones, before the grid
$(LANE)/2_2_scan.odb: $(LANE)/2_1_floorplan.odb flow/common/scan_swap.tcl
	@$(call stage_start,scan_swap)
	$(LANE_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(LANE)/2_2_scan SCAN_ENABLE=scan_en SCAN_MAP="$(LANE_SCAN_MAP)" \
		SCAN_FAST_CELLS="$(LANE_SCAN_FAST_CELLS)" SCAN_FAST_MASTER=$(LANE_SCAN_FAST_MASTER) \
		$(call layout,flow/common/scan_swap.tcl,$(LANE)/2_2_scan.log)
	@$(call stage_end,scan_swap)

$(LANE)/2_3_pdn.odb: $(LANE)/2_2_scan.odb flow/lane/pdn.tcl
	@$(call stage_start,power_grid)
	$(LANE_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(LANE)/2_3_pdn \
		$(call layout,flow/lane/pdn.tcl,$(LANE)/2_3_pdn.log)
	@$(call stage_end,power_grid)

$(LANE)/3_1_place.odb: $(LANE)/2_3_pdn.odb flow/lane/global_place.tcl flow/common/pin_registers.tcl
	@$(call stage_start,global_placement)
	$(LANE_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(LANE)/3_1_place \
		PIN_REGISTERS="$(LANE_PIN_REGISTERS)" PIN_REGISTER_HALO=$(LANE_HALO_PIN) \
		$(call layout,flow/lane/global_place.tcl,$(LANE)/3_1_place.log)
	@$(call stage_end,global_placement)

# one chain by location, after global placement
$(LANE)/3_2_stitch.odb $(LANE)/3_2_stitch.rpt &: $(LANE)/3_1_place.odb flow/common/scan_stitch.tcl
	@$(call stage_start,scan_stitch)
	$(LANE_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(LANE)/3_2_stitch SCAN_COLUMN=$(LANE_SCAN_COLUMN) \
		SCAN_IN=scan_in SCAN_OUT=scan_out SCAN_TIE_HIGH=sg13g2_tiehi SCAN_LOCKUP=$(LANE_SCAN_LOCKUP) SCAN_BUFFER=sg13g2_buf_2 \
		$(call layout,flow/common/scan_stitch.tcl,$(LANE)/3_2_stitch.log)
	@$(call stage_end,scan_stitch)

$(LANE)/3_3_repair.odb: $(LANE)/3_2_stitch.odb flow/lane/repair.tcl
	@$(call stage_start,timing_repair)
	$(LANE_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(LANE)/3_3_repair \
		$(call layout,flow/lane/repair.tcl,$(LANE)/3_3_repair.log)
	@$(call stage_end,timing_repair)

$(LANE)/3_4_detail.odb: $(LANE)/3_3_repair.odb flow/lane/detail_place.tcl
	@$(call stage_start,detailed_placement)
	$(LANE_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(LANE)/3_4_detail \
		$(call layout,flow/lane/detail_place.tcl,$(LANE)/3_4_detail.log)
	@$(call stage_end,detailed_placement)
	@grep -h "worst slack\|tns" $(LANE)/3_4_detail.setup.rpt
	@cat $(LANE)/3_4_detail.area.rpt

# unconstrained endpoints, unmatched constraints, illegal macros and loose supplies fail the flow
$(LANE)/layout_check_%.rpt: $(LANE)/3_4_detail.odb flow/common/check_layout.tcl $(LANE_SDC_PREFIX)%.sdc
	$(LANE_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$@ CHECK_SDCS=$(LANE_SDC_PREFIX)$*.sdc CHECK_MACRO_ORIENT=$(LANE_MACRO_ORIENT) \
		CHECK_SUPPLIES="VDD VSS" $(call layout,flow/common/check_layout.tcl,$(LANE)/layout_check_$*.log)

# placed timing by mode at the slow corner, ideal clocks
$(LANE)/timing_%.rpt: $(LANE)/3_4_detail.odb flow/common/timing_report.tcl $(LANE_SDC_PREFIX)%.sdc
	$(LANE_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$@ REPORT_SDC=$(LANE_SDC_PREFIX)$*.sdc \
		$(call layout,flow/common/timing_report.tcl,$(LANE)/timing_$*.log)
	@echo "lane, $* mode" && cat $@

$(LANE)/lane.png: $(LANE)/3_4_detail.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(LANE_MACRO_LEFS)" \
		PICTURE_DEF=$(LANE)/3_4_detail.def PICTURE_OUT=$(LANE)/lane_full.png \
		openroad -no_splash -threads $(THREADS) -exit flow/common/picture.tcl \
		> $(LANE)/picture.log 2>&1 || { tail -5 $(LANE)/picture.log; exit 1; }
	$(call shrink_picture,$(LANE)/lane_full.png,$@)

# equivalence of the placed netlist, scan held off
lane-equivalence: $(LANE)/3_4_detail.odb
	$(call prove,$(LANE_TOP),$(LANE_RTL),$(LANE)/3_4_detail.v,$(LANE)/synth/stages,$(LANE)/equivalence,$(CELL_LIB_SLOW),scan_en: 0,scan_out,$(LANE_MACRO_LIBS_SLOW))

lane-check-floorplan: $(LANE)/3_4_detail.odb
	python3 scripts/check_floorplan.py $(LANE)/3_4_detail.def --settings flow/lane/lane.mk --plan flow/common/plan.mk \
		--place-density $(LANE_PLACE_DENSITY) --lef $(CELL_LEF) $(LANE_MACRO_LEFS)

lane-bench:
	signoff run signoff/lane.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff-lane-bench

lane-early: $(LANE)/3_4_detail.odb
	signoff run signoff/lane.toml --early $(LANE)/3_4_detail.def --out $(BUILD)/signoff-lane-early

# abstract and timing views for the chip, one session a corner
LANE_LIBS_slow_1p08V_125C := $(LANE_LIBS_SLOW)
LANE_LIBS_typ_1p20V_25C := $(CELL_LIB_TYP) $(LANE_MACRO_LIBS_TYP)
LANE_LIBS_fast_1p32V_m40C := $(CELL_LIB_FAST) $(LANE_MACRO_LIBS_FAST)
LANE_VIEWS := $(LANE)/bronzite_lane.lef $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(LANE)/bronzite_lane_$(corner).lib)

.PHONY: lane-views
lane-views: $(LANE_VIEWS)

$(LANE)/bronzite_lane_%.lib: $(LANE)/3_4_detail.odb flow/lane/views.tcl
	$(LANE_STAGE_ENV) TIMING_LIBS="$(LANE_LIBS_$*)" STAGE_IN=$< VIEW_NAME=bronzite_lane_$* VIEW_LIB=$@ \
		$(if $(filter slow%,$*),VIEW_LEF=$(LANE)/bronzite_lane.lef) \
		$(call layout,flow/lane/views.tcl,$(LANE)/views_$*.log)

$(LANE)/bronzite_lane.lef: $(LANE)/bronzite_lane_slow_1p08V_125C.lib

include flow/lane/backend.mk
