# SPI input slack of the release 1.0 database against the falling edge of spi_sck
SPI_EDGE := $(BUILD)/spi_edge
SPI_EDGE_SDC := $(SPI_EDGE)/chip_func_fall.sdc
SPI_EDGE_RELEASE_TIMING ?= $(BUILD)/signoff/chip/timing
SPI_EDGE_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# the ECO's functional constraints without the enable arc, whose pad pin does not exist in release 1.0, must
# differ from release 1.0's in the edge of the SPI inputs alone
$(SPI_EDGE_SDC): $(ECO1_SDC_FUNC)
	@mkdir -p $(SPI_EDGE)
	sed '/^# spi_miso output enable$$/,/^$$/d' $< > $@.part
	! grep -n "c2p_en" $@.part
	diff <(grep -v "^#" $(CHIP_SDC_FUNC)) <(grep -v "^#" $@.part | sed "s/ -clock_fall//")
	test $$(grep -c -- "-clock_fall" $@.part) -eq 2
	mv $@.part $@

.PHONY: spi-edge-release-1.0
spi-edge-release-1.0: $(SPI_EDGE_SDC) $(SIGNOFF_CHIP)/report.json
	test -f $(CHIP_BACKEND)/6_1_final.def && test -d $(SPI_EDGE_RELEASE_TIMING)
	signoff run signoff/chip.toml -j $(THREADS) -D lane_views=$(LANE_BACKEND) -D func_sdc=$(SPI_EDGE_SDC) \
		--only slack --out $(SPI_EDGE)/signoff > $(SPI_EDGE)/signoff.log 2>&1; \
		status=$$?; tail -3 $(SPI_EDGE)/signoff.log; \
		python3 scripts/input_slack.py --run rising $(SPI_EDGE_RELEASE_TIMING) --run falling $(SPI_EDGE)/signoff/timing \
			$(addprefix --corner ,$(SPI_EDGE_CORNERS)) --ports spi_cs_n spi_mosi > $(SPI_EDGE)/spi_slack.txt || exit 1; \
		cat $(SPI_EDGE)/spi_slack.txt; exit $$status
