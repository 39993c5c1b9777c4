# port cycles of the 256x32 per macroblock record and the drain of its backlog: one lane on floor_b_field, whose
# packer has spare cycles, with its input full and record takes held back in spans of its target slices
RECORD_BACKLOG := scripts/record_backlog/record_backlog.py
RECORD_BACKLOG_TB := scripts/record_backlog/record_backlog_tb.sv
RECORD_BACKLOG_OUT := $(BUILD)/record_backlog
RECORD_BACKLOG_CASE := tests/cases/floor_b_field/input.hex
RECORD_BACKLOG_INPUTS := $(RECORD_BACKLOG) $(RECORD_BACKLOG_TB) $(RECORD_BACKLOG_CASE)

# Slices 4 to 9 are the case's target slices. Record takes are held for 300 cycles from macroblocks 10, 40, 70
# and 100 of each, which is long enough for pack_behind to hold the parser. The run without the force holds the
# output instead, for 1,200 cycles from macroblocks 10 and 60, so that the output FIFO and the packer fill first.
RECORD_BACKLOG_TAKES := +beats=$(RECORD_BACKLOG_CASE) +hold=take +slice=4 +slices=6 +after=10 +every=30 +spans=4 \
	+span=300
RECORD_BACKLOG_OUTPUT := +beats=$(RECORD_BACKLOG_CASE) +hold=output +slice=4 +slices=6 +after=10 +every=50 +spans=2 \
	+span=1200

# $(call record_backlog_run,OUTDIR,SOURCES,LANE_RTL)
define record_backlog_run
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(3) $(2)/rtl/chip/bronzite_resume.sv $(2)/rtl/chip/bronzite_rate.sv $(CODE_RATE_MODELS) \
		$(RECORD_BACKLOG_TB) > $(1)/files.f
	$(call simulate_logged,record_backlog_tb,$(1)/files.f,$(RECORD_BACKLOG_TAKES),$(1)/takes.log)
	$(call simulate_logged,record_backlog_tb,$(1)/files.f,$(RECORD_BACKLOG_OUTPUT),$(1)/output.log)
	python3 $(RECORD_BACKLOG) --takes $(1)/takes.log --output $(1)/output.log > $(1)/result.log; \
		echo "status $$?" >> $(1)/result.log
	grep -v "^status " $(1)/result.log
endef

.PHONY: record-backlog-140b record-backlog-140b-bad record-backlog-140b-two-word

record-backlog-140b: $(G140B_APPLIED) $(RECORD_BACKLOG_INPUTS)
	$(call record_backlog_run,$(RECORD_BACKLOG_OUT)/r140b,$(G140B_SRC),$(G140B_LANE_RTL))
	grep -qx "status 0" $(RECORD_BACKLOG_OUT)/r140b/result.log

# the judge on the logs of record-backlog-140b with a backlog left at a slice's end, with macroblock records at
# two words each way, with no macroblock record through the 256x32, with an assertion message, with a span that
# never reached the parser's hold and with the run cut short
RECORD_BACKLOG_JUDGED := $(RECORD_BACKLOG_OUT)/judged
RECORD_BACKLOG_TAKES_LOG := $(RECORD_BACKLOG_OUT)/r140b/takes.log
RECORD_BACKLOG_OUTPUT_LOG := $(RECORD_BACKLOG_OUT)/r140b/output.log
record_backlog_judged = ! python3 $(RECORD_BACKLOG) --takes $(RECORD_BACKLOG_JUDGED)/$(1).log \
	--output $(RECORD_BACKLOG_OUTPUT_LOG) > $(RECORD_BACKLOG_JUDGED)/$(1).txt
