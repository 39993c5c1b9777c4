HANDOFF := $(BUILD)/handoff
REPORTS := $(BUILD)/reports
HANDOFF_CORNERS := $(LANE_CORNERS)
HANDOFF_MODES := func shift

# the whole sign-off runs of both levels, which extract each corner and analyse the static drop, come from
# make signoff and are never started here
SIGNOFF_LANE := $(BUILD)/signoff/lane
SIGNOFF_CHIP := $(BUILD)/signoff/chip

# In make signoff each report waits for its run, so that the checks and reports that read it follow that run with
# -j too. Any other goal takes the report as it stands.
in_make_signoff = $(if $(filter signoff,$(MAKECMDGOALS)),$(1))

$(SIGNOFF_LANE)/report.json: $(call in_make_signoff,signoff-lane)
$(SIGNOFF_CHIP)/report.json: $(call in_make_signoff,signoff-chip)
$(SIGNOFF_LANE)/report.json $(SIGNOFF_CHIP)/report.json:
	@test -f $@ || { echo "$@ is missing: run make signoff first"; exit 1; }

# $(call signoff_after,REPORT,LAYOUT) fails where the sign-off run is older than the layout
signoff_after = test $(1) -nt $(2) || { echo "$(1) is older than $(2): run make signoff again"; exit 1; }

.PHONY: handoff-1.0 handoff-bad reports reports-bad reports-excerpt

# the bad inputs of these checks join those of the others
checks-bad: handoff-bad reports-bad

# the parasitics come first, so that a missing sign-off run stops make handoff before any layout work
HANDOFF_FILES := $(foreach level,lane chip,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/bronzite_$(level)_$(corner).spef)) \
	$(HANDOFF)/gds/bronzite_lane.gds $(HANDOFF)/gds/bronzite_chip.gds \
	$(HANDOFF)/lef/bronzite_lane.lef $(HANDOFF)/lef/bronzite_chip.lef \
	$(foreach level,lane chip,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/bronzite_$(level)_$(corner).lib)) \
	$(foreach level,lane chip,$(HANDOFF)/verilog/bronzite_$(level).v $(HANDOFF)/verilog/bronzite_$(level)_supply.v) \
	$(foreach level,lane chip,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc))

# release 1.0's views; make handoff writes those of the newest release
handoff-1.0: $(HANDOFF)/MANIFEST.tsv

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py flow/handoff/manifest_notes.txt
	python3 scripts/handoff_manifest.py $(HANDOFF) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
		--expect $(words $(HANDOFF_FILES)) --notes flow/handoff/manifest_notes.txt --release 1.0 --out $@

# layouts, abstracts, timing views and netlists of the final databases
$(HANDOFF)/gds/bronzite_lane.gds: $(LANE_BACKEND)/bronzite_lane.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gds/bronzite_chip.gds: $(CHIP_BACKEND)/bronzite_chip.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lef/bronzite_lane.lef: $(LANE_BACKEND)/bronzite_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lib/bronzite_lane_%.lib: $(LANE_BACKEND)/bronzite_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/verilog/bronzite_lane.v: $(LANE_BACKEND)/6_1_final.odb
	@mkdir -p $(@D)
	cp $(LANE_BACKEND)/6_1_final.v $@

$(HANDOFF)/verilog/bronzite_chip.v: $(CHIP_BACKEND)/6_1_final.odb
	@mkdir -p $(@D)
	cp $(CHIP_BACKEND)/6_1_final.v $@

HANDOFF_WORK := $(BUILD)/handoff-work

$(HANDOFF)/verilog/bronzite_lane_supply.v: $(LANE_BACKEND)/6_1_final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(LANE_STAGE_ENV) TIMING_LIBS= STAGE_IN=$< FILL_CELLS="$(LANE_FILL_CELLS)" NETLIST_OUT=$@ \
		$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/lane_supply.log)

$(HANDOFF)/verilog/bronzite_chip_supply.v: $(CHIP_BACKEND)/6_1_final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(CHIP_STAGE_ENV) TIMING_LIBS= STAGE_IN=$< FILL_CELLS="$(CHIP_FILL_CELLS)" NETLIST_OUT=$@ \
		$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/chip_supply.log)

# the chip at its pads, one corner a session, with the lane views of the same corner
HANDOFF_CHIP_SDC := $(HANDOFF_WORK)/chip_func_view.sdc
HANDOFF_CHIP_LIBS_slow_1p08V_125C := $(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW)
HANDOFF_CHIP_LIBS_typ_1p20V_25C := $(CELL_LIB_TYP) $(CHIP_PAD_LIB_TYP) $(CHIP_TABLE_LIB_TYP)
HANDOFF_CHIP_LIBS_fast_1p32V_m40C := $(CELL_LIB_FAST) $(CHIP_PAD_LIB_FAST) $(CHIP_TABLE_LIB_FAST)

$(HANDOFF_CHIP_SDC): $(CHIP_SDC_FUNC)
	@mkdir -p $(@D)
	printf 'source %s\nset_propagated_clock [all_clocks]\n' $(abspath $<) > $@

