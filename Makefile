SHELL := bash
THREADS ?= 4
BUILD := build
SDC_HELPER_DIR := /opt/signoff

include flow/common/platform.mk
include flow/common/plan.mk
include tools/tools.mk
include flow/lane/lane.mk
include flow/chip/chip.mk
include flow/chip/pads.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/eco/eco1.mk
include flow/eco/eco1_bench.mk
include flow/eco/spi_edge.mk
include flow/eco/enable_arc.mk
include flow/eco/eco1_handoff.mk
include scripts/eco1_checks.mk
include flow/grade140/grade140.mk
include flow/grade140/bench140.mk
include flow/grade140/sdc_check.mk
include scripts/grade140_checks.mk
include flow/grade140/handoff140.mk
include flow/grade140b/grade140b.mk
include flow/grade140b/bench140b.mk
include flow/grade140b/code_rate.mk
include flow/grade140b/program_map.mk
include flow/grade140b/input_stops.mk
include flow/grade140b/latency.mk
include flow/grade140b/latency_terms.mk
include flow/grade140b/latency_share.mk
include flow/grade140b/record_backlog.mk
include flow/grade140b/reset_phase.mk
include scripts/grade140b_checks.mk
include flow/grade140b/handoff140b.mk
include flow/grade140b/rate_controller.mk

CHIP_SYNTH_NETLIST ?= $(BUILD)/chip/synth.v

# pictures in 64 colours, small enough to commit
define shrink_picture
	ffmpeg -loglevel error -nostdin -y -i $(1) -vf "split[a][b];[a]palettegen=max_colors=64[p];[b][p]paletteuse=dither=none" $(2)
endef

# the function checks that CI runs on the levels under work; coverage joined them at RTL freeze
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
# the released levels, whose sources and testbench are locked and whose mutants and coverage make signoff runs
RELEASED_BENCH_CHECKS := lock,design,bench

.PHONY: all lane ci ci-lane-bench ci-chip-bench ci-lane ci-lane-early ci-chip-early ci-model ci-floorplan \
	ci-chip-floorplan ci-random-starts ci-lane_140-bench ci-chip_140-bench ci-lane_140b-bench ci-chip_140b-bench \
	ci-constraints check-floorplan-bad check-floorplan-density-bad rtl-check clean-lane

all: lane

lane: lane-detail lane-check lane-timing lane-picture lane-views

# continuous integration; each step stands alone, so that make -k reports every failure
# Every level's bench runs; mutants, coverage, random starts and the layout steps run on release 2.1, the release
# under work. The slowest steps come first, so that make -j2 does not leave one of them to run alone at the end.
CI_STEPS := ci-chip_140b-bench ci-lane_140b-bench ci-lane ci-lane-early ci-chip-early ci-constraints ci-floorplan \
	ci-chip-floorplan ci-random-starts ci-lane-bench ci-chip-bench ci-eco1-bench ci-lane_140-bench ci-chip_140-bench \
	ci-model
ci: $(CI_STEPS)

ci-lane-bench:
	signoff run signoff/lane.toml -j $(THREADS) --only $(RELEASED_BENCH_CHECKS) --out $(BUILD)/signoff-lane-bench

ci-chip-bench:
	signoff run signoff/chip.toml -j $(THREADS) --only $(RELEASED_BENCH_CHECKS) --out $(BUILD)/signoff-chip-bench

ci-eco1-bench: ECO1_BENCH_CHECKS := $(RELEASED_BENCH_CHECKS)

ci-lane_140-bench: $(G140_APPLIED)
	signoff run signoff/lane_140.toml -j $(THREADS) --only $(RELEASED_BENCH_CHECKS) --out $(BUILD)/signoff-lane_140-bench

ci-chip_140-bench: $(G140_APPLIED)
	signoff run signoff/chip_140.toml -j $(THREADS) --only $(RELEASED_BENCH_CHECKS) --out $(BUILD)/signoff-chip_140-bench

# the chip bench of release 2.1 holds the floor run
ci-lane_140b-bench: $(G140B_APPLIED)
	signoff run signoff/lane_140b.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff-lane_140b-bench

ci-chip_140b-bench: $(G140B_APPLIED)
	signoff run signoff/chip_140b.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff-chip_140b-bench

ci-random-starts: bench-random-starts-140b

# The layout steps share the build folders of lane_140b and chip_140b, so each runs its targets one at a time and
# waits for the step before.
ci-lane: $(G140B_APPLIED)
	$(MAKE) -j1 --no-print-directory lane_140b/lane-detail lane_140b/lane-check lane_140b/lane-timing lane_140b/lane-equivalence

