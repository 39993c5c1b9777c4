Shift clock skew across the trees
=================================

In shift mode every register is clocked from the ``core_clk`` pad, and the
``if_clk`` and ``spi_sck`` trees are reached through the test clock
multiplexers. The hand-off reports of the layout of run 14 gave the shift
clock a skew of 0.914 ns over all three trees at slow, against the
specification's 0.6 ns, although each tree alone met it. The reports showed
that figure without judging it.

Cause
-----

The clock tree stage takes the test inputs off the multiplexers while it
builds the trees and then connects each one to a ``core_clk`` tree net. It
took the net within 300 um of the multiplexer whose arrival came nearest to
the wanted time, which is the core registers' mean arrival less the domain's
own tree below the multiplexer. The ``spi_sck`` multiplexer stands in the SPI
fence in the north strip, 428 um west of the tree's root buffer beside the
``core_clk`` pad. Within 300 um of it the tree has only late nets, the
earliest at 2.273 ns at slow, so it missed the wanted 1.702 ns by 0.561 ns.
The ``if_clk`` multiplexer took the root net at 0.59 ns, 0.229 ns before the
wanted 0.821 ns. The clock tree stage's log of run 14::

    u_spi_clock_mux.u_cell: spi_sck domain mean 1.616 ns, test input wanted at 1.702 ns, tapped from clknet_leaf_11__0707_ (0.561 ns off)
    u_if_clock_mux.u_cell: if_clk domain mean 2.402 ns, test input wanted at 0.821 ns, tapped from clknet_0__0707_ (0.229 ns off)

So in shift mode the ``spi_sck`` registers saw the clock about 0.4 ns after
the core registers and the ``if_clk`` registers about 0.2 ns before them.

Fix
---

Each test input is now fed from the latest tree net within reach that is not
later than the wanted time, through a line of ``sg13g2_buf_2`` buffers. The
buffers are inserted one at a time, and the stage stops once the test input
arrives within half a buffer's delay of the wanted time, so the line is sized
from the arrivals. The first buffer of a line stands beside the driver of its
source net, so that the functional tree takes no long branch, and the rest
stand beside the multiplexer. The reach is 500 um, which takes in the root
buffer. The buffers are kept from repair. The stage's log::

    u_spi_clock_mux.u_cell: spi_sck domain mean 1.616 ns, test input wanted at 1.702 ns, tapped from clknet_0__0707_ at 0.592 ns through 9 buffers, -0.011 ns off
    u_if_clock_mux.u_cell: if_clk domain mean 2.402 ns, test input wanted at 0.821 ns, tapped from clknet_0__0707_ at 0.593 ns through 2 buffers, +0.040 ns off

The functional side of both multiplexers, the tree builder's settings and the
trees themselves are unchanged (the tree builder's report is the same as in
run 14).

Before routing, the change was judged on the clock tree stage's database with
``make cts-report-chip``, which runs the flat clock report on the placement
estimate. The shift clock's skew over all trees went from 0.845 to 0.334 ns at
slow, 0.539 to 0.236 ns at typical and 0.337 to 0.247 ns at fast. Lines of
``sg13g2_buf_1`` and ``sg13g2_buf_4`` were judged the same way and gave 0.336
and 0.336 ns at slow, but 0.251 and 0.283 ns at fast, and the ``buf_4`` line
raised the ``spi_sck`` tree's own skew to 0.211 ns.

Results
-------

The layout was routed and finished (``make route-chip finish-chip
clock-report-chip``), and the sign-off command's timing and clock checks were
run on it::

    signoff run signoff/chip.toml --only slack,clocks,electrical,constrained,corners -D lane_views=build/lane-backend --out build/so-chip-shift

    PASS  slack        48 of 48 items passed, 22 s
    PASS  electrical   19 of 19 items passed, 24 s
    PASS  corners      12 of 12 items passed, 27 s
    PASS  constrained  19 of 19 items passed, 38 s
    PASS  clocks       13 of 13 items passed, 38 s
    figures: period_ns=8.474 setup_slack_ns=0.42077 hold_slack_ns=0.088254 timed_endpoints=9064

