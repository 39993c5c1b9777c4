HANDOFF_140B := $(BUILD)/handoff-140b
HANDOFF_140B_WORK := $(BUILD)/handoff-140b-work
REPORTS_140B := $(BUILD)/reports-140b

.PHONY: handoff handoff-140b handoff-140b-bad reports-140b reports-140b-bad

# the newest release
handoff: handoff-140b

checks-140b-bad: handoff-140b-bad reports-140b-bad

# hand-off views of release 2.5, both levels from their own layout
# $(call handoff_140b_level,LEVEL)
handoff_140b_level = gds/bronzite_$(1).gds lef/bronzite_$(1).lef verilog/bronzite_$(1).v verilog/bronzite_$(1)_supply.v \
	$(foreach corner,$(HANDOFF_CORNERS),spef/bronzite_$(1)_$(corner).spef lib/bronzite_$(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),sdc/$(1)_$(mode).sdc)
HANDOFF_140B_FILES := $(addprefix $(HANDOFF_140B)/,$(call handoff_140b_level,lane) $(call handoff_140b_level,chip))

# the sign-off runs first, so that a missing one stops before any layout work; then the layout of both levels,
# whose files the rules below take as they are
handoff-140b: $(SIGNOFF_LANE_140B)/report.json $(SIGNOFF_CHIP_140B)/report.json $(G140B_APPLIED)
	$(MAKE) --no-print-directory $(CHIP_140B_SETTINGS) finish-chip gds-chip gds-lane views-lane
	$(MAKE) --no-print-directory $(HANDOFF_140B)/MANIFEST.tsv

$(HANDOFF_140B)/MANIFEST.tsv: $(HANDOFF_140B_FILES) scripts/handoff_manifest.py flow/grade140b/manifest_notes.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_140B) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
		--expect $(words $(HANDOFF_140B_FILES)) --notes flow/grade140b/manifest_notes.txt --release 2.5 --out $@

# lane
$(HANDOFF_140B)/gds/bronzite_lane.gds: $(LANE_140B_BACKEND)/bronzite_lane.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_140B)/lef/bronzite_lane.lef: $(LANE_140B_BACKEND)/bronzite_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_140B)/lib/bronzite_lane_%.lib: $(LANE_140B_BACKEND)/bronzite_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_140B)/verilog/bronzite_lane.v: $(LANE_140B_FINAL).odb
	@mkdir -p $(@D)
	cp $(LANE_140B_FINAL).v $@

$(HANDOFF_140B)/verilog/bronzite_lane_supply.v: $(LANE_140B_FINAL).odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_140B_WORK)
	$(LANE_STAGE_ENV) TIMING_LIBS= STAGE_IN=$< FILL_CELLS="$(LANE_FILL_CELLS)" NETLIST_OUT=$@ \
		$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_140B_WORK)/lane_supply.log)

$(HANDOFF_140B)/spef/bronzite_lane_%.spef: $(SIGNOFF_LANE_140B)/report.json $(LANE_140B_FINAL).odb
	@$(call signoff_after,$<,$(LANE_140B_FINAL).odb)
	@mkdir -p $(@D)
	cp $(SIGNOFF_LANE_140B)/parasitics/$*.spef $@

$(HANDOFF_140B)/sdc/lane_%.sdc: constraints/lane_140_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# chip, read with the abstract and slow view of the placed lane as its layout was
CHIP_140B_MACRO_LEFS := $(CHIP_PAD_LEFS) $(CHIP_TABLE_LEF) $(LANE_140B)/bronzite_lane.lef
CHIP_140B_LIBS_SLOW := $(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) $(LANE_140B)/bronzite_lane_slow_1p08V_125C.lib
CHIP_140B_STAGE_ENV := $(CHIP_STAGE_ENV) MACRO_LEFS="$(CHIP_140B_MACRO_LEFS)" TIMING_LIBS="$(CHIP_140B_LIBS_SLOW)"

$(HANDOFF_140B)/gds/bronzite_chip.gds: $(CHIP_140B_BACKEND)/bronzite_chip.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_140B)/lef/bronzite_chip.lef: $(CHIP_140B_FINAL).odb $(LANE_VIEW_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_140B_WORK)
	$(CHIP_140B_STAGE_ENV) STAGE_IN=$< VIEW_LEF=$@ $(call layout,$(LANE_VIEW_SCRIPT),$(HANDOFF_140B_WORK)/chip_lef.log)

