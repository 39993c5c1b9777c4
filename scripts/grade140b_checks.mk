CHECKS_140B := $(BUILD)/checks_140b
CHIP_140B_SDC_FUNC := constraints/chip_140_func.sdc
LANE_140B_FINAL := $(LANE_140B_BACKEND)/6_1_final
CHIP_140B_FINAL := $(CHIP_140B_BACKEND)/6_1_final
G140B_XCHECK_RTL = $(G140B_LANE_RTL) $(filter-out $(G140B_LANE_RTL),$(G140B_CHIP_RTL))

# both levels of this release as the sign-off runs read them, from the same make as make signoff-chip_140b
G140B_LAYOUT := layout-chip_140b

# rules of releases 1.0 and 1.1 run again with this release's settings, into a check folder of its own
check_140b = $(MAKE) --no-print-directory $(CHIP_140B_SETTINGS) CHECKS=$(CHECKS_140B)

# whole sign-off runs of both levels, made by make signoff-chip_140b and never started here
SIGNOFF_LANE_140B := $(BUILD)/signoff/lane_140b
SIGNOFF_CHIP_140B := $(BUILD)/signoff/chip_140b

$(SIGNOFF_LANE_140B)/report.json: $(call in_make_signoff,signoff-lane_140b)
$(SIGNOFF_CHIP_140B)/report.json: $(call in_make_signoff,signoff-chip_140b)
$(SIGNOFF_LANE_140B)/report.json $(SIGNOFF_CHIP_140B)/report.json:
	@test -f $@ || { echo "$@ is missing: run make signoff-chip_140b first"; exit 1; }

.PHONY: checks-140b checks-140b-bad scan-shift-140b scan-shift-140b-bad xcheck-140b xcheck-140b-rtl xcheck-140b-bad \
	bench-random-starts-140b bench-random-starts-140b-bad bond-plan-check-140b bond-plan-check-140b-bad fill-timing-140b \
	fill-timing-140b-bad pad-load-140b pad-load-140b-bad enable-arc-140b enable-arc-140b-bad

checks-140b: scan-shift-140b xcheck-140b xcheck-140b-rtl bench-random-starts-140b bond-plan-check-140b fill-timing-140b \
	pad-load-140b enable-arc-140b
checks-140b-bad: scan-shift-140b-bad xcheck-140b-bad bench-random-starts-140b-bad bond-plan-check-140b-bad \
	fill-timing-140b-bad pad-load-140b-bad enable-arc-140b-bad

# the code-rate check of the lane and its bad input, release 2.0's sources (flow/grade140b/code_rate.mk)
checks-140b: code-rate-140b
checks-140b-bad: code-rate-140b-bad

# the lane's rows-owed count against the bench's on the floor cases, and one copy of the lane per term of the
# header rule with that term's bound removed (flow/grade140b/code_rate.mk, flow/grade140b/latency_terms.mk)
checks-140b: code-rate-owed-140b
checks-140b-bad: code-rate-owed-140b-bad latency-terms-140b-bad

# the floor run's codes-per-cycle step with lane mutant 7 written in, and the header latency runs with chip mutant 26
# written in (flow/grade140b/bench140b.mk, flow/grade140b/latency_share.mk)
checks-140b-bad: bench-floor-140b-codes-bad latency-trace-140b-share-bad

# the placed lane's floorplan at the density that this release gives the placer, and at release 2.2's; the check
# waits for the layout, so that it never builds the placed lane beside make signoff-lane_140b
.PHONY: floorplan-140b
checks-140b: floorplan-140b
checks-140b-bad: check-floorplan-density-bad
floorplan-140b: $(G140B_LAYOUT)
	$(MAKE) --no-print-directory $(LANE_140B_SETTINGS) lane-check-floorplan

# output bytes against release 2.0's lane or the model with the input stopped, st_idle at every quiet stop, the
# judges' bad inputs with release 2.4's parser on the cut header cases, and release 2.3's front, which must fall quiet
# with st_idle low (flow/grade140b/input_stops.mk)
checks-140b: input-stops-140b
checks-140b-bad: input-stops-140b-bad input-stops-140b-idle-bad

checks-bad: checks-140b-bad

# scan shift through every chain of both final netlists
scan-shift-140b: $(G140B_LAYOUT)
	$(check_140b) scan-shift-lane scan-shift-chip

