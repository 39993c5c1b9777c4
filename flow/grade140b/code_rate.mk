# code rate of the parser on the floor cases: one lane in the simulator with its input full and its output never
# held, each case from reset, counted over the macroblock layer of every full-row target slice
CODE_RATE := scripts/code_rate/code_rate.py
CODE_RATE_TB := scripts/code_rate/code_rate_tb.sv
CODE_RATE_OUT := $(BUILD)/code_rate
CODE_RATE_INPUTS := $(CODE_RATE) $(CODE_RATE_TB) $(wildcard tests/cases/floor_*/input.hex)
CODE_RATE_MODELS := $(CELL_MODELS) $(LANE_MACRO_MODELS) $(SRAM_DIR)/verilog/$(CHIP_TABLE).v

# the lane runs with the chip's resume and rate tables: $(call code_rate_run,OUTDIR,SOURCES,LANE_RTL,PLUSARGS)
define code_rate_run
	rm -rf $(1) && mkdir -p $(1)
	python3 $(CODE_RATE) cases --out $(1)/cases.txt
	printf '%s\n' $(3) $(2)/rtl/chip/bronzite_resume.sv $(2)/rtl/chip/bronzite_rate.sv $(CODE_RATE_MODELS) \
		$(CODE_RATE_TB) > $(1)/files.f
	$(call simulate_check,code_rate_tb,$(1)/files.f,,+cases=$(1)/cases.txt $(4),$(1)/simulation.log)
endef

.PHONY: code-rate-140b code-rate-140b-bad code-rate-table-140

code-rate-140b: $(G140B_APPLIED) $(CODE_RATE_INPUTS)
	$(call code_rate_run,$(CODE_RATE_OUT)/r140b,$(G140B_SRC),$(G140B_LANE_RTL))
	python3 $(CODE_RATE) judge --log $(CODE_RATE_OUT)/r140b/simulation.log > $(CODE_RATE_OUT)/r140b/result.log; \
		status=$$?; cat $(CODE_RATE_OUT)/r140b/result.log; exit $$status

# release 2.0's parser stops once in every macroblock, so every converted and emitted case must fail there, and
# a missing log, a missing case and a stray line must each fail the judge
CODE_RATE_BAD := $(CODE_RATE_OUT)/r140_bad
code-rate-140b-bad: $(G140_APPLIED) $(CODE_RATE_INPUTS)
	$(call code_rate_run,$(CODE_RATE_BAD),$(G140_SRC),$(G140_LANE_RTL))
	! python3 $(CODE_RATE) judge --log $(CODE_RATE_BAD)/simulation.log > $(CODE_RATE_BAD)/result.log
	cat $(CODE_RATE_BAD)/result.log
	for name in floor_p floor_b_backward floor_b_interpolated floor_p_vector floor_b_alternate floor_mixed; do \
		grep -q "^FAIL $$name: .* slices took more cycles than codes" $(CODE_RATE_BAD)/result.log || exit 1; \
	done
	grep -q "^CODE RATE FAIL" $(CODE_RATE_BAD)/result.log
	! python3 $(CODE_RATE) judge --log $(CODE_RATE_BAD)/missing.log > $(CODE_RATE_BAD)/missing.txt
	grep -q "^FAIL no simulation log" $(CODE_RATE_BAD)/missing.txt
	grep -v " floor_mixed " $(CODE_RATE_BAD)/simulation.log > $(CODE_RATE_BAD)/no_case.log
	! python3 $(CODE_RATE) judge --log $(CODE_RATE_BAD)/no_case.log > $(CODE_RATE_BAD)/no_case.txt
	grep -q "^FAIL .*: case floor_mixed did not run to its end" $(CODE_RATE_BAD)/no_case.txt
	sed '5s/^/x/' $(CODE_RATE_BAD)/simulation.log > $(CODE_RATE_BAD)/stray.log
	! python3 $(CODE_RATE) judge --log $(CODE_RATE_BAD)/stray.log > $(CODE_RATE_BAD)/stray.txt
	grep -q "^FAIL .*:5: unparsed line" $(CODE_RATE_BAD)/stray.txt
	@echo "code rate check fails on release 2.0's sources, a missing log, a missing case and a stray line"

