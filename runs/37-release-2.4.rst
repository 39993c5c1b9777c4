Run 37: release 2.4, the release run
====================================

From a clean clone of commit 8054e43 with an empty build folder, the lock
beside it from the start and an empty HOME: ``make -k -j3 signoff
THREADS=4``, then ``make handoff`` and ``make -k checks-bad``. ``make -k -j3
signoff`` took 124 minutes (02:22:57 to 04:26:42 UTC) and
passed, ``make handoff`` took 12 seconds and listed release 2.4's 24 files from commit 8054e43, and ``make -k checks-bad`` took
73 minutes and passed. A CI run of a clean clone of cf88685 ran beside
it for its first 19 minutes, so the times are longer than run 36's.

Verdicts::

    SIGNOFF PASS lane: 30 passed
    SIGNOFF PASS chip: 31 passed
    SIGNOFF OPEN chip_eco1 (not signed off): 31 passed; open: electrical
    SIGNOFF PASS lane_140: 30 passed
    SIGNOFF OPEN chip_140 (not signed off): 30 passed; open: electrical
    SIGNOFF PASS lane_140b: 30 passed
    SIGNOFF OPEN chip_140b (not signed off): 30 passed; open: electrical

Each open item is a listed row of ``signoff/pending``: electrical is the
tri-state ``spi_miso`` pad's capacitance, a fault of the command, read again
here at 10.25 pF at slow and 10.24 pF at typical and fast in both modes, at
each of the three chips. The lock check passed at every level (63 locked
files), and so did the record check, against the rows of ``lane_140b`` and
``chip_140b`` that the release commit renewed.

The three faults
----------------

Release 2.3 had three faults that legal input reaches at the ports. Each has a
test that fails on release 2.3's sources and passes on release 2.4's.

1. **A move that never completes.** With programs a and b on one lane and
   a's last received macroblock a conversion candidate, a move of b held
   its packet until the lane's ``st_idle``. The candidate waits in the
   decider's ``HOLD`` state for the 23 bits after its last code, which lay
   behind the held packet, and ``front_idle`` required the decider idle, so
   the input stopped for good. Patch 19 counts ``HOLD`` as idle.

   - ``remap``, case ``zero_vector_move``: release 2.3 ends in ``held move:
     the move of program 8 hangs, 61 of its beats not taken within 20 us
     while program 7 stands behind a candidate on lane 0, STATUS 0x8801,
     in_ready 0``; release 2.4 takes each move's beats in 1.51 and 1.24 us.
   - ``make input-stops-140b`` now also requires ``st_idle`` wherever the
     lane falls quiet with its input taken. On release 2.3, 309 stops of 20
     cases in set 5 fail, every one with the parser in ``MB_INCREMENT`` and
     the decider in ``HOLD``. In this run none fails in any set, and
     ``st_idle`` comes at most 75 cycles after the lane falls quiet (13,843
     quiet stops in set 5). Other waits were tallied on a scratch copy:
     held candidates, macroblocks whose end the parser does not know,
     slice header codes and cuts inside a macroblock all reach ``st_idle``.

2. **A reset that crosses clocks unsynchronised.** Both sides of each FIFO
   were cleared at once by either domain's reset, so registers outside that
   reset (the egress's ``busy``, ``selected`` and ``lout_ready``, the
   dispatcher's state, ``in_ready``) sampled an asynchronous fall. Patch 20
   takes the far domain's reset into each side through a two-stage
   synchroniser for both edges.

   - ``make reset-phase-140b-bad``: with patch 20 left out every seed fails,
     with about 150 changes a seed off their own clock's edge, for example::

       FAIL u_egress.u_fifo.wr_active changed to 0 at 4602.597 ns, 1.798 ns
       after the core_clk edge at 4600.799 ns, in the time step of an if_clk edge

     and the forced split capture at a packet start stops ``out_``
     (``selected`` 3, no packet of lane 1 in 20 us). ``make
     reset-phase-140b`` passes 12 of 12 runs on release 2.4.
   - The sign-off crossing check with release 2.4's entries, run on release
     2.3's routed chip (a scratch rebuild of commit 393acf1's ``chip_140b``),
     fails with 8 unlisted crossings, each domain's release flag reaching
     the far side's reset synchroniser (for example ``u_reset.core_released``
     to ``u_ingress.u_fifo.u_wr_reset.synced``). On release 2.4 it passes 13
     of 13 items. The release flags now enter only the new synchronisers,
     listed as such; the synchronised ``rst_n`` keeps a reset entry, since
     the core domain's reset ANDs it with the release flag.

