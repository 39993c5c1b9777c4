# the rate controller of chip_140 and chip_140b: its placement, with each difference of the flow between the
# two releases taken back in turn, the wire values against sign-off's extraction, and the timing of its path with
# either set of values
RATE_CONTROLLER := $(BUILD)/rate_controller

RATE_ENV = FLOW_COMMON=$(abspath flow/common) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) RC_TCL=$(RC_TCL) \
	STAGE_SDC=$(abspath constraints/chip_140_func.sdc) FREE_PORTS="$(CHIP_FREE_PORTS)" \
	RATE_CELLS="u_rate.*" RATE_TABLE_MASTER=$(CHIP_TABLE) LANE_MASTER=$(LANE_TOP) LANE_RC_PINS="rc_*" \
	PATH_FROM="u_rate.level\[6\]*" PATH_TO="u_rate.rc_emergency*"
# the chip read against a lane's views: $(call rate_views,LANE_DIR)
rate_views = MACRO_LEFS="$(CHIP_PAD_LEFS) $(CHIP_TABLE_LEF) $(1)/bronzite_lane.lef" \
	TIMING_LIBS="$(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) $(1)/bronzite_lane_slow_1p08V_125C.lib"

# placement figures of one database: $(call rate_placement,LABEL,DATABASE,LANE_DIR,OUT)
define rate_placement
	@mkdir -p $(dir $(4))
	$(RATE_ENV) $(call rate_views,$(3)) RATE_LABEL=$(1) STAGE_IN=$(2) STAGE_OUT=$(4) \
		$(call layout,flow/grade140b/rc_placement.tcl,$(4:.tsv=.log))
	@grep "^path\|^table" $(4:.tsv=.log)
endef

# both releases at global placement, after repair and detailed placement, and routed
.PHONY: rc-placement-140b
rc-placement-140b:
	$(call rate_placement,chip_140:3_1_place,$(CHIP_140)/3_1_place.odb,$(LANE_140),$(RATE_CONTROLLER)/placement/chip_140_3_1.tsv)
	$(call rate_placement,chip_140:3_place,$(CHIP_140)/3_place.odb,$(LANE_140),$(RATE_CONTROLLER)/placement/chip_140_3.tsv)
	$(call rate_placement,chip_140:6_1_final,$(CHIP_140_BACKEND)/6_1_final.odb,$(LANE_140_BACKEND),$(RATE_CONTROLLER)/placement/chip_140_6_1.tsv)
	$(call rate_placement,chip_140b:3_1_place,$(CHIP_140B)/3_1_place.odb,$(LANE_140B),$(RATE_CONTROLLER)/placement/chip_140b_3_1.tsv)
	$(call rate_placement,chip_140b:3_place,$(CHIP_140B)/3_place.odb,$(LANE_140B),$(RATE_CONTROLLER)/placement/chip_140b_3.tsv)
	$(call rate_placement,chip_140b:6_1_final,$(CHIP_140B_BACKEND)/6_1_final.odb,$(LANE_140B_BACKEND),$(RATE_CONTROLLER)/placement/chip_140b_6_1.tsv)
	python3 scripts/rate_table.py $(RATE_CONTROLLER)/placement/chip_140_3_1.tsv $(RATE_CONTROLLER)/placement/chip_140b_3_1.tsv \
		$(RATE_CONTROLLER)/placement/chip_140_3.tsv $(RATE_CONTROLLER)/placement/chip_140b_3.tsv \
		$(RATE_CONTROLLER)/placement/chip_140_6_1.tsv $(RATE_CONTROLLER)/placement/chip_140b_6_1.tsv \
		| tee $(RATE_CONTROLLER)/placement.txt