ci-lane-early: | ci-lane
	signoff run signoff/lane_140b.toml --early $(LANE_140B)/3_4_detail.def --out $(BUILD)/signoff-lane_140b-early

ci-chip-early: | ci-lane-early
	$(MAKE) -j1 --no-print-directory chip_140b/lane-views chip_140b/chip-synth
	signoff run signoff/chip_140b.toml --early $(CHIP_140B)/synth.v -D lane_views=$(LANE_140B) --out $(BUILD)/signoff-chip_140b-early

ci-constraints: | ci-chip-early
	$(MAKE) -j1 --no-print-directory max-delay-check-140b max-delay-check-140b-bad

ci-model:
	python3 -m pytest -q tests/model

ci-floorplan: | ci-constraints
	$(MAKE) -j1 --no-print-directory lane_140b/lane-check-floorplan check-floorplan-bad check-floorplan-density-bad

ci-chip-floorplan: | ci-floorplan
	$(MAKE) -j1 --no-print-directory chip_140b/check-chip-floorplan chip_140b/check-chip-floorplan-bad

# the floorplan check must refuse a DEF with a rotated SRAM, for that reason
BAD_FLOORPLAN := tests/cases/flow/rotated_macro.def
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@! python3 scripts/check_floorplan.py $(BAD_FLOORPLAN) --settings flow/lane/lane.mk --lef $(CELL_LEF) $(LANE_MACRO_LEFS) \
		> $(BUILD)/check_floorplan_bad.log 2>&1
	@grep "FAIL macro .* is oriented" $(BUILD)/check_floorplan_bad.log

# release 2.3's placed lane must fail against the density of 0.60 that releases 1.0 to 2.2 give the placer
check-floorplan-density-bad:
	@mkdir -p $(BUILD)
	test -f $(LANE_140B)/3_4_detail.def
	! python3 scripts/check_floorplan.py $(LANE_140B)/3_4_detail.def --settings flow/lane/lane.mk --plan flow/common/plan.mk \
		--place-density 0.60 --lef $(CELL_LEF) $(LANE_MACRO_LEFS) > $(BUILD)/check_floorplan_density_bad.log 2>&1
	grep "^FAIL standard cells fill .* of the free core, over the density 60%" $(BUILD)/check_floorplan_density_bad.log

# the lane's RTL with the kit's cell and SRAM models
rtl-check:
	@mkdir -p $(LANE)
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module $(LANE_TOP) $(LANE_RTL) $(CELL_MODELS) $(LANE_MACRO_MODELS) \
		> $(LANE)/verilator.log 2>&1 || { tail -20 $(LANE)/verilator.log; exit 1; }
	$(call elaborate,$(LANE_TOP),$(LANE_RTL) $(addprefix -v ,$(CELL_MODELS) $(LANE_MACRO_MODELS)),$(LANE)/elaborate.log)

clean-lane:
	rm -rf $(LANE)

# whole sign-off of release 1.0's levels from the RTL, of the ECO on release 1.0's chip (release 1.1), of both
# levels of the 140 MHz grade (release 2.0) and of both levels of release 2.1, outside CI; each lane's run must come
# first, because the levels check of the chip runs reads its report
.PHONY: signoff signoff-lane signoff-chip signoff-eco1
signoff: signoff-lane signoff-chip signoff-eco1 signoff-lane_140 signoff-chip_140 signoff-lane_140b signoff-chip_140b \
	checks checks-eco1 checks-140 checks-140b reports reports-eco1 reports-140 reports-140b

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

signoff-lane: lane gds-lane views-lane clock-report-lane
	signoff run signoff/lane.toml $(SIGNOFF_FLAGS)

# the whole run reads the routed lane's views; the early runs read the placed lane's
signoff-chip: signoff-lane chip gds-chip clock-report-chip
	signoff run signoff/chip.toml -D lane_views=$(LANE_BACKEND) $(SIGNOFF_FLAGS)

# release 1.1, the ECO on the routed chip of release 1.0, after release 1.0's own run
signoff-eco1: signoff-chip eco1-synth eco1-gds
	signoff run signoff/chip_eco1.toml -D lane_views=$(LANE_BACKEND) $(SIGNOFF_FLAGS)

.PHONY: print-ci-steps
print-ci-steps:
	@echo $(words $(CI_STEPS))
