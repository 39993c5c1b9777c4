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

# the ECO on the routed release 1.0 chip, the database that its sign-off read
ECO1_START := $(CHIP_BACKEND)/6_1_final.odb

# the tri-state pad in the spi_miso slot, and its enable test_mode OR NOT spi_cs_n from one gate
ECO1_PORT := spi_miso
ECO1_PAD_MASTER := sg13g2_IOPadTriOut16mA
ECO1_DATA_PIN := c2p
ECO1_ENABLE_PIN := c2p_en
ECO1_SELECT_PORT := spi_cs_n
ECO1_TEST_PORT := test_mode
ECO1_TREE_BUFFERS := sg13g2_buf_*
ECO1_GATE_MASTER := sg13g2_nand2b_1
ECO1_GATE_NAME := eco1_spi_miso_enable
ECO1_ENABLE_NET := pad_spi_miso_enable
# the data net, whose pad pin moves, the enable net, and the two nets that gain the gate's inputs
ECO1_NETS := 4

ECO1_BUILT_SDCS := $(ECO1)/chip_eco1_func_built.sdc $(ECO1)/chip_eco1_shift_built.sdc

$(ECO1)/%_built.sdc: constraints/%.sdc
	@mkdir -p $(ECO1)
	printf 'source %s\nset_propagated_clock [all_clocks]\n' $(abspath $<) > $@

ECO1_ENV := $(CHIP_BACKEND_ENV) STAGE_SDC=$(abspath $(ECO1)/chip_eco1_func_built.sdc) \
	SHIFT_SDC=$(abspath $(ECO1)/chip_eco1_shift_built.sdc) PAD_CELLS="$(CHIP_PAD_CELLS)" FILL_CELLS="$(CHIP_FILL_CELLS)" \
	ECO_PORT=$(ECO1_PORT) ECO_PAD_MASTER=$(ECO1_PAD_MASTER) ECO_PAD_PIN=pad ECO_DATA_PIN=$(ECO1_DATA_PIN) \
	ECO_ENABLE_PIN=$(ECO1_ENABLE_PIN) ECO_SELECT_PORT=$(ECO1_SELECT_PORT) ECO_TEST_PORT=$(ECO1_TEST_PORT) \
	ECO_TREE_BUFFERS="$(ECO1_TREE_BUFFERS)" ECO_GATE_MASTER=$(ECO1_GATE_MASTER) ECO_GATE_NAME=$(ECO1_GATE_NAME) \
	ECO_GATE_OUTPUT=Y ECO_GATE_TEST_PIN=A_N ECO_GATE_SELECT_PIN=B ECO_ENABLE_NET=$(ECO1_ENABLE_NET) ECO_NETS=$(ECO1_NETS) \
	RCX_RULES=$(CHIP_RCX_RULES) BOND_PAD=$(CHIP_BOND_PAD) $(CHIP_METAL_FILL)

.PHONY: eco1 eco1-pad eco1-gate eco1-route eco1-fill eco1-final eco1-def eco1-gds
eco1: $(ECO1_GDS)
eco1-pad: $(ECO1)/1_pad.odb
eco1-gate: $(ECO1)/2_gate.odb
eco1-route: $(ECO1)/3_route.odb
eco1-fill: $(ECO1)/4_fill.odb
eco1-final: $(ECO1_FINAL)
eco1-def: $(ECO1_DEF)
eco1-gds: $(ECO1_GDS)

# the pad cell swapped in its slot
$(ECO1)/1_pad.odb: $(ECO1_START) flow/eco/pad.tcl
	@mkdir -p $(ECO1)
	$(ECO1_ENV) STAGE_IN=$< STAGE_OUT=$(ECO1)/1_pad $(call layout,flow/eco/pad.tcl,$(ECO1)/1_pad.log)
	@cat $(ECO1)/1_pad.rpt

# the enable gate in place of fillers beside the pad
$(ECO1)/2_gate.odb: $(ECO1)/1_pad.odb flow/eco/gate.tcl
	$(ECO1_ENV) STAGE_IN=$< STAGE_OUT=$(ECO1)/2_gate $(call layout,flow/eco/gate.tcl,$(ECO1)/2_gate.log)
	@cat $(ECO1)/2_gate.rpt

# the changed nets routed, every other wire kept
$(ECO1)/3_route.odb: $(ECO1)/2_gate.odb flow/eco/route.tcl $(ECO1_BUILT_SDCS)
	$(ECO1_ENV) STAGE_IN=$< STAGE_OUT=$(ECO1)/3_route $(call layout,flow/eco/route.tcl,$(ECO1)/3_route.log)
	@cat $(ECO1)/3_route.rpt $(ECO1)/3_route.summary.rpt

# router checks and metal fill put back
$(ECO1)/4_fill.odb: $(ECO1)/3_route.odb flow/eco/fill.tcl flow/common/metal_fill.tcl flow/common/fill.py $(ECO1_BUILT_SDCS)
	$(ECO1_ENV) STAGE_IN=$< STAGE_OUT=$(ECO1)/4_fill $(call layout,flow/eco/fill.tcl,$(ECO1)/4_fill.log)
	@cat $(ECO1)/4_fill.summary.rpt

