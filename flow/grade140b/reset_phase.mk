# soft resets in mid traffic through the chip's reset control, register file, ingress, dispatcher and egress with
# their asynchronous FIFOs: every FIFO output, and what outside the FIFO's reset reads it, changes only at an edge
# of its own clock, in_ takes no beat while either side of the ingress FIFO is in reset, and out_ goes on after each
# reset with no packet that lacks its start
RESET_PHASE_TB := scripts/reset_phase/reset_phase_tb.sv
RESET_PHASE_OUT := $(BUILD)/reset_phase
RESET_PHASE_MODULES := rtl/common/bronzite_reset_mux.sv rtl/common/bronzite_reset_sync.sv rtl/common/bronzite_sync.sv \
	rtl/common/bronzite_clock_gate.sv rtl/chip/bronzite_async_fifo.sv rtl/chip/bronzite_reset_control.sv \
	rtl/chip/bronzite_registers.sv rtl/chip/bronzite_ingress.sv rtl/chip/bronzite_dispatcher.sv \
	rtl/chip/bronzite_egress.sv
RESET_PHASE_IF_PERIOD := 20.0
RESET_PHASE_SEEDS := 1 2 3 4 5 6
RESET_PHASE_ARGS := +core_period_ns=$(CORE_PERIOD_140) +if_period_ns=$(RESET_PHASE_IF_PERIOD) +resets=24

# The capture runs force the split capture at a packet start that meets an unsynchronised fall of the egress FIFO's
# wr_active, and aim a packet start at the edge after each interface soft reset begins.
RESET_PHASE_CAPTURE_SEEDS := 1 2 3
RESET_PHASE_CAPTURE_RESETS := 6
RESET_PHASE_CAPTURE_ARGS := +core_period_ns=$(CORE_PERIOD_140) +if_period_ns=$(RESET_PHASE_IF_PERIOD) +capture \
	+resets=$(RESET_PHASE_CAPTURE_RESETS)

# The stall runs hold the lanes until the dispatcher waits in HEADER and then reset the interface: the waiting packet
# must end with the bytes it holds, a close beat must follow, and no framing error may count.
RESET_PHASE_STALL_SEEDS := 1 2 3
RESET_PHASE_STALL_RESETS := 6
RESET_PHASE_STALL_ARGS := +core_period_ns=$(CORE_PERIOD_140) +if_period_ns=$(RESET_PHASE_IF_PERIOD) +stall \
	+resets=$(RESET_PHASE_STALL_RESETS)

RESET_PHASE_LOGS = $(foreach seed,$(RESET_PHASE_SEEDS),$(1)/seed_$(seed).log) \
	$(foreach seed,$(RESET_PHASE_CAPTURE_SEEDS),$(1)/capture_$(seed).log) \
	$(foreach seed,$(RESET_PHASE_STALL_SEEDS),$(1)/stall_$(seed).log)

# $(call reset_phase_runs,OUTDIR,SOURCES)
define reset_phase_runs
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(addprefix $(2)/,$(RESET_PHASE_MODULES)) $(CELL_MODELS) $(RESET_PHASE_TB) > $(1)/files.f
	for seed in $(RESET_PHASE_SEEDS); do \
		$(call simulate_logged,reset_phase_tb,$(1)/files.f,+seed=$$seed $(RESET_PHASE_ARGS),$(1)/seed_$$seed.log); \
	done
	for seed in $(RESET_PHASE_CAPTURE_SEEDS); do \
		$(call simulate_logged,reset_phase_tb,$(1)/files.f,+seed=$$seed $(RESET_PHASE_CAPTURE_ARGS), \
			$(1)/capture_$$seed.log); \
	done
	for seed in $(RESET_PHASE_STALL_SEEDS); do \
		$(call simulate_logged,reset_phase_tb,$(1)/files.f,+seed=$$seed $(RESET_PHASE_STALL_ARGS),$(1)/stall_$$seed.log); \
	done
endef

# a run passes when its log ends in its pass line and the exit code 0 and names the grade's core_clk period; a
# missing or cut-off log fails
# $(call reset_phase_judge,OUTDIR)
define reset_phase_judge
	passed=0; total=0; for log in $(call RESET_PHASE_LOGS,$(1)); do total=$$((total + 1)); \
		if [ -f $$log ] && [ "$$(tail -1 $$log)" = "exit 0" ] \
			&& tail -2 $$log | head -1 | grep -q '^RESET PHASE PASS seed ' \
			&& grep -q '^reset phase, seed [0-9]*, core_clk period $(CORE_PERIOD_140) ns' $$log; then \
			passed=$$((passed + 1)); echo "$$log: pass"; \
		else \
			echo "$$log: FAIL"; grep -h '^FAIL ' $$log 2>/dev/null | head -6 | sed 's/^/    /'; \
			tail -2 $$log 2>/dev/null | sed 's/^/    /'; \
		fi; \
	done; echo "RESET PHASE $$passed of $$total runs passed" | tee $(1)/result.log; [ $$passed -eq $$total ]