# chip_140b's global placement again in a copy of its build, with one difference from release 2.0 taken back:
# $(call rate_trial,NAME,STAGES_TO_REDO,MAKE_SETTINGS)
RATE_TRIALS := $(RATE_CONTROLLER)/trials
define rate_trial
	rm -rf $(RATE_TRIALS)/$(1) && mkdir -p $(RATE_TRIALS)
	cp -a $(CHIP_140B) $(RATE_TRIALS)/$(1)
	cd $(RATE_TRIALS)/$(1) && rm -f $(foreach stage,$(2) 3_1_place 3_2_stitch 3_place,$(stage).odb $(stage).def)
	$(MAKE) --no-print-directory CHIP_140B=$(RATE_TRIALS)/$(1) $(3) chip_140b/$(RATE_TRIALS)/$(1)/3_1_place.odb
	$(call rate_placement,$(1):3_1_place,$(RATE_TRIALS)/$(1)/3_1_place.odb,$(LANE_140B),$(RATE_TRIALS)/$(1).tsv)
endef

# the release's own settings again, to show that the placement repeats; the pad gate stage left out, so that
# placement starts from the grid stage as in release 2.0; the gate held by its pad without the copy that takes
# its other loads; the lane's placed timing view of release 2.0, with the netlist of release 2.1. The lanes'
# pins are the same in both releases (their abstracts differ only in antenna figures), and the corner-scaled
# lane parasitics reach only the routed lane's views, which the clock tree stage reads, not placement.
.PHONY: rc-trials-140b
rc-trials-140b:
	$(call rate_trial,release,,)
	$(call rate_trial,no_pad_gate,,CHIP_140B_FLOW="CHIP_PLACE_START=$(RATE_TRIALS)/no_pad_gate/2_3_pdn.odb")
	$(call rate_trial,gate_unsplit,2_4_gates,CHIP_140B_FLOW="CHIP_PAD_GATES=u_pad_spi_miso.u_cell/c2p_en CHIP_PLACE_START=$(RATE_TRIALS)/gate_unsplit/2_4_gates.odb")
	$(call rate_trial,lane_140_view,,LANE_VIEW_LIB=$(LANE_140)/bronzite_lane_slow_1p08V_125C.lib)
	python3 scripts/rate_table.py $(CHIP_140B_RATE_PLACED) $(foreach trial,release no_pad_gate gate_unsplit lane_140_view,$(RATE_TRIALS)/$(trial).tsv) \
		| tee $(RATE_CONTROLLER)/trials.txt
CHIP_140B_RATE_PLACED := $(RATE_CONTROLLER)/placement/chip_140_3_1.tsv $(RATE_CONTROLLER)/placement/chip_140b_3_1.tsv

# the other way round: chip_140's global placement again, as released and with release 2.1's pad gate stage
# $(call rate_trial_140,NAME,STAGES_TO_REDO,MAKE_SETTINGS)
define rate_trial_140
	rm -rf $(RATE_TRIALS)/$(1) && mkdir -p $(RATE_TRIALS)
	cp -a $(CHIP_140) $(RATE_TRIALS)/$(1)
	cd $(RATE_TRIALS)/$(1) && rm -f $(foreach stage,$(2) 3_1_place 3_2_stitch 3_place,$(stage).odb $(stage).def)
	$(MAKE) --no-print-directory CHIP_140=$(RATE_TRIALS)/$(1) $(3) chip_140/$(RATE_TRIALS)/$(1)/3_1_place.odb
	$(call rate_placement,$(1):3_1_place,$(RATE_TRIALS)/$(1)/3_1_place.odb,$(LANE_140),$(RATE_TRIALS)/$(1).tsv)
endef

.PHONY: rc-trials-140
rc-trials-140:
	$(call rate_trial_140,release_2.0,,)
	$(call rate_trial_140,release_2.0_pad_gate,,CHIP_140_FLOW="$(CHIP_140_FLOW) CHIP_PAD_GATES=u_pad_spi_miso.u_cell/c2p_en CHIP_PAD_GATE_BUFFER=sg13g2_buf_4 CHIP_PLACE_START=$(RATE_TRIALS)/release_2.0_pad_gate/2_4_gates.odb")
	python3 scripts/rate_table.py $(CHIP_140B_RATE_PLACED) $(foreach trial,release_2.0 release_2.0_pad_gate,$(RATE_TRIALS)/$(trial).tsv) \
		| tee $(RATE_CONTROLLER)/trials_140.txt