$(HANDOFF)/lib/bronzite_chip_%.lib: $(CHIP_BACKEND)/6_1_final.odb $(HANDOFF_CHIP_SDC) $(LANE_VIEW_SCRIPT) $(call chip_lane_lib,%)
	@mkdir -p $(@D)
	$(CHIP_STAGE_ENV) STAGE_SDC=$(abspath $(HANDOFF_CHIP_SDC)) FREE_PORTS= STAGE_IN=$< \
		TIMING_LIBS="$(HANDOFF_CHIP_LIBS_$*) $(call chip_lane_lib,$*) $(CHIP_BOND_PAD_VIEW)_$*.lib" \
		VIEW_NAME=bronzite_chip_$* VIEW_LIB=$@ VIEW_SPEF=$(CHIP_BACKEND)/6_1_final.spef \
		$(call layout,$(LANE_VIEW_SCRIPT),$(HANDOFF_WORK)/chip_view_$*.log)

$(HANDOFF)/lef/bronzite_chip.lef: $(CHIP_BACKEND)/6_1_final.odb $(LANE_VIEW_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(CHIP_STAGE_ENV) STAGE_IN=$< VIEW_LEF=$@ \
		$(call layout,$(LANE_VIEW_SCRIPT),$(HANDOFF_WORK)/chip_lef.log)

# parasitics of each corner as the sign-off runs extracted them
$(HANDOFF)/spef/bronzite_lane_%.spef: $(SIGNOFF_LANE)/report.json $(LANE_BACKEND)/6_1_final.odb
	@$(call signoff_after,$<,$(LANE_BACKEND)/6_1_final.odb)
	@mkdir -p $(@D)
	cp $(SIGNOFF_LANE)/parasitics/$*.spef $@

$(HANDOFF)/spef/bronzite_chip_%.spef: $(SIGNOFF_CHIP)/report.json $(CHIP_BACKEND)/6_1_final.odb
	@$(call signoff_after,$<,$(CHIP_BACKEND)/6_1_final.odb)
	@mkdir -p $(@D)
	cp $(SIGNOFF_CHIP)/parasitics/$*.spef $@

$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the manifest must refuse a hand-off with a file missing and a file that it can't place
HANDOFF_BAD := $(BUILD)/handoff-bad
handoff-bad: $(HANDOFF)/MANIFEST.tsv
	rm -rf $(HANDOFF_BAD) && cp -al $(HANDOFF) $(HANDOFF_BAD)
	rm $(HANDOFF_BAD)/MANIFEST.tsv $(HANDOFF_BAD)/spef/bronzite_chip_typ_1p20V_25C.spef
	echo "stray" > $(HANDOFF_BAD)/notes.txt
	! python3 scripts/handoff_manifest.py $(HANDOFF_BAD) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
		--expect $(words $(HANDOFF_FILES)) --notes flow/handoff/manifest_notes.txt --out $(HANDOFF_BAD)/MANIFEST.tsv \
		> $(HANDOFF_BAD)/manifest.log
	grep "^FAIL notes.txt has no level or kind" $(HANDOFF_BAD)/manifest.log
	grep "^FAIL $$(( $(words $(HANDOFF_FILES)) - 1 )) files found, $(words $(HANDOFF_FILES)) expected" $(HANDOFF_BAD)/manifest.log
	test ! -e $(HANDOFF_BAD)/MANIFEST.tsv

# clock domains, hold buffers, static drop and utilization, flat across the levels at every corner
# the specification's 3% static drop applies to each rail summed over the levels
HANDOFF_IR_LIMIT := 3.0
REPORT_FIGURES := $(REPORTS)/clocks/figures.tsv

# $(call handoff_summary,FIGURES,OUT,SIGNOFF_RUN,SKEW_LIMIT,CHIP_LIMITS,CHIP_CELLS,LAYOUT)
define handoff_summary
	python3 scripts/handoff_report.py report --figures $(1) --corner $(HANDOFF_CORNERS) --domain core_clk if_clk spi_sck \
		--signoff chip $(3)/report.json $(5) --signoff lane $(SIGNOFF_LANE)/report.json signoff/lane.limits.toml \
		--power-corner typ_1p20V_25C --cells $(6) --block-cells $(CHIP_LANE_CELLS) \
		--block-master $(LANE_TOP) --core $(PLAN_CORE) --band $(PLAN_BAND_WIDTH) $(PLAN_BAND_HEIGHT) \
		--utilization-plan $(CHIP_UTILIZATION) --insertion-limit $(CHIP_INSERTION_LIMIT) \
		--skew-limit $(4) --hold-limit $(CHIP_HOLD_SHARE_LIMIT) --ir-limit $(HANDOFF_IR_LIMIT) --build $(7) --out $(2)
endef

reports: $(REPORTS)/summary.tsv

$(REPORTS)/summary.tsv: $(SIGNOFF_CHIP)/report.json $(SIGNOFF_LANE)/report.json scripts/flat_clock_report.py \
		scripts/clock_report.py scripts/handoff_report.py $(CHIP_BACKEND)/6_1_final.odb $(LANE_BACKEND)/6_1_final.odb
	@$(call signoff_after,$(SIGNOFF_LANE)/report.json,$(LANE_BACKEND)/6_1_final.odb)
	@$(call signoff_after,$(SIGNOFF_CHIP)/report.json,$(CHIP_BACKEND)/6_1_final.odb)
	rm -rf $(REPORTS) && mkdir -p $(REPORTS)
	python3 scripts/flat_clock_report.py --top $(CHIP_TOP) --netlist $(CHIP_BACKEND)/6_1_final.v \
		--spef $(SIGNOFF_CHIP)/parasitics/{corner}.spef --block $(LANE_TOP) $(CHIP_LANE_NETLIST) $(SIGNOFF_LANE)/parasitics/{corner}.spef \
		--mode func $(CHIP_SDC_FUNC) --mode shift $(CHIP_SDC_SHIFT) \
		--corner slow_1p08V_125C $(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) $(LANE_MACRO_LIBS_SLOW) \
			$(CHIP_BOND_PAD_VIEW)_slow_1p08V_125C.lib \
		--corner typ_1p20V_25C $(CELL_LIB_TYP) $(CHIP_PAD_LIB_TYP) $(CHIP_TABLE_LIB_TYP) $(LANE_MACRO_LIBS_TYP) \
			$(CHIP_BOND_PAD_VIEW)_typ_1p20V_25C.lib \
		--corner fast_1p32V_m40C $(CELL_LIB_FAST) $(CHIP_PAD_LIB_FAST) $(CHIP_TABLE_LIB_FAST) $(LANE_MACRO_LIBS_FAST) \
			$(CHIP_BOND_PAD_VIEW)_fast_1p32V_m40C.lib \
		--cells $(CHIP_BACKEND)/6_1_final.cells.tsv --block-cells $(CHIP_LANE_CELLS) \
		--timer "$(LAYOUT)" --work $(REPORTS)/clocks --figures $(REPORT_FIGURES) \
		--insertion-limit $(CHIP_INSERTION_LIMIT) --skew-limit $(CHIP_SKEW_LIMIT) --hold-limit $(CHIP_HOLD_SHARE_LIMIT) \
		> $(REPORTS)/clocks.txt; clocks=$$?; \
	$(call handoff_summary,$(REPORT_FIGURES),$(REPORTS)/summary,$(SIGNOFF_CHIP),$(CHIP_SKEW_LIMIT),signoff/chip.limits.toml,$(CHIP_BACKEND)/6_1_final.cells.tsv,$(BUILD)); summary=$$?; \
	if [ $$clocks -ne 0 ]; then tail -5 $(REPORTS)/clocks.txt; fi; \
	if [ $$clocks -ne 0 ] || [ $$summary -ne 0 ]; then mv $@ $(REPORTS)/summary.failed.tsv; exit 1; fi

# the summary must fail on a missing section, a missing check of the sign-off report and a limit below a figure
REPORTS_BAD := $(BUILD)/reports-bad
reports-bad: $(REPORTS)/summary.tsv
	rm -rf $(REPORTS_BAD) && mkdir -p $(REPORTS_BAD)/signoff
	grep -v "^clock	typ_1p20V_25C	shift" $(REPORT_FIGURES) > $(REPORTS_BAD)/figures.tsv
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['checks']['ir']; \
		json.dump(report, open(sys.argv[2], 'w'))" $(SIGNOFF_CHIP)/report.json $(REPORTS_BAD)/signoff/report.json
	! $(call handoff_summary,$(REPORTS_BAD)/figures.tsv,$(REPORTS_BAD)/summary,$(REPORTS_BAD)/signoff,0.05,signoff/chip.limits.toml,$(CHIP_BACKEND)/6_1_final.cells.tsv,$(BUILD)) > /dev/null
	grep "^FAIL clock typ_1p20V_25C shift core_clk: no figures in the flat clock report" $(REPORTS_BAD)/summary.txt
	grep "^FAIL ir chip: no ir check in" $(REPORTS_BAD)/summary.txt
	grep "^FAIL clock slow_1p08V_125C func core_clk skew .* against 0.05 ns" $(REPORTS_BAD)/summary.txt
	grep "^FAIL clock slow_1p08V_125C shift all_trees skew .* against 0.05 ns" $(REPORTS_BAD)/summary.txt

# the committed excerpt of the last reports, passed or failed, made again by each release run; LAYOUT_COMMIT names
# the commit of the make signoff run where the reports were made at a later one
LAYOUT_COMMIT ?=
reports-excerpt:
	@summary=$$(ls $(REPORTS)/summary.tsv $(REPORTS)/summary.failed.tsv 2> /dev/null | head -1); \
	if [ -z "$$summary" ]; then echo "no summary in $(REPORTS): run make reports first"; exit 1; fi; \
	python3 scripts/handoff_report.py excerpt --summary $$summary --out runs/18-hand-off-reports.rst \
		$(if $(LAYOUT_COMMIT),--layout-commit $(LAYOUT_COMMIT))