# final database, netlist, parasitics and reports
$(ECO1_FINAL): $(ECO1)/4_fill.odb flow/eco/final.tcl $(ECO1_BUILT_SDCS)
	$(ECO1_ENV) STAGE_IN=$< STAGE_OUT=$(ECO1)/6_final $(call layout,flow/eco/final.tcl,$(ECO1)/6_final.log)
	@cat $(ECO1)/6_final.summary.rpt

$(ECO1_DEF): $(ECO1_FINAL) flow/eco/def.tcl
	$(ECO1_ENV) STAGE_IN=$< STAGE_OUT=$@ $(call layout,flow/eco/def.tcl,$(ECO1)/6_final_def.log)

# stream out as for release 1.0
$(ECO1_GDS): $(ECO1_DEF) flow/chip/gds.py flow/common/fill.py $(CHIP_LANE_GDS) $(CHIP_LANE_LEF)
	python3 flow/chip/gds.py --def $(ECO1_DEF) --top $(CHIP_TOP) \
		--lef $(CHIP_TECH_LEF) $(CHIP_CELL_LEF) $(CHIP_PAD_LEFS) $(CHIP_TABLE_LEF) $(CHIP_LANE_LEF) \
		--gds $(CHIP_CELL_GDS) $(CHIP_PAD_GDS) $(CHIP_TABLE_GDS) $(CHIP_LANE_MACRO_GDS) $(CHIP_LANE_GDS) \
		--layer-map $(CHIP_PLATFORM)/sg13g2.map --die $(PLAN_DIE) --kit-scripts $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
		--work $(ECO1)/gds --out $@ > $(ECO1)/gds.log 2>&1 || { tail -20 $(ECO1)/gds.log; exit 1; }
	@tail -3 $(ECO1)/gds.log

# the ECO's corner of the chip, routed and before fill, with only the rerouted nets drawn
.PHONY: picture-eco1
ECO1_PICTURE := doc/images/eco1.png
ECO1_PICTURE_HALF := 60
ECO1_PICTURE_RESOLUTION := 0.1

picture-eco1: $(ECO1)/3_route.odb flow/eco/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(CHIP_TECH_LEF) CELL_LEF=$(CHIP_CELL_LEF) MACRO_LEFS="$(CHIP_MACRO_LEFS)" \
		PICTURE_DEF=$(ECO1)/3_route.def PICTURE_OUT=$(ECO1)/eco1_full.png ECO_GATE_NAME=$(ECO1_GATE_NAME) \
		PICTURE_NETS="$$(sed -n 's/^unrouted [0-9]*: //p' $(ECO1)/3_route.rpt)" PICTURE_HALF=$(ECO1_PICTURE_HALF) \
		PICTURE_RESOLUTION=$(ECO1_PICTURE_RESOLUTION) openroad -no_splash -threads $(THREADS) -exit flow/eco/picture.tcl \
		> $(ECO1)/picture.log 2>&1 || { tail -5 $(ECO1)/picture.log; exit 1; }
	$(call shrink_picture,$(ECO1)/eco1_full.png,$(ECO1_PICTURE))

# the outside load at the tri-state pad, with its own pin capacitance taken out of what the sign-off timer gave it
# The timer counts the pad's own output capacitance into its load, and its tables end at the 10 pF of the board,
# so the sign-off capacitance check cannot pass there; this check stands in for it.
ECO1_PAD_PIN := u_pad_spi_miso.u_cell/pad
ECO1_PAD_LOAD = --pin $(ECO1_PAD_PIN) --cell $(ECO1_PAD_MASTER) \
	--corner slow_1p08V_125C $(CHIP_PAD_LIB_SLOW) $(SIGNOFF_ECO1)/timing/func/slow_1p08V_125C/max_capacitance.rpt \
	--corner typ_1p20V_25C $(CHIP_PAD_LIB_TYP) $(SIGNOFF_ECO1)/timing/func/typ_1p20V_25C/max_capacitance.rpt \
	--corner fast_1p32V_m40C $(CHIP_PAD_LIB_FAST) $(SIGNOFF_ECO1)/timing/func/fast_1p32V_m40C/max_capacitance.rpt

.PHONY: pad-load-eco1 pad-load-eco1-bad
pad-load-eco1: $(SIGNOFF_ECO1)/report.json scripts/pad_load.py
	@mkdir -p $(ECO1)
	python3 scripts/pad_load.py $(ECO1_PAD_LOAD) > $(ECO1)/pad_load.txt; status=$$?; cat $(ECO1)/pad_load.txt; exit $$status

# half a picofarad more on the board must fail
pad-load-eco1-bad: $(SIGNOFF_ECO1)/report.json scripts/pad_load.py
	@mkdir -p $(ECO1)
	! python3 scripts/pad_load.py $(ECO1_PAD_LOAD) --extra-pf 0.5 > $(ECO1)/pad_load_bad.txt
	grep "^FAIL slow_1p08V_125C $(ECO1_PAD_PIN): .* 10.5000 pF outside, tables up to 10.0000 pF" $(ECO1)/pad_load_bad.txt
