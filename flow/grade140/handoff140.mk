HANDOFF_140 := $(BUILD)/handoff-140
HANDOFF_140_WORK := $(BUILD)/handoff-140-work
REPORTS_140 := $(BUILD)/reports-140

.PHONY: handoff-2.0 handoff-140 handoff-140-bad reports-140 reports-140-bad

handoff-2.0: handoff-140

checks-140-bad: handoff-140-bad reports-140-bad

# hand-off views of release 2.0, both levels from their own layout at this grade
# $(call handoff_140_level,LEVEL)
handoff_140_level = gds/bronzite_$(1).gds lef/bronzite_$(1).lef verilog/bronzite_$(1).v verilog/bronzite_$(1)_supply.v \
	$(foreach corner,$(HANDOFF_CORNERS),spef/bronzite_$(1)_$(corner).spef lib/bronzite_$(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),sdc/$(1)_$(mode).sdc)
HANDOFF_140_FILES := $(addprefix $(HANDOFF_140)/,$(call handoff_140_level,lane) $(call handoff_140_level,chip))

# the sign-off runs first, so that a missing one stops before any layout work; then the layout of both levels,
# whose files the rules below take as they are
handoff-140: $(SIGNOFF_LANE_140)/report.json $(SIGNOFF_CHIP_140)/report.json $(G140_APPLIED)
	$(MAKE) --no-print-directory $(CHIP_140_SETTINGS) finish-chip gds-chip gds-lane views-lane
	$(MAKE) --no-print-directory $(HANDOFF_140)/MANIFEST.tsv

$(HANDOFF_140)/MANIFEST.tsv: $(HANDOFF_140_FILES) scripts/handoff_manifest.py flow/handoff/manifest_notes_140.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_140) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
		--expect $(words $(HANDOFF_140_FILES)) --notes flow/handoff/manifest_notes_140.txt --release 2.0 --out $@

# lane
$(HANDOFF_140)/gds/bronzite_lane.gds: $(LANE_140_BACKEND)/bronzite_lane.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_140)/lef/bronzite_lane.lef: $(LANE_140_BACKEND)/bronzite_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_140)/lib/bronzite_lane_%.lib: $(LANE_140_BACKEND)/bronzite_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_140)/verilog/bronzite_lane.v: $(LANE_140_FINAL).odb
	@mkdir -p $(@D)
	cp $(LANE_140_FINAL).v $@

$(HANDOFF_140)/verilog/bronzite_lane_supply.v: $(LANE_140_FINAL).odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_140_WORK)
	$(LANE_STAGE_ENV) TIMING_LIBS= STAGE_IN=$< FILL_CELLS="$(LANE_FILL_CELLS)" NETLIST_OUT=$@ \
		$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_140_WORK)/lane_supply.log)

$(HANDOFF_140)/spef/bronzite_lane_%.spef: $(SIGNOFF_LANE_140)/report.json $(LANE_140_FINAL).odb
	@$(call signoff_after,$<,$(LANE_140_FINAL).odb)
	@mkdir -p $(@D)
	cp $(SIGNOFF_LANE_140)/parasitics/$*.spef $@

$(HANDOFF_140)/sdc/lane_%.sdc: constraints/lane_140_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# chip, read with the abstract and slow view of the placed lane as its layout was
CHIP_140_MACRO_LEFS := $(CHIP_PAD_LEFS) $(CHIP_TABLE_LEF) $(LANE_140)/bronzite_lane.lef
CHIP_140_LIBS_SLOW := $(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) $(LANE_140)/bronzite_lane_slow_1p08V_125C.lib
CHIP_140_STAGE_ENV := $(CHIP_STAGE_ENV) MACRO_LEFS="$(CHIP_140_MACRO_LEFS)" TIMING_LIBS="$(CHIP_140_LIBS_SLOW)"

