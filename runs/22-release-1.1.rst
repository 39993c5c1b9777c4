Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff`` and
``make checks-bad``, were run once from a clean clone of commit fa818d7, with
an empty build folder and four threads a layout step, on 21 December 2026.
The run rebuilt release 1.0 from the RTL to GDS and signed off its lane and
chip, laid the patched copy of the sources, synthesised it, ran the ECO stages
on release 1.0's routed chip and signed off ``chip_eco1``, then ran the own
checks and hand-off reports of both releases.

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN chip_eco1 (not signed off): 30 passed; open: electrical; not applicable: rebuilt, faults, record
    release 1.0: SCAN SHIFT PASS, RESET XCHECK PASS, RANDOM STARTS 24 of 24 seeds passed,
                 60 pads against 60 bonded pins of the pad list, fill timing passed (lane, chip),
                 hand-off reports passed: 81 figures, 0 failed
    release 1.1: SCAN SHIFT PASS, RESET XCHECK PASS (ECO netlist), RESET XCHECK PASS (patched RTL),
                 RANDOM STARTS 24 of 24 seeds passed, pad list and bond plan equal to the ECO's,
                 fill timing passed, PAD LOAD PASS, enable arc PASS at slow and fast,
                 release 1.0 on the falling SPI edge timed, hand-off reports passed: 81 figures, 0 failed
    24 files of release 1.1 from commit fa818d72f095 listed in build/handoff-eco1/MANIFEST.tsv

``make signoff`` took 33 minutes 13 seconds, ``make handoff`` 3 seconds and
``make checks-bad`` 52 seconds, every own check and report failing on its bad input. The record check is not applicable in
a run with ``--record``, which wrote the figures of all three configurations
into ``runs/signoff.csv``. They equal the committed ones, since the rows of
``chip_eco1`` came from a trial run on the same layout. The release 1.0 DEFs of both levels came out equal
to those of run 20, line for line apart from their header.

The release
-----------

In release 1.1 (commit fa818d7) ``spi_miso`` is high impedance while
``spi_cs_n`` is high, so that hosts can share one SPI bus between several
slaves, and is driven inside a frame and always in test mode. It is made as a
functional ECO on the routed chip of release 1.0: the ``spi_miso`` pad becomes
a tri-state pad in its slot, one gate makes its enable (``test_mode`` OR NOT
``spi_cs_n``) in place of fillers beside it, and four nets are routed again,
with no other cell moved (the Bronzite-TR specification, section Release 1.1
change). In this run, ``make signoff`` rebuilt release 1.0 and gave SIGNOFF
PASS at the lane and at the chip as before, then applied the ECO and gave
SIGNOFF OPEN for ``chip_eco1``: 30 checks passed, DRC and LVS of the filled
ECO GDS among them, and the capacitance items of the electrical check stay
open as a fault of the sign-off command (see Sign-off below). Every own check
of both releases passed, and ``make handoff`` wrote the 24 views of release
1.1. Release 1.1 is therefore not signed off by the command's verdict.

The ECO
-------

The stages of ``flow/eco`` each read the previous database and save their
own. The pad stage found the pad on the ``spi_miso`` port and placed it
again under its name, since the database swaps masters only with equal pin
counts. The gate stage put the enable gate in place of a fill_4 and a fill_1
in the top row, 62.7 um from the pad's ``c2p_en`` pin, and took its
``test_mode`` input from the net of the buffer tree that also feeds the SPI
shift logic's reset gate, 56.7 um from that pin::

    pad u_pad_spi_miso.u_cell sg13g2_IOPadOut16mA -> sg13g2_IOPadTriOut16mA placed again at 1102.0 1974.0 MX FIRM
    gate eco1_spi_miso_enable sg13g2_nand2b_1 at 1155.84 1927.8 R0, 62.692 um from c2p_en
    removed FILLER_418_1679 sg13g2_fill_4
    removed FILLER_418_1683 sg13g2_fill_1
    net pad_spi_miso_enable eco1_spi_miso_enable/Y -> u_pad_spi_miso.u_cell/c2p_en
    net net6645 -> A_N, 56.727 um from the enable pin
    net _0724_ -> B
    unrouted 4: _0724_ net2423 net6645 pad_spi_miso_enable
    antenna_violations 0
    router_violations 0
    fill_shapes 437886

The route stage found exactly the four nets without wires and routed them in
under a second with no violation. Every other net kept its wiring, and the
frozen check counted five nets routed again, the fifth being the port net of
the pad placed again. The picture shows the corner (``make picture-eco1``,
``doc/images/eco1.png``): the pad's edge at the top, the two pad pins, and
the gate in the top row of the SPI fence.

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    figures: cells_added=1 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=5
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso.u_cell/pad 1.025e+04 fF (at most 1e+04)