endef

.PHONY: reset-phase-140b reset-phase-140b-bad

# On this release's sources the capture runs must find no fall of wr_active off a core_clk edge, and every aimed
# packet must start at the edge after the interface soft reset begins.
RESET_PHASE_PATCHED := $(RESET_PHASE_OUT)/r140b
RESET_PHASE_AIMED := $(RESET_PHASE_CAPTURE_RESETS), $(RESET_PHASE_CAPTURE_RESETS) of them started
reset-phase-140b: $(G140B_APPLIED) $(RESET_PHASE_TB)
	$(call reset_phase_runs,$(RESET_PHASE_PATCHED),$(G140B_SRC))
	@$(call reset_phase_judge,$(RESET_PHASE_PATCHED))
	for seed in $(RESET_PHASE_CAPTURE_SEEDS); do log=$(RESET_PHASE_PATCHED)/capture_$$seed.log; \
		grep "^falls of u_egress.u_fifo.wr_active off a core_clk edge: 0, captures forced: 0$$" $$log || exit 1; \
		grep "^packets offered at the edge before an interface soft reset: $(RESET_PHASE_AIMED)$$" $$log || exit 1; \
	done
	for seed in $(RESET_PHASE_STALL_SEEDS); do log=$(RESET_PHASE_PATCHED)/stall_$$seed.log; \
		grep "^packets that waited for a stalled lane through an interface soft reset: $(RESET_PHASE_STALL_RESETS)$$" \
			$$log || exit 1; \
	done

# this release's sources without patch 20, so that release 2.3's FIFO is the only file that differs
RESET_PHASE_FAR_SYNC := eco/grade140b/20-far-reset-sync.rtl.patch
RESET_PHASE_OLD := $(RESET_PHASE_OUT)/fifo_2.3
RESET_PHASE_OLD_SRC := $(RESET_PHASE_OLD)/src
RESET_PHASE_OLD_APPLIED := $(RESET_PHASE_OLD_SRC)/applied.txt