# wire values: the flow's estimates (placement and global routes) with the platform's values and with the
# project's, the flow's own extraction and sign-off's at each corner, on the routed nets of both levels
RATE_WIRES := $(RATE_CONTROLLER)/wires
RATE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PROJECT_RC := flow/common/layer_rc.tcl
RATE_RC_RUNS := platform=$(RC_TCL)=1 project=$(abspath $(PROJECT_RC))=0
RATE_PATH_DRIVERS := rebuffer2757/X u_rate._2015_/Y
# the resistance of one via cut that sign-off's extraction sets on Via1 to Via4
SIGNOFF_VIA_OHMS := 20

RATE_CHIP_ENV = FLOW_COMMON=$(abspath flow/common) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) RC_TCL=$(RC_TCL) \
	STAGE_SDC=$(abspath constraints/chip_140_func.sdc) FREE_PORTS="$(CHIP_FREE_PORTS)" \
	SIGNAL_LAYERS=$(CHIP_ROUTE_LAYERS) CLOCK_LAYERS=$(CHIP_CLOCK_LAYERS) $(call rate_views,$(LANE_140B_BACKEND))
RATE_LANE_ENV = FLOW_COMMON=$(abspath flow/common) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) RC_TCL=$(RC_TCL) \
	STAGE_SDC=$(abspath constraints/lane_140_func.sdc) FREE_PORTS="$(LANE_FREE_PORTS)" \
	SIGNAL_LAYERS=$(LANE_ROUTE_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) MACRO_LEFS="$(LANE_MACRO_LEFS)" \
	TIMING_LIBS="$(LANE_LIBS_SLOW)"

# $(call rate_wires,ENV,LEVEL,BACKEND)
define rate_wires
	@mkdir -p $(RATE_WIRES)
	$(1) STAGE_IN=$(3)/6_1_final.odb STAGE_OUT=$(RATE_WIRES)/$(2).tsv ESTIMATE_STEM=$(RATE_WIRES)/$(2) \
		RATE_RUNS="$(RATE_RC_RUNS)" $(call layout,flow/grade140b/wire_table.tcl,$(RATE_WIRES)/$(2).log)
	python3 scripts/rc_correlation.py --level $(2) --wires $(RATE_WIRES)/$(2).tsv \
		$(foreach corner,$(RATE_CORNERS),--spef signoff_$(firstword $(subst _, ,$(corner)))=$(BUILD)/signoff/$(2)/parasitics/$(corner).spef) \
		--spef flow_rcx=$(3)/6_1_final.spef \
		$(foreach run,platform project,--spef $(run)_place=$(RATE_WIRES)/$(2)_$(run)_placement.spef \
			--spef $(run)_groute=$(RATE_WIRES)/$(2)_$(run)_global_routing.spef) \
		$(foreach pin,$(4),--path-driver $(pin)) --via-ohms $(SIGNOFF_VIA_OHMS) > $(RATE_WIRES)/$(2).txt
endef

.PHONY: rc-correlation-140b
rc-correlation-140b: $(PROJECT_RC)
	$(call rate_wires,$(RATE_CHIP_ENV),chip_140b,$(CHIP_140B_BACKEND),$(RATE_PATH_DRIVERS))
	$(call rate_wires,$(RATE_LANE_ENV),lane_140b,$(LANE_140B_BACKEND))
	cat $(RATE_WIRES)/chip_140b.txt $(RATE_WIRES)/lane_140b.txt | tee $(RATE_CONTROLLER)/correlation.txt