# release 2.0 measured: codes, bits and cycles per macroblock, stalls by cause and the busy cycles of each unit
CODE_RATE_TABLE_140 := $(CODE_RATE_OUT)/table_140
code-rate-table-140: $(G140_APPLIED) $(CODE_RATE_INPUTS)
	$(call code_rate_run,$(CODE_RATE_TABLE_140),$(G140_SRC),$(G140_LANE_RTL),+define+CODE_RATE_CAUSES)
	python3 $(CODE_RATE) table --log $(CODE_RATE_TABLE_140)/simulation.log --out $(CODE_RATE_TABLE_140)/table.txt

# release 2.1 measured the same way, the after column of the cycle table
CODE_RATE_TABLE_140B := $(CODE_RATE_OUT)/table_140b
.PHONY: code-rate-table-140b
code-rate-table-140b: $(G140B_APPLIED) $(CODE_RATE_INPUTS)
	$(call code_rate_run,$(CODE_RATE_TABLE_140B),$(G140B_SRC),$(G140B_LANE_RTL),+define+CODE_RATE_CAUSES +define+CODE_RATE_R140B)
	python3 $(CODE_RATE) table --release 2.1 --log $(CODE_RATE_TABLE_140B)/simulation.log --out $(CODE_RATE_TABLE_140B)/table.txt

# release 2.3's hold stops a last code while the rows owed two cycles before exceed the threshold less the
# count's largest growth; the bench computes that count on the lane it runs, and the judge fails where the hold
# would stop the parser in a full-row target slice
CODE_RATE_OWED_THRESHOLD := 4
CODE_RATE_OWED_GROWTH := 0
CODE_RATE_OWED_OUT := $(CODE_RATE_OUT)/owed
.PHONY: code-rate-owed-140b code-rate-owed-140b-bad
code-rate-owed-140b: $(G140B_APPLIED) $(CODE_RATE_INPUTS)
	$(call code_rate_run,$(CODE_RATE_OWED_OUT),$(G140B_SRC),$(G140B_LANE_RTL),+define+CODE_RATE_OWED \
		+owed_limit=$(shell expr $(CODE_RATE_OWED_THRESHOLD) - $(CODE_RATE_OWED_GROWTH)))
	python3 $(CODE_RATE) judge --owed --log $(CODE_RATE_OWED_OUT)/simulation.log > $(CODE_RATE_OWED_OUT)/result.log; \
		status=$$?; cat $(CODE_RATE_OWED_OUT)/result.log; exit $$status

# one row less stops the parser on the converted 4-code cases and the skip runs, and a log without the rows-owed lines
# must fail the judge
CODE_RATE_OWED_BAD := $(CODE_RATE_OUT)/owed_bad
code-rate-owed-140b-bad: $(G140B_APPLIED) $(CODE_RATE_INPUTS)
	$(call code_rate_run,$(CODE_RATE_OWED_BAD),$(G140B_SRC),$(G140B_LANE_RTL),+define+CODE_RATE_OWED \
		+owed_limit=$(shell expr $(CODE_RATE_OWED_THRESHOLD) - $(CODE_RATE_OWED_GROWTH) - 1))
	! python3 $(CODE_RATE) judge --owed --log $(CODE_RATE_OWED_BAD)/simulation.log > $(CODE_RATE_OWED_BAD)/result.log
	for name in floor_p floor_b_backward floor_b_forward floor_skip; do \
		grep -q "^FAIL $$name: the hold would stop the parser at [0-9]* last codes" $(CODE_RATE_OWED_BAD)/result.log || exit 1; \
	done
	grep -v "^CODE_RATE OWED " $(CODE_RATE_OWED_BAD)/simulation.log > $(CODE_RATE_OWED_BAD)/no_owed.log
	! python3 $(CODE_RATE) judge --owed --log $(CODE_RATE_OWED_BAD)/no_owed.log > $(CODE_RATE_OWED_BAD)/no_owed.txt
	grep -q "^FAIL .*: no rows-owed line for a measured span" $(CODE_RATE_OWED_BAD)/no_owed.txt
	@echo "rows-owed judge fails one row under the threshold and without its lines"