$(HANDOFF_140)/gds/bronzite_chip.gds: $(CHIP_140_BACKEND)/bronzite_chip.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_140)/lef/bronzite_chip.lef: $(CHIP_140_FINAL).odb $(LANE_VIEW_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_140_WORK)
	$(CHIP_140_STAGE_ENV) STAGE_IN=$< VIEW_LEF=$@ $(call layout,$(LANE_VIEW_SCRIPT),$(HANDOFF_140_WORK)/chip_lef.log)

# the chip at its pads in the functional constraints, one corner a session, with the lane views of that corner
# Each view is refused without an arc from spi_cs_n to spi_miso, which the pad's enable adds.
HANDOFF_140_SDC := $(HANDOFF_140_WORK)/chip_func_view.sdc

$(HANDOFF_140_SDC): $(CHIP_140_SDC_FUNC)
	@mkdir -p $(@D)
	printf 'source %s\nset_propagated_clock [all_clocks]\n' $(abspath $<) > $@

$(HANDOFF_140)/lib/bronzite_chip_%.lib: $(CHIP_140_FINAL).odb $(HANDOFF_140_SDC) $(LANE_VIEW_SCRIPT) \
		$(LANE_140_BACKEND)/bronzite_lane_%.lib scripts/liberty_arcs.py
	@mkdir -p $(@D)
	$(CHIP_140_STAGE_ENV) STAGE_SDC=$(abspath $(HANDOFF_140_SDC)) FREE_PORTS= STAGE_IN=$< \
		TIMING_LIBS="$(HANDOFF_CHIP_LIBS_$*) $(LANE_140_BACKEND)/bronzite_lane_$*.lib $(CHIP_BOND_PAD_VIEW)_$*.lib" \
		VIEW_NAME=bronzite_chip_$* VIEW_LIB=$@.part VIEW_SPEF=$(CHIP_140_FINAL).spef \
		$(call layout,$(LANE_VIEW_SCRIPT),$(HANDOFF_140_WORK)/chip_view_$*.log)
	python3 scripts/liberty_arcs.py $@.part --arc spi_cs_n spi_miso --arc spi_sck spi_miso
	mv $@.part $@

$(HANDOFF_140)/verilog/bronzite_chip.v: $(CHIP_140_FINAL).odb
	@mkdir -p $(@D)
	cp $(CHIP_140_FINAL).v $@

$(HANDOFF_140)/verilog/bronzite_chip_supply.v: $(CHIP_140_FINAL).odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_140_WORK)
	$(CHIP_140_STAGE_ENV) TIMING_LIBS= STAGE_IN=$< FILL_CELLS="$(CHIP_FILL_CELLS)" NETLIST_OUT=$@ \
		$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_140_WORK)/chip_supply.log)

$(HANDOFF_140)/spef/bronzite_chip_%.spef: $(SIGNOFF_CHIP_140)/report.json $(CHIP_140_FINAL).odb
	@$(call signoff_after,$<,$(CHIP_140_FINAL).odb)
	@mkdir -p $(@D)
	cp $(SIGNOFF_CHIP_140)/parasitics/$*.spef $@

$(HANDOFF_140)/sdc/chip_%.sdc: constraints/chip_140_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the manifest must refuse the hand-off with a file missing and a file that it can't place
HANDOFF_140_BAD := $(BUILD)/handoff-140-bad
handoff-140-bad: handoff-140
	rm -rf $(HANDOFF_140_BAD) && cp -al $(HANDOFF_140) $(HANDOFF_140_BAD)
	rm $(HANDOFF_140_BAD)/MANIFEST.tsv $(HANDOFF_140_BAD)/spef/bronzite_chip_typ_1p20V_25C.spef
	echo "stray" > $(HANDOFF_140_BAD)/notes.txt
	! python3 scripts/handoff_manifest.py $(HANDOFF_140_BAD) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
		--expect $(words $(HANDOFF_140_FILES)) --notes flow/handoff/manifest_notes_140.txt --out $(HANDOFF_140_BAD)/MANIFEST.tsv \
		> $(HANDOFF_140_BAD)/manifest.log
	grep "^FAIL notes.txt has no level or kind" $(HANDOFF_140_BAD)/manifest.log
	grep "^FAIL $$(( $(words $(HANDOFF_140_FILES)) - 1 )) files found, $(words $(HANDOFF_140_FILES)) expected" \
		$(HANDOFF_140_BAD)/manifest.log
	test ! -e $(HANDOFF_140_BAD)/MANIFEST.tsv

