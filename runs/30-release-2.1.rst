Run 30: release 2.1, the release run
====================================

From a clean clone of commit 173984e with an empty build folder and four
threads a layout step: ``make -k signoff``, ``make handoff`` and ``make -k
checks-bad``.

A first invocation with ``-j3`` stopped within 31 minutes on the chip rules
of every release, which found the lanes' stage files missing
(``No rule to make target 'build/lane/3_2_stitch.rpt', needed by
'build/chip/3_2_stitch.odb'``): ``make signoff`` relies on the order of its
prerequisites. Its three lanes had been built and signed off. A second,
serial invocation in the same build folder ran the whole target again,
reusing those builds, in 80 minutes; ``make handoff`` then took under a
second and ``make -k checks-bad`` 4.4 minutes. The layouts of ``lane_140b``
and ``chip_140b`` equal run 29's (same final DEFs).

Verdicts::

    SIGNOFF PASS lane: 30 passed
    SIGNOFF PASS chip: 31 passed
    SIGNOFF OPEN chip_eco1: 31 passed; open: electrical
    SIGNOFF PASS lane_140: 30 passed
    SIGNOFF OPEN chip_140: 30 passed; open: electrical
    SIGNOFF PASS lane_140b: 30 passed
    SIGNOFF OPEN chip_140b: 29 passed; open: slack, electrical

Each open item is a listed row of ``signoff/pending``: electrical is the
tri-state pad's capacitance (a fault of the command), and ``chip_140b``'s
slack is the rate-controller path at -0.052 ns (run 29). The record check
passed at every level, against the rows committed in ``runs/signoff.csv``.

Own checks: every check of the four releases passed (scan shift of every
chain 7 times, four-state reset 7 times, random starts 24 of 24 for each
of four benches, pad lists and bond plans, fill timing 7 times, pad load 3
times, the enable arcs, release 1.0's falling-edge timing, the code-rate
check, the input-stop comparison 31,963 stops, the program map, hand-off
reports of releases 1.0, 1.1 and 2.0 and ``sram-lead-140``), except ``make
reports-140b``: its flat timing reads the listed path at -0.147 ns, so the
summary (130 figures, 0 failed) is kept as ``summary.failed.tsv``, and
``sram-lead-140b`` and ``sram-lead-140b-bad``, which read that summary, did
not run. ``make checks-bad`` saw every other bad input fail as it must.

``make handoff`` listed the 24 files of release 2.1 from commit 173984e.

The release
-----------

Release 2.1 (commit 173984e, one code per cycle) keeps release 2.0's function,
clock, pads, outline and targets, and holds the parser to one variable-length
code per cycle on the worst legal streams, on which each lane's 140 Mb/s floor
and the 36% map rule rest (the Bronzite-TR specification, section Release
2.1). The RTL changes are four patches in ``eco/grade140b``: the parser no
longer waits at a macroblock boundary for the skip decider, which now decides
while the next macroblock's codes are parsed; a macroblock without residual
fields takes a one-word record; the header latency count restarts while the
bits that show a slice end are missing; and a macroblock's last code is taken
with the input stopped, so that a macroblock that is not a conversion
candidate is decided at once. On the ten floor cases of ``tests/cases``
release 2.0 took 0.794 to 0.995 codes per cycle on every full-row case, and
release 2.1 takes 1.000 on all of them (``make code-rate-140b``; run 27). The
testbench of release 2.0 passes unchanged on the new sources, and with the
input stopped at 31,963 random points both releases' lanes give the same
output bytes (run 28). Both levels were built again from the patched RTL to
GDS as ``lane_140b`` and ``chip_140b`` (run 29). In this run, ``make signoff``
gave SIGNOFF PASS for ``lane``, ``chip``, ``lane_140`` and ``lane_140b``, and
SIGNOFF OPEN for ``chip_eco1``, ``chip_140`` and ``chip_140b``, each open only
on listed rows: the tri-state pad's capacitance (a fault of the sign-off
command) and, for ``chip_140b``, one rate-controller path that misses setup by
0.052 ns at slow after three attempts. Every own check of the four releases
passed except release 2.1's hand-off reports, which fail on that same path in
the flat timing, and ``make handoff`` wrote the 24 views of release 2.1.
Release 2.1 is therefore not signed off at the chip level.

Release 2.1's figures
---------------------

``floor_bits_per_cycle`` 1.165 (``floor_b_field``), codes per cycle 1.000 on
every full-row floor case, paced and random map 400.0 and 399.3 Mb/s, enable
arc +1.054 ns at slow and +4.453 ns at fast. Slack, path groups, clocks,
cells, utilization, hold buffers, power and drop are those of run 29 (same
layouts); the table below gives them against release 2.0.

Release 2.1 against release 2.0
-------------------------------

