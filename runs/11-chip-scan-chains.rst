Chip scan chains
================

The chip's own 1,559 flops had no scan input, and ``scan_in[3]`` and
``scan_out[3]`` were unused. Scan flops now replace plain ones at the chip
level before the grid, and a stage after global placement stitches four
chains. Each run of flops goes to the chain that is shortest with its lane's
own chain counted, so with three lanes of 2,595 scan flops chain 3 takes every
chip flop::

    chain 0: 2595 flops (lane 2595, chip 0)
    chain 3: 1559 flops (lane 0, chip 1559)
    clock tree _0707_: 1345 flops
    clock tree _0709_: 156 flops
    clock tree _0723_: 58 flops
    chip flops 1559, falling-edge 1, clock trees 3, lockup latches 2

Falling-edge flop
-----------------

The first stitch gave ``spi_miso``, whose clock passes an inverter, a tree of
its own and a lockup latch ahead of it. The latch opens on the falling edge on
which that flop samples, so the simulated shift of chain 3 came out one cycle
long::

    FAIL chain scan_in[3] to scan_out[3]: 928 of 1815 bits wrong after 1558 cycles

A tree is now traced through inverters as well as clock gates, and a
falling-edge flop is placed between two rising-edge flops of its own tree. It
takes its bit half a cycle after its neighbour and adds no cycle, which the
scan shift script now counts.

spi_miso pulled off its pad
---------------------------

With incremental global placement after stitching, as in the lane, the scan
nets drew ``spi_miso`` from beside its pad (1273, 1910) to its chain
neighbours in the east column (1856, 1497). Its output path then failed the
route stage's floor at global route::

    -0.104   slack (VIOLATED)   u_spi.spi_miso -> spi_miso

The chip's repair stage now only legalizes the two latches, which are placed
beside their flops.

if_clk mux
----------

The routed chip then met every slack, but ``if_clk`` reached its registers
at 1.99 to 2.10 ns against 1.61 ns before, and its setup slack had fallen to
+0.484 ns. Placement had put the ``if_clk`` mux among the egress registers in
the south-east, so the tree ran from the north pad there and back north. The
mux is now placed at the core edge by its pad and held there while the trees
are built.

Results
-------

Routed and flat, from the clock report of each run (slow corner for setup,
fast for hold). The first run stopped at global route on ``spi_miso``:

=========================== ======== ======== ======== ========= ========= =========
run                         core_clk if_clk   spi_sck  hold      if_clk    core_clk
                            setup    setup    setup    (ns)      insertion skew
                            (ns)     (ns)     (ns)               (ns)      (ns)
=========================== ======== ======== ======== ========= ========= =========
incremental placement       -        -        -0.104   -         -         -
stitched flops kept         +0.907   +0.484   +0.482   +0.064    1.99-2.10 0.235
if_clk mux at its pad       +0.668   +2.963   +0.198   +0.095    1.96-2.01 0.402
=========================== ======== ======== ======== ========= ========= =========

The last placement moved the ``spi_sck`` registers' tree as well: its skew
rose to 0.485 ns at slow (limit 0.6 ns), since ``spi_miso`` is clocked
straight from its mux and the other SPI registers lie in the east column.
Hold buffers are 1.40% of the flat standard-cell area.

The scan shift simulation of the final netlists of both levels passes::

    chain scan_in[0] to scan_out[0]: 2852 bits out after 2595 cycles, 45 lockup latches
    chain scan_in[3] to scan_out[3]: 1815 bits out after 1558 cycles, 2 lockup latches
    SCAN SHIFT PASS

Not checked in this run: the chip's DRC and LVS, and gate-level simulation.