# clock domains with every SRAM clock pin, hold buffers, static drop and utilization of release 2.0, flat across
# the levels at every corner, with the sign-off parasitics of both levels
FLAT_CLOCK_VIEWS_140 := $(subst $(CHIP_LANE_NETLIST),$(LANE_140_FINAL).v,$(subst $(CHIP_LANE_SPEF),$(SIGNOFF_LANE_140)/parasitics/{corner}.spef,$(subst \
	$(CHIP_SDC_FUNC),$(CHIP_140_SDC_FUNC),$(subst $(CHIP_SDC_SHIFT),constraints/chip_140_shift.sdc,$(CHIP_FLAT_CLOCK_VIEWS)))))
REPORT_FIGURES_140 := $(REPORTS_140)/clocks/figures.tsv

# $(call handoff_summary_140,FIGURES,OUT,CHIP_SIGNOFF_RUN,SKEW_LIMIT)
define handoff_summary_140
	python3 scripts/handoff_report.py report --figures $(1) --corner $(HANDOFF_CORNERS) --domain core_clk if_clk spi_sck \
		--signoff chip $(3)/report.json signoff/chip_140.limits.toml \
		--signoff lane $(SIGNOFF_LANE_140)/report.json signoff/lane_140.limits.toml \
		--power-corner typ_1p20V_25C --cells $(CHIP_140_FINAL).cells.tsv --block-cells $(LANE_140_FINAL).cells.tsv \
		--block-master $(LANE_TOP) --core $(PLAN_CORE) --band $(PLAN_BAND_WIDTH) $(PLAN_BAND_HEIGHT) \
		--utilization-plan $(CHIP_UTILIZATION) --insertion-limit $(CHIP_INSERTION_LIMIT) \
		--skew-limit $(4) --hold-limit $(CHIP_HOLD_SHARE_LIMIT) --ir-limit $(HANDOFF_IR_LIMIT) --sram-pins \
		--build $(CHIP_140_BACKEND) --out $(2)
endef

reports-140: $(REPORTS_140)/summary.tsv

$(REPORTS_140)/summary.tsv: $(SIGNOFF_CHIP_140)/report.json $(SIGNOFF_LANE_140)/report.json scripts/flat_clock_report.py \
		scripts/clock_report.py scripts/handoff_report.py
	@$(call signoff_after,$(SIGNOFF_LANE_140)/report.json,$(LANE_140_FINAL).odb)
	@$(call signoff_after,$(SIGNOFF_CHIP_140)/report.json,$(CHIP_140_FINAL).odb)
	rm -rf $(REPORTS_140) && mkdir -p $(REPORTS_140)
	python3 scripts/flat_clock_report.py $(FLAT_CLOCK_VIEWS_140) --netlist $(CHIP_140_FINAL).v \
		--spef $(SIGNOFF_CHIP_140)/parasitics/{corner}.spef --cells $(CHIP_140_FINAL).cells.tsv \
		--block-cells $(LANE_140_FINAL).cells.tsv --work $(REPORTS_140)/clocks --figures $(REPORT_FIGURES_140) \
		--insertion-limit $(CHIP_INSERTION_LIMIT) --skew-limit $(CHIP_SKEW_LIMIT) --hold-limit $(CHIP_HOLD_SHARE_LIMIT) \
		--sram-pins > $(REPORTS_140)/clocks.txt; clocks=$$?; \
	$(call handoff_summary_140,$(REPORT_FIGURES_140),$(REPORTS_140)/summary,$(SIGNOFF_CHIP_140),$(CHIP_SKEW_LIMIT)); summary=$$?; \
	if [ $$clocks -ne 0 ]; then grep "^FAIL" $(REPORTS_140)/clocks.txt; tail -1 $(REPORTS_140)/clocks.txt; fi; \
	if [ $$clocks -ne 0 ] || [ $$summary -ne 0 ]; then mv $@ $(REPORTS_140)/summary.failed.tsv; exit 1; fi