# the project's wire values, written from chip_140b's table: sign-off's layers and vias at slow, scaled so that
# the estimates on the global routes and on the placement give sign-off's load of the long nets
.PHONY: rc-layer-values
rc-layer-values:
	test -s $(RATE_WIRES)/chip_140b.tsv
	python3 scripts/rc_correlation.py --level chip_140b --wires $(RATE_WIRES)/chip_140b.tsv \
		--spef signoff_slow=$(BUILD)/signoff/chip_140b/parasitics/slow_1p08V_125C.spef \
		--spef platform_place=$(RATE_WIRES)/chip_140b_platform_placement.spef \
		--spef platform_groute=$(RATE_WIRES)/chip_140b_platform_global_routing.spef --via-ohms $(SIGNOFF_VIA_OHMS) \
		--spef signoff_fast=$(BUILD)/signoff/chip_140b/parasitics/fast_1p32V_m40C.spef --fast signoff_fast \
		--platform-rc $(RC_TCL) --placement platform_place --global-routes platform_groute --write-rc $(PROJECT_RC).part \
		--rc-note "written by make rc-layer-values from the routed nets of chip_140b and sign-off's extraction at slow" \
		--rc-note "A flow that reads this file leaves its wire layers empty (CHIP_WIRE_LAYERS), or Metal3's and" \
		--rc-note "Metal4's values replace the wire values below." > /dev/null
	mv $(PROJECT_RC).part $(PROJECT_RC)
	cat $(PROJECT_RC)

# the failing path and the worst setup of chip_140b with the platform's and the project's wire values, on the
# placed database (ideal clocks), after the clock tree stage and on the global routes, and after routing on the flow's own extraction, the
# same with sign-off's slow scaling of capacitance, and sign-off's extraction
RATE_TIMING := $(RATE_CONTROLLER)/timing
# the drivers of the same path's two long nets in chip_140
RATE_PATH_DRIVERS_140 := rebuffer2686/X u_rate._2045_/Y
RATE_TIMING_RUNS := platform=$(RC_TCL)=1 project=$(RC_TCL),$(abspath $(PROJECT_RC))=0
RATE_TIMING_ENV = $(RATE_ENV) PATH_DRIVERS="$(RATE_PATH_DRIVERS)" SIGNAL_LAYERS=$(CHIP_ROUTE_LAYERS) \
	CLOCK_LAYERS=$(CHIP_CLOCK_LAYERS)

