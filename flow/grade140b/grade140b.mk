# release 2.1: one code per cycle, at the 140 MHz grade, built again from its patched sources at both levels
# (lane_140b and chip_140b) on release 2.0's outline, pad ring, lane bands, SRAM places, power grid, constraints
# and read-path scheme
G140B := $(BUILD)/r140b
G140B_SRC := $(G140B)/src
G140B_PATCHES := $(G140_PATCHES) $(sort $(wildcard eco/grade140b/*.patch))
G140B_APPLIED := $(G140B_SRC)/applied.txt

LANE_140B := $(BUILD)/lane_140b
LANE_140B_BACKEND := $(BUILD)/lane_140b-backend
CHIP_140B := $(BUILD)/chip_140b
CHIP_140B_BACKEND := $(BUILD)/chip_140b-backend

# release 2.0's patched sources, then the patches of this release, copied in as release 2.0's are
$(G140B_APPLIED): $(G140B_PATCHES) $(ECO1_SOURCES)
	rm -rf $(G140B_SRC).next && mkdir -p $(G140B_SRC).next $(G140B_SRC)
	cp -r rtl tb $(G140B_SRC).next/
	rm -f $@.part
	for patch in $(G140B_PATCHES); do \
		patch -d $(G140B_SRC).next -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
		echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.part; \
	done
	rsync -rc --delete --exclude 'applied.txt*' $(G140B_SRC).next/ $(G140B_SRC)/
	rm -rf $(G140B_SRC).next
	mv $@.part $@

.PHONY: g140b-source
g140b-source: $(G140B_APPLIED)

G140B_LANE_RTL_ALL = $(sort $(wildcard $(G140B_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(G140B_SRC)/rtl/lane/*.sv))
G140B_LANE_RTL = $(filter %_pkg.sv,$(G140B_LANE_RTL_ALL)) $(filter-out %_pkg.sv,$(G140B_LANE_RTL_ALL))
G140B_CHIP_RTL = $(sort $(wildcard $(G140B_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(G140B_SRC)/rtl/chip/*.sv))

# the lane and chip settings of this release: release 2.0's constraints and flow settings on this release's
# sources and build folders
LANE_140B_SETTINGS = LANE=$(LANE_140B) LANE_BACKEND=$(LANE_140B_BACKEND) LANE_RTL="$(G140B_LANE_RTL)" \
	LANE_SDC_FUNC=constraints/lane_140_func.sdc LANE_SDC_SHIFT=constraints/lane_140_shift.sdc \
	LANE_SDC_PREFIX=constraints/lane_140_ $(LANE_140_FLOW) $(LANE_140B_FLOW)
# Each corner's timing view reads the final extraction with its capacitance scaled to that corner, as the
# sign-off extraction scales its own (max RC at slow, min RC at fast). Read nominal, as in release 2.0, the fast
# view gives the lane's outputs a later clock-to-output than its wires have at that corner, which hides hold at the
# chip.
G140B_SPEF_SCALES := slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88
# each clock leaf of the 512x32 read registers at least 0.14 ns behind the SRAM on the global routes: with only
# the mean held at the tree stage, a leaf of two registers ended 0.103 ns behind it after routing and failed setup
# by 0.010 ns under the early derate, while one at 0.142 ns passed
# A read leaf that parts from the SRAM's branch above the SRAM's leaf buffer, and keeps less than the lane's setup
# margin on the global routes, hangs from a copy of that buffer. Release 2.2's tree parted 11 of the 32 registers
# from the SRAM at the root, and at the same lead they kept 0.09 ns less slack than the 21 on its branch. Release
# 2.3's tree parts 10 of its 12 read leaves so, and with them moved the read path keeps +0.057 ns by the flow's timer
# on sign-off's parasitics, against -0.020 ns without the stage.
# Release 2.3's lane (14,087 cells) is too large for the density of 0.60 that releases 1.0 to 2.2 give the placer:
# the placer raises it to the cells' uniform density of 0.72, and the placed lane fills 64.2% of its free core,
# which the floorplan check refuses against 0.60. The setting names the density that the placer uses; the placed
# lane is the same, DEF for DEF, with 0.60 and with 0.72 (the repair stage's incremental placement raises either
# to 0.77).
LANE_140B_FLOW := LANE_VIEW_SPEF_SCALES="$(G140B_SPEF_SCALES)" \
	LANE_SRAM_LEAF_LEAST="u_arbiter.u_sram.u_macro u_arbiter.read_data* 0.14 $(LANE_SETUP_MARGIN)" \
	LANE_SRAM_LEAF_BRANCH="u_arbiter.u_sram.u_macro u_arbiter.read_data* $(LANE_SETUP_MARGIN)" \
	LANE_HOLD_FREE_PORTS=rst_n LANE_PLACE_DENSITY=0.72 LANE_RC_TCL=flow/common/layer_rc.tcl \
	LANE_RCX_RULES=$(CHIP_ECO_RCX_RULES) LANE_RCX_CUT_RESISTANCE="$(CHIP_ECO_CUT_RESISTANCE)"

CHIP_140B_SETTINGS = $(LANE_140B_SETTINGS) CHIP=$(CHIP_140B) CHIP_BACKEND=$(CHIP_140B_BACKEND) \
	CHIP_RTL="$(G140B_CHIP_RTL)" CHIP_SDC_FUNC=constraints/chip_140_func.sdc \
	CHIP_SDC_SHIFT=constraints/chip_140_shift.sdc CHIP_SDC_PREFIX=constraints/chip_140_ \
	CHIP_LANE_VIEWS=$(LANE_140B_BACKEND) PAD_LIST=doc/pad_list.csv \
	CHIP_LANE_CLOCK_REPORT=$(LANE_140B_BACKEND)/clock_report.txt $(CHIP_140B_FLOW)
# the spi_miso enable gate stands by its pad before global placement, as the ECO of release 1.1 placed it
# The tree stage's placement estimate reads the chip's core_clk registers 0.254 ns later than the flat timing on
# sign-off's extraction does, and the lane clock pins 0.096 ns later (release 2.3's chip, run 36), so lanes levelled
# on the estimate stand 0.158 ns behind the chip's registers once routed. Release 2.3's lane spans 0.40 ns, its read
# registers 0.28 ns after its mean, and with that lag the flat core_clk skew read 0.652 ns against 0.6. The lanes
# are levelled 0.158 ns earlier on the estimate.
CHIP_140B_FLOW := CHIP_PAD_GATES=u_pad_spi_miso.u_cell/c2p_en CHIP_PAD_GATE_BUFFER=sg13g2_buf_4 \
	CHIP_PLACE_START=$(CHIP_140B)/2_4_gates.odb CHIP_RC_TCL=flow/common/layer_rc.tcl CHIP_WIRE_LAYERS= \
	CHIP_ROUTE_ECO=1 CHIP_LANE_CLOCK_TAP_LEAD=0.158

# any target of the lane or chip flow, for this release: make lane_140b/TARGET, make chip_140b/TARGET
lane_140b/%: $(G140B_APPLIED)
	$(MAKE) --no-print-directory $(LANE_140B_SETTINGS) $*

chip_140b/%: $(G140B_APPLIED)
	$(MAKE) --no-print-directory $(CHIP_140B_SETTINGS) $*

# gates held in the core rows nearest the pad pins that they drive, ahead of global placement
CHIP_PAD_GATES :=
CHIP_PAD_GATE_REACH := 300
CHIP_PAD_GATE_BUFFER :=

$(CHIP)/2_4_gates.odb: $(CHIP)/2_3_pdn.odb flow/grade140b/pad_gates.tcl
	test -n "$(CHIP_PAD_GATES)"
	$(CHIP_STAGE_ENV) STAGE_IN=$< STAGE_OUT=$(CHIP)/2_4_gates PAD_GATES="$(CHIP_PAD_GATES)" \
		PAD_GATE_REACH=$(CHIP_PAD_GATE_REACH) \
		PAD_GATE_BUFFER=$(CHIP_PAD_GATE_BUFFER) $(call layout,flow/grade140b/pad_gates.tcl,$(CHIP)/2_4_gates.log)
	@cat $(CHIP)/2_4_gates.rpt

# the layout of each level, each from one make, as for release 2.0
.PHONY: layout-lane_140b layout-chip_140b
layout-lane_140b: $(G140B_APPLIED)
	$(MAKE) --no-print-directory $(LANE_140B_SETTINGS) lane gds-lane views-lane clock-report-lane

layout-chip_140b: layout-lane_140b
	$(MAKE) --no-print-directory $(CHIP_140B_SETTINGS) chip gds-chip clock-report-chip

# sign-off of both levels, the lane first, since the chip's levels check reads its report
.PHONY: signoff-lane_140b signoff-chip_140b
signoff-lane_140b: layout-lane_140b
	signoff run signoff/lane_140b.toml $(SIGNOFF_FLAGS)

signoff-chip_140b: signoff-lane_140b layout-chip_140b
	signoff run signoff/chip_140b.toml -D lane_views=$(LANE_140B_BACKEND) $(SIGNOFF_FLAGS)

# placed slack by path group at the slow corner, ideal clocks
.PHONY: path-groups-lane_140b
path-groups-lane_140b: lane_140b/lane-detail
	$(LANE_STAGE_ENV) STAGE_IN=$(LANE_140B)/3_4_detail.odb STAGE_OUT=$(LANE_140B)/paths_func.tsv \
		REPORT_SDC=constraints/lane_140_func.sdc $(call layout,flow/grade140/path_groups.tcl,$(LANE_140B)/paths_func.log)
	python3 scripts/path_groups.py $(LANE_140B)/paths_func.tsv | tee $(LANE_140B)/path_groups.txt

# routed slack by path group on the sign-off parasitics, setup at slow and hold at fast
.PHONY: routed-groups-lane_140b routed-groups-chip_140b
routed-groups-lane_140b: $(BUILD)/signoff/lane_140b/report.json
	$(call routed_groups,$(LANE_140B_BACKEND)/6_1_final.odb,constraints/lane_140_func.sdc,$(BUILD)/signoff/lane_140b,$(BUILD)/groups/lane_140b)

routed-groups-chip_140b: $(BUILD)/signoff/chip_140b/report.json
	$(call chip_groups,$(CHIP_140B_BACKEND)/6_1_final.odb,constraints/chip_140_func.sdc,$(BUILD)/signoff/chip_140b,$(LANE_140B_BACKEND),$(BUILD)/groups/chip_140b)

# the worst 512x32 read path of the routed lane on its sign-off parasitics at slow, by the flow's timer and by
# OpenROAD, each with the kit's cell library and with the platform's copy of it (revision 0.1.3 against the kit's
# 0.1.4), which the sign-off command reads
READ_PATH_140B := $(BUILD)/read_path_140b
READ_PATH_SPEF_140B := $(BUILD)/signoff/lane_140b/parasitics/slow_1p08V_125C.spef
READ_PATH_PLATFORM_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
READ_PATH_TIMER := openroad -no_splash -threads $(THREADS) -exit

# $(call read_path_140b,NAME,CELL_LIBRARY,TIMER)
define read_path_140b
	FLOW_COMMON=$(abspath flow/common) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(LANE_MACRO_LEFS)" \
		TIMING_LIBS="$(2) $(LANE_MACRO_LIBS_SLOW)" DESIGN_TOP=$(LANE_TOP) STAGE_SDC=$(abspath constraints/lane_140_func.sdc) \
		READ_PATH_NETLIST=$(LANE_140B_BACKEND)/6_1_final.v READ_PATH_SPEF=$(READ_PATH_SPEF_140B) \
		READ_PATH_MACRO=u_arbiter.u_sram.u_macro READ_PATH_REGISTERS="u_arbiter.read_data*" \
		READ_PATH_REPORT=$(READ_PATH_140B)/$(1).rpt $(3) flow/grade140b/read_path.tcl > $(READ_PATH_140B)/$(1).log 2>&1 \
		|| { tail -20 $(READ_PATH_140B)/$(1).log; exit 1; }
endef

.PHONY: read-path-timers-140b
read-path-timers-140b: flow/grade140b/read_path.tcl scripts/read_path_table.py
	test -s $(READ_PATH_SPEF_140B)
	test -s $(LANE_140B_BACKEND)/6_1_final.v
	rm -rf $(READ_PATH_140B) && mkdir -p $(READ_PATH_140B)
	$(call read_path_140b,flow_kit,$(CELL_LIB_SLOW),STAGE_HOOK=$(abspath $(LAYOUT_HOOK)) $(LAYOUT))
	$(call read_path_140b,flow_platform,$(READ_PATH_PLATFORM_LIB),STAGE_HOOK=$(abspath $(LAYOUT_HOOK)) $(LAYOUT))
	$(call read_path_140b,openroad_kit,$(CELL_LIB_SLOW),$(READ_PATH_TIMER))
	$(call read_path_140b,openroad_platform,$(READ_PATH_PLATFORM_LIB),$(READ_PATH_TIMER))
	python3 scripts/read_path_table.py "flow's timer, kit library=$(READ_PATH_140B)/flow_kit.rpt" \
		"flow's timer, platform library=$(READ_PATH_140B)/flow_platform.rpt" \
		"OpenROAD, kit library=$(READ_PATH_140B)/openroad_kit.rpt" \
		"OpenROAD, platform library=$(READ_PATH_140B)/openroad_platform.rpt" > $(READ_PATH_140B)/table.tsv
	column -t -s "$$(printf '\t')" $(READ_PATH_140B)/table.tsv

# the placed pictures of both levels, committed under doc/images
.PHONY: picture-140b
picture-140b: lane_140b/lane-picture chip_140b/picture-chip
	cp $(LANE_140B)/lane.png doc/images/lane_140b.png
	cp $(CHIP_140B)/chip.png doc/images/chip_140b.png

# every set_max_delay of both modes at most one core_clk period, on this release's netlists, with the enable arc
# exempt as for release 2.0
MAX_DELAY_CHECK_140B := $(BUILD)/max_delay_check_140b
MAX_DELAY_CHIP_140B_LIBS = $(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) $(LANE_140B)/bronzite_lane_slow_1p08V_125C.lib

.PHONY: max-delay-check-140b max-delay-check-140b-bad
max-delay-check-140b: chip_140b/chip-synth
	status=0; \
	$(call max_delay_check,$(LANE_140B)/synth.v,$(LANE_TOP),$(MAX_DELAY_LANE_LIBS),$(MAX_DELAY_CHECK_140B)/lane_140b,$(MAX_DELAY_LANE_MODES)) || status=1; \
	$(call max_delay_check,$(CHIP_140B)/synth.v,$(CHIP_TOP),$(MAX_DELAY_CHIP_140B_LIBS),$(MAX_DELAY_CHECK_140B)/chip_140b,$(MAX_DELAY_CHIP_MODES)) || status=1; \
	exit $$status

# the if_clk to core_clk crossing left at release 1.0's period must fail by its line
MAX_DELAY_140B_BAD := $(MAX_DELAY_CHECK_140B)/bad
max-delay-check-140b-bad: chip_140b/chip-synth
	rm -rf $(MAX_DELAY_140B_BAD) && mkdir -p $(MAX_DELAY_140B_BAD)
	sed 's/^set_max_delay $$core_period \(-ignore_clock_latency -from \[get_clocks if_clk\] -to \[get_clocks core_clk\]\)$$/set_max_delay 8.474 \1/' \
		constraints/chip_140_func.sdc > $(MAX_DELAY_140B_BAD)/chip_140_func.sdc
	grep -q "^set_max_delay 8.474 -ignore_clock_latency -from \[get_clocks if_clk\] -to \[get_clocks core_clk\]$$" \
		$(MAX_DELAY_140B_BAD)/chip_140_func.sdc
	! $(call max_delay_check,$(CHIP_140B)/synth.v,$(CHIP_TOP),$(MAX_DELAY_CHIP_140B_LIBS),$(MAX_DELAY_140B_BAD)/run,func:$(MAX_DELAY_140B_BAD)/chip_140_func.sdc) \
		> $(MAX_DELAY_140B_BAD)/check.log 2>&1
	cat $(MAX_DELAY_140B_BAD)/check.log
	grep "^FAIL func: 8.474 ns above the core_clk period of 7.142 ns: set_max_delay -ignore_clock_latency -from \[get_clocks {if_clk}\] -to \[get_clocks {core_clk}\] 8.474" \
		$(MAX_DELAY_140B_BAD)/check.log