# the summary must fail on a missing section, an SRAM clock pin left out, a missing check of the sign-off report
# and a limit below a figure
# It reads the figures whatever the verdict of the reports, so that a figure over its limit there does not hide
# the bad inputs.
REPORTS_140_BAD := $(BUILD)/reports-140-bad
reports-140-bad:
	-$(MAKE) --no-print-directory reports-140
	test -s $(REPORT_FIGURES_140)
	rm -rf $(REPORTS_140_BAD) && mkdir -p $(REPORTS_140_BAD)/signoff
	grep -v "^clock	typ_1p20V_25C	shift" $(REPORT_FIGURES_140) \
		| awk -F '\t' '!($$1 == "sram" && $$2 == "fast_1p32V_m40C" && $$3 == "func" && $$5 ~ /u_resume/)' \
		> $(REPORTS_140_BAD)/figures.tsv
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['checks']['ir']; \
		json.dump(report, open(sys.argv[2], 'w'))" $(SIGNOFF_CHIP_140)/report.json $(REPORTS_140_BAD)/signoff/report.json
	! $(call handoff_summary_140,$(REPORTS_140_BAD)/figures.tsv,$(REPORTS_140_BAD)/summary,$(REPORTS_140_BAD)/signoff,0.05) > /dev/null
	grep "^FAIL clock typ_1p20V_25C shift core_clk: no figures in the flat clock report" $(REPORTS_140_BAD)/summary.txt
	grep "^FAIL sram fast_1p32V_m40C func core_clk: [0-9]* SRAM clock pins listed, [0-9]* in the domain" $(REPORTS_140_BAD)/summary.txt
	grep "^FAIL ir chip: no ir check in" $(REPORTS_140_BAD)/summary.txt
	grep "^FAIL clock slow_1p08V_125C func core_clk skew .* against 0.05 ns" $(REPORTS_140_BAD)/summary.txt
	grep "^FAIL clock slow_1p08V_125C shift all_trees skew .* against 0.05 ns" $(REPORTS_140_BAD)/summary.txt

# the scheduled offset: each lane's 512x32 clock pin ahead of its read-data registers, at most 0.2 ns at every
# corner and in both modes, from the flat report's pin tables
SRAM_LEAD_140 := python3 scripts/sram_lead.py $(REPORTS_140)/clocks --sram u_arbiter.u_sram.u_macro/A_CLK \
	--registers "u_arbiter.read_data["

.PHONY: sram-lead-140 sram-lead-140-bad
reports-140: sram-lead-140
sram-lead-140: $(REPORTS_140)/summary.tsv scripts/sram_lead.py
	set -o pipefail; $(SRAM_LEAD_140) --limit 0.2 | tee $(REPORTS_140)/sram_lead.txt

# a limit under the offset at slow must fail by its line
checks-140-bad: sram-lead-140-bad
sram-lead-140-bad: $(REPORTS_140)/summary.tsv scripts/sram_lead.py
	! $(SRAM_LEAD_140) --limit 0.15 > $(REPORTS_140)/sram_lead_bad.txt
	grep "^FAIL slow_1p08V_125C func g_lane\[0\].u_lane: the SRAM leads its registers by .* ns, over 0.15 ns" \
		$(REPORTS_140)/sram_lead_bad.txt