$(RESET_PHASE_OLD_APPLIED): $(G140B_PATCHES) $(ECO1_SOURCES)
	rm -rf $(RESET_PHASE_OLD_SRC) && mkdir -p $(RESET_PHASE_OLD_SRC)
	cp -r rtl tb $(RESET_PHASE_OLD_SRC)/
	for patch in $(filter-out $(RESET_PHASE_FAR_SYNC),$(G140B_PATCHES)); do \
		patch -d $(RESET_PHASE_OLD_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
		echo "$$patch" >> $@.part; \
	done
	mv $@.part $@

# Every seed must fail on the egress FIFO's wr_active after an interface soft reset and on the ingress FIFO's after
# a core soft reset, and every capture run must stop out_ at selected = 3. The judge must also refuse the passing
# runs with one log cut off before its pass line and another missing.
RESET_PHASE_CUT := $(RESET_PHASE_OUT)/cut
RESET_PHASE_RUNS := $(words $(RESET_PHASE_SEEDS) $(RESET_PHASE_CAPTURE_SEEDS) $(RESET_PHASE_STALL_SEEDS))
reset-phase-140b-bad: reset-phase-140b $(RESET_PHASE_OLD_APPLIED)
	rm -rf $(RESET_PHASE_CUT) && cp -r $(RESET_PHASE_PATCHED) $(RESET_PHASE_CUT)
	head -n -2 $(RESET_PHASE_PATCHED)/seed_1.log > $(RESET_PHASE_CUT)/seed_1.log
	echo "exit 124" >> $(RESET_PHASE_CUT)/seed_1.log
	rm $(RESET_PHASE_CUT)/capture_1.log
	@! { $(call reset_phase_judge,$(RESET_PHASE_CUT)); } > $(RESET_PHASE_CUT)/judge.log
	grep "^RESET PHASE $$(($(RESET_PHASE_RUNS) - 2)) of $(RESET_PHASE_RUNS) runs passed" $(RESET_PHASE_CUT)/result.log
	test "$$(diff -rq $(G140B_SRC)/rtl $(RESET_PHASE_OLD_SRC)/rtl)" = \
		"Files $(G140B_SRC)/rtl/chip/bronzite_async_fifo.sv and $(RESET_PHASE_OLD_SRC)/rtl/chip/bronzite_async_fifo.sv differ"
	grep -q "^    assign both_rst_n = wr_rst_n & rd_rst_n;$$" $(RESET_PHASE_OLD_SRC)/rtl/chip/bronzite_async_fifo.sv
	$(call reset_phase_runs,$(RESET_PHASE_OLD)/runs,$(RESET_PHASE_OLD_SRC))
	@! { $(call reset_phase_judge,$(RESET_PHASE_OLD)/runs); } > $(RESET_PHASE_OLD)/judge.log
	grep "^RESET PHASE 0 of $(RESET_PHASE_RUNS) runs passed" $(RESET_PHASE_OLD)/runs/result.log
	for seed in $(RESET_PHASE_SEEDS); do log=$(RESET_PHASE_OLD)/runs/seed_$$seed.log; \
		grep -m1 "^FAIL u_egress.u_fifo.wr_active changed to 0 at [0-9.]* ns, [0-9.]* ns after the core_clk edge at " \
			$$log || exit 1; \
		grep -m1 "^FAIL u_ingress.u_fifo.wr_active changed to 0 at [0-9.]* ns, [0-9.]* ns after the if_clk edge at " \
			$$log || exit 1; \
	done
	for seed in $(RESET_PHASE_CAPTURE_SEEDS); do log=$(RESET_PHASE_OLD)/runs/capture_$$seed.log; \
		grep "^CAPTURE at .* busy 1 and selected 3 forced$$" $$log || exit 1; \
		grep -m1 "^FAIL out_ stopped: no packet of lane [12] in the " $$log || exit 1; \
	done
	@echo "release 2.3's FIFO changes its outputs off their own clock's edges, the forced capture stops out_, and" \
		"the judge refuses a cut-off and a missing log"

# this release's sources without patch 21, whose dispatcher leaves a packet that waits for its lane open through an
# interface soft reset: every stall run must count the next start beat as a framing error and send no close beat
RESET_PHASE_CUT_CLOSE := eco/grade140b/21-cut-close.rtl.patch
RESET_PHASE_NO_CLOSE := $(RESET_PHASE_OUT)/dispatcher_2.3
RESET_PHASE_NO_CLOSE_SRC := $(RESET_PHASE_NO_CLOSE)/src
RESET_PHASE_NO_CLOSE_APPLIED := $(RESET_PHASE_NO_CLOSE_SRC)/applied.txt

$(RESET_PHASE_NO_CLOSE_APPLIED): $(G140B_PATCHES) $(ECO1_SOURCES)
	rm -rf $(RESET_PHASE_NO_CLOSE_SRC) && mkdir -p $(RESET_PHASE_NO_CLOSE_SRC)
	cp -r rtl tb $(RESET_PHASE_NO_CLOSE_SRC)/
	for patch in $(filter-out $(RESET_PHASE_CUT_CLOSE),$(G140B_PATCHES)); do \
		patch -d $(RESET_PHASE_NO_CLOSE_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
		echo "$$patch" >> $@.part; \
	done
	mv $@.part $@

.PHONY: reset-phase-140b-stall-bad
checks-140b-bad: reset-phase-140b-stall-bad
reset-phase-140b-stall-bad: $(RESET_PHASE_NO_CLOSE_APPLIED) $(RESET_PHASE_TB)
	rm -rf $(RESET_PHASE_NO_CLOSE)/runs && mkdir -p $(RESET_PHASE_NO_CLOSE)/runs
	test "$$(diff -rq $(G140B_SRC)/rtl $(RESET_PHASE_NO_CLOSE_SRC)/rtl)" = \
		"Files $(G140B_SRC)/rtl/chip/bronzite_dispatcher.sv and $(RESET_PHASE_NO_CLOSE_SRC)/rtl/chip/bronzite_dispatcher.sv differ"
	printf '%s\n' $(addprefix $(RESET_PHASE_NO_CLOSE_SRC)/,$(RESET_PHASE_MODULES)) $(CELL_MODELS) $(RESET_PHASE_TB) \
		> $(RESET_PHASE_NO_CLOSE)/runs/files.f
	for seed in $(RESET_PHASE_STALL_SEEDS); do log=$(RESET_PHASE_NO_CLOSE)/runs/stall_$$seed.log; \
		$(call simulate_logged,reset_phase_tb,$(RESET_PHASE_NO_CLOSE)/runs/files.f,+seed=$$seed $(RESET_PHASE_STALL_ARGS),$$log); \
		grep "^RESET PHASE FAIL seed $$seed" $$log || exit 1; \
		grep -m1 "^FAIL 1 framing errors counted after the packet that waited at lane [0-2] through the reset" $$log || exit 1; \
		grep -m1 "^FAIL no close beat at lane [0-2] " $$log || exit 1; \
	done
	@echo "release 2.3's dispatcher counts a framing error after a packet that waited through an interface soft reset"

# this release's sources without patch 23, whose reset control starts the core domain's reset before in_ready falls;
# the copies of that reset control and ingress get an in_hold port held at 0, so that the check's wiring elaborates
RESET_PHASE_HOLD := eco/grade140b/23-core-reset-hold.rtl.patch
RESET_PHASE_NO_HOLD := $(RESET_PHASE_OUT)/hold_2.4
RESET_PHASE_NO_HOLD_SRC := $(RESET_PHASE_NO_HOLD)/src
RESET_PHASE_NO_HOLD_APPLIED := $(RESET_PHASE_NO_HOLD_SRC)/applied.txt
RESET_PHASE_WIRED := $(RESET_PHASE_NO_HOLD)/wired

$(RESET_PHASE_NO_HOLD_APPLIED): $(G140B_PATCHES) $(ECO1_SOURCES)
	rm -rf $(RESET_PHASE_NO_HOLD_SRC) && mkdir -p $(RESET_PHASE_NO_HOLD_SRC)
	cp -r rtl tb $(RESET_PHASE_NO_HOLD_SRC)/
	for patch in $(filter-out $(RESET_PHASE_HOLD),$(G140B_PATCHES)); do \
		patch -d $(RESET_PHASE_NO_HOLD_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
		echo "$$patch" >> $@.part; \
	done
	mv $@.part $@

# Every seed takes beats at in_ after a core soft reset has started and must fail on the in_ judge alone. The
# capture and stall runs write interface soft resets only, which stop in_ready at once, so they pass.
.PHONY: reset-phase-140b-hold-bad
RESET_PHASE_HOLD_PASSING := $(words $(RESET_PHASE_CAPTURE_SEEDS) $(RESET_PHASE_STALL_SEEDS))
reset-phase-140b-hold-bad: $(RESET_PHASE_NO_HOLD_APPLIED) $(RESET_PHASE_TB)
	test "$$(diff -rq $(G140B_SRC)/rtl $(RESET_PHASE_NO_HOLD_SRC)/rtl \
		| cut -d' ' -f2 | xargs -n1 basename | xargs)" = "bronzite_chip.sv bronzite_ingress.sv bronzite_reset_control.sv"
	rm -rf $(RESET_PHASE_WIRED) && mkdir -p $(RESET_PHASE_WIRED)
	cp -r $(RESET_PHASE_NO_HOLD_SRC)/rtl $(RESET_PHASE_WIRED)/
	sed -i -e "s/^    output logic if_rst_n$$/    output logic if_rst_n,\n    output logic in_hold/" \
		-e "s/^endmodule$$/    assign in_hold = 1'b0;\n\nendmodule/" \
		$(RESET_PHASE_WIRED)/rtl/chip/bronzite_reset_control.sv
	sed -i "s/^    input  logic       if_rst_n,$$/&\n    input  logic       in_hold,/" \
		$(RESET_PHASE_WIRED)/rtl/chip/bronzite_ingress.sv
	test "$$(diff $(RESET_PHASE_NO_HOLD_SRC)/rtl/chip/bronzite_reset_control.sv \
		$(RESET_PHASE_WIRED)/rtl/chip/bronzite_reset_control.sv | grep -c '^>')" = 4
	test "$$(diff $(RESET_PHASE_NO_HOLD_SRC)/rtl/chip/bronzite_ingress.sv \
		$(RESET_PHASE_WIRED)/rtl/chip/bronzite_ingress.sv | grep -c '^>')" = 1
	$(call reset_phase_runs,$(RESET_PHASE_NO_HOLD)/runs,$(RESET_PHASE_WIRED))
	@! { $(call reset_phase_judge,$(RESET_PHASE_NO_HOLD)/runs); } > $(RESET_PHASE_NO_HOLD)/judge.log
	grep "^RESET PHASE $(RESET_PHASE_HOLD_PASSING) of $(RESET_PHASE_RUNS) runs passed" \
		$(RESET_PHASE_NO_HOLD)/runs/result.log
	for seed in $(RESET_PHASE_SEEDS); do log=$(RESET_PHASE_NO_HOLD)/runs/seed_$$seed.log; \
		grep "^RESET PHASE FAIL seed $$seed" $$log || exit 1; \
		grep -m1 "^FAIL in_ took a beat at [0-9.]* ns with the ingress FIFO's core_clk side in reset$$" $$log \
			|| exit 1; \
		! grep "^FAIL " $$log | grep -v "^FAIL in_ took a beat at " || exit 1; \
	done
	@echo "release 2.4's reset control starts the core domain's reset with in_ready high, and in_ takes beats in it"
