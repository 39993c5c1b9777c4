HANDOFF_ECO1 := $(BUILD)/handoff-eco1
HANDOFF_ECO1_WORK := $(BUILD)/handoff-eco1-work
REPORTS_ECO1 := $(BUILD)/reports-eco1

# the ECO's whole sign-off run extracts each corner and analyses the static drop; it is never started here
$(SIGNOFF_ECO1)/report.json: $(call in_make_signoff,signoff-eco1)
	@test -f $@ || { echo "$@ is missing: run the ECO's sign-off first"; exit 1; }

.PHONY: handoff-eco1 handoff-eco1-liberty-bad reports-eco1 bond-plan-eco1

# pad list and bond plan of release 1.1, committed, with every pad kept on its pin of release 1.0
PAD_LIST_ECO1 := doc/pad_list.csv
BOND_PLAN_ECO1 := doc/bond_plan.rst

# $(call bond_plan_eco1,CSV,RST)
bond_plan_eco1 = $(call bond_plan,$(ECO1_DEF)) --pinout $(PAD_LIST) --release 1.1 --csv $(1) --rst $(2)

bond-plan-eco1: $(ECO1_DEF) flow/chip/bond_plan.py flow/chip/pads.mk $(PAD_LIST)
	$(call bond_plan_eco1,$(PAD_LIST_ECO1),$(BOND_PLAN_ECO1))

# hand-off views of release 1.1, the chip from the ECO's layout and the lane as release 1.0 handed it off
HANDOFF_ECO1_CHIP := $(foreach corner,$(HANDOFF_CORNERS),spef/bronzite_chip_$(corner).spef) \
	gds/bronzite_chip.gds lef/bronzite_chip.lef $(foreach corner,$(HANDOFF_CORNERS),lib/bronzite_chip_$(corner).lib) \
	verilog/bronzite_chip.v verilog/bronzite_chip_supply.v $(foreach mode,$(HANDOFF_MODES),sdc/chip_$(mode).sdc)
HANDOFF_ECO1_LANE := $(foreach corner,$(HANDOFF_CORNERS),spef/bronzite_lane_$(corner).spef) \
	gds/bronzite_lane.gds lef/bronzite_lane.lef $(foreach corner,$(HANDOFF_CORNERS),lib/bronzite_lane_$(corner).lib) \
	verilog/bronzite_lane.v verilog/bronzite_lane_supply.v $(foreach mode,$(HANDOFF_MODES),sdc/lane_$(mode).sdc)
HANDOFF_ECO1_FILES := $(addprefix $(HANDOFF_ECO1)/,$(HANDOFF_ECO1_CHIP) $(HANDOFF_ECO1_LANE))

handoff-eco1: $(HANDOFF_ECO1)/MANIFEST.tsv

.PHONY: handoff-1.1
handoff-1.1: handoff-eco1

$(HANDOFF_ECO1)/MANIFEST.tsv: $(HANDOFF_ECO1_FILES) scripts/handoff_manifest.py flow/handoff/manifest_notes_eco1.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_ECO1) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
		--expect $(words $(HANDOFF_ECO1_FILES)) --notes flow/handoff/manifest_notes_eco1.txt --release 1.1 --out $@

$(addprefix $(HANDOFF_ECO1)/,$(HANDOFF_ECO1_LANE)): $(HANDOFF_ECO1)/%: $(HANDOFF)/%
	@mkdir -p $(@D)
	cp $< $@

# parasitics of each corner as the ECO's sign-off run extracted them
$(HANDOFF_ECO1)/spef/bronzite_chip_%.spef: $(SIGNOFF_ECO1)/report.json $(ECO1_FINAL)
	@$(call signoff_after,$<,$(ECO1_FINAL))
	@mkdir -p $(@D)
	cp $(SIGNOFF_ECO1)/parasitics/$*.spef $@

$(HANDOFF_ECO1)/gds/bronzite_chip.gds: $(ECO1_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO1)/lef/bronzite_chip.lef: $(ECO1_FINAL) $(LANE_VIEW_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_ECO1_WORK)
	$(CHIP_STAGE_ENV) STAGE_IN=$< VIEW_LEF=$@ \
		$(call layout,$(LANE_VIEW_SCRIPT),$(HANDOFF_ECO1_WORK)/chip_lef.log)

# the chip at its pads in the ECO's functional constraints, one corner a session
# Each view is refused without an arc from spi_cs_n to spi_miso, which the pad's enable adds.
HANDOFF_ECO1_SDC := $(HANDOFF_ECO1_WORK)/chip_func_view.sdc

$(HANDOFF_ECO1_SDC): $(ECO1_SDC_FUNC)
	@mkdir -p $(@D)
	printf 'source %s\nset_propagated_clock [all_clocks]\n' $(abspath $<) > $@