Release 2.0's figures are those of run 24 and, for the floor cases, run 25
and the testbench reference; release 2.1's are those of runs 29 and 30. Slack
is setup at slow and hold at fast with 5% OCV; the path groups are timed by
the flow's timer on each level's sign-off parasitics (``make
routed-groups-lane_140b routed-groups-chip_140b``) and the clock figures flat
across the levels (``make reports-140b``, ``make sram-lead-140b``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Codes per cycle on the full-row floor cases (code-rate check)
     - 0.794 to 0.995, every case short of 1
     - 1.000 on every case
   * - ``floor_bits_per_cycle`` over the ten floor cases (chip bench), lowest
     - 1.085 (``floor_b_interpolated``)
     - 1.165 (``floor_b_field``), limit at least 1.0
   * - Worst header latency, input full, output free
     - 6 cycles
     - 6 cycles; 7 with the input stopped after the last code
   * - Link rate at the 36% map limit, paced / random order
     - not measured
     - 400.0 / 399.3 Mb/s of packets (``make program-map-140b``)
   * - Sign-off setup / hold, lane
     - +0.047 / +0.102 ns
     - +0.076 / +0.104 ns
   * - Sign-off setup / hold, chip
     - +0.206 / +0.103 ns
     - -0.052 / +0.107 ns (one rate-controller path, listed)
   * - 512x32 read path, setup / hold
     - +0.030 ns / -
     - +0.054 / +0.115 ns
   * - Extractor and parser loop, setup / hold
     - +0.324 / +0.097 ns
     - +0.408 / +0.105 ns
   * - Ring counters, setup / hold
     - +0.566 / +0.157 ns
     - +0.250 / +0.156 ns
   * - Chip-level ``core_clk`` registers, setup / hold
     - +0.794 / +0.085 ns
     - -0.020 / +0.068 ns
   * - ``spi_miso`` enable arc on the 90 ns bound, slow / fast
     - +0.207 / +4.119 ns
     - +1.054 / +4.453 ns
   * - ``core_clk`` insertion and skew, flat at slow (func)
     - 2.666 to 3.148 ns, 0.482 ns
     - 2.588 to 2.934 ns, 0.346 ns (shift over all trees 0.368 ns)
   * - 512x32 clock pin ahead of its read-data registers (at most 0.2 ns)
     - 0.182 ns at slow, 0.076 ns at fast
     - 0.171 ns at slow, 0.071 ns at fast
   * - Cells after synthesis, lane / chip level
     - 12,734 / 6,539
     - 13,218 / 6,501
   * - Lane band utilization (hand-off report)
     - 67.6%
     - 68.3%
   * - Hold buffers, flat
     - 1.47%
     - 1.38%
   * - Power on the workload, chip / lane
     - 45.1 / 9.35 mW
     - 44.7 / 9.33 mW
   * - Static drop VDD at typical, chip + lane
     - 0.406% + 0.072%
     - 0.404% + 0.075%
   * - DRC and LVS of the GDS
     - clean at both levels
     - clean at both levels
   * - Verdicts
     - ``lane_140`` PASS; ``chip_140`` OPEN (the pad's capacitance)
     - ``lane_140b`` PASS; ``chip_140b`` OPEN (the pad's capacitance and the rate-controller path)

The parser now takes a code in every cycle of a slice: the rollback mark of a
macroblock under decision travels with the next word in the front output's
queue, so the next macroblock's tail codes are parsed while the decider
works, and only the words ahead of the mark are dropped on a conversion. The
record store writes a macroblock without residual fields as one word, so a
backlog left by output backpressure takes 2 of the 256x32's 4 cycles a
macroblock and drains within the slice. The cycle table in the specification
gives each unit's cost per macroblock and per unit on both releases.

Two flow changes closed the layouts. At the lane, each clock leaf of the
512x32 read registers is held at least 0.14 ns behind the SRAM on the global
routes: the tree stage holds only their mean, and a leaf of two registers
ended 0.103 ns behind and failed sign-off setup by 0.010 ns. At the chip, the
``spi_miso`` enable gate drives its pad pin alone, a copy of it takes its 26
flop resets, and ``spi_cs_n``'s pad drives the gate directly, with both short
nets held from repair; the arc went from +0.139 ns to +1.054 ns. One
rate-controller path of the chip level, ``u_rate.level[6]`` to
``u_rate.rc_emergency``, misses by 0.052 ns at slow: its cells lie along 550
um of the chip level's rows with weak gates on nets of 546 and 566 um that the
flow's nominal wires time at +0.151 ns. Three attempts (a 0.3 ns setup margin
in the repair on the global routes, and buffering nets over 300 um and over
500 um there) made it worse, so the release keeps the layout without them and
the path stays listed with its figure and cause (listed in ``signoff/pending``).

CI
--

The CI of release 2.1 runs mutants and coverage only for ``lane_140b`` and
``chip_140b``. Before that change the command that ``.ci/run`` calls (``make
-k -j2 ci``) took 27.3 minutes on a clean clone of the commit that the floor
cases were merged in, most of it in the mutants of five configurations (lane
8.1, chip 9.2, ``chip_eco1`` 9.8, ``lane_140`` 8.0 and ``chip_140`` 9.5
minutes of bench checks, the layout steps 1.2 minutes). On a clean clone of
the branch that made the change, with an empty HOME, all 15 steps passed in
15.3 minutes: the bench checks of ``chip_140b`` 11.3 and ``lane_140b`` 10.6
minutes side by side, each older level's bench under one minute, the model
tests 0.5 and the layout steps 1.3 minutes. On a clean clone of e88577c
(patch 13 merged) with an empty HOME the same command passed in 9.4 minutes;
its steps were not timed one by one. These CI runs were made apart from this
release run.