# the chip at its pads in the functional constraints, one corner a session, with the lane views and the chip's
# parasitics of that corner
# Each view is refused without an arc from spi_cs_n to spi_miso, which the pad's enable adds.
HANDOFF_140B_SDC := $(HANDOFF_140B_WORK)/chip_func_view.sdc

$(HANDOFF_140B_SDC): $(CHIP_140B_SDC_FUNC)
	@mkdir -p $(@D)
	printf 'source %s\nset_propagated_clock [all_clocks]\n' $(abspath $<) > $@

$(HANDOFF_140B)/lib/bronzite_chip_%.lib: $(CHIP_140B_FINAL).odb $(HANDOFF_140B_SDC) $(LANE_VIEW_SCRIPT) \
		$(LANE_140B_BACKEND)/bronzite_lane_%.lib scripts/liberty_arcs.py
	@mkdir -p $(@D) $(HANDOFF_140B_WORK)
	$(call scale_spef,$(CHIP_140B_FINAL).spef,$(patsubst $*:%,%,$(filter $*:%,$(G140B_SPEF_SCALES))),$(HANDOFF_140B_WORK)/chip_$*.spef)
	$(CHIP_140B_STAGE_ENV) STAGE_SDC=$(abspath $(HANDOFF_140B_SDC)) FREE_PORTS= STAGE_IN=$< \
		TIMING_LIBS="$(HANDOFF_CHIP_LIBS_$*) $(LANE_140B_BACKEND)/bronzite_lane_$*.lib $(CHIP_BOND_PAD_VIEW)_$*.lib" \
		VIEW_NAME=bronzite_chip_$* VIEW_LIB=$@.part VIEW_SPEF=$(HANDOFF_140B_WORK)/chip_$*.spef \
		$(call layout,$(LANE_VIEW_SCRIPT),$(HANDOFF_140B_WORK)/chip_view_$*.log)
	python3 scripts/liberty_arcs.py $@.part --arc spi_cs_n spi_miso --arc spi_sck spi_miso
	mv $@.part $@

$(HANDOFF_140B)/verilog/bronzite_chip.v: $(CHIP_140B_FINAL).odb
	@mkdir -p $(@D)
	cp $(CHIP_140B_FINAL).v $@

$(HANDOFF_140B)/verilog/bronzite_chip_supply.v: $(CHIP_140B_FINAL).odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_140B_WORK)
	$(CHIP_140B_STAGE_ENV) TIMING_LIBS= STAGE_IN=$< FILL_CELLS="$(CHIP_FILL_CELLS)" NETLIST_OUT=$@ \
		$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_140B_WORK)/chip_supply.log)

$(HANDOFF_140B)/spef/bronzite_chip_%.spef: $(SIGNOFF_CHIP_140B)/report.json $(CHIP_140B_FINAL).odb
	@$(call signoff_after,$<,$(CHIP_140B_FINAL).odb)
	@mkdir -p $(@D)
	cp $(SIGNOFF_CHIP_140B)/parasitics/$*.spef $@

$(HANDOFF_140B)/sdc/chip_%.sdc: constraints/chip_140_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the manifest must refuse the hand-off with a file missing and a file that it can't place
HANDOFF_140B_BAD := $(BUILD)/handoff-140b-bad
handoff-140b-bad: handoff-140b
	rm -rf $(HANDOFF_140B_BAD) && cp -al $(HANDOFF_140B) $(HANDOFF_140B_BAD)
	rm $(HANDOFF_140B_BAD)/MANIFEST.tsv $(HANDOFF_140B_BAD)/spef/bronzite_chip_typ_1p20V_25C.spef
	echo "stray" > $(HANDOFF_140B_BAD)/notes.txt
	! python3 scripts/handoff_manifest.py $(HANDOFF_140B_BAD) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
		--expect $(words $(HANDOFF_140B_FILES)) --notes flow/grade140b/manifest_notes.txt --out $(HANDOFF_140B_BAD)/MANIFEST.tsv \
		> $(HANDOFF_140B_BAD)/manifest.log
	grep "^FAIL notes.txt has no level or kind" $(HANDOFF_140B_BAD)/manifest.log
	grep "^FAIL $$(( $(words $(HANDOFF_140B_FILES)) - 1 )) files found, $(words $(HANDOFF_140B_FILES)) expected" \
		$(HANDOFF_140B_BAD)/manifest.log
	test ! -e $(HANDOFF_140B_BAD)/MANIFEST.tsv

