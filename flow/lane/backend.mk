LANE_BACKEND := $(BUILD)/lane-backend
LANE_PLACED := $(LANE)/3_4_detail.odb

# clock tree
LANE_CLOCK_LAYERS := Metal3-Metal5
LANE_CTS_ROOT_BUFFER := sg13g2_buf_16
LANE_CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
LANE_CTS_CLUSTER_SIZE := 8
LANE_CTS_CLUSTER_DIAMETER := 60
# the lane's share of the skew, less a reserve for routing
LANE_CTS_SKEW_LIMIT := 0.25
LANE_CTS_HOOK := tools/hooks/clock_tree.tcl
LANE_SRAM_CLOCK_PIN := A_CLK
LANE_SRAM_TAP_BUFFER := sg13g2_buf_1
LANE_SRAM_TAP_TOLERANCE := 0.05
# SRAMs clocked ahead of their read-data registers: the macro, the registers and the most it may lead them by
LANE_SRAM_LEADS :=
LANE_SRAM_LEAF_LEAST :=
LANE_SRAM_LEAF_BRANCH :=
# hold margin for the SRAM inputs, which sign-off times on extracted wires that the flow only estimates
LANE_HOLD_MARGIN := 0.10
LANE_HOLD_FREE_PORTS :=
LANE_BACKEND_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* \
	sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*

# routing
# signals stay off Metal1, which carries the cells' pins and rails
LANE_ROUTE_LAYERS := Metal2-Metal5
# capacity held back on the crowded lower layers shortens detailed routing
LANE_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
LANE_ANTENNA_CELL := sg13g2_antennanp
LANE_ANTENNA_MARGIN := 30
# detailed routing starts only from a global route without overflow and within this much of setup
LANE_ROUTE_SETUP_FLOOR := -0.10

LANE_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
LANE_RCX_CUT_RESISTANCE :=

# finishing
LANE_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
LANE_CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LANE_MACRO_GDS := $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/gds/$(m).gds)
# metal fill up to TopMetal1, since the chip's grid crosses the lane on TopMetal2
LANE_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
LANE_METAL_FILL := FILL_SCRIPT=$(abspath flow/common/fill.py) FILL_GDS="$(LANE_CELL_GDS) $(LANE_MACRO_GDS)" \
	LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map FILL_LAYERS="$(LANE_FILL_LAYERS)" FILL_INSET=0 FILL_BLOCKS= FILL_THREADS=$(THREADS)

LANE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_LIBS_FAST := $(CELL_LIB_FAST) $(LANE_MACRO_LIBS_FAST)

LANE_BACKEND_ENV := $(LANE_STAGE_ENV) SHIFT_SDC=$(abspath $(LANE_SDC_SHIFT)) TIMING_LIBS= SLOW_LIBS="$(LANE_LIBS_SLOW)" FAST_LIBS="$(LANE_LIBS_FAST)" \
	CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) BACKEND_DONT_USE="$(LANE_BACKEND_DONT_USE)" HOLD_MARGIN=$(LANE_HOLD_MARGIN) \
	HOLD_FREE_PORTS="$(LANE_HOLD_FREE_PORTS)"

backend_start = date +%s > $(LANE_BACKEND)/$(1).start
backend_end = echo "$(1) $$(( $$(date +%s) - $$(cat $(LANE_BACKEND)/$(1).start) )) s" >> $(LANE_BACKEND)/stage_times.txt

.PHONY: cts-lane route-lane finish-lane views-lane gds-lane clock-report-lane

cts-lane: $(LANE_BACKEND)/4_1_cts.odb
route-lane: $(LANE_BACKEND)/5_2_route.odb
finish-lane: $(LANE_BACKEND)/6_1_final.odb
views-lane: $(LANE_BACKEND)/bronzite_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_BACKEND)/bronzite_lane_$(corner).lib)
gds-lane: $(LANE_BACKEND)/bronzite_lane.gds
clock-report-lane: $(LANE_BACKEND)/clock_report.txt

