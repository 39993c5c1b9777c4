# input rate of release 2.1's chip at 7.142 ns with floor streams at the map limit, the output never held
PROGRAM_MAP := scripts/program_map/program_map.py
PROGRAM_MAP_TB := scripts/program_map/program_map_tb.sv
PROGRAM_MAP_OUT := $(BUILD)/program_map
PROGRAM_MAP_STREAMS := $(PROGRAM_MAP_OUT)/streams
PROGRAM_MAP_INPUTS := $(PROGRAM_MAP) $(PROGRAM_MAP_TB) $(PROGRAM_MAP_STREAMS)/written.txt
PROGRAM_MAP_FILES = $(G140B_LANE_RTL) $(filter-out $(G140B_LANE_RTL),$(G140B_CHIP_RTL)) $(XCHECK_MODELS) \
	$(G140B_SRC)/tb/bronzite_tb_spi.sv $(PROGRAM_MAP_TB)
PROGRAM_MAP_SHARE := 0.36
PROGRAM_MAP_SEED := 38

# long floor streams from the model's generator, shared by every run
$(PROGRAM_MAP_STREAMS)/written.txt: $(PROGRAM_MAP) model/generate.py $(wildcard model/bronzite/*.py)
	rm -rf $(PROGRAM_MAP_STREAMS) && mkdir -p $(PROGRAM_MAP_STREAMS)
	python3 $(PROGRAM_MAP) streams --out $(PROGRAM_MAP_STREAMS)
	find $(PROGRAM_MAP_STREAMS) -name input.hex | sort > $@

# the runs of one simulation: $(call program_map_run,OUTDIR,RUNS) with RUNS as NAME:ORDER:SHARE:SEED
define program_map_run
	rm -rf $(1) && mkdir -p $(1)
	for run in $(2); do \
		set -- $$(echo $$run | tr ':' ' '); \
		python3 $(PROGRAM_MAP) inputs --cases $(PROGRAM_MAP_STREAMS) --name $$1 --order $$2 --share $$3 --seed $$4 --out $(1)/$$1 || exit 1; \
		cat $(1)/$$1/run.txt >> $(1)/runs.txt; \
	done
	printf '%s\n' $(PROGRAM_MAP_FILES) > $(1)/files.f
	$(call simulate_check,program_map_tb,$(1)/files.f,,+runs=$(1)/runs.txt +period_ns=$(BENCH140_PERIOD_NS),$(1)/simulation.log)
endef

.PHONY: program-map-140b program-map-140b-bad

program-map-140b: $(G140B_APPLIED) $(PROGRAM_MAP_INPUTS)
	$(call program_map_run,$(PROGRAM_MAP_OUT)/r140b,paced:paced:$(PROGRAM_MAP_SHARE):$(PROGRAM_MAP_SEED) \
		random:random:$(PROGRAM_MAP_SHARE):$(PROGRAM_MAP_SEED))
	python3 $(PROGRAM_MAP) judge --log $(PROGRAM_MAP_OUT)/r140b/simulation.log \
		--run paced:$(PROGRAM_MAP_OUT)/r140b/paced:full --run random:$(PROGRAM_MAP_OUT)/r140b/random:measure \
		--figure paced:map_paced_mbps --figure random:map_random_mbps > $(PROGRAM_MAP_OUT)/r140b/result.log; \
		status=$$?; cat $(PROGRAM_MAP_OUT)/r140b/result.log; exit $$status

# one lane given more than its floor rate in paced order must hold the link under the full rate, and a missing log
# and a run without its end must each fail the judge
PROGRAM_MAP_BAD_SHARE := 0.45
program-map-140b-bad: $(G140B_APPLIED) $(PROGRAM_MAP_INPUTS)
	$(call program_map_run,$(PROGRAM_MAP_OUT)/r140b_bad,paced:paced:$(PROGRAM_MAP_BAD_SHARE):$(PROGRAM_MAP_SEED))
	! python3 $(PROGRAM_MAP) judge --log $(PROGRAM_MAP_OUT)/r140b_bad/simulation.log \
		--run paced:$(PROGRAM_MAP_OUT)/r140b_bad/paced:full --figure paced:map_over_floor_mbps \
		> $(PROGRAM_MAP_OUT)/r140b_bad/result.log
	cat $(PROGRAM_MAP_OUT)/r140b_bad/result.log
	grep -q "^FAIL paced: .* under the .* required" $(PROGRAM_MAP_OUT)/r140b_bad/result.log
	! python3 $(PROGRAM_MAP) judge --log $(PROGRAM_MAP_OUT)/r140b_bad/missing.log \
		--run paced:$(PROGRAM_MAP_OUT)/r140b_bad/paced:full > $(PROGRAM_MAP_OUT)/r140b_bad/missing.txt
	grep -q "^FAIL no simulation log" $(PROGRAM_MAP_OUT)/r140b_bad/missing.txt
	grep -v "^PROGRAM_MAP END" $(PROGRAM_MAP_OUT)/r140b_bad/simulation.log > $(PROGRAM_MAP_OUT)/r140b_bad/cut.log
	! python3 $(PROGRAM_MAP) judge --log $(PROGRAM_MAP_OUT)/r140b_bad/cut.log \
		--run paced:$(PROGRAM_MAP_OUT)/r140b_bad/paced:full > $(PROGRAM_MAP_OUT)/r140b_bad/cut.txt
	grep -q "^FAIL run paced did not reach its end" $(PROGRAM_MAP_OUT)/r140b_bad/cut.txt
	@echo "program map check fails with 45% on lane 0, a missing log and a run without its end"

checks-140b: program-map-140b
checks-140b-bad: program-map-140b-bad