# two scan inputs of the lane swapped, and a chip scan output without its test_mode gate
scan-shift-140b-bad: $(G140B_LAYOUT)
	$(check_140b) scan-shift-lane-bad scan-shift-chip-bad

# four-state reset runs in func on the final netlist and on the patched RTL, with spi_miso released between frames
XCHECK_140B_EMPTY := $(CHECKS_140B)/xcheck_140b_empty_cells.v
XCHECK_140B_NETLISTS := $(XCHECK_ECO1_PROBES) $(XCHECK_140B_EMPTY) $(CHIP_140B_FINAL).v $(LANE_140B_FINAL).v

xcheck-140b: $(G140B_LAYOUT) $(XCHECK_TB) $(XCHECK_ECO1_PROBES) $(XCHECK_BEATS)
	$(call empty_cells,$(CHIP_140B_FINAL).v,$(XCHECK_140B_EMPTY))
	$(call xcheck,$(CHECKS_140B)/xcheck_140b,$(XCHECK_140B_NETLISTS),$(XCHECK_ECO1_MISO))
	grep -q "^RESET XCHECK PASS" $(CHECKS_140B)/xcheck_140b/result.log

xcheck-140b-rtl: $(G140B_APPLIED) $(XCHECK_TB) $(XCHECK_BEATS)
	$(call xcheck,$(CHECKS_140B)/xcheck_140b_rtl,$(G140B_XCHECK_RTL),$(XCHECK_ECO1_MISO))
	grep -q "^RESET XCHECK PASS" $(CHECKS_140B)/xcheck_140b_rtl/result.log

# the pad's enable tied to 1 drives spi_miso between frames
XCHECK_140B_BAD := $(CHECKS_140B)/xcheck_140b_bad
xcheck-140b-bad: $(G140B_LAYOUT) $(XCHECK_TB) $(XCHECK_ECO1_PROBES) $(XCHECK_BEATS)
	rm -rf $(XCHECK_140B_BAD) && mkdir -p $(XCHECK_140B_BAD)
	sed "s/\.c2p_en([^)]*)/.c2p_en(1'b1)/" $(CHIP_140B_FINAL).v > $(XCHECK_140B_BAD)/tied.v
	! cmp -s $(CHIP_140B_FINAL).v $(XCHECK_140B_BAD)/tied.v
	$(call empty_cells,$(CHIP_140B_FINAL).v,$(XCHECK_140B_BAD)/empty_cells.v)
	$(call xcheck,$(XCHECK_140B_BAD)/run,$(XCHECK_ECO1_PROBES) $(XCHECK_140B_BAD)/empty_cells.v $(XCHECK_140B_BAD)/tied.v $(LANE_140B_FINAL).v,$(XCHECK_ECO1_MISO))
	grep "^spi_miso at .*: 0 with spi_cs_n at 1, z expected" $(XCHECK_140B_BAD)/run/result.log | head -1
	grep "^RESET XCHECK FAIL" $(XCHECK_140B_BAD)/run/result.log

# the patched chip bench from random start states at the grade's core_clk period, one run a seed
# Every log must name that period, since a bench that ignored the plusarg would run at 8.474 ns and pass.
RANDOM_START_140B := $(CHECKS_140B)/random_start
RANDOM_START_140B_BENCH = $(addprefix $(G140B_SRC)/,$(filter tb/%.sv,$(file < $(G140B_SRC)/tb/files.f)))
RANDOM_START_140B_INPUTS = $(G140B_XCHECK_RTL) $(XCHECK_MODELS) $(RANDOM_START_140B_BENCH)
RANDOM_START_140B_ARGS := +period_ns=$(CORE_PERIOD_140)

$(RANDOM_START_140B)/seed_%.log:
	$(call random_start_run,bronzite_tb,$(CHIP_TOP),$(RANDOM_START_140B)/files.f,$*,+test=$(call random_start_test,$*) $(RANDOM_START_140B_ARGS),$@)