# clock tree, then setup and hold repair at the slow and fast corners
$(LANE_BACKEND)/4_1_cts.odb: $(LANE_PLACED) flow/lane/cts.tcl flow/lane/hold_free_ports.tcl flow/lane/open_backend.tcl $(LANE_CTS_HOOK) $(LANE_SDC_SHIFT)
	@mkdir -p $(LANE_BACKEND)
	@$(call backend_start,clock_tree)
	$(LANE_BACKEND_ENV) STAGE_IN=$< STAGE_OUT=$(LANE_BACKEND)/4_1_cts \
		CTS_ROOT_BUFFER=$(LANE_CTS_ROOT_BUFFER) CTS_BUFFERS="$(LANE_CTS_BUFFERS)" \
		CTS_CLUSTER_SIZE=$(LANE_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(LANE_CTS_CLUSTER_DIAMETER) \
		CTS_SKEW_LIMIT=$(LANE_CTS_SKEW_LIMIT) CTS_HOOK=$(abspath $(LANE_CTS_HOOK)) \
		SRAM_CLOCK_PIN=$(LANE_SRAM_CLOCK_PIN) SRAM_TAP_BUFFER=$(LANE_SRAM_TAP_BUFFER) SRAM_TAP_TOLERANCE=$(LANE_SRAM_TAP_TOLERANCE) \
		SRAM_LEADS="$(LANE_SRAM_LEADS)" \
		$(call layout,flow/lane/cts.tcl,$(LANE_BACKEND)/4_1_cts.log)
	@$(call backend_end,clock_tree)
	@cat $(LANE_BACKEND)/4_1_cts.summary.rpt

# global route, antenna repair and detailed route
$(LANE_BACKEND)/5_2_route.odb: $(LANE_BACKEND)/4_1_cts.odb flow/lane/route.tcl flow/lane/hold_free_ports.tcl flow/lane/open_backend.tcl
	@$(call backend_start,routing)
	$(LANE_BACKEND_ENV) STAGE_IN=$< GLOBAL_OUT=$(LANE_BACKEND)/5_1_global STAGE_OUT=$(LANE_BACKEND)/5_2_route \
		ROUTE_LAYERS=$(LANE_ROUTE_LAYERS) LAYER_ADJUSTMENTS="$(LANE_LAYER_ADJUSTMENTS)" \
		ANTENNA_CELL=$(LANE_ANTENNA_CELL) ANTENNA_MARGIN=$(LANE_ANTENNA_MARGIN) ROUTE_SETUP_FLOOR=$(LANE_ROUTE_SETUP_FLOOR) \
		RCX_RULES=$(LANE_RCX_RULES) SRAM_CLOCK_PIN=$(LANE_SRAM_CLOCK_PIN) SRAM_TAP_BUFFER=$(LANE_SRAM_TAP_BUFFER) \
		SRAM_LEAF_LEAST="$(LANE_SRAM_LEAF_LEAST)" SRAM_LEAF_BRANCH="$(LANE_SRAM_LEAF_BRANCH)" \
		$(call layout,flow/lane/route.tcl,$(LANE_BACKEND)/5_2_route.log)
	@$(call backend_end,routing)
	@cat $(LANE_BACKEND)/5_1_global.summary.rpt $(LANE_BACKEND)/5_2_route.summary.rpt

# antennas left after routing, fill cells, metal fill, final database, DEF, netlist and parasitics
$(LANE_BACKEND)/6_1_final.odb $(LANE_BACKEND)/6_1_final.v $(LANE_BACKEND)/6_1_final.spef \
		$(LANE_BACKEND)/6_1_final.cells.tsv &: $(LANE_BACKEND)/5_2_route.odb flow/lane/finish.tcl flow/lane/open_backend.tcl \
		flow/common/metal_fill.tcl flow/common/fill.py
	@$(call backend_start,finishing)
	$(LANE_BACKEND_ENV) STAGE_IN=$< STAGE_OUT=$(LANE_BACKEND)/6_1_final ROUTE_LAYERS=$(LANE_ROUTE_LAYERS) \
		ANTENNA_CELL=$(LANE_ANTENNA_CELL) ANTENNA_MARGIN=$(LANE_ANTENNA_MARGIN) FILL_CELLS="$(LANE_FILL_CELLS)" \
		RCX_RULES=$(LANE_RCX_RULES) $(if $(LANE_RCX_CUT_RESISTANCE),RCX_CUT_RESISTANCE="$(LANE_RCX_CUT_RESISTANCE)") \
		$(LANE_METAL_FILL) $(call layout,flow/lane/finish.tcl,$(LANE_BACKEND)/6_1_final.log)
	@$(call backend_end,finishing)
	@cat $(LANE_BACKEND)/6_1_final.summary.rpt

# timing views, one corner a session, and the abstract
LANE_VIEW_SCRIPT := flow/lane/views.tcl
LANE_VIEW_LIBS_slow_1p08V_125C := $(LANE_LIBS_SLOW)
LANE_VIEW_LIBS_typ_1p20V_25C := $(CELL_LIB_TYP) $(LANE_MACRO_LIBS_TYP)
LANE_VIEW_LIBS_fast_1p32V_m40C := $(LANE_LIBS_FAST)

# Each view reads the final extraction, which is nominal. With LANE_VIEW_SPEF_SCALES (pairs CORNER:FACTOR) each
# corner's view reads a copy whose capacitance is scaled to that corner, as the sign-off extraction scales its own,
# so that the fast view does not carry nominal wires into the chip's hold.
LANE_VIEW_SPEF_SCALES :=
lane_view_scale = $(patsubst $(1):%,%,$(filter $(1):%,$(LANE_VIEW_SPEF_SCALES)))
lane_view_spef = $(if $(LANE_VIEW_SPEF_SCALES),$(LANE_BACKEND)/6_1_final_$(1).spef,$(LANE_BACKEND)/6_1_final.spef)

$(LANE_BACKEND)/bronzite_lane_%.lib: $(LANE_BACKEND)/6_1_final.odb $(LANE_VIEW_SCRIPT)
	$(if $(LANE_VIEW_SPEF_SCALES),$(call scale_spef,$(LANE_BACKEND)/6_1_final.spef,$(call lane_view_scale,$*),$(call lane_view_spef,$*)))
	$(LANE_STAGE_ENV) TIMING_LIBS="$(LANE_VIEW_LIBS_$*)" STAGE_IN=$< VIEW_NAME=bronzite_lane_$* VIEW_LIB=$@ \
		VIEW_SPEF=$(call lane_view_spef,$*) CLOCK_TREE_BUILT=1 \
		$(call layout,$(LANE_VIEW_SCRIPT),$(LANE_BACKEND)/views_$*.log)

$(LANE_BACKEND)/bronzite_lane.lef: $(LANE_BACKEND)/6_1_final.odb $(LANE_VIEW_SCRIPT)
	$(LANE_STAGE_ENV) STAGE_IN=$< VIEW_LEF=$@ \
		$(call layout,$(LANE_VIEW_SCRIPT),$(LANE_BACKEND)/views_lef.log)

# a parasitics file with its capacitance unit scaled: $(call scale_spef,SPEF,FACTOR,OUT)
# An empty factor or a header that is not the extraction's 1 PF fails, rather than leave the copy nominal.
define scale_spef
	test -n "$(2)"
	grep -q '^\*C_UNIT 1 PF$$' $(1)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(2) PF/' $(1) > $(3).part
	grep -q '^\*C_UNIT $(2) PF$$' $(3).part
	mv $(3).part $(3)
endef

# stream out with KLayout, cells and SRAMs from the kit, metal fill from the DEF
$(LANE_BACKEND)/bronzite_lane.gds: $(LANE_BACKEND)/6_1_final.odb flow/lane/gds.py flow/common/fill.py
	@$(call backend_start,stream_out)
	python3 flow/lane/gds.py --def $(LANE_BACKEND)/6_1_final.def --top $(LANE_TOP) \
		--lef $(TECH_LEF) $(CELL_LEF) $(LANE_MACRO_LEFS) --gds $(LANE_CELL_GDS) $(LANE_MACRO_GDS) \
		--layer-map $(PLATFORM_DIR)/sg13g2.map --out $@ > $(LANE_BACKEND)/gds.log 2>&1 || { tail -20 $(LANE_BACKEND)/gds.log; exit 1; }
	@$(call backend_end,stream_out)

# insertion, skew and hold-buffer share at every corner
# the chip tree reaches the lane's clock pin at about 1.5 ns of the specification's 3.5 ns, and the lane's share
# of the 0.6 ns skew is 0.3 ns
LANE_INSERTION_LIMIT := 2.0
LANE_SKEW_LIMIT := 0.3
LANE_SRAM_TAP_LIMIT := 0.1
LANE_HOLD_SHARE_LIMIT := 8

$(LANE_BACKEND)/clock_report.txt: $(LANE_BACKEND)/6_1_final.odb scripts/clock_report.py
	python3 scripts/clock_report.py --netlist $(LANE_BACKEND)/6_1_final.v --top $(LANE_TOP) \
		--sdc $(LANE_SDC_FUNC) --spef $(LANE_BACKEND)/6_1_final.spef \
		--corner slow_1p08V_125C $(LANE_LIBS_SLOW) \
		--corner typ_1p20V_25C $(LANE_VIEW_LIBS_typ_1p20V_25C) \
		--corner fast_1p32V_m40C $(LANE_LIBS_FAST) \
		--cells $(LANE_BACKEND)/6_1_final.cells.tsv --work $(LANE_BACKEND)/clock_report \
		--insertion-limit $(LANE_INSERTION_LIMIT) --skew-limit $(LANE_SKEW_LIMIT) --sram-limit $(LANE_SRAM_TAP_LIMIT) \
		--hold-limit $(LANE_HOLD_SHARE_LIMIT) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# equivalence of the routed netlist with the RTL, scan held off
.PHONY: equivalence-lane
equivalence-lane: $(LANE_BACKEND)/6_1_final.odb
	$(call prove,$(LANE_TOP),$(LANE_RTL),$(LANE_BACKEND)/6_1_final.v,$(LANE)/synth/stages,$(LANE_BACKEND)/equivalence,$(CELL_LIB_SLOW),scan_en: 0,scan_out,$(LANE_MACRO_LIBS_SLOW))
