.PHONY: checks-eco1 checks-eco1-bad scan-shift-eco1 xcheck-eco1 xcheck-eco1-rtl xcheck-eco1-bad bench-random-starts-eco1 \
	bench-random-starts-eco1-bad fill-timing-eco1 bond-plan-check-eco1

checks-eco1: scan-shift-eco1 xcheck-eco1 xcheck-eco1-rtl bench-random-starts-eco1 bond-plan-check-eco1 fill-timing-eco1 \
	pad-load-eco1 eco1-enable-arc spi-edge-release-1.0
checks-eco1-bad: xcheck-eco1-bad bench-random-starts-eco1-bad handoff-eco1-liberty-bad eco1-bench-bad eco1-enable-arc-bad \
	pad-load-eco1-bad

# the bad inputs of release 1.1 join those of release 1.0
checks-bad: checks-eco1-bad

# scan shift through every chain of the ECO's final netlist, with the lane netlist for each lane instance
# The ECO keeps the chains of release 1.0, so release 1.0's stitch report gives their lengths.
scan-shift-eco1: $(ECO1_FINAL) $(SCAN_LANE_PREREQUISITE) $(SCAN_SHIFT_FILES)
	$(call scan_shift,$(CHECKS)/scan_shift_eco1,$(CHIP_TOP),$(ECO1_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_CHIP_MODELS),$(SCAN_CHIP_REPORTS),--gated)

# four-state reset runs in the functional mode, on the ECO's final netlist and on the patched RTL
# Test mode is left out, because it holds the shift logic's reset off and spi_miso may then carry an unknown.
XCHECK_ECO1_MISO := +spi_miso_released
XCHECK_ECO1_EMPTY := $(CHECKS)/xcheck_eco1_empty_cells.v
XCHECK_ECO1_PROBES := scripts/reset_xcheck/netlist.svh
XCHECK_ECO1_NETLISTS := $(XCHECK_ECO1_PROBES) $(XCHECK_ECO1_EMPTY) $(ECO1_NETLIST) $(SCAN_LANE_NETLIST)
ECO1_XCHECK_RTL = $(ECO1_LANE_RTL) $(filter-out $(ECO1_LANE_RTL),$(ECO1_CHIP_RTL))

# pad fillers and corners connect nothing and have no model, so they run as empty modules
# $(call empty_cells,NETLIST,OUT)
define empty_cells
	@mkdir -p $(dir $(2))
	sed -n 's/^ \([A-Za-z_][A-Za-z0-9_]*\) .*();$$/\1/p' $(1) | sort -u | sed 's/.*/module &;\nendmodule/' > $(2)
endef

xcheck-eco1: $(ECO1_FINAL) $(SCAN_LANE_PREREQUISITE) $(XCHECK_TB) $(XCHECK_ECO1_PROBES) $(XCHECK_BEATS)
	$(call empty_cells,$(ECO1_NETLIST),$(XCHECK_ECO1_EMPTY))
	$(call xcheck,$(CHECKS)/xcheck_eco1,$(XCHECK_ECO1_NETLISTS),$(XCHECK_ECO1_MISO))
	grep -q "^RESET XCHECK PASS" $(CHECKS)/xcheck_eco1/result.log

xcheck-eco1-rtl: $(ECO1_APPLIED) $(XCHECK_TB) $(XCHECK_BEATS)
	$(call xcheck,$(CHECKS)/xcheck_eco1_rtl,$(ECO1_XCHECK_RTL),$(XCHECK_ECO1_MISO))
	grep -q "^RESET XCHECK PASS" $(CHECKS)/xcheck_eco1_rtl/result.log

# the final netlist with the pad's enable tied to 1 drives spi_miso between frames, which must fail
XCHECK_ECO1_BAD := $(CHECKS)/xcheck_eco1_bad
xcheck-eco1-bad: $(ECO1_FINAL) $(SCAN_LANE_PREREQUISITE) $(XCHECK_TB) $(XCHECK_ECO1_PROBES) $(XCHECK_BEATS)
	rm -rf $(XCHECK_ECO1_BAD) && mkdir -p $(XCHECK_ECO1_BAD)
	sed "s/\.c2p_en([^)]*)/.c2p_en(1'b1)/" $(ECO1_NETLIST) > $(XCHECK_ECO1_BAD)/tied.v
	! cmp -s $(ECO1_NETLIST) $(XCHECK_ECO1_BAD)/tied.v
	$(call empty_cells,$(ECO1_NETLIST),$(XCHECK_ECO1_BAD)/empty_cells.v)
	$(call xcheck,$(XCHECK_ECO1_BAD)/run,$(XCHECK_ECO1_PROBES) $(XCHECK_ECO1_BAD)/empty_cells.v $(XCHECK_ECO1_BAD)/tied.v $(SCAN_LANE_NETLIST),$(XCHECK_ECO1_MISO))
	grep -q "^spi_miso at .*: 0 with spi_cs_n at 1, z expected" $(XCHECK_ECO1_BAD)/run/result.log
	grep -q "^RESET XCHECK FAIL" $(XCHECK_ECO1_BAD)/run/result.log