bench-random-starts-140b: $(G140B_APPLIED) $(XCHECK_MODELS)
	rm -rf $(RANDOM_START_140B) && mkdir -p $(RANDOM_START_140B)
	printf '%s\n' $(RANDOM_START_140B_INPUTS) > $(RANDOM_START_140B)/files.f
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach seed,$(RANDOM_START_SEEDS),$(RANDOM_START_140B)/seed_$(seed).log)
	@$(call judge_random_starts,$(RANDOM_START_140B),$(RANDOM_START_SEEDS))
	@runs=$$(grep -l "^run [a-z_]*, seed [0-9]*, core_clk period $(CORE_PERIOD_140) ns" $(RANDOM_START_140B)/seed_*.log | wc -l); \
		echo "$$runs of $(words $(RANDOM_START_SEEDS)) runs at a core_clk period of $(CORE_PERIOD_140) ns"; \
		[ $$runs -eq $(words $(RANDOM_START_SEEDS)) ]

# the ingress FIFO's write pointer without its reset, in the patched copy, on the two workload seeds
RANDOM_START_140B_BAD := $(CHECKS_140B)/random_start_bad
G140B_FIFO := $(G140B_SRC)/$(XCHECK_MUTANT)

$(RANDOM_START_140B_BAD)/seed_%.log:
	$(call random_start_run,bronzite_tb,$(CHIP_TOP),$(RANDOM_START_140B_BAD)/files.f,$*,+test=$(call random_start_test,$*) $(RANDOM_START_140B_ARGS) +timeout_us=2000,$@)

bench-random-starts-140b-bad: $(G140B_APPLIED) $(XCHECK_MODELS)
	rm -rf $(RANDOM_START_140B_BAD) && mkdir -p $(RANDOM_START_140B_BAD)/rtl
	sed "/^ *wr_binary <= '0;$$/d" $(G140B_FIFO) > $(RANDOM_START_140B_BAD)/rtl/$(notdir $(G140B_FIFO))
	! cmp -s $(G140B_FIFO) $(RANDOM_START_140B_BAD)/rtl/$(notdir $(G140B_FIFO))
	printf '%s\n' $(subst $(G140B_FIFO),$(RANDOM_START_140B_BAD)/rtl/$(notdir $(G140B_FIFO)),$(RANDOM_START_140B_INPUTS)) \
		> $(RANDOM_START_140B_BAD)/files.f
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach seed,$(RANDOM_START_BAD_SEEDS),$(RANDOM_START_140B_BAD)/seed_$(seed).log)
	@! { $(call judge_random_starts,$(RANDOM_START_140B_BAD),$(RANDOM_START_BAD_SEEDS)); }
	grep -q "^RANDOM STARTS 0 of 2 seeds passed" $(RANDOM_START_140B_BAD)/result.log

# pad list and bond plan of the routed chip against release 2.0's, which are release 1.1's committed files
# They are written under release 1.1's title, and the generator's first line, which names the DEF, is left out.
BOND_CHECK_140B := $(CHECKS_140B)/bond_plan
same_plan = diff <(grep -v '^\(\#\|\.\.\) generated by ' $(1)) <(grep -v '^\(\#\|\.\.\) generated by ' $(2))

# $(call bond_plan_140b,DEF,OUTDIR)
bond_plan_140b = $(call bond_plan,$(1)) --pinout $(PAD_LIST) --release 1.1 --csv $(2)/pad_list.csv --rst $(2)/bond_plan.rst

bond-plan-check-140b: $(G140B_LAYOUT) flow/chip/bond_plan.py $(PAD_LIST_ECO1) $(BOND_PLAN_ECO1)
	rm -rf $(BOND_CHECK_140B) && mkdir -p $(BOND_CHECK_140B)
	$(call bond_plan_140b,$(CHIP_140B_FINAL).def,$(BOND_CHECK_140B))
	$(call same_plan,$(PAD_LIST_ECO1),$(BOND_CHECK_140B)/pad_list.csv)
	$(call same_plan,$(BOND_PLAN_ECO1),$(BOND_CHECK_140B)/bond_plan.rst)
	@echo "pad list and bond plan of $(CHIP_140B_FINAL).def equal to $(PAD_LIST_ECO1) and $(BOND_PLAN_ECO1)"