# clock domains with every SRAM clock pin, hold buffers, static drop and utilization of release 2.5, flat across
# the levels at every corner, with the sign-off parasitics of both levels
FLAT_CLOCK_VIEWS_140B := $(subst $(CHIP_LANE_NETLIST),$(LANE_140B_FINAL).v,$(subst $(CHIP_LANE_SPEF),$(SIGNOFF_LANE_140B)/parasitics/{corner}.spef,$(subst \
	$(CHIP_SDC_FUNC),$(CHIP_140B_SDC_FUNC),$(subst $(CHIP_SDC_SHIFT),constraints/chip_140_shift.sdc,$(CHIP_FLAT_CLOCK_VIEWS)))))
REPORT_FIGURES_140B := $(REPORTS_140B)/clocks/figures.tsv

# $(call handoff_summary_140b,FIGURES,OUT,CHIP_SIGNOFF_RUN,SKEW_LIMIT)
define handoff_summary_140b
	python3 scripts/handoff_report.py report --figures $(1) --corner $(HANDOFF_CORNERS) --domain core_clk if_clk spi_sck \
		--signoff chip $(3)/report.json signoff/chip_140b.limits.toml \
		--signoff lane $(SIGNOFF_LANE_140B)/report.json signoff/lane_140b.limits.toml \
		--power-corner typ_1p20V_25C --cells $(CHIP_140B_FINAL).cells.tsv --block-cells $(LANE_140B_FINAL).cells.tsv \
		--block-master $(LANE_TOP) --core $(PLAN_CORE) --band $(PLAN_BAND_WIDTH) $(PLAN_BAND_HEIGHT) \
		--utilization-plan $(CHIP_UTILIZATION) --insertion-limit $(CHIP_INSERTION_LIMIT) \
		--skew-limit $(4) --hold-limit $(CHIP_HOLD_SHARE_LIMIT) --ir-limit $(HANDOFF_IR_LIMIT) --sram-pins \
		--build $(CHIP_140B_BACKEND) --out $(2)
endef

reports-140b: $(REPORTS_140B)/summary.tsv

# The flat report keeps its figures and pin tables whatever its verdict, which clocks.status holds, so that the
# summary and the SRAM lead both judge them. A session that leaves no figures fails here.
$(REPORT_FIGURES_140B): $(SIGNOFF_CHIP_140B)/report.json $(SIGNOFF_LANE_140B)/report.json scripts/flat_clock_report.py \
		scripts/clock_report.py
	@$(call signoff_after,$(SIGNOFF_LANE_140B)/report.json,$(LANE_140B_FINAL).odb)
	@$(call signoff_after,$(SIGNOFF_CHIP_140B)/report.json,$(CHIP_140B_FINAL).odb)
	rm -rf $(REPORTS_140B) && mkdir -p $(REPORTS_140B)
	python3 scripts/flat_clock_report.py $(FLAT_CLOCK_VIEWS_140B) --netlist $(CHIP_140B_FINAL).v \
		--spef $(SIGNOFF_CHIP_140B)/parasitics/{corner}.spef --cells $(CHIP_140B_FINAL).cells.tsv \
		--block-cells $(LANE_140B_FINAL).cells.tsv --work $(REPORTS_140B)/clocks --figures $@ \
		--insertion-limit $(CHIP_INSERTION_LIMIT) --skew-limit $(CHIP_SKEW_LIMIT) --hold-limit $(CHIP_HOLD_SHARE_LIMIT) \
		--sram-pins > $(REPORTS_140B)/clocks.txt; echo $$? > $(REPORTS_140B)/clocks.status
	test -s $@ || { tail -5 $(REPORTS_140B)/clocks.txt; exit 1; }