.PHONY: rc-timing-140b
rc-timing-140b: $(PROJECT_RC)
	@mkdir -p $(RATE_TIMING)
	$(RATE_TIMING_ENV) $(call rate_views,$(LANE_140B)) STAGE_IN=$(CHIP_140B)/3_place.odb RATE_STAGE=3_place CLOCK_TREE_BUILT=0 \
		PARASITICS=placement RATE_RUNS="$(RATE_TIMING_RUNS)" STAGE_OUT=$(RATE_TIMING)/placed.tsv \
		$(call layout,flow/grade140b/rc_timing.tcl,$(RATE_TIMING)/placed.log)
	$(RATE_TIMING_ENV) $(call rate_views,$(LANE_140B_BACKEND)) STAGE_IN=$(CHIP_140B_BACKEND)/4_1_cts.odb RATE_STAGE=4_1_cts CLOCK_TREE_BUILT=1 \
		PARASITICS=placement RATE_RUNS="$(RATE_TIMING_RUNS)" STAGE_OUT=$(RATE_TIMING)/clock_tree.tsv \
		$(call layout,flow/grade140b/rc_timing.tcl,$(RATE_TIMING)/clock_tree.log)
	$(RATE_TIMING_ENV) $(call rate_views,$(LANE_140B_BACKEND)) STAGE_IN=$(CHIP_140B_BACKEND)/5_1_global.odb RATE_STAGE=5_1_global CLOCK_TREE_BUILT=1 \
		PARASITICS=global_routing RATE_RUNS="$(RATE_TIMING_RUNS)" STAGE_OUT=$(RATE_TIMING)/global.tsv \
		$(call layout,flow/grade140b/rc_timing.tcl,$(RATE_TIMING)/global.log)
	$(call scale_spef,$(CHIP_140B_BACKEND)/6_1_final.spef,1.12,$(RATE_TIMING)/6_1_final_scaled.spef)
	$(RATE_TIMING_ENV) $(call rate_views,$(LANE_140B_BACKEND)) STAGE_IN=$(CHIP_140B_BACKEND)/6_1_final.odb RATE_STAGE=6_1_final CLOCK_TREE_BUILT=1 \
		PARASITICS=spef STAGE_OUT=$(RATE_TIMING)/routed.tsv \
		RATE_RUNS="flow=$(CHIP_140B_BACKEND)/6_1_final.spef scaled=$(RATE_TIMING)/6_1_final_scaled.spef \
			signoff=$(BUILD)/signoff/chip_140b/parasitics/slow_1p08V_125C.spef" \
		$(call layout,flow/grade140b/rc_timing.tcl,$(RATE_TIMING)/routed.log)
	$(RATE_TIMING_ENV) $(call rate_views,$(LANE_140_BACKEND)) STAGE_IN=$(CHIP_140_BACKEND)/4_1_cts.odb RATE_STAGE=chip_140:4_1_cts \
		CLOCK_TREE_BUILT=1 PARASITICS=placement RATE_RUNS="$(RATE_TIMING_RUNS)" PATH_DRIVERS="$(RATE_PATH_DRIVERS_140)" \
		STAGE_OUT=$(RATE_TIMING)/release_2.0_clock_tree.tsv $(call layout,flow/grade140b/rc_timing.tcl,$(RATE_TIMING)/release_2.0_clock_tree.log)
	$(RATE_TIMING_ENV) $(call rate_views,$(LANE_140_BACKEND)) PATH_DRIVERS="$(RATE_PATH_DRIVERS_140)" STAGE_IN=$(CHIP_140_BACKEND)/6_1_final.odb RATE_STAGE=chip_140:6_1_final CLOCK_TREE_BUILT=1 \
		PARASITICS=spef STAGE_OUT=$(RATE_TIMING)/release_2.0.tsv \
		RATE_RUNS="flow=$(CHIP_140_BACKEND)/6_1_final.spef signoff=$(BUILD)/signoff/chip_140/parasitics/slow_1p08V_125C.spef" \
		$(call layout,flow/grade140b/rc_timing.tcl,$(RATE_TIMING)/release_2.0.log)
	{ head -1 $(RATE_TIMING)/placed.tsv; tail -q -n +2 $(RATE_TIMING)/placed.tsv $(RATE_TIMING)/clock_tree.tsv $(RATE_TIMING)/global.tsv \
		$(RATE_TIMING)/routed.tsv $(RATE_TIMING)/release_2.0_clock_tree.tsv $(RATE_TIMING)/release_2.0.tsv; } | column -t -s "$$(printf '\t')" | tee $(RATE_TIMING).txt

# chip_140b's clock tree, routing and finishing again in copies of both backend folders, with the lane views
# written again: as released, and from the lane's nominal extraction as in release 2.0. The path is then timed
# on the flow's own extraction, nominal and scaled to sign-off's slow capacitance.
# $(call rate_backend_trial,NAME,LANE_FLOW)
define rate_backend_trial
	rm -rf $(RATE_TRIALS)/$(1) && mkdir -p $(RATE_TRIALS)/$(1)
	cp -a $(LANE_140B_BACKEND) $(RATE_TRIALS)/$(1)/lane
	cp -a $(CHIP_140B_BACKEND) $(RATE_TRIALS)/$(1)/chip
	rm -f $(RATE_TRIALS)/$(1)/lane/bronzite_lane_*.lib $(RATE_TRIALS)/$(1)/lane/6_1_final_*.spef
	cd $(RATE_TRIALS)/$(1)/chip && rm -f 4_1_cts.* 5_1_global.* 5_2_route.* 6_1_final.* bronzite_chip.gds
	$(MAKE) --no-print-directory LANE_140B_BACKEND=$(RATE_TRIALS)/$(1)/lane CHIP_140B_BACKEND=$(RATE_TRIALS)/$(1)/chip \
		LANE_140B_FLOW='$(2)' chip_140b/$(RATE_TRIALS)/$(1)/chip/6_1_final.odb \
		lane_140b/$(RATE_TRIALS)/$(1)/lane/bronzite_lane_typ_1p20V_25C.lib
	$(call scale_spef,$(RATE_TRIALS)/$(1)/chip/6_1_final.spef,1.12,$(RATE_TRIALS)/$(1)/6_1_final_scaled.spef)
	$(RATE_TIMING_ENV) $(call rate_views,$(RATE_TRIALS)/$(1)/lane) STAGE_IN=$(RATE_TRIALS)/$(1)/chip/6_1_final.odb \
		RATE_STAGE=$(1):6_1_final CLOCK_TREE_BUILT=1 PARASITICS=spef STAGE_OUT=$(RATE_TRIALS)/$(1).tsv \
		RATE_RUNS="flow=$(RATE_TRIALS)/$(1)/chip/6_1_final.spef scaled=$(RATE_TRIALS)/$(1)/6_1_final_scaled.spef" \
		$(call layout,flow/grade140b/rc_timing.tcl,$(RATE_TRIALS)/$(1).log)
