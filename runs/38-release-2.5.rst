Run 38: release 2.5, the release run
====================================

From a clean clone of commit d67e135 with an empty build folder, the lock
beside it from the start and an empty HOME: ``make -k -j3 signoff
THREADS=4`` (10:53 to 12:56 UTC, 123 minutes), which passed, and then ``make
handoff``, which listed release 2.5's 24 files from commit d67e135. ``make -k
checks-bad`` ran beside it in a second clean clone of the same commit. There
every bad input that needs only the sources failed as it must. The bad inputs
that read a sign-off report (``pad-load-*-bad``, ``enable-arc-*-bad``,
``reports-140-bad``, ``reports-140b-bad`` and the hand-off checks of release
1.1) stopped on the missing report in that clone. They were run again in the
release clone after the run (``make -k -j4`` of those nine targets), and each
failed on its bad input as it must, with exit status 0.

Verdicts::

    SIGNOFF PASS lane: 30 passed
    SIGNOFF PASS chip: 31 passed
    SIGNOFF OPEN chip_eco1 (not signed off): 31 passed; open: electrical
    SIGNOFF PASS lane_140: 30 passed
    SIGNOFF OPEN chip_140 (not signed off): 30 passed; open: electrical
    SIGNOFF PASS lane_140b: 30 passed
    SIGNOFF OPEN chip_140b (not signed off): 30 passed; open: electrical

Each open item is a listed row of ``signoff/pending``, the tri-state
``spi_miso`` pad's capacitance, a fault of the command. The record check
passed against the rows that the release commit renewed; the chip's power row,
which the release commit kept at release 2.4's 47.05 mW, read 46.17 mW and is
renewed after this run.

The two faults
--------------

1. **A slice header that a cut ends.** With intra_slice_flag 1 the parser took
   14 header bits and then extra_bit_slice with its byte without a start code
   test. A header cut after its first byte took six zero bits of the close
   marker and waited for later input with ``st_idle`` high, so a move read a
   resume record that was never written. Patch 22 stops each header step at a
   start code inside its bits and ends the slice there as a syntax error.
   Case ``cut_header`` in ``if_reset`` (patch 55) and case ``cut_extra`` in
   ``errors`` (patch 57, after the release commit) fail on release 2.4 on the
   output bytes, and pass here. The input-stop comparison gives the model's
   bytes on both cases in every set.
2. **Beats taken after a core soft reset has started.** Patch 23 holds
   ``in_ready`` low through a synchroniser into ``if_clk`` and starts the core
   domain's reset once the hold has come back. The hold step of
   ``core_reset`` (patch 56) fails on release 2.4 (``in_ready is low from ...
   1 if_clk edges after out_valid fell``, 3 beats taken in the reset) and
   passes here. ``make reset-phase-140b`` passed 12 of 12 runs in this run.

Layout
------

Release 2.5 is laid out anew at both levels. Four layouts of its sources were
judged before the release commit, each from the stage that its change
touched, and the fourth is the one that this run rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Layout
     - Result
     - Cause and change
   * - 1: patches 22 and 23, release 2.4's flow
     - ``lane_140b`` PASS with setup +0.012 ns, on ``read_data[0..3]``;
       ``chip_140b`` failed the minimum period of the lane clock pins by
       0.035 ns (the lane view's 7.177 ns)
     - The four registers hang from a read leaf that parts from the SRAM at
       the clock root. The branch stage judged it at or above its 0.05 ns
       before its moves onto the SRAM's feed, which delayed the SRAM's clock
       and left the leaf at 0.021 ns; the extra-stage step, which judges arrival
       only, saw it 0.175 ns behind the SRAM. That step now also takes
       a leaf below the setup margin. A first form that judged the branch
       stage again after its moves stopped at the feed's fanout limit of 8,
       with 8 more leaves below the margin.
   * - 2: the same sources, with that stage
     - lane view 7.153 ns, from the extractor loop (-0.008 ns on the view's
       parasitics)
     - Patch 22's first form tested the start code at the next byte
       boundary through a variable shift on the path from the window to the
       consumed length. SLICE_QUANTISER now tests the fixed position one byte
       in, and the tests of SLICE_EXTRA are registered, a cycle a step.
   * - 3: patch 22 in its final form
     - lane view 7.398 ns, from the parser's state (``direction_q`` to
       ``state_q[10]``), which the flow's final report met by 0.037 ns and
       sign-off by 0.140 ns
     - On that path the platform's wire values read the wires about a fifth
       lighter than sign-off's slow extraction, and the platform's rule set
       scaled to slow read 0.18 ns more delay than sign-off's parasitics; the
       kit's Liberty gives 0.216 ns more than the copy that sign-off reads.
       ``lane_140b`` now estimates with the values fitted to sign-off's
       extraction and extracts with sign-off's rules and cut resistances.
   * - 4: the release's flow
     - lane view 7.106 ns; ``lane_140b`` setup +0.050 ns, ``chip_140b``
       slack, clocks and crossings passed
     - none

Release 2.4 against release 2.5
-------------------------------

Release 2.4's figures are those of run 37, release 2.5's those of this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.4
     - Release 2.5
   * - Sign-off setup / hold, lane
     - +0.064 / +0.072 ns
     - +0.050 / +0.048 ns
   * - Sign-off setup / hold, chip
     - +0.283 / +0.103 ns
     - +0.320 / +0.110 ns
   * - ``core_clk`` insertion and skew at slow (hand-off report)
     - 2.419 to 2.934 ns, 0.515 ns
     - 2.628 to 3.119 ns, 0.490 ns
   * - Lane's own ``core_clk`` skew at slow (at most 0.4 ns)
     - 0.307 ns
     - 0.230 ns
   * - Lane view's minimum period at slow
     - 7.086 ns
     - 7.106 ns
   * - 512x32 clock pin ahead of its read-data registers
     - 0.184 / 0.077 ns
     - 0.184 / 0.075 ns
   * - Hold buffers, flat
     - 1.32%
     - 1.42%
   * - Cells after synthesis, lane / chip level
     - 14,155 / 6,567
     - 14,267 / 6,560
   * - Power on the workload, chip / lane
     - 47.1 / 9.99 mW
     - 46.2 / 9.72 mW
   * - Lane band utilization
     - 73.0%
     - 73.5%
   * - Fill shapes, lane / chip
     - 92,255 / 436,398
     - 89,151 / 433,000

Not checked
-----------

The mutant survivors are lane 21, 33, 94, 96, 100 and 111 and chip 3, 4, 27,
90, 93, 94 and 103, within the bars at both levels; they were not traced one
by one for this release. The read-path table and the path groups were not
rerun. Patch 57 and case ``cut_extra`` came after the release commit and were
run on its RTL before this run's results were written, not in this run.