The clock figures below come from the hand-off reports' flat clock report on
that run's extraction of each corner (``make reports
SIGNOFF_CHIP=build/so-chip-shift REPORTS=build/reports-shift``), and those of
run 14 from ``runs/18-hand-off-reports.rst``. Insertion in ns, from the
``core_clk`` pad, in shift mode:

========  ============  ============  ============  ========  ============  ============  ============  ========
corner    core_clk      if_clk        spi_sck       all       core_clk      if_clk        spi_sck       all
          run 14        run 14        run 14        run 14    run 19        run 19        run 19        run 19
========  ============  ============  ============  ========  ============  ============  ============  ========
slow      2.593-2.883   2.390-2.475   3.158-3.303   0.914     2.573-2.879   2.602-2.704   2.571-2.710   0.308
typical   1.700-1.854   1.543-1.617   2.021-2.105   0.562     1.682-1.850   1.668-1.736   1.593-1.683   0.257
fast      1.164-1.267   1.050-1.117   1.353-1.402   0.352     1.146-1.286   1.139-1.189   1.047-1.100   0.239
========  ============  ============  ============  ========  ============  ============  ============  ========

::

    clock  slow_1p08V_125C  shift  all_trees  skew  0.308  0.6 ns  PASS  9481 registers, 8 SRAM clock pins, the shift clock over every tree
    clock  typ_1p20V_25C    shift  all_trees  skew  0.257  0.6 ns  PASS  9481 registers, 8 SRAM clock pins, the shift clock over every tree
    clock  fast_1p32V_m40C  shift  all_trees  skew  0.239  0.6 ns  PASS  9481 registers, 8 SRAM clock pins, the shift clock over every tree

At slow the skew over all trees is now that of the ``core_clk`` tree alone.
At fast the ``spi_sck`` registers see the clock about 0.1 ns ahead of the core
registers, because the line is sized at slow only.

Slack from the sign-off command, run 14's whole run against this run's timing
checks (ns):

==============================  ======  ======
figure                          run 14  run 19
==============================  ======  ======
func setup, slow (spi_miso)     +0.421  +0.421
func hold, fast                 +0.083  +0.088
shift setup, slow (spi_miso)    +2.476  +2.975
shift hold, fast                +0.083  +0.088
shift port skew, slow (<= 1.2)  0.586   0.095
==============================  ======  ======

The functional trees keep their buffers and places, but repair and routing
moved leaf arrivals of the chip's registers by up to 0.05 ns at slow. Their
skew in the hand-off reports is now 0.306, 0.168 and 0.140 ns for ``core_clk``
at slow, typical and fast (0.291, 0.154 and 0.102 before), 0.102 ns for
``if_clk`` and 0.139 ns for ``spi_sck`` at slow (0.086 and 0.130 before).

Level trees cost hold buffers in shift mode, where the crossings between the
trees are timed as one clock. The flat count went from 1,112 to 1,290 (1.43%
to 1.62% of the flat standard-cell area, limit 8%), and the chip level's from
512 to 690. Of the 145 added on paths that only shift mode times, 123 are on
the SPI command registers (``u_spi.cmd_addr``, ``u_spi.cmd_wdata`` and
``u_spi.cmd_write``, on ``core_clk``), whose data come from ``spi_sck``
registers. The late
``spi_sck`` tree of run 14 covered their hold. The chip's standard-cell area
went from 192,946 to 193,933 um2, with 11 line buffers among the additions.
The scan shift simulation of every chain passed on the new netlists.

Not checked
-----------

The whole sign-off run was not repeated on this layout, so DRC, LVS, routing,
antennas, the power grid, the static drop and the record check have not seen
it. ``make reports`` therefore fails on the static drop, which only the whole
run gives::

    FAIL ir chip: no ir check in build/so-chip-shift/report.json
    hand-off reports failed: 81 figures, 3 failed

The other figures of those reports passed (63 clock, 9 hold-buffer and the
lane's two drop figures), and utilization is reported only. The tree stage
sizes each line at slow only, and typical and fast were judged afterwards, in
the reports above.