# the chip bench of the patched copy from random start states, as for release 1.0
RANDOM_START_ECO1 := $(CHECKS)/random_start_eco1
RANDOM_START_ECO1_BENCH = $(addprefix $(ECO1_SRC)/,$(filter tb/%.sv,$(file < $(ECO1_SRC)/tb/files.f)))
RANDOM_START_ECO1_INPUTS = $(ECO1_XCHECK_RTL) $(XCHECK_MODELS) $(RANDOM_START_ECO1_BENCH)

$(RANDOM_START_ECO1)/seed_%.log:
	$(call random_start_run,bronzite_tb,$(CHIP_TOP),$(RANDOM_START_ECO1)/files.f,$*,+test=$(call random_start_test,$*),$@)

bench-random-starts-eco1: $(ECO1_APPLIED) $(XCHECK_MODELS)
	rm -rf $(RANDOM_START_ECO1) && mkdir -p $(RANDOM_START_ECO1)
	printf '%s\n' $(RANDOM_START_ECO1_INPUTS) > $(RANDOM_START_ECO1)/files.f
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach seed,$(RANDOM_START_SEEDS),$(RANDOM_START_ECO1)/seed_$(seed).log)
	@$(call judge_random_starts,$(RANDOM_START_ECO1),$(RANDOM_START_SEEDS))

# the ingress FIFO's write pointer without its reset, in the patched copy, must fail both seeds
RANDOM_START_ECO1_BAD := $(CHECKS)/random_start_eco1_bad
ECO1_FIFO := $(ECO1_SRC)/$(XCHECK_MUTANT)

$(RANDOM_START_ECO1_BAD)/seed_%.log:
	$(call random_start_run,bronzite_tb,$(CHIP_TOP),$(RANDOM_START_ECO1_BAD)/files.f,$*,+test=$(call random_start_test,$*) +timeout_us=2000,$@)

bench-random-starts-eco1-bad: $(ECO1_APPLIED) $(XCHECK_MODELS)
	rm -rf $(RANDOM_START_ECO1_BAD) && mkdir -p $(RANDOM_START_ECO1_BAD)/rtl
	sed "/^ *wr_binary <= '0;$$/d" $(ECO1_FIFO) > $(RANDOM_START_ECO1_BAD)/rtl/$(notdir $(ECO1_FIFO))
	! cmp -s $(ECO1_FIFO) $(RANDOM_START_ECO1_BAD)/rtl/$(notdir $(ECO1_FIFO))
	printf '%s\n' $(subst $(ECO1_FIFO),$(RANDOM_START_ECO1_BAD)/rtl/$(notdir $(ECO1_FIFO)),$(RANDOM_START_ECO1_INPUTS)) \
		> $(RANDOM_START_ECO1_BAD)/files.f
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach seed,$(RANDOM_START_BAD_SEEDS),$(RANDOM_START_ECO1_BAD)/seed_$(seed).log)
	@! { $(call judge_random_starts,$(RANDOM_START_ECO1_BAD),$(RANDOM_START_BAD_SEEDS)); }
	grep -q "^RANDOM STARTS 0 of 2 seeds passed" $(RANDOM_START_ECO1_BAD)/result.log

# the committed pad list and bond plan must be those of the ECO's final layout
BOND_CHECK_ECO1 := $(ECO1)/bond_plan
bond-plan-check-eco1: $(ECO1_DEF) flow/chip/bond_plan.py $(PAD_LIST)
	rm -rf $(BOND_CHECK_ECO1) && mkdir -p $(BOND_CHECK_ECO1)
	$(call bond_plan_eco1,$(BOND_CHECK_ECO1)/pad_list.csv,$(BOND_CHECK_ECO1)/bond_plan.rst)
	diff $(PAD_LIST_ECO1) $(BOND_CHECK_ECO1)/pad_list.csv
	diff $(BOND_PLAN_ECO1) $(BOND_CHECK_ECO1)/bond_plan.rst

# worst paths of the ECO's layout timed again with the metal fill grounded, in the ECO's own constraints
ECO1_FILL_TIMING := $(subst $(CHIP_SDC_FUNC),$(ECO1_SDC_FUNC),$(subst $(CHIP_SDC_SHIFT),$(ECO1_SDC_SHIFT),$(CHIP_FILL_TIMING)))

fill-timing-eco1: $(ECO1_DEF) $(CHIP_LANE_LEF) $(FILL_TIMING) $(ECO1_SDC_FUNC) $(ECO1_SDC_SHIFT)
	$(call fill_timing,$(CHECKS)/fill_timing_eco1,$(ECO1_DEF),$(ECO1_FILL_TIMING))
