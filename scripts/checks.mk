include tools/checks.mk

CHECKS := $(BUILD)/checks

.PHONY: scan-shift-lane scan-shift-lane-bad scan-shift-chip scan-shift-chip-bad xcheck-chip xcheck-chip-bad checks checks-bad \
	fill-timing-lane fill-timing-chip fill-timing-lane-bad header-latency-bad bench-random-starts bench-random-starts-bad

checks: scan-shift-lane scan-shift-chip xcheck-chip bench-random-starts bond-plan-check fill-timing-lane fill-timing-chip
checks-bad: scan-shift-lane-bad scan-shift-chip-bad xcheck-chip-bad header-latency-bad bench-random-starts-bad bond-plan-bad \
	fill-timing-lane-bad

# scan shift through every chain of the final netlists, in shift mode from the core_clk pad
SCAN_SHIFT := scripts/scan_shift/scan_shift.py
SCAN_SHIFT_FILES := $(SCAN_SHIFT) scripts/scan_shift/scan_shift_tb.sv
SCAN_LANE_NETLIST ?= $(LANE_BACKEND)/6_1_final.v
SCAN_LANE_PREREQUISITE ?= $(LANE_BACKEND)/6_1_final.odb
SCAN_LANE_REPORTS ?= $(LANE)/3_2_stitch.rpt
SCAN_LANE_MODELS := $(CELL_MODELS) $(LANE_MACRO_MODELS)
SCAN_CHIP_NETLIST ?= $(CHIP_BACKEND)/6_1_final.v
SCAN_CHIP_PREREQUISITE ?= $(CHIP_BACKEND)/6_1_final.odb
SCAN_CHIP_REPORTS ?= $(CHIP)/3_2_stitch.rpt
SCAN_CHIP_MODELS := $(SCAN_LANE_MODELS) $(SRAM_DIR)/verilog/$(CHIP_TABLE).v flow/chip/pad_models.v

# $(call scan_shift,OUTDIR,TOP,NETLISTS,MODELS,REPORTS,OPTIONS)
define scan_shift
	rm -rf $(1) && mkdir -p $(1)
	python3 $(SCAN_SHIFT) prepare --top $(2) --netlist $(3) --models $(4) $(if $(5),--report $(5)) $(6) --out $(1) \
		> $(1)/prepare.log; status=$$?; cat $(1)/prepare.log; exit $$status
	$(call simulate_check,scan_shift_tb,$(1)/files.f,$(1),,$(1)/simulation.log)
	python3 $(SCAN_SHIFT) judge --out $(1) --log $(1)/simulation.log > $(1)/result.log; status=$$?; \
		cat $(1)/result.log; exit $$status
endef

scan-shift-lane: $(SCAN_LANE_PREREQUISITE) $(SCAN_SHIFT_FILES)
	$(call scan_shift,$(CHECKS)/scan_shift_lane,$(LANE_TOP),$(SCAN_LANE_NETLIST),$(SCAN_LANE_MODELS),$(SCAN_LANE_REPORTS))

# the chip's chains run through the lanes, so the lane netlist stands in for each lane instance
scan-shift-chip: $(SCAN_CHIP_PREREQUISITE) $(SCAN_LANE_PREREQUISITE) $(SCAN_SHIFT_FILES)
	$(call scan_shift,$(CHECKS)/scan_shift_chip,$(CHIP_TOP),$(SCAN_CHIP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_CHIP_MODELS),$(SCAN_CHIP_REPORTS),--gated)

# two scan inputs swapped must fail both the trace and the shift itself
SCAN_BAD := $(CHECKS)/scan_shift_lane_bad
scan-shift-lane-bad: $(SCAN_LANE_PREREQUISITE) $(SCAN_SHIFT_FILES)
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	python3 $(SCAN_SHIFT) swap $(SCAN_LANE_NETLIST) $(SCAN_BAD)/swapped.v
	python3 $(SCAN_SHIFT) prepare --top $(LANE_TOP) --netlist $(SCAN_BAD)/swapped.v --models $(SCAN_LANE_MODELS) \
		--report $(SCAN_LANE_REPORTS) --out $(SCAN_BAD) > $(SCAN_BAD)/prepare.log
	$(call simulate_check,scan_shift_tb,$(SCAN_BAD)/files.f,$(SCAN_BAD),,$(SCAN_BAD)/simulation.log)
	! python3 $(SCAN_SHIFT) judge --out $(SCAN_BAD) --log $(SCAN_BAD)/simulation.log > $(SCAN_BAD)/result.log
	grep "FAIL .* flops stitched, .* traced" $(SCAN_BAD)/result.log
	grep "FAIL chain .* bits wrong" $(SCAN_BAD)/result.log

