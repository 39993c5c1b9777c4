# release 2.0: the 140 MHz grade of the chip, with the function of release 1.1, built again from its patched
# sources at both levels (lane_140 and chip_140) on the outline, pad ring, lane bands, SRAM places and power grid of
# release 1.0
# Each level runs release 1.0's rules with its own build folders, sources and constraints, passed to a second make
# on its command line; release 1.0's and 1.1's builds are not touched.
G140 := $(BUILD)/r140
G140_SRC := $(G140)/src
G140_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/grade140/*.patch))
G140_APPLIED := $(G140_SRC)/applied.txt

LANE_140 := $(BUILD)/lane_140
LANE_140_BACKEND := $(BUILD)/lane_140-backend
CHIP_140 := $(BUILD)/chip_140
CHIP_140_BACKEND := $(BUILD)/chip_140-backend

# the locked sources of release 1.0, the patches of release 1.1, then those of this release, in that order
# The copy is patched beside the last one and only files whose content changed are written over, so that a
# testbench patch does not start the layout again.
$(G140_APPLIED): $(G140_PATCHES) $(ECO1_SOURCES)
	rm -rf $(G140_SRC).next && mkdir -p $(G140_SRC).next $(G140_SRC)
	cp -r rtl tb $(G140_SRC).next/
	rm -f $@.part
	for patch in $(G140_PATCHES); do \
		patch -d $(G140_SRC).next -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
		echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.part; \
	done
	rsync -rc --delete --exclude 'applied.txt*' $(G140_SRC).next/ $(G140_SRC)/
	rm -rf $(G140_SRC).next
	mv $@.part $@

.PHONY: g140-source
g140-source: $(G140_APPLIED)

G140_LANE_RTL_ALL = $(sort $(wildcard $(G140_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(G140_SRC)/rtl/lane/*.sv))
G140_LANE_RTL = $(filter %_pkg.sv,$(G140_LANE_RTL_ALL)) $(filter-out %_pkg.sv,$(G140_LANE_RTL_ALL))
G140_CHIP_RTL = $(sort $(wildcard $(G140_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(G140_SRC)/rtl/chip/*.sv))

# the lane's settings of this grade
LANE_140_SETTINGS = LANE=$(LANE_140) LANE_BACKEND=$(LANE_140_BACKEND) LANE_RTL="$(G140_LANE_RTL)" \
	LANE_SDC_FUNC=constraints/lane_140_func.sdc LANE_SDC_SHIFT=constraints/lane_140_shift.sdc \
	LANE_SDC_PREFIX=constraints/lane_140_ $(LANE_140_FLOW)
# flow settings of this grade that differ from release 1.0's
# The lane's share of the flat skew budget is 0.2 ns of spread and the 0.2 ns offset of the 512x32 clock pin.
# the 512x32 read data is captured by scan flops with less setup (sg13g2_sdfbbp_1), since the macro's
# clock-to-output leaves the path short at 7.142 ns with no logic on it, and they are placed at the macro's pins
LANE_140_FLOW := LANE_SCAN_FAST_CELLS="u_arbiter.read_data*" \
	LANE_PIN_REGISTERS="u_arbiter.u_sram.u_macro u_arbiter.read_data*" \
	LANE_SRAM_LEADS="u_arbiter.u_sram.u_macro u_arbiter.read_data* 0.12 0.20" LANE_CTS_SKEW_LIMIT=0.15 \
	LANE_SKEW_LIMIT=0.4 LANE_SRAM_TAP_LIMIT=0.2

# the chip's settings of this grade, with the lane of this grade
CHIP_140_SETTINGS = $(LANE_140_SETTINGS) CHIP=$(CHIP_140) CHIP_BACKEND=$(CHIP_140_BACKEND) CHIP_RTL="$(G140_CHIP_RTL)" \
	CHIP_SDC_FUNC=constraints/chip_140_func.sdc CHIP_SDC_SHIFT=constraints/chip_140_shift.sdc \
	CHIP_SDC_PREFIX=constraints/chip_140_ CHIP_LANE_VIEWS=$(LANE_140_BACKEND) PAD_LIST=doc/pad_list.csv $(CHIP_140_FLOW)
# the lane clock pins are delayed until the lane flops stand level with the chip's registers, since the flat skew
# budget leaves 0.15 ns between the levels
CHIP_140_FLOW := CHIP_LANE_CLOCK_REPORT=$(LANE_140_BACKEND)/clock_report.txt

# any target of the lane or chip flow, for this grade: make lane_140/TARGET, make chip_140/TARGET
lane_140/%: $(G140_APPLIED)
	$(MAKE) --no-print-directory $(LANE_140_SETTINGS) $*

chip_140/%: $(G140_APPLIED)
	$(MAKE) --no-print-directory $(CHIP_140_SETTINGS) $*

# the layout of each level of this grade, each from one make
# Two makes on the same level would build its missing files side by side, so the chip's make starts once the lane's
# has ended, and the checks that start a make on this grade's layout wait for the chip's.
.PHONY: layout-lane_140 layout-chip_140
layout-lane_140: $(G140_APPLIED)
	$(MAKE) --no-print-directory $(LANE_140_SETTINGS) lane gds-lane views-lane clock-report-lane

layout-chip_140: layout-lane_140
	$(MAKE) --no-print-directory $(CHIP_140_SETTINGS) chip gds-chip clock-report-chip

# sign-off of both levels of this grade, the lane first, since the chip's levels check reads its report
.PHONY: signoff-lane_140 signoff-chip_140
signoff-lane_140: layout-lane_140
	signoff run signoff/lane_140.toml $(SIGNOFF_FLAGS)

signoff-chip_140: signoff-lane_140 layout-chip_140
	signoff run signoff/chip_140.toml -D lane_views=$(LANE_140_BACKEND) $(SIGNOFF_FLAGS)

# placed slack by path group at the slow corner, ideal clocks
.PHONY: path-groups-lane_140
path-groups-lane_140: lane_140/lane-detail
	$(LANE_STAGE_ENV) STAGE_IN=$(LANE_140)/3_4_detail.odb STAGE_OUT=$(LANE_140)/paths_func.tsv \
		REPORT_SDC=constraints/lane_140_func.sdc $(call layout,flow/grade140/path_groups.tcl,$(LANE_140)/paths_func.log)
	python3 scripts/path_groups.py $(LANE_140)/paths_func.tsv | tee $(LANE_140)/path_groups.txt

# routed slack of the lane by path group, setup at slow and hold at fast, on the sign-off parasitics of a lane
# $(call routed_groups,DATABASE,SDC,SIGNOFF,OUT)
define routed_groups
	@mkdir -p $(4)
	$(LANE_STAGE_ENV) STAGE_IN=$(1) REPORT_SDC=$(2) CLOCK_TREE_BUILT=1 PATH_DELAY=max \
		SPEF=$(3)/parasitics/slow_1p08V_125C.spef STAGE_OUT=$(4)/setup.tsv \
		$(call layout,flow/grade140/path_groups.tcl,$(4)/setup.log)
	$(LANE_STAGE_ENV) TIMING_LIBS="$(LANE_LIBS_FAST)" STAGE_IN=$(1) REPORT_SDC=$(2) CLOCK_TREE_BUILT=1 PATH_DELAY=min \
		SPEF=$(3)/parasitics/fast_1p32V_m40C.spef STAGE_OUT=$(4)/hold.tsv \
		$(call layout,flow/grade140/path_groups.tcl,$(4)/hold.log)
	{ echo "setup at slow"; python3 scripts/path_groups.py $(4)/setup.tsv; echo; echo "hold at fast"; \
		python3 scripts/path_groups.py $(4)/hold.tsv; } > $(4)/groups.txt
	cat $(4)/groups.txt
endef

.PHONY: routed-groups-lane routed-groups-lane_140
routed-groups-lane: $(BUILD)/signoff/lane/report.json
	$(call routed_groups,$(LANE_BACKEND)/6_1_final.odb,$(LANE_SDC_FUNC),$(BUILD)/signoff/lane,$(BUILD)/groups/lane)

routed-groups-lane_140: $(BUILD)/signoff/lane_140/report.json
	$(call routed_groups,$(LANE_140_BACKEND)/6_1_final.odb,constraints/lane_140_func.sdc,$(BUILD)/signoff/lane_140,$(BUILD)/groups/lane_140)

# the placed pictures of both levels of this grade, committed under doc/images
.PHONY: picture-140
picture-140: lane_140/lane-picture chip_140/picture-chip
	cp $(LANE_140)/lane.png doc/images/lane_140.png
	cp $(CHIP_140)/chip.png doc/images/chip_140.png

# routed slack of the chip level by path group, core_clk endpoints, on the sign-off parasitics with the routed
# lane's timing views
# $(call chip_groups,DATABASE,SDC,SIGNOFF,LANE_VIEWS,OUT)
CHIP_GROUPS := --clock core_clk --group "lane inputs" '^g_lane\[' --group "chip registers" '^u_' \
	--group ports '^[a-z_]+(\[[0-9]+\])?$$'
define chip_groups
	@mkdir -p $(5)
	$(CHIP_STAGE_ENV) MACRO_LEFS="$(CHIP_PAD_LEFS) $(CHIP_TABLE_LEF) $(4)/bronzite_lane.lef" \
		TIMING_LIBS="$(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) $(4)/bronzite_lane_slow_1p08V_125C.lib" \
		STAGE_IN=$(1) REPORT_SDC=$(2) CLOCK_TREE_BUILT=1 PATH_DELAY=max SPEF=$(3)/parasitics/slow_1p08V_125C.spef \
		STAGE_OUT=$(5)/setup.tsv $(call layout,flow/grade140/path_groups.tcl,$(5)/setup.log)
	$(CHIP_STAGE_ENV) MACRO_LEFS="$(CHIP_PAD_LEFS) $(CHIP_TABLE_LEF) $(4)/bronzite_lane.lef" \
		TIMING_LIBS="$(CELL_LIB_FAST) $(CHIP_PAD_LIB_FAST) $(CHIP_TABLE_LIB_FAST) $(4)/bronzite_lane_fast_1p32V_m40C.lib" \
		STAGE_IN=$(1) REPORT_SDC=$(2) CLOCK_TREE_BUILT=1 PATH_DELAY=min SPEF=$(3)/parasitics/fast_1p32V_m40C.spef \
		STAGE_OUT=$(5)/hold.tsv $(call layout,flow/grade140/path_groups.tcl,$(5)/hold.log)
	{ echo "setup at slow"; python3 scripts/path_groups.py $(5)/setup.tsv $(CHIP_GROUPS); echo; echo "hold at fast"; \
		python3 scripts/path_groups.py $(5)/hold.tsv $(CHIP_GROUPS); } > $(5)/groups.txt
	cat $(5)/groups.txt
endef

.PHONY: routed-groups-eco1 routed-groups-chip_140
routed-groups-eco1: $(SIGNOFF_ECO1)/report.json
	$(call chip_groups,$(ECO1_FINAL),$(ECO1_SDC_FUNC),$(SIGNOFF_ECO1),$(LANE_BACKEND),$(BUILD)/groups/chip_eco1)

routed-groups-chip_140: $(BUILD)/signoff/chip_140/report.json
	$(call chip_groups,$(CHIP_140_BACKEND)/6_1_final.odb,constraints/chip_140_func.sdc,$(BUILD)/signoff/chip_140,$(LANE_140_BACKEND),$(BUILD)/groups/chip_140)