# release 1.0's pad in the spi_miso slot must show in the pad list
BOND_CHECK_140B_BAD := $(CHECKS_140B)/bond_plan_bad
bond-plan-check-140b-bad: $(G140B_LAYOUT) flow/chip/bond_plan.py $(PAD_LIST_ECO1)
	rm -rf $(BOND_CHECK_140B_BAD) && mkdir -p $(BOND_CHECK_140B_BAD)
	sed 's/^\( *- u_pad_spi_miso\\\?\.u_cell\) sg13g2_IOPadTriOut16mA /\1 sg13g2_IOPadOut16mA /' $(CHIP_140B_FINAL).def \
		> $(BOND_CHECK_140B_BAD)/6_1_final.def
	! cmp -s $(CHIP_140B_FINAL).def $(BOND_CHECK_140B_BAD)/6_1_final.def
	$(call bond_plan_140b,$(BOND_CHECK_140B_BAD)/6_1_final.def,$(BOND_CHECK_140B_BAD))
	! $(call same_plan,$(PAD_LIST_ECO1),$(BOND_CHECK_140B_BAD)/pad_list.csv) > $(BOND_CHECK_140B_BAD)/diff.log
	grep "^> .*,sg13g2_IOPadOut16mA,spi_miso,output," $(BOND_CHECK_140B_BAD)/diff.log

# worst paths of both levels timed again with the metal fill grounded
fill-timing-140b: $(G140B_LAYOUT)
	$(check_140b) fill-timing-lane fill-timing-chip

# the lane before finishing, which has no fill, and a slack floor of 5 ns
fill-timing-140b-bad: $(G140B_LAYOUT)
	$(check_140b) fill-timing-lane-bad

# the outside load at the tri-state pad, as for release 1.1, from the chip's sign-off timing
PAD_LOAD_140B := --pin $(ECO1_PAD_PIN) --cell $(ECO1_PAD_MASTER) \
	--corner slow_1p08V_125C $(CHIP_PAD_LIB_SLOW) $(SIGNOFF_CHIP_140B)/timing/func/slow_1p08V_125C/max_capacitance.rpt \
	--corner typ_1p20V_25C $(CHIP_PAD_LIB_TYP) $(SIGNOFF_CHIP_140B)/timing/func/typ_1p20V_25C/max_capacitance.rpt \
	--corner fast_1p32V_m40C $(CHIP_PAD_LIB_FAST) $(SIGNOFF_CHIP_140B)/timing/func/fast_1p32V_m40C/max_capacitance.rpt

pad-load-140b: $(SIGNOFF_CHIP_140B)/report.json scripts/pad_load.py
	@$(call signoff_after,$<,$(CHIP_140B_FINAL).odb)
	@mkdir -p $(CHECKS_140B)
	python3 scripts/pad_load.py $(PAD_LOAD_140B) > $(CHECKS_140B)/pad_load.txt; status=$$?; cat $(CHECKS_140B)/pad_load.txt; \
		exit $$status

# half a picofarad more on the board
pad-load-140b-bad: $(SIGNOFF_CHIP_140B)/report.json scripts/pad_load.py
	@mkdir -p $(CHECKS_140B)
	! python3 scripts/pad_load.py $(PAD_LOAD_140B) --extra-pf 0.5 > $(CHECKS_140B)/pad_load_bad.txt
	grep "^FAIL slow_1p08V_125C $(ECO1_PAD_PIN): .* 10.5000 pF outside, tables up to 10.0000 pF" $(CHECKS_140B)/pad_load_bad.txt

# the spi_miso enable arc at the slow and fast corners, on the netlist and parasitics of the chip's sign-off run
ENABLE_ARC_140B := $(CHECKS_140B)/enable_arc
ENABLE_ARC_140B_CORNERS := slow_1p08V_125C fast_1p32V_m40C
# release 2.0's margin of the enable at slow on the same bound (run 24)
ENABLE_ARC_SLACK_140 := 0.207
ENABLE_ARC_140B_LIBS_slow_1p08V_125C := $(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) \
	$(LANE_140B_BACKEND)/bronzite_lane_slow_1p08V_125C.lib $(CHIP_BOND_PAD_VIEW)_slow_1p08V_125C.lib
ENABLE_ARC_140B_LIBS_fast_1p32V_m40C := $(CELL_LIB_FAST) $(CHIP_PAD_LIB_FAST) $(CHIP_TABLE_LIB_FAST) \
	$(LANE_140B_BACKEND)/bronzite_lane_fast_1p32V_m40C.lib $(CHIP_BOND_PAD_VIEW)_fast_1p32V_m40C.lib

