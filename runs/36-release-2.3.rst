Run 36: release 2.3, the release run
====================================

From a clean clone of commit 21db6c5 with an empty build folder, the lock
beside it from the start and an empty HOME: ``make -k -j3 signoff
THREADS=4``, then ``make handoff`` and ``make -k checks-bad``. ``make -k -j3
signoff`` took 50 minutes (13:08:55 to 13:59:19 UTC) and passed, ``make
handoff`` took 5 seconds, and ``make -k checks-bad`` took 22 minutes and passed.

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
files), and so did the record check.

Starts that were stopped
------------------------

Three earlier starts were stopped, each at a diagnosed cause, and the
release commit carries the three fixes.

1. CI of commit b3be7ef failed in ``make ci-floorplan``: the floorplan check
   read release 2.3's placed lane at 64.2% of its free core against the
   placement density of 0.60 in the lane's settings file. The placer had
   raised that density itself to the cells' uniform density of 0.72 (and to
   0.77 in the repair stage's incremental placement), since release 2.3's
   lane has 14,087 cells against release 2.2's 13,097. Release 2.3 now sets
   ``LANE_PLACE_DENSITY`` to 0.72, and the lane's make passes the density
   that it gives the placer to the check (commit d8523c5). The placed lane is
   the same, DEF for DEF, at 0.60 and at 0.72 (all three placement DEFs
   compared, dates aside), so the check passes at 64.2% against 72%.
   ``make check-floorplan-density-bad`` runs the same DEF against 0.60 and
   must fail there; it does, in CI and in ``make checks-bad``. The release
   run of fb73ffa that had started beside it was stopped.
2. The first start from d8523c5 was stopped after two minutes: its new
   floorplan check of the lane in ``checks-140b`` named the lane's own
   placement targets, which ``make -j3`` could have built beside the
   layout's own make. The check now waits for the layout (commit 75e5e3d).
3. The start from 75e5e3d passed every sign-off run, and ``make
   reports-140b`` failed on the flat ``core_clk`` skew at slow: 0.652 ns
   against 0.6 (insertion 2.538 to 3.190 ns, in func and shift). Run 34 had
   read 0.585 ns there from the chip's own clock report at the end of its
   layout, on the flow's extraction; the hand-off reports read sign-off's.
   Its ``make handoff`` passed, and its ``make -k checks-bad`` was stopped
   after four minutes.

