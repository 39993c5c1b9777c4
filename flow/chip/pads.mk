# pad ring of the specification: signal pads by side, supply pads of both kinds on every side
CHIP_PAD_CELLS := sg13g2_IOPad*
CHIP_PADS_PER_SIDE := 15
CHIP_WEST_PADS := in_*
CHIP_EAST_PADS := out_*
CHIP_NORTH_PADS := core_clk if_clk spi_* rst_n irq
CHIP_SOUTH_PADS := scan_en test_mode scan_in scan_out
CHIP_CORE_SUPPLY_PADS := sg13g2_IOPadVdd sg13g2_IOPadVss
CHIP_IO_SUPPLY_PADS := sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
CHIP_CORE_SUPPLY_PAIRS := 5
CHIP_IO_SUPPLY_PAIRS := 4

# package sizes in um, assumed because the requirements give neither body nor pitch
PACKAGE_PINS_PER_SIDE := 16
PACKAGE_BODY := 9000
PACKAGE_PITCH := 500
PACKAGE_LEAD := 400

PAD_LIST := doc/release_1.0/pad_list.csv
BOND_PLAN := doc/release_1.0/bond_plan.rst
CHIP_BOND_PAD_GDS := $(CHIP_PLATFORM)/gds/$(CHIP_BOND_PAD).gds
CHIP_LAYER_PROPERTIES := $(CHIP_PLATFORM)/sg13g2.lyp

# $(call bond_plan,DEF)
bond_plan = python3 flow/chip/bond_plan.py $(1) --settings flow/chip/pads.mk --lef $(CHIP_PAD_LEFS) \
	--bond-pad $(CHIP_BOND_PAD) --bond-pad-gds $(CHIP_BOND_PAD_GDS) --layer-properties $(CHIP_LAYER_PROPERTIES)

.PHONY: bond-plan bond-plan-bad bond-plan-check

# release 1.0's pad list and bond plan, from the routed chip; both are committed
bond-plan: $(CHIP_BACKEND)/6_1_final.odb flow/chip/bond_plan.py flow/chip/pads.mk
	$(call bond_plan,$(CHIP_BACKEND)/6_1_final.def) --csv $(PAD_LIST) --rst $(BOND_PLAN)

# the west IOVDD pad traded with an east stream output must fail on the supply kind and the side, and two
# west pads traded under the committed pins must fail on crossing wires
BOND_BAD := $(CHIP_BACKEND)/bond_plan_bad
bond-plan-bad: $(CHIP_BACKEND)/6_1_final.odb flow/chip/bond_plan.py scripts/swap_placements.py
	rm -rf $(BOND_BAD) && mkdir -p $(BOND_BAD)
	python3 scripts/swap_placements.py $(CHIP_BACKEND)/6_1_final.def $(BOND_BAD)/side.def \
		u_pad_west_iovdd_0 'g_pad_out_data_low[3].u_pad.u_cell' \
		IO_BOND_u_pad_west_iovdd_0 'IO_BOND_g_pad_out_data_low[3].u_pad.u_cell'
	! $(call bond_plan,$(BOND_BAD)/side.def) --csv $(BOND_BAD)/side.csv --rst $(BOND_BAD)/side.rst > $(BOND_BAD)/side.log
	grep "^FAIL the west side has no I/O supply pad" $(BOND_BAD)/side.log
	grep "^FAIL pad g_pad_out_data_low\[3\]\.u_pad\.u_cell (out_data\[3\]) on the west side, not east" $(BOND_BAD)/side.log
	python3 scripts/swap_placements.py $(CHIP_BACKEND)/6_1_final.def $(BOND_BAD)/crossed.def \
		u_pad_in_valid.u_cell 'g_pad_in_data_low[0].u_pad.u_cell' \
		IO_BOND_u_pad_in_valid.u_cell 'IO_BOND_g_pad_in_data_low[0].u_pad.u_cell'
	! $(call bond_plan,$(BOND_BAD)/crossed.def) --pinout $(PAD_LIST) --csv $(BOND_BAD)/crossed.csv \
		--rst $(BOND_BAD)/crossed.rst > $(BOND_BAD)/crossed.log
	grep "^FAIL the wires of pin [0-9]* (in_valid) and pin [0-9]* (in_data\[0\]) cross" $(BOND_BAD)/crossed.log

# the committed pad list and bond plan must be those of the routed chip
BOND_CHECK := $(CHIP_BACKEND)/bond_plan
bond-plan-check: $(CHIP_BACKEND)/6_1_final.odb flow/chip/bond_plan.py
	rm -rf $(BOND_CHECK) && mkdir -p $(BOND_CHECK)
	$(call bond_plan,$(CHIP_BACKEND)/6_1_final.def) --csv $(BOND_CHECK)/pad_list.csv --rst $(BOND_CHECK)/bond_plan.rst
	diff $(PAD_LIST) $(BOND_CHECK)/pad_list.csv
	diff $(BOND_PLAN) $(BOND_CHECK)/bond_plan.rst
