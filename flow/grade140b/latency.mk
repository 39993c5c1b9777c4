# header latency of the lanes of releases 1.0 and 2.0 and of this release, every test case into one lane in the simulator, with the
# packer's assertion on and the bench counting the same cycles
TRACE_LATENCY := scripts/latency/latency.py
TRACE_LATENCY_TB := scripts/latency/latency_tb.sv
TRACE_LATENCY_OUT := $(BUILD)/latency
TRACE_LATENCY_CASES = $(patsubst tests/cases/%/input.hex,%,$(wildcard tests/cases/*/input.hex))
TRACE_LATENCY_DIRECTED := tests/cases/latency
TRACE_LATENCY_INPUTS := $(TRACE_LATENCY) $(TRACE_LATENCY_TB) $(INPUT_STOPS) $(wildcard tests/cases/*/input.hex) \
	$(wildcard $(TRACE_LATENCY_DIRECTED)/*/input.hex)

# beats per core_clk cycle that the link gives one lane (if_clk over core_clk), and the beats that can wait for it:
# the ingress FIFO's 8 entries and one byte held back by the dispatcher
TRACE_LATENCY_LINK_118 := 0.424
TRACE_LATENCY_LINK_140 := 0.357
TRACE_LATENCY_BURST := 9

# the output held from the first record of a macroblock with 40 words or more, then drained at one byte per cycle
TRACE_LATENCY_HOLD := +hold_cycles=2000 +hold_after_words=40

# run 28's stop sets, at one beat per cycle
TRACE_LATENCY_STOP_SETS := $(INPUT_STOPS_SETS)

# rows that the parser's hold lets a last code owe, in packer takes, which the owed_rows run must meet as the hold
# releases (4 in release 2.3's lane)
TRACE_LATENCY_THRESHOLD := 4

# the input stopped for 400 cycles after every packet end, and the record store's takes held off for 2 of every
# 7 cycles, which lets a 4-code macroblock reach its last code before the record ahead of it is taken
TRACE_LATENCY_STOP_AT_ENDS := +stop_at_ends=400
TRACE_LATENCY_TAKE_HOLD := +take_hold=2 +take_period=7

# $(call latency_files,LIST,SOURCES,LANE_RTL)
define latency_files
	mkdir -p $(dir $(1))
	printf '%s\n' $(3) $(2)/rtl/chip/bronzite_resume.sv $(2)/rtl/chip/bronzite_rate.sv $(CODE_RATE_MODELS) \
		$(TRACE_LATENCY_TB) > $(1)
endef

# every test case from its own input: $(call latency_cases,OUTDIR,LIST,PLUSARGS)
define latency_cases
	rm -rf $(1) && mkdir -p $(1)
	for name in $(TRACE_LATENCY_CASES); do \
		beats=tests/cases/$$name/input.hex; \
		$(call simulate_logged,latency_tb,$(2),+case=$$name +beats=$$beats +count=$$(wc -l < $$beats) $(3),$(1)/$$name.log); \
	done
endef

# every test case with the input stopped after the beats that a stop set lists: $(call latency_stops,OUTDIR,LIST,SET,PLUSARGS)
define latency_stops
	rm -rf $(1) && mkdir -p $(1)
	for name in $(TRACE_LATENCY_CASES); do \
		beats=$(3)/$$name.beats; stops=$(3)/$$name.stops; \
		$(call simulate_logged,latency_tb,$(2),+case=$$name +beats=$$beats +count=$$(wc -l < $$beats) +stops=$$stops +stop_count=$$(wc -l < $$stops) $(4),$(1)/$$name.log); \
	done
endef

# one directed run: $(call latency_directed_run,OUTDIR,LIST,NAME,CASE_FOLDER,PLUSARGS)
define latency_directed_run
	beats=$(4)/input.hex; \
	$(call simulate_logged,latency_tb,$(2),+case=$(3) +beats=$$beats +count=$$(wc -l < $$beats) $(5),$(1)/$(3).log)
endef

# the directed runs of one lane, each with the state that it must reach:
# $(call latency_directed,OUTDIR,LIST,LINK_RATE,DEFINES)
define latency_directed
	rm -rf $(1) && mkdir -p $(1)
	$(call latency_directed_run,$(1),$(2),cut_tail,$(TRACE_LATENCY_DIRECTED)/cut_tail,$(4) \
		$(TRACE_LATENCY_STOP_AT_ENDS) +state=drop +state_needed=5 +trace=2)
	$(call latency_directed_run,$(1),$(2),owed_rows,$(TRACE_LATENCY_DIRECTED)/owed_rows,$(4) \
		+rate=$(3) +depth=$(TRACE_LATENCY_BURST) +burst_at_release +threshold=$(TRACE_LATENCY_THRESHOLD) \
		+state=owed +state_needed=1 +trace=2)
	$(call latency_directed_run,$(1),$(2),take_behind,tests/cases/floor_p_vector,$(4) $(TRACE_LATENCY_TAKE_HOLD) \
		+state=shares +state_needed=2 +trace=2)
	$(call latency_directed_run,$(1),$(2),long_increment,$(TRACE_LATENCY_DIRECTED)/long_increment,$(4) \
		+rate=$(3) +depth=$(TRACE_LATENCY_BURST) $(TRACE_LATENCY_HOLD) +state=long +state_needed=1 +trace=2)
	$(call latency_directed_run,$(1),$(2),stuffing_end,$(TRACE_LATENCY_DIRECTED)/stuffing_end,$(4) \
		$(TRACE_LATENCY_STOP_AT_ENDS) +state=pending +state_needed=1 +trace=2)
endef

# the sets of one lane: $(call latency_release,OUTDIR,LIST,LINK_RATE,DEFINES)
define latency_release
	$(call latency_cases,$(1)/full,$(2),$(4) +trace=2)
	$(call latency_cases,$(1)/link,$(2),$(4) +rate=$(3) +depth=$(TRACE_LATENCY_BURST) +trace=2)
	$(call latency_cases,$(1)/release,$(2),$(4) +rate=$(3) +depth=$(TRACE_LATENCY_BURST) +burst_at_release +trace=2)
	$(call latency_cases,$(1)/held,$(2),$(4) +rate=$(3) +depth=$(TRACE_LATENCY_BURST) $(TRACE_LATENCY_HOLD) +trace=2)
	$(foreach set,$(TRACE_LATENCY_STOP_SETS),$(call latency_stop_set,$(1),$(2),$(firstword $(subst :, ,$(set))),$(4),$(3)))
	$(call latency_directed,$(1)/directed,$(2),$(3),$(4))
endef

# each stop set at one beat per cycle, and with its packets cut the same way at the link's rate:
# $(call latency_stop_set,OUTDIR,LIST,SEED,DEFINES,LINK_RATE)
define latency_stop_set
	$(call latency_stops,$(1)/stops_$(3),$(2),$(TRACE_LATENCY_OUT)/stops/seed_$(3),$(4) +trace=2)
	$(call latency_stops,$(1)/cut_$(3),$(2),$(TRACE_LATENCY_OUT)/stops/seed_$(3),$(4) +rate=$(5) +depth=$(TRACE_LATENCY_BURST) +trace=2)

endef

TRACE_LATENCY_SEEDS = $(foreach stop,$(TRACE_LATENCY_STOP_SETS),$(firstword $(subst :, ,$(stop))))
latency_sets = $(foreach set,full link release held $(addprefix stops_,$(TRACE_LATENCY_SEEDS)) $(addprefix cut_,$(TRACE_LATENCY_SEEDS)),\
	--set "$(1) $(set)=$(TRACE_LATENCY_OUT)/$(2)/$(set)") --directed "$(1) directed=$(TRACE_LATENCY_OUT)/$(2)/directed"

.PHONY: latency-runs-140b latency-trace-140b latency-trace-140b-bad

latency-runs-140b: $(G140_APPLIED) $(G140B_APPLIED) $(TRACE_LATENCY_INPUTS)
	rm -rf $(TRACE_LATENCY_OUT)/stops
	for set in $(TRACE_LATENCY_STOP_SETS); do \
		IFS=: read seed share low high <<< "$$set"; \
		python3 $(INPUT_STOPS) prepare --out $(TRACE_LATENCY_OUT)/stops/seed_$$seed --seed $$seed --share $$share \
			--hold-low $$low --hold-high $$high || exit 1; \
	done
	$(call latency_files,$(TRACE_LATENCY_OUT)/r10/files.f,.,$(LANE_RTL))
	$(call latency_files,$(TRACE_LATENCY_OUT)/r140/files.f,$(G140_SRC),$(G140_LANE_RTL))
	$(call latency_files,$(TRACE_LATENCY_OUT)/r140b/files.f,$(G140B_SRC),$(G140B_LANE_RTL))
	$(call latency_release,$(TRACE_LATENCY_OUT)/r10,$(TRACE_LATENCY_OUT)/r10/files.f,$(TRACE_LATENCY_LINK_118),)
	$(call latency_release,$(TRACE_LATENCY_OUT)/r140,$(TRACE_LATENCY_OUT)/r140/files.f,$(TRACE_LATENCY_LINK_140),)
	$(call latency_release,$(TRACE_LATENCY_OUT)/r140b,$(TRACE_LATENCY_OUT)/r140b/files.f,$(TRACE_LATENCY_LINK_140),+define+END_UNKNOWN)
	$(call latency_cases,$(TRACE_LATENCY_OUT)/r140b/link_118,$(TRACE_LATENCY_OUT)/r140b/files.f,+define+END_UNKNOWN \
		+rate=$(TRACE_LATENCY_LINK_118) +depth=$(TRACE_LATENCY_BURST) +trace=2)
	python3 $(TRACE_LATENCY) summary $(call latency_sets,release 1.0,r10) $(call latency_sets,release 2.0,r140) \
		$(call latency_sets,release 2.5,r140b) --set "release 2.5 link at 0.424=$(TRACE_LATENCY_OUT)/r140b/link_118" \
		> $(TRACE_LATENCY_OUT)/summary.txt; status=$$?; \
		cat $(TRACE_LATENCY_OUT)/summary.txt; exit $$status

# a run cut before its end, and one whose count differs from the packer's, must each fail the summary
TRACE_LATENCY_BAD := $(TRACE_LATENCY_OUT)/bad
# the same summary with this release's sets judged against the 10-cycle rule
latency-trace-140b: latency-runs-140b
	python3 $(TRACE_LATENCY) summary $(call latency_sets,release 2.5,r140b) \
		--set "release 2.5 link at 0.424=$(TRACE_LATENCY_OUT)/r140b/link_118" --judge "release 2.5" \
		> $(TRACE_LATENCY_OUT)/judged.txt; status=$$?; tail -2 $(TRACE_LATENCY_OUT)/judged.txt; exit $$status

latency-trace-140b-bad: latency-runs-140b
	rm -rf $(TRACE_LATENCY_BAD) && mkdir -p $(TRACE_LATENCY_BAD)/cut $(TRACE_LATENCY_BAD)/differ
	grep -v "^END " $(TRACE_LATENCY_OUT)/r140b/full/floor_p.log > $(TRACE_LATENCY_BAD)/cut/floor_p.log
	! python3 $(TRACE_LATENCY) summary --set "cut=$(TRACE_LATENCY_BAD)/cut" > $(TRACE_LATENCY_BAD)/cut.txt
	grep "^FAIL cut: .*floor_p.log: the run did not reach its end" $(TRACE_LATENCY_BAD)/cut.txt
	sed 's/, 0 counts differ$$/, 1 counts differ/' $(TRACE_LATENCY_OUT)/r140b/full/floor_p.log > $(TRACE_LATENCY_BAD)/differ/floor_p.log
	! python3 $(TRACE_LATENCY) summary --set "differ=$(TRACE_LATENCY_BAD)/differ" > $(TRACE_LATENCY_BAD)/differ.txt
	grep "^FAIL differ: .*floor_p.log: the bench's count and the packer's differ at 1 headers" $(TRACE_LATENCY_BAD)/differ.txt
	mkdir -p $(TRACE_LATENCY_BAD)/worstless $(TRACE_LATENCY_BAD)/stateless $(TRACE_LATENCY_BAD)/unreached
	grep -v "^WORST " $(TRACE_LATENCY_OUT)/r140b/full/floor_p.log > $(TRACE_LATENCY_BAD)/worstless/floor_p.log
	! python3 $(TRACE_LATENCY) summary --set "worstless=$(TRACE_LATENCY_BAD)/worstless" > $(TRACE_LATENCY_BAD)/worstless.txt
	grep "^FAIL worstless: .*floor_p.log: the run did not reach its end" $(TRACE_LATENCY_BAD)/worstless.txt
	grep -v "^STATE " $(TRACE_LATENCY_OUT)/r140b/directed/owed_rows.log > $(TRACE_LATENCY_BAD)/stateless/owed_rows.log
	! python3 $(TRACE_LATENCY) summary --directed "stateless=$(TRACE_LATENCY_BAD)/stateless" > $(TRACE_LATENCY_BAD)/stateless.txt
	grep "^FAIL stateless: .*owed_rows.log: no state line" $(TRACE_LATENCY_BAD)/stateless.txt
	sed 's/^\(STATE owed_rows owed\) [0-9]* /\1 0 /' $(TRACE_LATENCY_OUT)/r140b/directed/owed_rows.log \
		> $(TRACE_LATENCY_BAD)/unreached/owed_rows.log
	! python3 $(TRACE_LATENCY) summary --directed "unreached=$(TRACE_LATENCY_BAD)/unreached" --judge unreached \
		> $(TRACE_LATENCY_BAD)/unreached.txt
	grep "^LATENCY FAIL unreached: directed cases that did not reach their state in unreached (owed_rows)" \
		$(TRACE_LATENCY_BAD)/unreached.txt