$(REPORTS_140B)/summary.tsv: $(REPORT_FIGURES_140B) scripts/handoff_report.py
	rm -f $@ $(REPORTS_140B)/summary.failed.tsv
	clocks=$$(cat $(REPORTS_140B)/clocks.status) || exit 1; \
	$(call handoff_summary_140b,$(REPORT_FIGURES_140B),$(REPORTS_140B)/summary,$(SIGNOFF_CHIP_140B),$(CHIP_SKEW_LIMIT)); summary=$$?; \
	if [ $$clocks -ne 0 ]; then grep "^FAIL" $(REPORTS_140B)/clocks.txt; tail -1 $(REPORTS_140B)/clocks.txt; fi; \
	if [ $$clocks -ne 0 ] || [ $$summary -ne 0 ]; then mv $@ $(REPORTS_140B)/summary.failed.tsv; exit 1; fi

# the summary must fail on a missing section, an SRAM clock pin left out, a missing check of the sign-off report
# and a limit below a figure
# It reads the figures whatever the verdict of the reports, so that a figure over its limit there does not hide
# the bad inputs.
REPORTS_140B_BAD := $(BUILD)/reports-140b-bad
reports-140b-bad:
	-$(MAKE) --no-print-directory reports-140b
	test -s $(REPORT_FIGURES_140B)
	rm -rf $(REPORTS_140B_BAD) && mkdir -p $(REPORTS_140B_BAD)/signoff
	grep -v "^clock	typ_1p20V_25C	shift" $(REPORT_FIGURES_140B) \
		| awk -F '\t' '!($$1 == "sram" && $$2 == "fast_1p32V_m40C" && $$3 == "func" && $$5 ~ /u_resume/)' \
		> $(REPORTS_140B_BAD)/figures.tsv
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['checks']['ir']; \
		json.dump(report, open(sys.argv[2], 'w'))" $(SIGNOFF_CHIP_140B)/report.json $(REPORTS_140B_BAD)/signoff/report.json
	! $(call handoff_summary_140b,$(REPORTS_140B_BAD)/figures.tsv,$(REPORTS_140B_BAD)/summary,$(REPORTS_140B_BAD)/signoff,0.05) > /dev/null
	grep "^FAIL clock typ_1p20V_25C shift core_clk: no figures in the flat clock report" $(REPORTS_140B_BAD)/summary.txt
	grep "^FAIL sram fast_1p32V_m40C func core_clk: [0-9]* SRAM clock pins listed, [0-9]* in the domain" $(REPORTS_140B_BAD)/summary.txt
	grep "^FAIL ir chip: no ir check in" $(REPORTS_140B_BAD)/summary.txt
	grep "^FAIL clock slow_1p08V_125C func core_clk skew .* against 0.05 ns" $(REPORTS_140B_BAD)/summary.txt
	grep "^FAIL clock slow_1p08V_125C shift all_trees skew .* against 0.05 ns" $(REPORTS_140B_BAD)/summary.txt

# the scheduled offset: each lane's 512x32 clock pin ahead of its read-data registers, at most 0.2 ns at every
# corner and in both modes, from the flat report's pin tables
SRAM_LEAD_140B := python3 scripts/sram_lead.py $(REPORTS_140B)/clocks --sram u_arbiter.u_sram.u_macro/A_CLK \
	--registers "u_arbiter.read_data["

.PHONY: sram-lead-140b sram-lead-140b-bad
# It reads the pin tables whatever the verdict of the flat timing, and keeps the script's status through tee.
reports-140b: sram-lead-140b
sram-lead-140b: $(REPORT_FIGURES_140B) scripts/sram_lead.py
	set -o pipefail; $(SRAM_LEAD_140B) --limit 0.2 | tee $(REPORTS_140B)/sram_lead.txt

# a limit under the offset at slow must fail by its line
checks-140b-bad: sram-lead-140b-bad
sram-lead-140b-bad: $(REPORT_FIGURES_140B) scripts/sram_lead.py
	! $(SRAM_LEAD_140B) --limit 0.15 > $(REPORTS_140B)/sram_lead_bad.txt
	grep "^FAIL slow_1p08V_125C func g_lane\[0\].u_lane: the SRAM leads its registers by .* ns, over 0.15 ns" \
		$(REPORTS_140B)/sram_lead_bad.txt
