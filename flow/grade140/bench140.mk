# floor run of the grade's patched testbench at its own clock, in the simulator on the grade's sources
BENCH140 := $(CHECKS)/bench140
BENCH140_PERIOD_NS := 7.142
BENCH140_FILES = $(G140_LANE_RTL) $(filter-out $(G140_LANE_RTL),$(G140_CHIP_RTL)) $(XCHECK_MODELS) \
	$(addprefix $(G140_SRC)/,$(BENCH_FILES))

.PHONY: bench-floor bench-floor-bad

$(BENCH140)/files.f: $(G140_APPLIED) $(XCHECK_MODELS)
	mkdir -p $(BENCH140)
	printf '%s\n' $(BENCH140_FILES) > $@

bench-floor: $(BENCH140)/files.f
	$(call simulate_check,bronzite_tb,$<,,+test=floor +period_ns=$(BENCH140_PERIOD_NS),$(BENCH140)/floor.log)
	grep "^floor:\|^FIGURE" $(BENCH140)/floor.log
	grep -q "^BENCH PASS" $(BENCH140)/floor.log
	! grep -q "^BENCH FAIL" $(BENCH140)/floor.log

# case saturate has codes long enough that its lanes never refuse a beat, so the run must fail its saturation check
bench-floor-bad: $(BENCH140)/files.f
	-$(call simulate_check,bronzite_tb,$<,,+test=floor +case=saturate +period_ns=$(BENCH140_PERIOD_NS),$(BENCH140)/floor_bad.log)
	grep "floor:" $(BENCH140)/floor_bad.log
	grep -q "of the offered beats refused, under 40%, so no lane was saturated" $(BENCH140)/floor_bad.log
	grep -q "^BENCH FAIL" $(BENCH140)/floor_bad.log