# $(call enable_arc_140b,CORNER,SDC,LOG)
enable_arc_140b = ARC_LIBS="$(ENABLE_ARC_140B_LIBS_$(1))" ARC_NETLIST=$(SIGNOFF_CHIP_140B)/layout/final.v \
	ARC_SPEF=$(SIGNOFF_CHIP_140B)/parasitics/$(1).spef ARC_SDC=$(2) ARC_CORNER=$(1) \
	ARC_ENABLE_PIN=$(ECO1_ARC_ENABLE_PIN) DESIGN_TOP=$(CHIP_TOP) $(LAYOUT) flow/eco/enable_arc.tcl > $(3) 2>&1

enable-arc-140b: $(SIGNOFF_CHIP_140B)/report.json flow/eco/enable_arc.tcl
	@$(call signoff_after,$<,$(CHIP_140B_FINAL).odb)
	rm -rf $(ENABLE_ARC_140B) && mkdir -p $(ENABLE_ARC_140B)
	status=0; $(foreach corner,$(ENABLE_ARC_140B_CORNERS), \
		$(call enable_arc_140b,$(corner),$(CHIP_140B_SDC_FUNC),$(ENABLE_ARC_140B)/$(corner).log) || status=1; \
		grep -h "^paths from\|^  [-+]\|^PASS \|^FAIL " $(ENABLE_ARC_140B)/$(corner).log;) \
	awk -v before=$(ENABLE_ARC_SLACK_140) '/^(PASS|FAIL) enable slow_1p08V_125C:/ { slack = $$(NF - 1); \
		printf "enable arc at slow: %+.3f ns, release 2.0 %+.3f ns, %+.3f ns apart\n", slack, before, slack - before; found = 1 } \
		END { exit !found }' $(ENABLE_ARC_140B)/slow_1p08V_125C.log | tee $(ENABLE_ARC_140B)/against_140.txt || status=1; \
	exit $$status

# the arc against a bound 3 ns tighter, which leaves 4 ns from pin to pin, must fail the enable at slow
ENABLE_ARC_140B_BAD := $(CHECKS_140B)/enable_arc_bad
enable-arc-140b-bad: $(SIGNOFF_CHIP_140B)/report.json flow/eco/enable_arc.tcl
	rm -rf $(ENABLE_ARC_140B_BAD) && mkdir -p $(ENABLE_ARC_140B_BAD)
	sed 's/^set_max_delay $(ECO1_ARC_BOUND) \(.*c2p_en.*\)$$/set_max_delay $(ECO1_ARC_TIGHT_BOUND) \1/' $(CHIP_140B_SDC_FUNC) \
		> $(ENABLE_ARC_140B_BAD)/chip_140_func.sdc
	grep -q "^set_max_delay $(ECO1_ARC_TIGHT_BOUND) .*c2p_en" $(ENABLE_ARC_140B_BAD)/chip_140_func.sdc
	! $(call enable_arc_140b,slow_1p08V_125C,$(ENABLE_ARC_140B_BAD)/chip_140_func.sdc,$(ENABLE_ARC_140B_BAD)/slow_1p08V_125C.log)
	grep "^FAIL enable slow_1p08V_125C: .* slack -" $(ENABLE_ARC_140B_BAD)/slow_1p08V_125C.log

# header latency of every test case in one lane, at the link's rate and beyond it, on this release's lane and those
# of releases 1.0 and 2.0 (flow/grade140b/latency.mk); it fails while this release's lane writes a header late
checks-140b: latency-trace-140b
checks-140b-bad: latency-trace-140b-bad

# port cycles of the 256x32 per macroblock record with record takes held back on floor_b_field, the judge's bad
# inputs, and the series with two-word records (flow/grade140b/record_backlog.mk)
checks-140b: record-backlog-140b
checks-140b-bad: record-backlog-140b-bad record-backlog-140b-two-word

# patch 13's short take without each guard term changes the output of the input-stop comparison
# (flow/grade140b/input_stops.mk)
checks-140b-bad: input-stops-140b-terms

# soft resets in mid traffic against the clock edges of both FIFOs' outputs and the beats taken at in_, and the same
# with release 2.3's FIFO and with release 2.4's reset control and ingress (flow/grade140b/reset_phase.mk)
checks-140b: reset-phase-140b
checks-140b-bad: reset-phase-140b-bad reset-phase-140b-hold-bad
