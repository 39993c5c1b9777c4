# testbench checks of release 1.1 on the patched copy
ECO1_BENCH_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci-eco1-bench eco1-bench-bad

ci-eco1-bench: $(ECO1_APPLIED)
	signoff run signoff/chip_eco1.toml -j $(THREADS) --only $(ECO1_BENCH_CHECKS) --out $(BUILD)/signoff-chip-eco1-bench

# spi_miso driven between frames, as in release 1.0, must fail the spi run of the patched bench
ECO1_BENCH_BAD := $(CHECKS)/eco1_bench_bad
ECO1_CHIP_TOP_RTL = $(ECO1_SRC)/rtl/chip/bronzite_chip.sv
ECO1_BENCH_RTL = $(ECO1_LANE_RTL) $(filter-out $(ECO1_LANE_RTL),$(ECO1_CHIP_RTL))
ECO1_BENCH_FILES = $(addprefix $(ECO1_SRC)/,$(BENCH_FILES))

eco1-bench-bad: $(ECO1_APPLIED)
	rm -rf $(ECO1_BENCH_BAD) && mkdir -p $(ECO1_BENCH_BAD)/rtl
	sed "s/^\( *assign pad_spi_miso_enable = \).*;$$/\11'b1;/" $(ECO1_CHIP_TOP_RTL) > $(ECO1_BENCH_BAD)/rtl/bronzite_chip.sv
	! cmp -s $(ECO1_CHIP_TOP_RTL) $(ECO1_BENCH_BAD)/rtl/bronzite_chip.sv
	printf '%s\n' $(subst $(ECO1_CHIP_TOP_RTL),$(ECO1_BENCH_BAD)/rtl/bronzite_chip.sv,$(ECO1_BENCH_RTL)) $(XCHECK_MODELS) \
		$(ECO1_BENCH_FILES) > $(ECO1_BENCH_BAD)/files.f
	-$(call simulate_check,bronzite_tb,$(ECO1_BENCH_BAD)/files.f,,+test=spi +period_ns=8.474,$(ECO1_BENCH_BAD)/simulation.log)
	grep -q "spi_miso is 0 while spi_cs_n is high" $(ECO1_BENCH_BAD)/simulation.log
	grep -q "^BENCH FAIL" $(ECO1_BENCH_BAD)/simulation.log