``chip_eco1`` passes every check but the capacitance items of the
electrical check, which stay open in ``signoff/pending``. The timer counts
the tri-state pad's own 0.2505 pF output pin capacitance into the load of
that pin and reads 10.2505 pF against the pad tables' last load of 10 pF, the
board's own load. ``make pad-load-eco1`` stands in::

    pass slow_1p08V_125C u_pad_spi_miso.u_cell/pad: timed load 10.2505 pF less the pad's own 0.2505 pF is 10.0000 pF outside, tables up to 10.0000 pF
    pass typ_1p20V_25C u_pad_spi_miso.u_cell/pad: timed load 10.2430 pF less the pad's own 0.2430 pF is 10.0000 pF outside, tables up to 10.0000 pF
    pass fast_1p32V_m40C u_pad_spi_miso.u_cell/pad: timed load 10.2369 pF less the pad's own 0.2369 pF is 10.0000 pF outside, tables up to 10.0000 pF

Before and after
----------------

"Before" is release 1.0, the chip of the same run (``chip``); "after" is the
ECO (``chip_eco1``). Slack is from the sign-off runs, setup at slow and hold
at fast.

================================================ ================ ===============================
figure                                           release 1.0      release 1.1
================================================ ================ ===============================
sign-off verdict                                 PASS (30 checks) OPEN (30 pass, electrical open)
setup / hold slack (ns)                          +0.486 / +0.109  +0.337 / +0.109
shift setup slack (ns)                           +3.012           +2.863
SPI inputs, setup / hold (ns)                    +51.186 / +1.589 +1.186 / +50.995 [1]_
``spi_miso`` setup / hold (ns)                   +0.486 / +52.099 +0.337 / +50.995
``spi_miso`` driven after ``spi_cs_n`` falls     always driven    5.824 / 2.498 ns
``spi_miso`` released after ``spi_cs_n`` rises   never released   3.341 / 1.154 ns
enable arc slack on the 90 ns bound (ns)         -                +0.930 / +4.401
exceptions in the SDC                            18               19
cells after synthesis (chip level)               6,497            6,526 [2]_
chip-level cell area (um2)                       188,010          188,019
cells added / resized / moved / removed          -                1 / 1 / 0 / 0
nets routed again                                -                5
worst setup with the fill grounded (ns)          +0.414           +0.266
DRC (sign-off decks, filled GDS)                 pass             pass
LVS                                              pass             pass
mutants caught, all / control                    28 of 30 / 16 of 20 28 of 30 / 16 of 20
power on the workload (mW)                       39.06            39.06
================================================ ================ ===============================

.. [1] The SPI inputs are timed from the falling edge in release 1.1 and from
   the rising edge in release 1.0. The hold figure of release 1.1 is the
   enable arc's, which starts at ``spi_cs_n``; ``spi_mosi`` holds +51.589 ns
   (run 21).
.. [2] Synthesis of the patched copy. The ECO's final netlist is release 1.0's
   with the gate added, which the equivalence check proves equal to it.

The times of the enable and release are at slow and fast, from pin to pin
into 10 pF (``make eco1-enable-arc``). The data arc of the tri-state pad is
0.15 ns slower than that of the old pad into 10 pF, which takes the
``spi_miso`` setup slack, the chip's worst, from +0.486 to +0.337 ns in
function mode and the shift setup slack from +3.012 to +2.863 ns.

Targets and results of release 1.1
----------------------------------

Slack is at the slow corner (setup) and the fast corner (hold) with 5% OCV,
from the sign-off runs of the lane and of ``chip_eco1``. Clock figures are
flat across the levels, on the sign-off extraction of each corner
(``make reports-eco1``). The figures come from this run unless another run
is named.

