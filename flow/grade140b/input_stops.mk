# output bytes of release 2.0's and release 2.1's lanes on every test case, with the input stopped after random
# beats, each stop ending a packet; any difference fails, and so does a stop in which the newer lane falls quiet
# with all its input taken and st_idle low
INPUT_STOPS := scripts/input_stops/input_stops.py
INPUT_STOPS_TB := scripts/input_stops/input_stops_tb.sv
INPUT_STOPS_OUT := $(BUILD)/input_stops
INPUT_STOPS_INPUTS := $(INPUT_STOPS) $(INPUT_STOPS_TB) $(wildcard tests/cases/*/input.hex)

# seed, share of beats followed by a stop, and the shortest and longest stop in cycles
INPUT_STOPS_SETS := 1:0.05:40:400 2:0.2:1:20 3:0.05:5:3000 4:0.1:1:200

# Set 5 stops around every start code prefix and inside every split 11-bit increment, each stop long enough for
# the parser to reach it, since these places are where patch 13's short take reads bits that have not arrived.
INPUT_STOPS_TARGETED := 5:400:1500

# Release 2.0's lane takes bits of the next start code into a slice header that the start code cuts, which patch 22
# mends, so the newer lane's output of these cases is compared with the reference model's instead.
INPUT_STOPS_MODEL := --model cut_header --model cut_extra

# $(call input_stops_run,OUTDIR,CASES_FILE,SOURCES,LANE_RTL,PLUSARGS)
define input_stops_run
	mkdir -p $(1)
	printf '%s\n' $(4) $(3)/rtl/chip/bronzite_resume.sv $(3)/rtl/chip/bronzite_rate.sv $(CODE_RATE_MODELS) \
		$(INPUT_STOPS_TB) > $(1)/files.f
	$(call simulate_logged,input_stops_tb,$(1)/files.f,+cases=$(2) $(5),$(1)/simulation.log)
endef

.PHONY: input-stops-140b input-stops-140b-bad

input-stops-140b: $(G140_APPLIED) $(G140B_APPLIED) $(INPUT_STOPS_INPUTS)
	rm -rf $(INPUT_STOPS_OUT) && mkdir -p $(INPUT_STOPS_OUT)
	for set in $(INPUT_STOPS_SETS); do \
		IFS=: read seed share low high <<< "$$set"; \
		python3 $(INPUT_STOPS) prepare --out $(INPUT_STOPS_OUT)/seed_$$seed --seed $$seed --share $$share \
			--hold-low $$low --hold-high $$high || exit 1; \
	done
	IFS=: read seed low high <<< "$(INPUT_STOPS_TARGETED)"; \
		python3 $(INPUT_STOPS) prepare --out $(INPUT_STOPS_OUT)/seed_$$seed --seed $$seed --targeted \
			--hold-low $$low --hold-high $$high
	$(foreach set,$(INPUT_STOPS_SETS) $(INPUT_STOPS_TARGETED),$(call input_stops_pair,$(INPUT_STOPS_OUT)/seed_$(firstword $(subst :, ,$(set)))))
	status=0; for set in $(INPUT_STOPS_SETS) $(INPUT_STOPS_TARGETED); do \
		folder=$(INPUT_STOPS_OUT)/seed_$${set%%:*}; echo "seed $${set%%:*}:"; \
		python3 $(INPUT_STOPS) compare --cases-file $$folder/cases.txt --before $$folder/r140/simulation.log \
			--after $$folder/r140b/simulation.log $(INPUT_STOPS_MODEL) > $$folder/result.log || status=1; \
		grep -v "^PASS " $$folder/result.log; \
		python3 $(INPUT_STOPS) idle --cases-file $$folder/cases.txt --log $$folder/r140b/simulation.log \
			> $$folder/idle.log || status=1; \
		grep -v "^PASS " $$folder/idle.log; \
	done; exit $$status

# $(call input_stops_pair,FOLDER): release 2.0's lane, then release 2.1's with the latency probe and the idle watch
define input_stops_pair
	$(call input_stops_run,$(1)/r140,$(1)/cases.txt,$(G140_SRC),$(G140_LANE_RTL),)
	$(call input_stops_run,$(1)/r140b,$(1)/cases.txt,$(G140B_SRC),$(G140B_LANE_RTL),+define+HEADER_LATENCY +define+IDLE_AT_STOPS)

endef

# the judges must fail on one output byte changed and on a case that did not reach its end, and on the targeted set
# the lanes of release 2.0 and of release 2.4 (patch 22 reversed in a copy) must differ from the model on both cut
# header cases
INPUT_STOPS_BAD := $(INPUT_STOPS_OUT)/bad
INPUT_STOPS_CUT_BAD := $(INPUT_STOPS_BAD)/cut
INPUT_STOPS_CUT_PATCH := eco/grade140b/22-header-cut.rtl.patch
input-stops-140b-bad: input-stops-140b
	rm -rf $(INPUT_STOPS_BAD) && mkdir -p $(INPUT_STOPS_BAD)
	awk '/^OUT floor_p_vector / && !done { $$4 = ($$4 == "00") ? "01" : "00"; done = 1 } { print }' \
		$(INPUT_STOPS_OUT)/seed_1/r140b/simulation.log > $(INPUT_STOPS_BAD)/changed.log
	! python3 $(INPUT_STOPS) compare --cases-file $(INPUT_STOPS_OUT)/seed_1/cases.txt \
		--before $(INPUT_STOPS_OUT)/seed_1/r140/simulation.log --after $(INPUT_STOPS_BAD)/changed.log \
		$(INPUT_STOPS_MODEL) > $(INPUT_STOPS_BAD)/changed.txt
	grep "^FAIL floor_p_vector: output differs at byte 0 " $(INPUT_STOPS_BAD)/changed.txt
	grep -v "^END workload " $(INPUT_STOPS_OUT)/seed_1/r140b/simulation.log > $(INPUT_STOPS_BAD)/no_end.log
	! python3 $(INPUT_STOPS) compare --cases-file $(INPUT_STOPS_OUT)/seed_1/cases.txt \
		--before $(INPUT_STOPS_OUT)/seed_1/r140/simulation.log --after $(INPUT_STOPS_BAD)/no_end.log \
		$(INPUT_STOPS_MODEL) > $(INPUT_STOPS_BAD)/no_end.txt
	grep "^FAIL workload: the release 2.1 run did not reach its end" $(INPUT_STOPS_BAD)/no_end.txt
	! python3 $(INPUT_STOPS) compare --cases-file $(INPUT_STOPS_OUT)/seed_5/cases.txt \
		--before $(INPUT_STOPS_OUT)/seed_5/r140/simulation.log --after $(INPUT_STOPS_OUT)/seed_5/r140/simulation.log \
		$(INPUT_STOPS_MODEL) > $(INPUT_STOPS_BAD)/header.txt
	grep "^FAIL cut_header: program 0 differs from the model at byte " $(INPUT_STOPS_BAD)/header.txt
	grep "^FAIL cut_extra: program 0 differs from the model at byte " $(INPUT_STOPS_BAD)/header.txt
	rm -rf $(INPUT_STOPS_CUT_BAD) && mkdir -p $(INPUT_STOPS_CUT_BAD)/src
	cp -r $(G140B_SRC)/rtl $(INPUT_STOPS_CUT_BAD)/src/
	patch -d $(INPUT_STOPS_CUT_BAD)/src -p1 -R --no-backup-if-mismatch < $(INPUT_STOPS_CUT_PATCH)
	grep -E "^(cut_header|cut_extra) " $(INPUT_STOPS_OUT)/seed_5/cases.txt > $(INPUT_STOPS_CUT_BAD)/cases.txt
	$(call input_stops_run,$(INPUT_STOPS_CUT_BAD),$(INPUT_STOPS_CUT_BAD)/cases.txt,$(INPUT_STOPS_CUT_BAD)/src,$(patsubst $(G140B_SRC)/%,$(INPUT_STOPS_CUT_BAD)/src/%,$(G140B_LANE_RTL)),)
	! python3 $(INPUT_STOPS) compare --cases-file $(INPUT_STOPS_CUT_BAD)/cases.txt \
		--before $(INPUT_STOPS_OUT)/seed_5/r140/simulation.log --after $(INPUT_STOPS_CUT_BAD)/simulation.log \
		$(INPUT_STOPS_MODEL) > $(INPUT_STOPS_CUT_BAD)/result.txt
	grep "^FAIL cut_header: program 0 differs from the model at byte " $(INPUT_STOPS_CUT_BAD)/result.txt
	grep "^FAIL cut_extra: program 0 differs from the model at byte " $(INPUT_STOPS_CUT_BAD)/result.txt
	grep -v "^IDLE workload " $(INPUT_STOPS_OUT)/seed_1/r140b/simulation.log > $(INPUT_STOPS_BAD)/no_idle.log
	! python3 $(INPUT_STOPS) idle --cases-file $(INPUT_STOPS_OUT)/seed_1/cases.txt --log $(INPUT_STOPS_BAD)/no_idle.log \
		> $(INPUT_STOPS_BAD)/no_idle.txt
	grep "^FAIL workload: the run did not reach its end" $(INPUT_STOPS_BAD)/no_idle.txt

# patch 13's short take without each of its two guard terms, each in a copy of its own: the increment's invalid flag
# (code_invalid) and the one among the valid bits. On the targeted set each copy must change the output of the case
# that holds its place, split_increment and cut_residual, against release 2.0's lane on the same stops.
INPUT_STOPS_TERMS := $(INPUT_STOPS_OUT)/terms
INPUT_STOPS_TERM_SET := $(INPUT_STOPS_TERMS)/set
INPUT_STOPS_TERM_FILE := rtl/lane/bronzite_parser.sv
input_stops_term_invalid := s/^\(    assign short_fit = in_macroblock \&\& !have_code \&\& !start_crossed\) \&\& !code_invalid$$/\1/
input_stops_term_one := s/^\(                    \&\& ({1'b0, code_bits} <= valid_bits)\) \&\& ({2'b00, leading_zeros} < valid_bits);$$/\1;/
input_stops_term_case_invalid := split_increment
input_stops_term_case_one := cut_residual

# $(call input_stops_term,TERM)
define input_stops_term
	mkdir -p $(INPUT_STOPS_TERMS)/$(1)/src
	cp -r $(G140B_SRC)/rtl $(INPUT_STOPS_TERMS)/$(1)/src/
	sed -i "$(input_stops_term_$(1))" $(INPUT_STOPS_TERMS)/$(1)/src/$(INPUT_STOPS_TERM_FILE)
	diff $(G140B_SRC)/$(INPUT_STOPS_TERM_FILE) $(INPUT_STOPS_TERMS)/$(1)/src/$(INPUT_STOPS_TERM_FILE) | grep -c '^>' | grep -qx 1
	$(call input_stops_run,$(INPUT_STOPS_TERMS)/$(1),$(INPUT_STOPS_TERM_SET)/cases.txt,$(INPUT_STOPS_TERMS)/$(1)/src,$(sort $(wildcard $(G140B_SRC)/rtl/common/*.sv)) $(patsubst $(G140B_SRC)/%,$(INPUT_STOPS_TERMS)/$(1)/src/%,$(sort $(wildcard $(G140B_SRC)/rtl/lane/*.sv))),)
	! python3 $(INPUT_STOPS) compare --cases-file $(INPUT_STOPS_TERM_SET)/cases.txt \
		--before $(INPUT_STOPS_TERM_SET)/r140/simulation.log --after $(INPUT_STOPS_TERMS)/$(1)/simulation.log \
		$(INPUT_STOPS_MODEL) > $(INPUT_STOPS_TERMS)/$(1)/result.log
	grep "^FAIL " $(INPUT_STOPS_TERMS)/$(1)/result.log
	grep -q "^FAIL $(input_stops_term_case_$(1)): output differs at byte " $(INPUT_STOPS_TERMS)/$(1)/result.log

endef

.PHONY: input-stops-140b-terms
input-stops-140b-terms: $(G140_APPLIED) $(G140B_APPLIED) $(INPUT_STOPS_INPUTS)
	rm -rf $(INPUT_STOPS_TERMS) && mkdir -p $(INPUT_STOPS_TERMS)
	IFS=: read seed low high <<< "$(INPUT_STOPS_TARGETED)"; \
		python3 $(INPUT_STOPS) prepare --out $(INPUT_STOPS_TERM_SET) --seed $$seed --targeted --hold-low $$low --hold-high $$high
	$(call input_stops_run,$(INPUT_STOPS_TERM_SET)/r140,$(INPUT_STOPS_TERM_SET)/cases.txt,$(G140_SRC),$(G140_LANE_RTL),)
	$(call input_stops_term,invalid)
	$(call input_stops_term,one)
	@echo "each guard term of the short take changes the output where its place is stopped"

# Release 2.3's front, which counts the decider's HOLD state as busy, in a copy with patch 19 reversed: on the
# targeted set its lane must fall quiet with st_idle low behind a held candidate.
INPUT_STOPS_IDLE_BAD := $(INPUT_STOPS_OUT)/idle_bad
INPUT_STOPS_IDLE_PATCH := eco/grade140b/19-held-candidate-idle.rtl.patch

.PHONY: input-stops-140b-idle-bad
input-stops-140b-idle-bad: $(G140B_APPLIED) $(INPUT_STOPS_INPUTS) $(INPUT_STOPS_IDLE_PATCH)
	rm -rf $(INPUT_STOPS_IDLE_BAD) && mkdir -p $(INPUT_STOPS_IDLE_BAD)/src
	IFS=: read seed low high <<< "$(INPUT_STOPS_TARGETED)"; \
		python3 $(INPUT_STOPS) prepare --out $(INPUT_STOPS_IDLE_BAD)/set --seed $$seed --targeted --hold-low $$low --hold-high $$high
	cp -r $(G140B_SRC)/rtl $(INPUT_STOPS_IDLE_BAD)/src/
	patch -d $(INPUT_STOPS_IDLE_BAD)/src -p1 -R --no-backup-if-mismatch < $(INPUT_STOPS_IDLE_PATCH)
	$(call input_stops_run,$(INPUT_STOPS_IDLE_BAD),$(INPUT_STOPS_IDLE_BAD)/set/cases.txt,$(INPUT_STOPS_IDLE_BAD)/src,$(sort $(wildcard $(G140B_SRC)/rtl/common/*.sv)) $(patsubst $(G140B_SRC)/%,$(INPUT_STOPS_IDLE_BAD)/src/%,$(sort $(wildcard $(G140B_SRC)/rtl/lane/*.sv))),+define+IDLE_AT_STOPS)
	! python3 $(INPUT_STOPS) idle --cases-file $(INPUT_STOPS_IDLE_BAD)/set/cases.txt \
		--log $(INPUT_STOPS_IDLE_BAD)/simulation.log > $(INPUT_STOPS_IDLE_BAD)/result.log
	grep "^FAIL \|^waits \|^INPUT STOPS IDLE" $(INPUT_STOPS_IDLE_BAD)/result.log
	grep -q "^waits with st_idle low: parser MB_INCREMENT, decider HOLD: " $(INPUT_STOPS_IDLE_BAD)/result.log
