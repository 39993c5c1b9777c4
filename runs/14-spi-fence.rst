SPI fence
=========

After run 13 the ``spi_sck`` domain met its limits with little to spare: its
registers reached 1.69 to 2.17 ns with 0.48 ns of skew (limit 0.6 ns), and the
``spi_miso`` output path kept +0.174 ns at slow. Placement had put the SPI
slave in the east column next to the register file, about 700 um from its
pads, while ``spi_miso`` stays by its pad and is clocked straight from the
mux. The tree builder gave the rest of the domain eight levels.

The SPI slave and its clock mux are now fenced in the north strip, in a
region 300 um wide that starts 10 um past the east end of the resume table,
beside the ``spi_miso`` pad. The paths from the SPI to the register file are
crossings bounded to one ``core_clk`` period, and they got longer.

Results
-------

Flat across both levels at slow (clock report), and the sign-off run's own
figures:

================================ ============ ============
figure                           run 13       fence
================================ ============ ============
spi_sck insertion (ns)           1.688-2.170  1.372-1.476
spi_sck skew (ns)                0.482        0.104
spi_sck setup, slow (ns)         +0.174       +0.430
buffers from the mux to a flop   up to 8      1 to 2, 4 behind gates
crossing bounds, slack (ns)      +1.550       +0.670
core_clk skew (ns)               0.289        0.340
if_clk insertion (ns)            1.962-2.144  2.048-2.150
sign-off setup slack (ns)        +0.137       +0.421
sign-off hold slack (ns)         +0.090       +0.083
================================ ============ ============

The whole run that followed, with ``--record``, ended::

    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record

with DRC (16.3 minutes) and LVS (10.2 minutes) of the filled GDS, 38.8 mW on
the workload and 192,945 um2 of standard cells at the chip level. Hold
buffers are 1.43% of the flat standard-cell area. The scan shift simulation
and the floorplan check pass on this layout.

At typical, flat: setup +2.718 ns and hold +0.120 ns on ``core_clk``; at fast,
hold +0.069 ns.

Rebuilt from a clean checkout of this commit with ``make signoff`` (24 minutes
49 seconds, four threads a layout step), both levels gave SIGNOFF PASS again
with their record checks, which found every recorded figure within 2%::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

and the scan shift simulations, the four-state reset check and the flat clock
reports passed.