endef

.PHONY: rc-views-trial-140b
rc-views-trial-140b:
	$(call rate_backend_trial,backend_release,LANE_VIEW_SPEF_SCALES="$(G140B_SPEF_SCALES)" LANE_SRAM_LEAF_LEAST="u_arbiter.u_sram.u_macro u_arbiter.read_data* 0.14")
	$(call rate_backend_trial,lane_views_nominal,LANE_SRAM_LEAF_LEAST="u_arbiter.u_sram.u_macro u_arbiter.read_data* 0.14")
	{ head -1 $(RATE_TRIALS)/backend_release.tsv; tail -q -n +2 $(RATE_TRIALS)/backend_release.tsv \
		$(RATE_TRIALS)/lane_views_nominal.tsv; } | column -t -s "$$(printf '\t')" | tee $(RATE_CONTROLLER)/backend_trials.txt

# the same from global placement on, with release 2.1's lane views: placement starting from the grid stage,
# without the pad gate stage. A lane input ends at -0.134 ns on the global routes there, below the route stage's
# floor, so the floor is lowered for this trial.
# $(call rate_full_trial,NAME,CHIP_FLOW)
define rate_full_trial
	rm -rf $(RATE_TRIALS)/$(1) $(RATE_TRIALS)/$(1)-backend && mkdir -p $(RATE_TRIALS)/$(1)-backend
	cp -a $(CHIP_140B) $(RATE_TRIALS)/$(1)
	cd $(RATE_TRIALS)/$(1) && rm -f $(foreach stage,3_1_place 3_2_stitch 3_place,$(stage).odb $(stage).def)
	$(MAKE) --no-print-directory CHIP_140B=$(RATE_TRIALS)/$(1) CHIP_140B_BACKEND=$(RATE_TRIALS)/$(1)-backend $(2) \
		chip_140b/$(RATE_TRIALS)/$(1)-backend/6_1_final.odb
	$(call scale_spef,$(RATE_TRIALS)/$(1)-backend/6_1_final.spef,1.12,$(RATE_TRIALS)/$(1)-backend/6_1_final_scaled.spef)
	$(RATE_TIMING_ENV) $(call rate_views,$(LANE_140B_BACKEND)) STAGE_IN=$(RATE_TRIALS)/$(1)-backend/6_1_final.odb \
		RATE_STAGE=$(1):6_1_final CLOCK_TREE_BUILT=1 PARASITICS=spef STAGE_OUT=$(RATE_TRIALS)/$(1)-backend.tsv \
		RATE_RUNS="flow=$(RATE_TRIALS)/$(1)-backend/6_1_final.spef scaled=$(RATE_TRIALS)/$(1)-backend/6_1_final_scaled.spef" \
		$(call layout,flow/grade140b/rc_timing.tcl,$(RATE_TRIALS)/$(1)-backend.log)
endef

.PHONY: rc-full-trial-140b
rc-full-trial-140b:
	$(call rate_full_trial,full_no_pad_gate,CHIP_140B_FLOW="CHIP_PLACE_START=$(RATE_TRIALS)/full_no_pad_gate/2_3_pdn.odb" CHIP_ROUTE_SETUP_FLOOR=-0.5)
	column -t -s "$$(printf '\t')" $(RATE_TRIALS)/full_no_pad_gate-backend.tsv | tee $(RATE_CONTROLLER)/full_trials.txt