record-backlog-140b-bad: record-backlog-140b
	rm -rf $(RECORD_BACKLOG_JUDGED) && mkdir -p $(RECORD_BACKLOG_JUDGED)
	awk '/^BACKLOG DRAINED/ && !left { $$2 = "LEFT"; $$8 = 1; left = 1 } \
		/^BACKLOG SLICE_END/ && left == 1 { $$8 = 1; left = 2 } { print }' $(RECORD_BACKLOG_TAKES_LOG) \
		> $(RECORD_BACKLOG_JUDGED)/left.log
	$(call record_backlog_judged,left)
	grep "^FAIL record takes held: backlog of slice 4 not drained, 1 records still stored" \
		$(RECORD_BACKLOG_JUDGED)/left.txt
	grep "^FAIL record takes held: 1 records still stored in the 256x32 at the end of slice 4" \
		$(RECORD_BACKLOG_JUDGED)/left.txt
	awk '/^BACKLOG PORT / { $$4 *= 2; $$6 *= 2 } { print }' $(RECORD_BACKLOG_TAKES_LOG) \
		> $(RECORD_BACKLOG_JUDGED)/two_words.log
	! cmp -s $(RECORD_BACKLOG_TAKES_LOG) $(RECORD_BACKLOG_JUDGED)/two_words.log
	$(call record_backlog_judged,two_words)
	grep "^FAIL record port: 4.00 cycles of the 256x32 per macroblock record (record takes held)" \
		$(RECORD_BACKLOG_JUDGED)/two_words.txt
	awk '/^BACKLOG RECORDS / { $$4 = 0 } /^BACKLOG PORT / { $$4 = 0; $$6 = 0 } { print }' \
		$(RECORD_BACKLOG_TAKES_LOG) > $(RECORD_BACKLOG_JUDGED)/none.log
	$(call record_backlog_judged,none)
	grep "^FAIL record port: no macroblock record reached the 256x32 (record takes held)" \
		$(RECORD_BACKLOG_JUDGED)/none.txt
	awk '/^BACKLOG RELEASE/ && !done { print "ERROR: bronzite_packer.sv: macroblock header written to the output" \
		" fifo later than 10 cycles after its last code"; done = 1 } { print }' $(RECORD_BACKLOG_TAKES_LOG) \
		> $(RECORD_BACKLOG_JUDGED)/assertion.log
	$(call record_backlog_judged,assertion)
	grep "^FAIL .*: unparsed line: ERROR: " $(RECORD_BACKLOG_JUDGED)/assertion.txt
	awk '/^BACKLOG RELEASE/ && !done { $$NF = 0; done = 1 } { print }' $(RECORD_BACKLOG_TAKES_LOG) \
		> $(RECORD_BACKLOG_JUDGED)/unheld.log
	$(call record_backlog_judged,unheld)
	grep "^FAIL record takes held: 1 of 24 spans never raised pack_behind, the first in slice 4 at macroblock 10" \
		$(RECORD_BACKLOG_JUDGED)/unheld.txt
	grep -v "^BACKLOG END " $(RECORD_BACKLOG_TAKES_LOG) > $(RECORD_BACKLOG_JUDGED)/no_end.log
	$(call record_backlog_judged,no_end)
	grep "^FAIL .*: no END line, so the run did not reach its end" $(RECORD_BACKLOG_JUDGED)/no_end.txt
	@echo "record backlog check fails on a backlog left at a slice's end, on two-word macroblock records, on no" \
		"macroblock record measured, on an assertion message, on a span without the hold and on a cut run"

# The whole series with patch 11 reversed, so that every record is two words each way again and every later patch
# stays in place. It must build and pass the chip bench's floor run, whose held-output step runs floor_p_vector
# under the header latency assertion, and the check must then fail on the port figure and on nothing else.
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
	grep -qx "status 1" $(RECORD_BACKLOG_BAD)/run/result.log
	grep "^FAIL record port: 4.00 cycles of the 256x32 per macroblock record (record takes held), against 2 by the" \
		$(RECORD_BACKLOG_BAD)/run/result.log
	test "$$(grep -c '^FAIL ' $(RECORD_BACKLOG_BAD)/run/result.log)" = 1
	grep -qx "RECORD BACKLOG FAIL" $(RECORD_BACKLOG_BAD)/run/result.log