3. **A cut start code that swallows the next unit.** A packet that an
   interface soft reset or a start beat cut after 00 00 01 ended at the lane
   with an ordinary end beat, so the prefix stayed open and the program's
   next packet, a sequence header, read as a picture start code. Patch 21
   sends a close beat after a cut packet to the lane where its program is
   open; the input stage then completes the prefix as a close marker.

   - ``if_reset``, case ``cut_prefix``: on release 2.3 both programs' output
     reads ``00 00 01 00 00 01 b3 03 00 20 ...`` where the model gives the
     sequence header whole; release 2.4 matches every byte.
   - Reading patch 21 found a fourth case of the same cause: a reset while
     the dispatcher waits for its lookup, its lane or a move went unseen, so
     the packet took the next packet's bytes. Patch 21 ends such a packet at
     the reset too. The stall runs of ``make reset-phase-140b`` hold the
     dispatcher in ``HEADER`` through 18 interface soft resets; on release
     2.3's dispatcher (``make reset-phase-140b-stall-bad``) each seed counts
     a framing error and sends no close beat.

Layout
------

The flow and its settings are release 2.3's. Scratch layouts of both levels
from the release 2.4 RTL passed sign-off before the release commit, and this
run's final DEFs equal them, dates aside. The chip's synthesis gives 6,567
cells (6,488 in release 2.3), the lane's 14,155 (14,085).

Release 2.3 against release 2.4
-------------------------------

