# backlog of the record path after output backpressure: one lane on floor_p_vector, whose macroblocks are never
# converted, with its input full and its output held and released in some of its target slices
RECORD_BACKLOG := scripts/record_backlog/record_backlog.py
RECORD_BACKLOG_TB := scripts/record_backlog/record_backlog_tb.sv
RECORD_BACKLOG_OUT := $(BUILD)/record_backlog
RECORD_BACKLOG_CASE := tests/cases/floor_p_vector/input.hex
RECORD_BACKLOG_INPUTS := $(RECORD_BACKLOG) $(RECORD_BACKLOG_TB) $(RECORD_BACKLOG_CASE)

# the output held for 1,200 cycles from the 40th macroblock of every second target slice, which fills the output
# FIFO and stops the parser near the start of the next slice, where unit records go into the 256x32
RECORD_BACKLOG_ARGS := +beats=$(RECORD_BACKLOG_CASE) +slice=3 +step=2 +holds=5 +after=40 +hold=1200

# $(call record_backlog_run,OUTDIR,SOURCES,LANE_RTL)
define record_backlog_run
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(3) $(2)/rtl/chip/bronzite_resume.sv $(2)/rtl/chip/bronzite_rate.sv $(CODE_RATE_MODELS) \
		$(RECORD_BACKLOG_TB) > $(1)/files.f
	$(call simulate_logged,record_backlog_tb,$(1)/files.f,$(RECORD_BACKLOG_ARGS),$(1)/simulation.log)
endef

.PHONY: record-backlog-140b record-backlog-140b-bad record-backlog-140b-two-word

record-backlog-140b: $(G140B_APPLIED) $(RECORD_BACKLOG_INPUTS)
	$(call record_backlog_run,$(RECORD_BACKLOG_OUT)/r140b,$(G140B_SRC),$(G140B_LANE_RTL))
	python3 $(RECORD_BACKLOG) --log $(RECORD_BACKLOG_OUT)/r140b/simulation.log > $(RECORD_BACKLOG_OUT)/r140b/result.log; \
		status=$$?; cat $(RECORD_BACKLOG_OUT)/r140b/result.log; exit $$status

# the judge on the log of record-backlog-140b with a backlog left at a slice's end, with macroblock records at two
# words each way, and with the run cut short
RECORD_BACKLOG_JUDGED := $(RECORD_BACKLOG_OUT)/judged
RECORD_BACKLOG_LOG := $(RECORD_BACKLOG_OUT)/r140b/simulation.log
record-backlog-140b-bad: record-backlog-140b
	rm -rf $(RECORD_BACKLOG_JUDGED) && mkdir -p $(RECORD_BACKLOG_JUDGED)
	awk '/^BACKLOG DRAINED/ && !cut { cut = 1; next } /^BACKLOG SLICE_END/ && !left { sub(/stored 0$$/, "stored 2"); left = 1 } \
		{ print }' $(RECORD_BACKLOG_LOG) > $(RECORD_BACKLOG_JUDGED)/left.log
	! python3 $(RECORD_BACKLOG) --log $(RECORD_BACKLOG_JUDGED)/left.log > $(RECORD_BACKLOG_JUDGED)/left.txt
	grep "^FAIL backlog: 2 records still stored in the 256x32 at the end of slice " $(RECORD_BACKLOG_JUDGED)/left.txt
	awk '/^BACKLOG RECORDS macroblock 0 / { $$4 = 10; $$8 += 20; $$10 += 20 } { print }' $(RECORD_BACKLOG_LOG) \
		> $(RECORD_BACKLOG_JUDGED)/two_words.log
	! cmp -s $(RECORD_BACKLOG_LOG) $(RECORD_BACKLOG_JUDGED)/two_words.log
	! python3 $(RECORD_BACKLOG) --log $(RECORD_BACKLOG_JUDGED)/two_words.log > $(RECORD_BACKLOG_JUDGED)/two_words.txt
	grep "^FAIL record path: 4.00 port cycles of the 256x32 a macroblock record" $(RECORD_BACKLOG_JUDGED)/two_words.txt
	grep -v "^BACKLOG END " $(RECORD_BACKLOG_LOG) > $(RECORD_BACKLOG_JUDGED)/no_end.log
	! python3 $(RECORD_BACKLOG) --log $(RECORD_BACKLOG_JUDGED)/no_end.log > $(RECORD_BACKLOG_JUDGED)/no_end.txt
	grep "^FAIL .*: no END line, so the run did not reach its end" $(RECORD_BACKLOG_JUDGED)/no_end.txt
	@echo "record backlog check fails on a backlog left at a slice's end, on two-word macroblock records and on a cut run"

