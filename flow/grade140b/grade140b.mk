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
LANE_140B_FLOW :=

CHIP_140B_SETTINGS = $(LANE_140B_SETTINGS) CHIP=$(CHIP_140B) CHIP_BACKEND=$(CHIP_140B_BACKEND) \
	CHIP_RTL="$(G140B_CHIP_RTL)" CHIP_SDC_FUNC=constraints/chip_140_func.sdc \
	CHIP_SDC_SHIFT=constraints/chip_140_shift.sdc CHIP_SDC_PREFIX=constraints/chip_140_ \
	CHIP_LANE_VIEWS=$(LANE_140B_BACKEND) PAD_LIST=doc/pad_list.csv \
	CHIP_LANE_CLOCK_REPORT=$(LANE_140B_BACKEND)/clock_report.txt $(CHIP_140B_FLOW)
CHIP_140B_FLOW :=

# any target of the lane or chip flow, for this release: make lane_140b/TARGET, make chip_140b/TARGET
lane_140b/%: $(G140B_APPLIED)
	$(MAKE) --no-print-directory $(LANE_140B_SETTINGS) $*

chip_140b/%: $(G140B_APPLIED)
	$(MAKE) --no-print-directory $(CHIP_140B_SETTINGS) $*