Release 2.3's figures are those of run 36, release 2.4's those of this run.
Slack is setup at slow and hold at fast with 5% OCV; flat figures are those
of the chip's clock report and ``make reports-140b``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.3
     - Release 2.4
   * - Sign-off setup / hold, lane
     - +0.065 / +0.036 ns (hold in shift)
     - +0.064 / +0.072 ns
   * - Sign-off setup / hold, chip
     - +0.323 / +0.105 ns
     - +0.283 / +0.103 ns
   * - Flat ``core_clk`` setup at slow / hold at fast
     - +0.057 / +0.093 ns
     - +0.056 / +0.098 ns
   * - ``core_clk`` insertion and skew, flat at slow (func)
     - 2.540 to 3.041 ns, 0.501 ns
     - 2.419 to 2.934 ns, 0.515 ns
   * - ``core_clk`` insertion and skew, flat at fast (func)
     - 1.094 to 1.332 ns, 0.238 ns
     - 1.072 to 1.281 ns, 0.209 ns
   * - ``lane_140b``'s own ``core_clk`` skew at slow (at most 0.4 ns)
     - 0.398 ns (run 35)
     - 0.307 ns
   * - 512x32 clock pin ahead of its read-data registers (at most 0.2 ns)
     - 0.177 ns at slow, 0.071 ns at fast
     - 0.184 ns at slow, 0.077 ns at fast
   * - ``spi_miso`` enable arc on the 90 ns bound, slow / fast
     - +1.031 / +4.444 ns
     - +1.038 / +4.447 ns
   * - Worst header latency, every set / directed runs
     - 7 / 9 counted cycles
     - 7 / 9 counted cycles
   * - Codes per cycle, full-row floor cases; floor bits per cycle
     - 1.000; 1.165
     - 1.000; 1.165
   * - Program map, paced / random order
     - 400.0 / 399.3 Mb/s
     - 400.0 / 399.3 Mb/s
   * - Cells after synthesis, lane / chip level
     - 14,085 / 6,488
     - 14,155 / 6,567
   * - Lane band utilization (hand-off report)
     - 72.8%
     - 73.0%
   * - Hold buffers, flat
     - 1.29% (1,158 buffers)
     - 1.32% (1,179 buffers)
   * - Power on the workload, chip / lane
     - 46.7 / 9.96 mW
     - 47.1 / 9.99 mW
   * - Static drop VDD at typical, chip + lane
     - 0.427% + 0.076%
     - 0.433% + 0.060%
   * - Crossings found by the sign-off command in func
     - the domain resets under a reset scheme
     - 286, the domain resets through synchronisers
   * - DRC and LVS of the GDS
     - clean at both levels
     - clean at both levels
   * - Verdicts
     - ``lane_140b`` PASS; ``chip_140b`` OPEN (the pad's capacitance)
     - ``lane_140b`` PASS; ``chip_140b`` OPEN (the pad's capacitance)


Own checks
----------

``make -k -j3 signoff`` ran every own check of the releases and each passed,
among them: the input-stop comparison on all five sets (4,277, 17,060, 4,270,
8,538 and 13,897 stops, release 2.0's bytes) with the idle judge,
``latency-trace-140b`` (``LATENCY PASS release 2.4: every header within 10
cycles``, worst 7 counted cycles in every set and 9 in the directed runs),
the code-rate check (1.000 codes per cycle on every full-row case), the
program map (400.0 Mb/s paced, 399.3 Mb/s in random order), the record
backlog check, ``make reset-phase-140b`` (12 of 12), the hand-off reports
of release 2.4 (130 figures, 0 failed) and ``sram-lead-140b``.

``make -k checks-bad`` saw every bad input fail as it must, the new ones
among them: ``reset-phase-140b-bad`` (0 of 12 runs pass on release 2.3's FIFO,
and the forced capture stops ``out_`` at ``selected`` 3),
``reset-phase-140b-stall-bad`` (``FAIL 1 framing errors counted after the
packet that waited at lane 1 through the reset written at 4047.294 ns`` and
``FAIL no close beat at lane 1``), ``input-stops-140b-idle-bad`` (``INPUT
STOPS IDLE FAIL 20 of 30 cases, 308 stops with st_idle low``, all ``parser
MB_INCREMENT, decider HOLD``), and ``input-stops-140b-bad``, whose idle judge
refuses a log without its end. Its two ``Error 1 (ignored)`` lines are the
expected failures of release 1.0's ``header-latency-bad`` and of
``bench-floor-140b-codes-bad``, whose rules then grep the failing line.

The tool rows were tried again. The capacitance rows read the figures above.
For the fill row, ``signoff run --only parasitics`` on the final DEFs of
``lane_140b`` and ``chip_140b`` with and without their ``FILLS`` sections
(92,255 and 436,398 fill shapes) gave parasitics that differ only in their
date line, at all three corners. These were run on the scratch layouts,
whose final DEFs equal this run's.

The sign-off command's bench, mutants and coverage of both levels (``make
ci-lane_140b-bench`` and ``ci-chip_140b-bench``) ran on the release RTL
before the release commit: the mutant survivors are release 2.3's,
renumbered, and lane 33, which no input can show (the Bronzite-TR testbench
reference, section Release 2.4).

Not checked
-----------

- No RTL simulation reaches the dispatcher's close of a packet cut before
  its first stream byte; the model's tests of the cut rule cover it.
- The pointer race of design review finding 64 rests on reasoning; a
  zero-delay simulation cannot resolve two synchronisers apart.
- The read-path table and the path groups were not run for release 2.4.
- Release 2.3's own layouts were not rebuilt in this run; they are built
  from commit 21db6c5.
