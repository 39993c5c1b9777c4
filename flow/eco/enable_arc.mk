# the spi_miso enable arc of the ECO database, timed on sign-off's extraction at the slow and fast corners
ECO1_ARC := $(BUILD)/eco1_enable_arc
ECO1_ARC_EXTRACTION := $(ECO1_ARC)/signoff
ECO1_ARC_ENABLE_PIN := u_pad_spi_miso.u_cell/c2p_en
ECO1_ARC_LIBS_slow_1p08V_125C := $(CHIP_BACKEND_LIBS_SLOW) $(CHIP_BOND_PAD_VIEW)_slow_1p08V_125C.lib
ECO1_ARC_LIBS_fast_1p32V_m40C := $(CHIP_BACKEND_LIBS_FAST) $(CHIP_BOND_PAD_VIEW)_fast_1p32V_m40C.lib
ECO1_ARC_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# the bound that leaves 7 ns from pin to pin, and one that leaves 4 ns, which the enable at slow must fail
ECO1_ARC_BOUND := 90.0
ECO1_ARC_TIGHT_BOUND := 87.0

# $(call enable_arc_corner,CORNER,SDC,LOG)
enable_arc_corner = ARC_LIBS="$(ECO1_ARC_LIBS_$(1))" ARC_NETLIST=$(ECO1_ARC_EXTRACTION)/layout/final.v \
	ARC_SPEF=$(ECO1_ARC_EXTRACTION)/parasitics/$(1).spef ARC_SDC=$(2) ARC_CORNER=$(1) \
	ARC_ENABLE_PIN=$(ECO1_ARC_ENABLE_PIN) DESIGN_TOP=$(CHIP_TOP) $(LAYOUT) flow/eco/enable_arc.tcl > $(3) 2>&1

.PHONY: eco1-arc-extraction eco1-enable-arc eco1-enable-arc-bad

# sign-off's own netlist and parasitics of the ECO database
eco1-arc-extraction: $(SIGNOFF_ECO1)/report.json
	test -f $(ECO1)/6_final.def
	@mkdir -p $(ECO1_ARC)
	signoff run signoff/chip_eco1.toml -j $(THREADS) -D lane_views=$(LANE_BACKEND) --only parasitics \
		--out $(ECO1_ARC_EXTRACTION) > $(ECO1_ARC)/extraction.log 2>&1 || { tail -5 $(ECO1_ARC)/extraction.log; exit 1; }

eco1-enable-arc: eco1-arc-extraction
	status=0; $(foreach corner,$(ECO1_ARC_CORNERS), \
		$(call enable_arc_corner,$(corner),$(ECO1_SDC_FUNC),$(ECO1_ARC)/$(corner).log) || status=1; \
		grep -h "^paths from\|^  [-+]\|^PASS \|^FAIL " $(ECO1_ARC)/$(corner).log;) \
	exit $$status

# the same arc against a bound 3 ns tighter must fail the enable at the slow corner
ECO1_ARC_BAD := $(ECO1_ARC)/bad
eco1-enable-arc-bad: eco1-arc-extraction
	rm -rf $(ECO1_ARC_BAD) && mkdir -p $(ECO1_ARC_BAD)
	sed 's/^set_max_delay $(ECO1_ARC_BOUND) \(.*c2p_en.*\)$$/set_max_delay $(ECO1_ARC_TIGHT_BOUND) \1/' $(ECO1_SDC_FUNC) \
		> $(ECO1_ARC_BAD)/chip_eco1_func.sdc
	grep -q "^set_max_delay $(ECO1_ARC_TIGHT_BOUND) .*c2p_en" $(ECO1_ARC_BAD)/chip_eco1_func.sdc
	! $(call enable_arc_corner,slow_1p08V_125C,$(ECO1_ARC_BAD)/chip_eco1_func.sdc,$(ECO1_ARC_BAD)/slow_1p08V_125C.log)
	grep "^FAIL enable slow_1p08V_125C: .* slack -" $(ECO1_ARC_BAD)/slow_1p08V_125C.log
