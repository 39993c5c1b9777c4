Run 29: release 2.1 implementation, both levels to GDS
======================================================

Sources: release 2.0's with patches 10 to 13 and 50 of ``eco/grade140b``.
Every layout stage ran with four threads; the results below are those that
the release run rebuilds.

Chip, first pass (patches 10 to 12)
-----------------------------------

``make signoff-chip_140b`` ended SIGNOFF OPEN, open only on the pad's
capacitance, with setup +0.140 ns. The enable arc was +0.139 ns at slow, less
than release 2.0's +0.207 ns, although the gate stood 46 um from its pad::

    spi_cs_n pad p2c      41.094
    5 buffers             41.761   (load_slew7899 ... load_slew7962)
    _0882_ nand2b_2       41.845
    3 buffers             42.213   (load_slew7520, load_slew7513, rebuffer1236)
    spi_miso pad          46.861   slack +0.139

The gate's output also drives 26 flop resets of the SPI slave, and repair
built the two buffer chains around that load. The pad gate stage now gives
those resets to a copy of the gate, lets the ``spi_cs_n`` pad drive the gate
directly with a buffer to the copy, and holds both short nets from repair
(the ``test_mode`` input, 2,173 um away, stays shared). The arc became
+1.027 ns, then +1.054 ns on the final sources (fast +4.453 ns).

Lane with patch 13
------------------

The first whole sign-off failed slack at -0.010 ns: two read-data registers
of the 512x32 on a leaf of their own were clocked 0.103 ns behind the SRAM
after routing, while the tree stage held only the mean of all 32 (0.177 ns).
Leaves at 0.142 ns and more passed. The route stage now holds each leaf at
least 0.14 ns behind on the global routes (one leaf at 0.117 ns took a
buffer; 0.145 to 0.213 ns after it, mean 0.172 ns). ``lane_140b``: SIGNOFF
PASS, setup +0.076 ns, hold +0.104 ns, 13,218 cells after synthesis (12,944
before patch 13), 9.33 mW.

Path groups on the sign-off parasitics (``make routed-groups-lane_140b``)::

    setup at slow   512x32 read +0.054   extractor and parser loop +0.408   ring +0.250
    hold at fast    512x32 read +0.115   loop +0.105   ring +0.156   lane ports +0.086

Chip with patch 13
------------------

The chip's sign-off setup fell to -0.052 ns at slow on two endpoints of one
rate-controller path, ``u_rate.level[6]`` to ``u_rate.rc_emergency``, which
the flow's timer had at +0.151 ns on nominal wires. Its cells lie along
about 550 um of the chip level's rows (y near 450 um), with a buf_1 and an
a22oi_1 driving routed nets of 546 and 566 um (130 and 134 fF at sign-off)::

    rebuffer2757 buf_1    0.716 ns   (130 fF)
    u_rate._2015_ nor2_1  1.369 ns   (134 fF)

Three attempts, each from the clock tree stage:

==============================================  ==========================  ==============================
attempt                                         flow's timer after routing  result
==============================================  ==========================  ==============================
setup margin 0.3 ns in the global-route repair  -0.140 ns                   the repair rebuilt the path
                                                                            with an a22oi_1 on the 566 um
                                                                            net
nets over 300 um buffered there                 +0.032 ns (1,713 buffers)   sign-off slack still failing
nets over 500 um buffered there                 -0.119 ns (370 buffers)     sign-off slack failing
==============================================  ==========================  ==============================

The release keeps the layout without them: ``chip_140b`` setup -0.052 ns,
hold +0.107 ns, and a pending row with that figure and cause. The project's
flat timing in ``make reports-140b`` reads the same path at -0.147 ns and
fails; the hand-off summary itself passes 130 figures.

Chip figures (final layout): 6,501 cells after synthesis, 44.7 mW, VDD drop
0.404% chip + 0.075% lane, hold buffers 1.38% flat, ``core_clk`` insertion
2.588 to 2.934 ns and skew 0.346 ns flat at slow, the 512x32 pins 0.171 ns
ahead of their read registers at slow and 0.071 ns at fast, lane bands 68.3%.

Own checks of release 2.1 on this build
---------------------------------------

Passing: scan shift, four-state reset (netlist and RTL), 24 random starts at
7.142 ns, bond plan and pad list equal to release 2.0's, fill timing, pad
load (10.000 pF outside the pad), enable arc, code rate (1.000 on every
full-row case), input stops (31,963 stops, bytes equal), program map (400.0
paced, 399.3 Mb/s random). Failing: the hand-off reports, on the listed
path's flat setup. ``make handoff-140b`` wrote the 24 views.