$(HANDOFF_ECO1)/lib/bronzite_chip_%.lib: $(ECO1_FINAL) $(HANDOFF_ECO1_SDC) $(LANE_VIEW_SCRIPT) $(call chip_lane_lib,%) \
		scripts/liberty_arcs.py
	@mkdir -p $(@D)
	$(CHIP_STAGE_ENV) STAGE_SDC=$(abspath $(HANDOFF_ECO1_SDC)) FREE_PORTS= STAGE_IN=$< \
		TIMING_LIBS="$(HANDOFF_CHIP_LIBS_$*) $(call chip_lane_lib,$*) $(CHIP_BOND_PAD_VIEW)_$*.lib" \
		VIEW_NAME=bronzite_chip_$* VIEW_LIB=$@.part VIEW_SPEF=$(ECO1_SPEF) \
		$(call layout,$(LANE_VIEW_SCRIPT),$(HANDOFF_ECO1_WORK)/chip_view_$*.log)
	python3 scripts/liberty_arcs.py $@.part --arc spi_cs_n spi_miso --arc spi_sck spi_miso
	mv $@.part $@

$(HANDOFF_ECO1)/verilog/bronzite_chip.v: $(ECO1_FINAL)
	@mkdir -p $(@D)
	cp $(ECO1_NETLIST) $@

$(HANDOFF_ECO1)/verilog/bronzite_chip_supply.v: $(ECO1_FINAL) flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_ECO1_WORK)
	$(CHIP_STAGE_ENV) TIMING_LIBS= STAGE_IN=$< FILL_CELLS="$(CHIP_FILL_CELLS)" NETLIST_OUT=$@ \
		$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_ECO1_WORK)/chip_supply.log)

$(HANDOFF_ECO1)/sdc/chip_%.sdc: constraints/chip_eco1_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# release 1.0's chip view has no enable arc and must fail the arc check
HANDOFF_ECO1_BAD := $(BUILD)/handoff-eco1-bad
handoff-eco1-liberty-bad: $(HANDOFF)/lib/bronzite_chip_slow_1p08V_125C.lib scripts/liberty_arcs.py
	rm -rf $(HANDOFF_ECO1_BAD) && mkdir -p $(HANDOFF_ECO1_BAD)
	! python3 scripts/liberty_arcs.py $< --arc spi_cs_n spi_miso > $(HANDOFF_ECO1_BAD)/liberty.log
	grep "^FAIL .*bronzite_chip_slow_1p08V_125C.lib: no arc from spi_cs_n to spi_miso" $(HANDOFF_ECO1_BAD)/liberty.log

# clock domains, hold buffers, static drop and utilization of release 1.1, flat across the levels at every corner,
# with the ECO's constraints and the sign-off parasitics of both levels
ECO1_FLAT_CLOCK_VIEWS := $(subst $(CHIP_LANE_SPEF),$(SIGNOFF_LANE)/parasitics/{corner}.spef,$(subst \
	$(CHIP_SDC_FUNC),$(ECO1_SDC_FUNC),$(subst $(CHIP_SDC_SHIFT),$(ECO1_SDC_SHIFT),$(CHIP_FLAT_CLOCK_VIEWS))))
REPORT_FIGURES_ECO1 := $(REPORTS_ECO1)/clocks/figures.tsv

reports-eco1: $(REPORTS_ECO1)/summary.tsv

$(REPORTS_ECO1)/summary.tsv: $(SIGNOFF_ECO1)/report.json $(SIGNOFF_LANE)/report.json scripts/flat_clock_report.py \
		scripts/clock_report.py scripts/handoff_report.py $(ECO1_FINAL) $(LANE_BACKEND)/6_1_final.odb
	@$(call signoff_after,$(SIGNOFF_LANE)/report.json,$(LANE_BACKEND)/6_1_final.odb)
	@$(call signoff_after,$(SIGNOFF_ECO1)/report.json,$(ECO1_FINAL))
	rm -rf $(REPORTS_ECO1) && mkdir -p $(REPORTS_ECO1)
	python3 scripts/flat_clock_report.py $(ECO1_FLAT_CLOCK_VIEWS) --netlist $(ECO1_NETLIST) \
		--spef $(SIGNOFF_ECO1)/parasitics/{corner}.spef --cells $(ECO1_CELLS) --block-cells $(CHIP_LANE_CELLS) \
		--work $(REPORTS_ECO1)/clocks --figures $(REPORT_FIGURES_ECO1) \
		--insertion-limit $(CHIP_INSERTION_LIMIT) --skew-limit $(CHIP_SKEW_LIMIT) --hold-limit $(CHIP_HOLD_SHARE_LIMIT) \
		> $(REPORTS_ECO1)/clocks.txt; clocks=$$?; \
	$(call handoff_summary,$(REPORT_FIGURES_ECO1),$(REPORTS_ECO1)/summary,$(SIGNOFF_ECO1),$(CHIP_SKEW_LIMIT),signoff/chip_eco1.limits.toml,$(ECO1_CELLS),$(ECO1)); summary=$$?; \
	if [ $$clocks -ne 0 ]; then tail -5 $(REPORTS_ECO1)/clocks.txt; fi; \
	if [ $$clocks -ne 0 ] || [ $$summary -ne 0 ]; then mv $@ $(REPORTS_ECO1)/summary.failed.tsv; exit 1; fi