# chip_140b's clock tree, routing and finishing again in a copy, with the project's wire values sourced after the
# platform's in every stage and the stages' set_wire_rc -layer lines left out, as a flow that takes the file
# would run; the route stage's floor is lowered, since the global routes now read the long nets at sign-off's load
RATE_VALUES_TRIAL := $(RATE_TRIALS)/project_values
.PHONY: rc-values-trial-140b
rc-values-trial-140b: $(PROJECT_RC)
	rm -rf $(RATE_VALUES_TRIAL) && mkdir -p $(RATE_VALUES_TRIAL)
	cp -a $(CHIP_140B_BACKEND) $(RATE_VALUES_TRIAL)/chip
	cd $(RATE_VALUES_TRIAL)/chip && rm -f 4_1_cts.* 5_1_global.* 5_2_route.* 6_1_final.* bronzite_chip.gds
	printf '%s\n' "source $(RC_TCL)" "source $(abspath $(PROJECT_RC))" "rename set_wire_rc set_wire_rc_values" \
		'proc set_wire_rc {args} {' '    if {"-layer" ni $$args} {' '        set_wire_rc_values {*}$$args' '    }' '}' \
		> $(RATE_VALUES_TRIAL)/wire_values.tcl
	$(MAKE) --no-print-directory CHIP_140B_BACKEND=$(RATE_VALUES_TRIAL)/chip RC_TCL=$(abspath $(RATE_VALUES_TRIAL))/wire_values.tcl \
		CHIP_ROUTE_SETUP_FLOOR=-0.5 chip_140b/$(RATE_VALUES_TRIAL)/chip/6_1_final.odb
	$(call scale_spef,$(RATE_VALUES_TRIAL)/chip/6_1_final.spef,1.12,$(RATE_VALUES_TRIAL)/6_1_final_scaled.spef)
	$(RATE_TIMING_ENV) $(call rate_views,$(LANE_140B_BACKEND)) STAGE_IN=$(RATE_VALUES_TRIAL)/chip/6_1_final.odb \
		RATE_STAGE=project_values:6_1_final CLOCK_TREE_BUILT=1 PARASITICS=spef STAGE_OUT=$(RATE_VALUES_TRIAL).tsv \
		RATE_RUNS="flow=$(RATE_VALUES_TRIAL)/chip/6_1_final.spef scaled=$(RATE_VALUES_TRIAL)/6_1_final_scaled.spef" \
		$(call layout,flow/grade140b/rc_timing.tcl,$(RATE_VALUES_TRIAL).log)
	column -t -s "$$(printf '\t')" $(RATE_VALUES_TRIAL).tsv | tee $(RATE_CONTROLLER)/values_trial.txt

# sign-off's slack check on a trial layout: chip_140b's configuration with the trial's DEF in place of the
# release's, in the trial folder: $(call rate_signoff,TRIAL,DEF,LANE_VIEWS)
define rate_signoff
	test -s $(2)
	sed 's|^def = "$(CHIP_140B_BACKEND)/6_1_final.def"$$|def = "$(2)"|' signoff/chip_140b.toml > $(1)/chip_140b.toml
	grep -q '^def = "$(2)"$$' $(1)/chip_140b.toml
	signoff run $(1)/chip_140b.toml -j 3 -D lane_views=$(3) --only slack --out $(1)/signoff | tee $(1)/signoff.txt
endef

# the layout with the project's wire values, and the one built against lane views from the nominal extraction,
# both judged with the release's lane views
.PHONY: rc-values-signoff-140b rc-views-signoff-140b
rc-values-signoff-140b:
	$(call rate_signoff,$(RATE_VALUES_TRIAL),$(RATE_VALUES_TRIAL)/chip/6_1_final.def,$(LANE_140B_BACKEND))

rc-views-signoff-140b:
	$(call rate_signoff,$(RATE_TRIALS)/lane_views_nominal,$(RATE_TRIALS)/lane_views_nominal/chip/6_1_final.def,$(LANE_140B_BACKEND))
