# release 1.1: spi_miso released outside a frame, as a functional ECO on the routed release 1.0 chip
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SDC_FUNC := constraints/chip_eco1_func.sdc
ECO1_SDC_SHIFT := constraints/chip_eco1_shift.sdc

# the locked RTL and testbench of release 1.0, copied and patched; the copy is laid anew whenever a patch or a
# locked source changes
ECO1_SOURCES := $(sort $(wildcard rtl/*/*.sv)) $(sort $(wildcard tb/*.sv)) tb/files.f
ECO1_APPLIED := $(ECO1_SRC)/applied.txt

$(ECO1_APPLIED): $(ECO1_PATCHES) $(ECO1_SOURCES)
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
		echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.part; \
	done
	mv $@.part $@

ECO1_CHIP_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO1_SRC)/rtl/chip/*.sv))
ECO1_LANE_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO1_SRC)/rtl/lane/*.sv))

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_APPLIED)
eco1-synth: $(ECO1)/synth.v

# synthesis of the patched copy with the lanes as black boxes, as for release 1.0; equivalence compares the ECO's
# final netlist with it
$(ECO1)/synth.v: $(ECO1_APPLIED) $(ECO1_SDC_FUNC) tools/synth.tcl $(LANE_VIEW_LIB) $(LANE_VIEW_LEF)
	@mkdir -p $(ECO1)
	$(call synthesize,$(CHIP_TOP),$(ECO1_CHIP_RTL),$(ECO1_SDC_FUNC),$(ECO1)/synth,$(CHIP_LIBS_SLOW),$(CELL_LEF) $(CHIP_MACRO_LEFS))
	cp $(ECO1)/synth/synth.v $@
	python3 flow/common/cell_report.py $@ --liberty $(CHIP_LIBS_SLOW) --block $(LANE_TOP) \
		--json $(ECO1)/synth_cells.json > $(ECO1)/synth_cells.rpt
	cat $(ECO1)/synth_cells.rpt

# the ECO's final layout, as the stages of flow/eco write it
ECO1_FINAL := $(ECO1)/6_final.odb
ECO1_DEF := $(ECO1)/6_final.def
ECO1_NETLIST := $(ECO1)/6_final.v
ECO1_SPEF := $(ECO1)/6_final.spef
ECO1_CELLS := $(ECO1)/6_final.cells.tsv
ECO1_GDS := $(ECO1)/bronzite_chip.gds
SIGNOFF_ECO1 := $(BUILD)/signoff/chip_eco1