.. list-table::
   :header-rows: 1
   :widths: 34 20 30 16

   * - Target (specification)
     - Limit
     - Measured, release 1.1
     - Run
   * - core_clk 118 MHz, setup
     - slack >= 0
     - +0.864 ns (lane), +0.337 ns (chip, at ``spi_miso``); flat +0.568 ns
       (core_clk), +0.321 ns (spi_sck)
     - 22
   * - hold
     - slack >= 0
     - +0.081 ns (lane), +0.109 ns (chip); flat +0.065 ns (core_clk)
     - 22
   * - worst paths again with the metal fill grounded
     - slack >= 0
     - setup +0.594 ns (lane), +0.266 ns (chip, at ``spi_miso``); hold
       +0.087 ns (lane), +0.084 ns (chip)
     - 22
   * - if_clk 50 MHz and spi_sck 10 MHz, flat
     - slack >= 0
     - if_clk setup +3.740, hold +0.116 ns; spi_sck setup +0.321, hold
       +0.109 ns
     - 22
   * - stream inputs: 10 ns input delay, 2 ns hold
     - slack >= 0
     - setup +4.371 ns, hold +3.051 ns
     - 22
   * - stream outputs: 12 ns clock-to-out into 10 pF
     - slack >= 0
     - setup +3.754 ns, hold +2.440 ns
     - 22
   * - SPI: 40 ns input and output delay, inputs from the falling edge of
       ``spi_sck``
     - slack >= 0
     - inputs +1.186 ns setup (``spi_mosi``), hold +51.589 ns
       (``spi_mosi``); ``spi_miso`` +0.337 ns setup, +50.995 ns hold
     - 21, 22
   * - ``spi_miso`` driven and released within 7 ns of ``spi_cs_n``, at the
       pins into 10 pF
     - slack >= 0 on the 90 ns bound
     - driven in 5.824 ns (slow) and 2.498 ns (fast), released in 3.341 and
       1.154 ns; slack +0.930 / +4.401 and +3.362 / +5.725 ns
     - 21, 22
   * - scan shift at 25 MHz
     - slack >= 0
     - chip setup +2.863 ns, hold +0.109 ns; scan inputs +26.619 / +0.390
       ns, scan outputs +16.655 / +4.831 ns
     - 22
   * - clock insertion from each pad (least to greatest, slow)
     - <= 3.5 ns
     - core_clk 2.524 to 2.841, if_clk 2.149 to 2.283, spi_sck 1.264 to
       1.467 ns; shift clock 2.458 to 2.841 ns
     - 22
   * - clock skew per domain, SRAM clock pins included
     - <= 0.6 ns
     - core_clk 0.318, if_clk 0.134, spi_sck 0.203 ns at slow; shift clock
       over all trees 0.383 / 0.278 / 0.198 ns at slow / typical / fast
     - 22
   * - hold buffers
     - < 8% of standard-cell area
     - 1.46% flat (1,159 buffers); 3.70% of the chip level, 0.98% of a lane
     - 22
   * - utilization
     - 56% at RTL freeze
     - 55.9% at freeze; 61.6% of the core after placement and repair, lane
       bands 67.3%
     - 22
   * - static IR drop, typical (the sign-off power corner)
     - 2.0% chip, 1.0% lane, 3% per rail in sum
     - VDD 0.343% + 0.059% = 0.402%; VSS 0.218% + 0.042% = 0.260%
     - 22
   * - load at the outputs
     - 10 pF into the pad tables' range
     - 10.000 pF outside the ``spi_miso`` pad at every corner (own check);
       the sign-off check reads 10.25 pF there (open, see Sign-off)
     - 22
   * - signal layers
     - Metal1 to Metal5
     - both levels route on Metal2 to Metal5; the chip's signal ports are
       Metal5 pins on their bond pads
     - 22
   * - die area (outline fixed at freeze)
     - chip 5,216,656 um2, lane band 622,480 um2
     - 5,216,656 um2 (2,284 um square); lane 622,479 um2
     - 22
   * - ECO held to the frozen release 1.0 chip
     - placement, clock trees, ports, pins, pin order and outline kept
     - 1 cell added, 1 resized (the pad), 0 moved or removed, 5 nets
       routed again; every frozen item unchanged
     - 22
   * - scan: four chains, shifted through the final netlists
     - every chain
     - 2,600 / 2,600 / 2,600 / 1,558 cycles through the ECO netlist, all
       pass
     - 22
   * - accepted input rate, workload in random lane order
     - >= 400 Mb/s
     - 400 Mb/s (offered 400, never refused)
     - 22
   * - input bits per core_clk cycle, each lane saturated alone
     - >= 1.0
     - 3.39 (the offered rate; no lane refused)
     - 22
   * - header latency from the last code to the output FIFO
     - <= 10 cycles
     - 7 cycles at most over all bench runs, by the RTL assertion
     - 16
   * - size
     - about 31,000 cells
     - 44,573 cells in release 1.0 (3 x 12,692 + 6,497), one gate more in
       release 1.1; the lane is about twice the plan's 6,400
     - 01, 05, 20

Release bars
------------

The sign-off command was then run on ``chip_eco1`` with ``--release`` on the
same build. Every check passed, the record check among them, but for the open
electrical item, which the release bars do not accept::

    SIGNOFF FAIL chip_eco1 (not signed off): 31 passed; failed: electrical; not applicable: rebuilt, faults

Not checked
-----------

The sign-off extraction leaves out the metal fill, as for release 1.0. It was
tried again on the ECO's final DEF with and without its 437,886 fill shapes,
and gave the same parasitics at all three corners, so the item stays listed.
The chip's Liberty views of release 1.1 give the enable arcs as combinational
arcs and hold one to three negative output transitions below the kit's
tables. Static drop is analysed at the typical corner only, and IOVDD and
IOVSS not at all.