# a scan output whose test_mode gate is tied open must fail the trace
SCAN_UNGATED := $(CHECKS)/scan_shift_chip_ungated
scan-shift-chip-bad: $(SCAN_CHIP_PREREQUISITE) $(SCAN_LANE_PREREQUISITE) $(SCAN_SHIFT_FILES)
	rm -rf $(SCAN_UNGATED) && mkdir -p $(SCAN_UNGATED)
	python3 $(SCAN_SHIFT) ungate $(SCAN_CHIP_NETLIST) $(SCAN_UNGATED)/ungated.v --top $(CHIP_TOP) \
		--models $(SCAN_CHIP_MODELS) --others $(SCAN_LANE_NETLIST)
	python3 $(SCAN_SHIFT) prepare --top $(CHIP_TOP) --netlist $(SCAN_UNGATED)/ungated.v $(SCAN_LANE_NETLIST) \
		--models $(SCAN_CHIP_MODELS) --gated --out $(SCAN_UNGATED) > $(SCAN_UNGATED)/prepare.log
	grep "FAIL scan_out.* is not gated by test_mode" $(SCAN_UNGATED)/prepare.log

# four-state run of the chip RTL from an unknown start: no control output may be unknown after rst_n
XCHECK_TB := scripts/reset_xcheck/reset_xcheck_tb.sv
XCHECK_RTL := $(LANE_RTL) $(filter-out $(LANE_RTL),$(CHIP_RTL))
XCHECK_MODELS := $(SCAN_CHIP_MODELS)
XCHECK_BEATS := tests/cases/streams/input.hex
XCHECK_CYCLES := 4000
XCHECK_ARGS := +beats=$(XCHECK_BEATS) +core_cycles=$(XCHECK_CYCLES)

# $(call xcheck,OUTDIR,DESIGN,OPTIONS)
define xcheck
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(2) $(XCHECK_MODELS) $(XCHECK_TB) > $(1)/files.f
	$(call simulate_check,reset_xcheck_tb,$(1)/files.f,,$(XCHECK_ARGS) $(3),$(1)/simulation.log)
	grep "^X at\|^spi_miso at\|^sampled\|^RESET XCHECK" $(1)/simulation.log > $(1)/result.log; cat $(1)/result.log
endef

xcheck-chip: $(XCHECK_RTL) $(XCHECK_TB) $(XCHECK_BEATS)
	$(call xcheck,$(CHECKS)/xcheck_chip,$(XCHECK_RTL))
	grep -q "^RESET XCHECK PASS" $(CHECKS)/xcheck_chip/result.log

# the write pointer of the FIFOs without its reset must show as an unknown in_ready
XCHECK_BAD := $(CHECKS)/xcheck_chip_bad
XCHECK_MUTANT := rtl/chip/bronzite_async_fifo.sv
xcheck-chip-bad: $(XCHECK_RTL) $(XCHECK_TB) $(XCHECK_BEATS)
	rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)/rtl
	sed "/^ *wr_binary <= '0;$$/d" $(XCHECK_MUTANT) > $(XCHECK_BAD)/rtl/$(notdir $(XCHECK_MUTANT))
	! cmp -s $(XCHECK_MUTANT) $(XCHECK_BAD)/rtl/$(notdir $(XCHECK_MUTANT))
	$(call xcheck,$(XCHECK_BAD)/run,$(subst $(XCHECK_MUTANT),$(XCHECK_BAD)/rtl/$(notdir $(XCHECK_MUTANT)),$(XCHECK_RTL)))
	grep -q "^X at .*in_ready" $(XCHECK_BAD)/run/result.log
	grep -q "^RESET XCHECK FAIL" $(XCHECK_BAD)/run/result.log

# slack of each port interface, read from the chip's sign-off timing, for the README's results table
.PHONY: port-slack-chip
port-slack-chip:
	@mkdir -p $(CHECKS)
	python3 scripts/port_slack.py $(BUILD)/signoff/chip/timing > $(CHECKS)/port_slack_chip.txt
	@cat $(CHECKS)/port_slack_chip.txt

