# floor run of release 2.1's patched testbench at 7.142 ns, in the simulator on release 2.1's sources
BENCH140B := $(CHECKS)/bench140b
BENCH140B_FILES = $(G140B_LANE_RTL) $(filter-out $(G140B_LANE_RTL),$(G140B_CHIP_RTL)) $(XCHECK_MODELS) \
	$(addprefix $(G140B_SRC)/,$(BENCH_FILES))

.PHONY: bench-floor-140b bench-floor-140b-bad bench-floor-140b-codes-bad

$(BENCH140B)/files.f: $(G140B_APPLIED) $(XCHECK_MODELS)
	mkdir -p $(BENCH140B)
	printf '%s\n' $(BENCH140B_FILES) > $@

bench-floor-140b: $(BENCH140B)/files.f
	$(call simulate_check,bronzite_tb,$<,,+test=floor +period_ns=$(BENCH140_PERIOD_NS),$(BENCH140B)/floor.log)
	grep "^floor:\|^held output:\|^FIGURE" $(BENCH140B)/floor.log
	grep -q "^BENCH PASS" $(BENCH140B)/floor.log
	! grep -q "^BENCH FAIL" $(BENCH140B)/floor.log

# case saturate under the name floor_p_vector: its lane keeps up with the link, so the share of refused beats that
# floor_p_vector's rate requires must be missed
BENCH140B_BAD_CASES := $(BENCH140B)/bad_cases
bench-floor-140b-bad: $(BENCH140B)/files.f
	rm -rf $(BENCH140B_BAD_CASES) && mkdir -p $(BENCH140B_BAD_CASES)
	cp -r tests/cases/saturate $(BENCH140B_BAD_CASES)/floor_p_vector
	-$(call simulate_check,bronzite_tb,$<,,+test=floor +floor_cases=floor_p_vector +cases=$(BENCH140B_BAD_CASES) \
		+period_ns=$(BENCH140_PERIOD_NS),$(BENCH140B)/floor_bad.log)
	grep "^floor:" $(BENCH140B)/floor_bad.log
	grep -q "so its lane was not saturated" $(BENCH140B)/floor_bad.log
	grep -q "^BENCH FAIL" $(BENCH140B)/floor_bad.log

# a copy whose parser share enters the rows owed only in the cycle after its hand-over, so that the hold reads it
# twice and stops the parser: every slower floor case must fail the codes-per-cycle bound
BENCH140B_HELD := $(BENCH140B)/held_parser
bench-floor-140b-codes-bad: $(BENCH140B)/files.f
	rm -rf $(BENCH140B_HELD) && mkdir -p $(BENCH140B_HELD)
	cp -r $(G140B_SRC) $(BENCH140B_HELD)/src
	sed -i 's/share_parser_q <= (parser_pending \&\& !decide)/share_parser_q <= (parser_pending \&\& decide)/' \
		$(BENCH140B_HELD)/src/rtl/lane/bronzite_front.sv
	grep -q "share_parser_q <= (parser_pending && decide)" $(BENCH140B_HELD)/src/rtl/lane/bronzite_front.sv
	sed 's#^$(G140B_SRC)/#$(BENCH140B_HELD)/src/#' $< > $(BENCH140B_HELD)/files.f
	! grep -q "^$(G140B_SRC)/" $(BENCH140B_HELD)/files.f
	-$(call simulate_check,bronzite_tb,$(BENCH140B_HELD)/files.f,,+test=floor +period_ns=$(BENCH140_PERIOD_NS),$(BENCH140B_HELD)/floor.log)
	grep "^floor: case .* codes per cycle" $(BENCH140B_HELD)/floor.log
	grep -q "floor: case floor_p_vector took 0\.[0-9]* codes per cycle, under 0\.85" $(BENCH140B_HELD)/floor.log
	grep -q "^BENCH FAIL" $(BENCH140B_HELD)/floor.log
