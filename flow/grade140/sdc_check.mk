MAX_DELAY_CHECK := $(BUILD)/max_delay_check_140
MAX_DELAY_ENABLE_PIN := u_pad_spi_miso.u_cell/c2p_en
MAX_DELAY_LANE_LIBS = $(LANE_LIBS_SLOW)
MAX_DELAY_CHIP_LIBS = $(CELL_LIB_SLOW) $(CHIP_PAD_LIB_SLOW) $(CHIP_TABLE_LIB_SLOW) $(LANE_140)/bronzite_lane_slow_1p08V_125C.lib

# $(call max_delay_check,NETLIST,TOP,LIBS,WORK,NAME:SDC ...)
max_delay_check = python3 scripts/max_delay_check.py --timer "$(LAYOUT)" --script flow/grade140/constraints_as_read.tcl \
	--netlist $(1) --top $(2) --libs $(3) --work $(4) --exempt-through $(MAX_DELAY_ENABLE_PIN) \
	$(foreach mode,$(5),--mode $(subst :, ,$(mode)))

MAX_DELAY_LANE_MODES := func:constraints/lane_140_func.sdc shift:constraints/lane_140_shift.sdc
MAX_DELAY_CHIP_MODES := func:constraints/chip_140_func.sdc shift:constraints/chip_140_shift.sdc

.PHONY: max-delay-check-140 max-delay-check-140-bad

# every set_max_delay of both modes at most one core_clk period, as the timer read them on each level's netlist
# The locked path delay bound of chip_140 is 90 ns for the spi_miso enable arc, so sign-off no longer holds the
# crossings, rst_n and irq to the period. This check does, and exempts that arc alone. Chip synthesis builds the
# placed lane and its views first, so the lane's netlist is there too.
max-delay-check-140: chip_140/chip-synth
	status=0; \
	$(call max_delay_check,$(LANE_140)/synth.v,$(LANE_TOP),$(MAX_DELAY_LANE_LIBS),$(MAX_DELAY_CHECK)/lane_140,$(MAX_DELAY_LANE_MODES)) || status=1; \
	$(call max_delay_check,$(CHIP_140)/synth.v,$(CHIP_TOP),$(MAX_DELAY_CHIP_LIBS),$(MAX_DELAY_CHECK)/chip_140,$(MAX_DELAY_CHIP_MODES)) || status=1; \
	exit $$status

# the if_clk to core_clk crossing left at release 1.0's period must fail by its line
MAX_DELAY_BAD := $(MAX_DELAY_CHECK)/bad
max-delay-check-140-bad: chip_140/chip-synth
	rm -rf $(MAX_DELAY_BAD) && mkdir -p $(MAX_DELAY_BAD)
	sed 's/^set_max_delay $$core_period \(-ignore_clock_latency -from \[get_clocks if_clk\] -to \[get_clocks core_clk\]\)$$/set_max_delay 8.474 \1/' \
		constraints/chip_140_func.sdc > $(MAX_DELAY_BAD)/chip_140_func.sdc
	grep -q "^set_max_delay 8.474 -ignore_clock_latency -from \[get_clocks if_clk\] -to \[get_clocks core_clk\]$$" \
		$(MAX_DELAY_BAD)/chip_140_func.sdc
	! $(call max_delay_check,$(CHIP_140)/synth.v,$(CHIP_TOP),$(MAX_DELAY_CHIP_LIBS),$(MAX_DELAY_BAD)/run,func:$(MAX_DELAY_BAD)/chip_140_func.sdc) \
		> $(MAX_DELAY_BAD)/check.log 2>&1
	cat $(MAX_DELAY_BAD)/check.log
	grep "^FAIL func: 8.474 ns above the core_clk period of 7.142 ns: set_max_delay -ignore_clock_latency -from \[get_clocks {if_clk}\] -to \[get_clocks {core_clk}\] 8.474" \
		$(MAX_DELAY_BAD)/check.log