# the worst setup and hold paths of each level timed again with the metal fill as grounded metal in their parasitics,
# because sign-off's extraction leaves out the fill that the DEF carries
FILL_TIMING := scripts/fill_timing.py
LANE_FILL_TIMING := --lef $(TECH_LEF) $(CELL_LEF) $(LANE_MACRO_LEFS) \
	--mode func $(LANE_SDC_FUNC) --mode shift $(LANE_SDC_SHIFT) \
	--corner slow $(LANE_LIBS_SLOW) --corner fast $(LANE_LIBS_FAST) --rc $(RC_TCL) $(LANE_RCX_RULES) --timer "$(LAYOUT)"
CHIP_FILL_TIMING := --lef $(CHIP_TECH_LEF) $(CHIP_CELL_LEF) $(CHIP_PAD_LEFS) $(CHIP_TABLE_LEF) $(CHIP_LANE_LEF) \
	--mode func $(CHIP_SDC_FUNC) --mode shift $(CHIP_SDC_SHIFT) \
	--corner slow $(CHIP_BACKEND_LIBS_SLOW) $(CHIP_BOND_PAD_VIEW)_slow_1p08V_125C.lib \
	--corner fast $(CHIP_BACKEND_LIBS_FAST) $(CHIP_BOND_PAD_VIEW)_fast_1p32V_m40C.lib \
	--rc $(RC_TCL) $(CHIP_RCX_RULES) --drop-master $(CHIP_BOND_PAD) --timer "$(LAYOUT)"

# $(call fill_timing,OUTDIR,DEF,OPTIONS)
define fill_timing
	rm -rf $(1) && mkdir -p $(1)
	python3 $(FILL_TIMING) --def $(2) $(3) --work $(1) > $(1)/result.log; status=$$?; cat $(1)/result.log; exit $$status
endef

fill-timing-lane: $(LANE_BACKEND)/6_1_final.odb $(FILL_TIMING)
	$(call fill_timing,$(CHECKS)/fill_timing_lane,$(LANE_BACKEND)/6_1_final.def,$(LANE_FILL_TIMING))

fill-timing-chip: $(CHIP_BACKEND)/6_1_final.odb $(CHIP_LANE_LEF) $(FILL_TIMING)
	$(call fill_timing,$(CHECKS)/fill_timing_chip,$(CHIP_BACKEND)/6_1_final.def,$(CHIP_FILL_TIMING))

# the routed lane before finishing has no fill, which must be refused, and a slack floor of 5 ns must fail
FILL_TIMING_BAD := $(CHECKS)/fill_timing_lane_bad
fill-timing-lane-bad: $(LANE_BACKEND)/6_1_final.odb $(FILL_TIMING)
	rm -rf $(FILL_TIMING_BAD) && mkdir -p $(FILL_TIMING_BAD)
	! python3 $(FILL_TIMING) --def $(LANE_BACKEND)/5_2_route.def $(LANE_FILL_TIMING) --work $(FILL_TIMING_BAD)/unfilled \
		> $(FILL_TIMING_BAD)/unfilled.log
	grep "FAIL .* carries no fill" $(FILL_TIMING_BAD)/unfilled.log
	! python3 $(FILL_TIMING) --def $(LANE_BACKEND)/6_1_final.def $(LANE_FILL_TIMING) --floor 5.0 \
		--work $(FILL_TIMING_BAD)/floor > $(FILL_TIMING_BAD)/floor.log
	grep "FAIL func slow setup: .* with the fill grounded, under 5.000 ns" $(FILL_TIMING_BAD)/floor.log