# The whole series with patch 11 reversed, so that every record is two words each way again and every later patch
# stays in place. It must build and pass the chip bench's floor run, whose held-output step runs the same case under
# the header latency assertion, and the check must then fail on the backlog figure itself. It does not: pack_behind
# stops the parser before a macroblock record reaches the 256x32 in either series, so the target fails and is listed
# in the testbench reference.
RECORD_BACKLOG_BAD := $(RECORD_BACKLOG_OUT)/two_word
RECORD_BACKLOG_BAD_SRC := $(RECORD_BACKLOG_BAD)/src
RECORD_BACKLOG_REVERSED := eco/grade140b/11-record-words.rtl.patch
RECORD_BACKLOG_BAD_LANE_RTL = $(sort $(wildcard $(RECORD_BACKLOG_BAD_SRC)/rtl/common/*.sv)) \
	$(sort $(wildcard $(RECORD_BACKLOG_BAD_SRC)/rtl/lane/*.sv))
RECORD_BACKLOG_BAD_CHIP_RTL = $(sort $(wildcard $(RECORD_BACKLOG_BAD_SRC)/rtl/chip/*.sv))
RECORD_BACKLOG_BAD_BENCH = $(RECORD_BACKLOG_BAD_LANE_RTL) $(RECORD_BACKLOG_BAD_CHIP_RTL) $(XCHECK_MODELS) \
	$(addprefix $(RECORD_BACKLOG_BAD_SRC)/,$(BENCH_FILES))

RECORD_BACKLOG_BAD_APPLIED := $(RECORD_BACKLOG_BAD_SRC)/applied.txt

$(RECORD_BACKLOG_BAD_APPLIED): $(G140B_PATCHES) $(ECO1_SOURCES)
	rm -rf $(RECORD_BACKLOG_BAD_SRC) && mkdir -p $(RECORD_BACKLOG_BAD_SRC)
	cp -r rtl tb $(RECORD_BACKLOG_BAD_SRC)/
	for patch in $(G140B_PATCHES); do \
		patch -d $(RECORD_BACKLOG_BAD_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
		echo "$$patch" >> $@.part; \
	done
	patch -d $(RECORD_BACKLOG_BAD_SRC) -p1 -R --no-backup-if-mismatch --reject-file=- < $(RECORD_BACKLOG_REVERSED)
	echo "reversed $(RECORD_BACKLOG_REVERSED)" >> $@.part
	! grep -q "one-word macroblock record" $(RECORD_BACKLOG_BAD_SRC)/rtl/lane/bronzite_records.sv
	mv $@.part $@

record-backlog-140b-two-word: $(RECORD_BACKLOG_BAD_APPLIED) $(RECORD_BACKLOG_INPUTS) $(XCHECK_MODELS)
	rm -rf $(RECORD_BACKLOG_BAD)/run $(RECORD_BACKLOG_BAD)/*.log
	printf '%s\n' $(RECORD_BACKLOG_BAD_BENCH) > $(RECORD_BACKLOG_BAD)/bench.f
	$(call simulate_check,bronzite_tb,$(RECORD_BACKLOG_BAD)/bench.f,,+test=floor +period_ns=$(BENCH140_PERIOD_NS),$(RECORD_BACKLOG_BAD)/floor.log)
	grep "^held output:" $(RECORD_BACKLOG_BAD)/floor.log
	grep -q "^BENCH PASS" $(RECORD_BACKLOG_BAD)/floor.log
	! grep -q "^BENCH FAIL" $(RECORD_BACKLOG_BAD)/floor.log
	$(call record_backlog_run,$(RECORD_BACKLOG_BAD)/run,$(RECORD_BACKLOG_BAD_SRC),$(RECORD_BACKLOG_BAD_LANE_RTL))
	python3 $(RECORD_BACKLOG) --log $(RECORD_BACKLOG_BAD)/run/simulation.log > $(RECORD_BACKLOG_BAD)/result.log; \
		status=$$?; cat $(RECORD_BACKLOG_BAD)/result.log; [ $$status -ne 0 ]
	grep "^FAIL backlog: [1-9][0-9]* records still stored in the 256x32 at the end of slice " $(RECORD_BACKLOG_BAD)/result.log
	grep -q "^RECORD BACKLOG FAIL" $(RECORD_BACKLOG_BAD)/result.log