The skew's cause: the chip's tree stage levels each lane's mean insertion
(1.464 ns at slow, from the lane's clock report) with the mean of the chip's
own registers on the placement estimate. That estimate read the chip's
registers at 2.928 ns and the lane clock pins at 1.486 to 1.514 ns after two
tap buffers each; sign-off's extraction, flat, gives 2.674 ns and 1.379 to
1.428 ns. The estimate's lag is 0.254 ns at the chip's registers and 0.096
ns at the lane pins, so the routed lanes stood 0.158 ns behind the chip's
registers. Release 2.3's lane spans 1.346 to 1.745 ns, its latest sinks the
read registers ``read_data[26]`` to ``[29]`` 0.28 ns after its mean (run 34),
and the latest of them in ``g_lane[2]`` set the maximum 0.652 ns after the
chip's earliest register, ``u_dispatcher.assigned_valid[62]``. The tree stage
now takes ``CHIP_LANE_CLOCK_TAP_LEAD``, 0 for the older releases and 0.158 ns
for ``chip_140b``, and levels the lanes that much earlier on the estimate
(commit 21db6c5). Each lane then gets one tap buffer in place of two
(wanted 1.306 ns, reached 1.357 to 1.385 ns on the estimate). The chip was
run again from its tree stage and signed off in a scratch build from the
same lane before the release run; that layout and this run's final DEF are
the same, dates aside.

================================================  ================  ================
figure                                            two taps          one tap
================================================  ================  ================
flat ``core_clk`` insertion at slow, func         2.538 to 3.190    2.540 to 3.041
flat ``core_clk`` skew at slow, func and shift    0.652 ns          0.501 ns
lane clock pins at slow                           1.379 to 1.428    1.244 to 1.277
largest SRAM clock offset from the mean, slow     0.197 ns          0.082 ns
``chip_140b`` sign-off setup / hold               +0.349 / +0.099   +0.323 / +0.105
hand-off figures                                  131, 3 failed     131, 0 failed
================================================  ================  ================

Own checks
----------

``make -k -j3 signoff`` ran every own check of the releases and each passed:
scan shift of every chain, four-state reset, random starts (24 of 24 for each
of four benches), pad lists and bond plans, fill timing, pad load, the enable
arcs, release 1.0's falling-edge timing, the lane floorplan check of
``lane_140b``, the code-rate check (1.000 codes per cycle on every full-row
case), the rows-owed count, the input-stop comparison on all five sets
(4,236, 16,920, 4,245, 8,448 and 13,696 stops, release 2.0's bytes), the
program map (400.0 Mb/s paced, 399.3 Mb/s in random order), the record
backlog check, ``latency-trace-140b`` (``LATENCY PASS release 2.3: every
header within 10 cycles``), the hand-off reports of releases 1.0, 1.1, 2.0
and 2.3 (131 figures for release 2.3, 0 failed) and ``sram-lead-140`` and
``sram-lead-140b``.

``make -k checks-bad`` saw every bad input fail as it must, the new ones
among them: ``check-floorplan-density-bad`` (``FAIL standard cells fill 64.2%
of the free core, over the density 60%``), the ten copies of
``latency-terms-140b-bad``, each at its own term, ``record-backlog-140b-two-word``
(``FAIL record port: 4.00 cycles of the 256x32 per macroblock record``),
``bench-floor-140b-codes-bad`` (``floor_p_vector`` at 0.755 codes per
cycle), ``latency-trace-140b-share-bad`` and ``sram-lead-140b-bad``. Its two
``Error 1 (ignored)`` lines are the expected failures of release 1.0's
``header-latency-bad`` and of ``bench-floor-140b-codes-bad``, whose rules then
grep the failing line.

``make handoff`` listed the 24 files of release 2.3 from commit 21db6c5.

The tool rows were tried again. The capacitance rows read the figures
above. For the fill row, ``signoff run --only parasitics`` on copies of the
final DEFs of ``lane_140b`` and ``chip_140b`` with their ``FILLS`` sections
removed (92,687 and 434,189 fill shapes) gave parasitics that differ from this
run's only in their date line, at all three corners.

The lane's timing views are written one corner a session (``make
views-lane``, one run of ``flow/lane/views.tcl`` for each corner), and so are
the chip's hand-off views, as ``make handoff``'s log shows; no view of this
run was written with several corners loaded.

Release 2.2 against release 2.3
-------------------------------

Release 2.2's figures are those of run 33, release 2.3's those of this run.
Slack is setup at slow and hold at fast with 5% OCV. The path groups are
timed by the flow's timer on each level's sign-off parasitics (``make
routed-groups-lane_140b routed-groups-chip_140b``), the read path by ``make
read-path-timers-140b``, both run after this run on a scratch build that
holds the same final DEFs, and the clock figures flat across the levels
(``make reports-140b`` and ``make sram-lead-140b`` in this run).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Sign-off setup / hold, lane
     - +0.020 / +0.096 ns
     - +0.065 / +0.036 ns (hold in shift; func +0.108 ns)
   * - Sign-off setup / hold, chip
     - +0.333 / +0.108 ns
     - +0.323 / +0.105 ns
   * - Lane groups at slow: 512x32 read, loop, ring, other
     - -0.006, +0.154, +0.276, +0.391 ns
     - +0.057, +0.145, +0.341, +0.406 ns
   * - Lane groups at fast: 512x32 read, loop, ring, ports, other
     - +0.099, +0.102, +0.156, +0.096, +0.079 ns
     - +0.102, +0.121, +0.115, +0.128, +0.093 ns
   * - Chip groups at slow: lane inputs, chip registers
     - +0.590, +0.430 ns
     - +0.849, +0.309 ns
   * - Chip groups at fast: lane inputs, chip registers, other
     - +0.399, +0.064, +0.165 ns
     - +0.483, +0.095, +0.166 ns
   * - Read path at slow, flow's timer / sign-off's timer (kit / platform
       Liberty)
     - -0.006 / +0.020 ns (``read_data[31]``, run 34)
     - +0.057 / +0.065 ns (``read_data[16]``)
   * - Worst header latency, counted cycles, with rows owed and lost cycles
       of that header: full / link / release / held
     - 13 / 12 / 12 / 12
     - 7 / 7 / 7 / 7, each with 0 rows owed and 0 lost cycles
   * - The same for stops 1 to 4 and cut 1 to 4
     - 14, 12, 12, 10 and 13, 13, 12, 9
     - 7 in each, 0 rows owed, 0 lost cycles
   * - The same for the link at 0.424 beats a cycle, and the directed runs
     - 12, and 43
     - 7, and 9 (``take_behind``: 3 rows owed, 2 cycles of read latency)
   * - Codes per cycle, full-row floor cases (``make code-rate-140b``)
     - 1.000
     - 1.000
   * - Floor, bits per cycle (``floor_b_field``)
     - 1.165
     - 1.165
   * - Program map, paced / random order
     - 400.0 / 399.3 Mb/s
     - 400.0 / 399.3 Mb/s
   * - Record backlog: port cycles per macroblock record
     - not measured (the check counted backlog)
     - 2.00 (24 records), 4.00 with patch 11 reversed (bad input)
   * - Mutant survivors, lane / chip
     - 21, 94, 95, 98 / 3, 4, 93, 102, 104
     - 21, 94, 96, 100, 111 / 3, 4, 26, 90, 94, 103, 106 (a new draw
       on the new RTL; 29 of 30 and 27 of 30 caught over all modules)
   * - ``spi_miso`` enable arc on the 90 ns bound, slow / fast
     - +1.032 / +4.445 ns
     - +1.031 / +4.444 ns
   * - ``core_clk`` insertion and skew, flat at slow (func)
     - 2.488 to 2.900 ns, 0.411 ns (shift over all trees 0.471 ns)
     - 2.540 to 3.041 ns, 0.501 ns (shift over all trees 0.501 ns)
   * - ``core_clk`` insertion and skew, flat at fast (func)
     - not recorded
     - 1.094 to 1.332 ns, 0.238 ns
   * - 512x32 clock pin ahead of its read-data registers (at most 0.2 ns)
     - 0.178 ns at slow, 0.079 ns at fast
     - 0.177 ns at slow, 0.071 ns at fast
   * - Flat ``core_clk`` setup at slow / hold at fast
     - -0.006 ns on 3 read registers / not recorded
     - +0.057 / +0.093 ns
   * - Cells after synthesis, lane / chip level
     - 13,097 / 6,507
     - 14,085 / 6,488
   * - Lane band utilization (hand-off report)
     - 68.0%
     - 72.8%
   * - Hold buffers, flat
     - 1.36%
     - 1.29% (1,158 buffers)
   * - Power on the workload, chip / lane
     - 45.1 / 9.40 mW
     - 46.7 / 9.96 mW
   * - Static drop VDD at typical, chip + lane
     - 0.409% + 0.063%
     - 0.427% + 0.076%
   * - DRC and LVS of the GDS
     - clean at both levels
     - clean at both levels
   * - Verdicts
     - ``lane_140b`` PASS; ``chip_140b`` OPEN (the pad's capacitance)
     - ``lane_140b`` PASS; ``chip_140b`` OPEN (the pad's capacitance)
   * - Time of the release run
     - 61 minutes with ``-j3``
     - 50 minutes with ``-j3``

The worst header of every set of release 2.3 is a ``burst`` header at 7
counted cycles, which owes no row and loses no cycle. The lane's sign-off hold is the shift mode's
at fast, +0.036 ns, as in run 35. The lane's setup at slow is the read path's.

Not checked
-----------

- The path groups and the read path table were run on a scratch build whose
  final DEFs equal this run's, not in the release clone.
- The tree stage's clock advance of 0.158 ns was measured on this chip only. With
  it the lanes' sinks stand 0.035 to 0.071 ns after the chip's own registers
  once routed (means 2.712 to 2.748 ns at slow against 2.677 ns), since one
  tap is the least step. The flat skew is now the chip's own tree's spread:
  its registers span 2.540 to 3.041 ns, and the lanes' 2.588 to 3.038 ns lie
  inside. That spread was not traced.
- Release 2.2's own layouts were not rebuilt in this run; they are built
  from commit 4239060.