# the packer without its early row writes must fire the header latency assertion in the workload run, while the
# bytes still compare
LATENCY_BAD := $(CHECKS)/header_latency_bad
LATENCY_MUTANT := rtl/lane/bronzite_packer.sv
LATENCY_TB := $(sort $(wildcard tb/*.sv))
header-latency-bad: $(XCHECK_RTL) $(LATENCY_TB)
	rm -rf $(LATENCY_BAD) && mkdir -p $(LATENCY_BAD)/rtl
	sed "s/^\( *assign write_partial = \).*;$$/\11'b0;/" $(LATENCY_MUTANT) > $(LATENCY_BAD)/rtl/$(notdir $(LATENCY_MUTANT))
	! cmp -s $(LATENCY_MUTANT) $(LATENCY_BAD)/rtl/$(notdir $(LATENCY_MUTANT))
	printf '%s\n' $(subst $(LATENCY_MUTANT),$(LATENCY_BAD)/rtl/$(notdir $(LATENCY_MUTANT)),$(XCHECK_RTL)) $(XCHECK_MODELS) \
		$(LATENCY_TB) > $(LATENCY_BAD)/files.f
	-$(call simulate_check,bronzite_tb,$(LATENCY_BAD)/files.f,,+test=workload +period_ns=8.474,$(LATENCY_BAD)/simulation.log)
	grep -q "header written to the output fifo later than 10 cycles" $(LATENCY_BAD)/simulation.log
	grep -q "^BENCH PASS" $(LATENCY_BAD)/simulation.log

# the chip bench from random start states of the chip's registers and memories, one bench run a seed,
# the runs taken in turn, so that every run starts from two different states
RANDOM_START := $(CHECKS)/random_start
RANDOM_START_SEEDS := $(shell seq 1 24)
RANDOM_START_RUNS := workload saturate streams emergency remap egress core_reset if_reset rst_n spi errors rate
BENCH_FILES := tb/bronzite_tb_spi.sv tb/bronzite_tb_source.sv tb/bronzite_tb_sink.sv tb/bronzite_tb.sv
RANDOM_START_INPUTS := $(XCHECK_RTL) $(XCHECK_MODELS) $(BENCH_FILES)

random_start_test = $(word $(shell echo $$(( ($(1) - 1) % $(words $(RANDOM_START_RUNS)) + 1 ))),$(RANDOM_START_RUNS))

# a seed passes when the run exits 0 and the bench says BENCH PASS and never BENCH FAIL; a missing log fails
# $(call judge_random_starts,OUTDIR,SEEDS)
define judge_random_starts
	passed=0; total=0; for seed in $(2); do log=$(1)/seed_$$seed.log; total=$$((total + 1)); \
		if [ -f $$log ] && [ "$$(tail -1 $$log)" = "exit 0" ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); echo "seed $$seed, run $$(sed -n 's/^run \([a-z_]*\),.*/\1/p' $$log): pass"; \
		else \
			echo "seed $$seed: FAIL, last lines of $$log:"; tail -4 $$log 2>/dev/null | sed 's/^/    /'; \
		fi; \
	done; echo "RANDOM STARTS $$passed of $$total seeds passed" | tee $(1)/result.log; [ $$passed -eq $$total ]
endef

$(RANDOM_START)/seed_%.log:
	$(call random_start_run,bronzite_tb,$(CHIP_TOP),$(RANDOM_START)/files.f,$*,+test=$(call random_start_test,$*),$@)

bench-random-starts: $(RANDOM_START_INPUTS)
	rm -rf $(RANDOM_START) && mkdir -p $(RANDOM_START)
	printf '%s\n' $(RANDOM_START_INPUTS) > $(RANDOM_START)/files.f
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach seed,$(RANDOM_START_SEEDS),$(RANDOM_START)/seed_$(seed).log)
	@$(call judge_random_starts,$(RANDOM_START),$(RANDOM_START_SEEDS))

# the ingress FIFO's write pointer without its reset keeps its drawn start value through rst_n, which must fail
RANDOM_START_BAD := $(CHECKS)/random_start_bad
# two seeds of the workload run, whose watchdog is cut to 2 ms so that a hang ends soon
RANDOM_START_BAD_SEEDS := 1 13

$(RANDOM_START_BAD)/seed_%.log:
	$(call random_start_run,bronzite_tb,$(CHIP_TOP),$(RANDOM_START_BAD)/files.f,$*,+test=$(call random_start_test,$*) +timeout_us=2000,$@)

bench-random-starts-bad: $(RANDOM_START_INPUTS)
	rm -rf $(RANDOM_START_BAD) && mkdir -p $(RANDOM_START_BAD)/rtl
	sed "/^ *wr_binary <= '0;$$/d" $(XCHECK_MUTANT) > $(RANDOM_START_BAD)/rtl/$(notdir $(XCHECK_MUTANT))
	! cmp -s $(XCHECK_MUTANT) $(RANDOM_START_BAD)/rtl/$(notdir $(XCHECK_MUTANT))
	printf '%s\n' $(subst $(XCHECK_MUTANT),$(RANDOM_START_BAD)/rtl/$(notdir $(XCHECK_MUTANT)),$(RANDOM_START_INPUTS)) \
		> $(RANDOM_START_BAD)/files.f
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach seed,$(RANDOM_START_BAD_SEEDS),$(RANDOM_START_BAD)/seed_$(seed).log)
	@! { $(call judge_random_starts,$(RANDOM_START_BAD),$(RANDOM_START_BAD_SEEDS)); }
	grep -q "^RANDOM STARTS 0 of 2 seeds passed" $(RANDOM_START_BAD)/result.log
