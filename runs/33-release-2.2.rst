Run 33: release 2.2, the release run
====================================

From a clean clone of commit 4239060 with an empty build folder and an empty
HOME: ``make -k -j3 signoff THREADS=4``, then ``make handoff`` and ``make -k
checks-bad``. The clone had no lock beside it until the first two sign-off
runs had started, so ``lane_140``, ``lane_140b``, ``chip_140`` and
``chip_140b`` report the lock check as not applicable; it passed in the
working checkout (``signoff lock``: 61 locked files, LOCK PASS) and in every
later run. ``make -k -j3 signoff`` took 61 minutes (3,657 s) and ended with
two listed failures, ``latency-trace-140b`` and ``reports-140b``. The first
``make -k checks-bad`` then failed on release 1.0's ``header-latency-bad``,
whose make variables the new header latency runs had replaced, so it was
stopped. Commit b9c1811 gives those runs variables of their own and names
release 2.2 in the hand-off manifest; ``make handoff`` and ``make -k
checks-bad`` were run again from it in the same clone, with no layout or
sign-off step rebuilt. The second ``make -k checks-bad`` took 23
minutes, most of it the header latency runs again. Every bad input failed as
it must, release 1.0's ``header-latency-bad`` among them, except two:
``record-backlog-140b-two-word``, whose bad input passes (listed), and
``sram-lead-140b-bad``, which reads the hand-off summary of ``make
reports-140b`` and so did not run.

Verdicts::

    SIGNOFF PASS lane: 30 passed
    SIGNOFF PASS chip: 31 passed
    SIGNOFF OPEN chip_eco1 (not signed off): 31 passed; open: electrical
    SIGNOFF PASS lane_140: 29 passed
    SIGNOFF OPEN chip_140 (not signed off): 29 passed; open: electrical
    SIGNOFF PASS lane_140b: 29 passed
    SIGNOFF OPEN chip_140b (not signed off): 29 passed; open: electrical

Each open item is a listed row of ``signoff/pending``: electrical is the
tri-state pad's capacitance, a fault of the command. Release 2.1's
rate-controller row is gone, since nothing fails under it.

Own checks
----------

Passing: scan shift of every chain (7 runs), four-state reset (7 runs),
random starts (24 of 24 for each of four benches), pad lists and bond plans,
fill timing, pad load, the enable arcs, release 1.0's falling-edge timing,
the code-rate check, the input-stop comparison on all five sets (4,236,
16,920, 4,245, 8,448 and 13,696 stops, bytes equal), the program map, the
record backlog check, and the hand-off reports of releases 1.0, 1.1 and 2.0
with ``sram-lead-140``.

Failing, each a listed row of ``signoff/pending``:

- ``latency-trace-140b``: release 2.2's lane writes headers up to 13 counted
  cycles after their last code at one beat a cycle, 12 at the link's rate
  and 14 with the input stopped (``LATENCY FAIL release 2.2``); the lanes of
  releases 1.0 and 2.0 pass every set.
- ``reports-140b``: 130 hand-off figures pass, and the flat timing reads
  ``core_clk`` setup at -0.006 ns on 3 of the lanes' 512x32 read-data
  registers (``FAIL slow_1p08V_125C func core_clk: setup -0.006 ns, 3
  endpoints``), so ``sram-lead-140b`` did not run; run by hand on the same
  pin tables it gives 0.178 ns at slow and 0.079 ns at fast (limit 0.2).
- ``record-backlog-140b-two-word`` in ``make checks-bad``: the bad input
  passes the check (finding 42).

``make handoff`` listed the 24 files of release 2.2.

Release 2.1 against release 2.2
-------------------------------

Release 2.1's figures are those of runs 29 and 30, release 2.2's those of
this run, whose layouts equal run 32's. Slack is setup at slow and hold at
fast with 5% OCV. The path groups are timed by the flow's timer on each
level's sign-off parasitics (``make routed-groups-lane_140b
routed-groups-chip_140b``), and the clock figures flat across the levels
(``make reports-140b``, whose summary is kept as ``summary.failed.tsv``, and
``scripts/sram_lead.py`` run by hand on its pin tables).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Sign-off setup / hold, lane
     - +0.076 / +0.104 ns
     - +0.020 / +0.096 ns
   * - Sign-off setup / hold, chip
     - -0.052 / +0.107 ns
     - +0.333 / +0.108 ns
   * - Lane groups at slow: 512x32 read, loop, ring, other
     - +0.054, +0.408, +0.250, +0.502 ns
     - -0.006, +0.154, +0.276, +0.391 ns
   * - Lane groups at fast: 512x32 read, loop, ring, ports, other
     - +0.115, +0.105, +0.156, +0.086, +0.095 ns
     - +0.099, +0.102, +0.156, +0.096, +0.079 ns
   * - Chip groups at slow: lane inputs, chip registers
     - +0.642, -0.020 ns
     - +0.590, +0.430 ns
   * - Chip groups at fast: lane inputs, chip registers, other
     - +0.431, +0.068, +0.190 ns
     - +0.399, +0.064, +0.165 ns
   * - ``u_rate.level[6]`` to ``u_rate.rc_emergency``
     - -0.052 ns (sign-off), -0.020 ns (flow's timer)
     - more than +1 ns (flow's timer)
   * - Wire values of the chip flow
     - the platform's (Metal5 0.086 fF/um, vias 2 ohm)
     - fitted to sign-off (Metal5 0.144 fF/um, vias 20 ohm), run 31
   * - ECO stage on the routed chip
     - none
     - no path under 0.05 ns, no change (12 drivers on release 2.1's
       routed chip in run 31)
   * - Worst header latency, lane simulation, one beat a cycle / link /
       released burst / held output / stops / cut at the link's rate
     - 13 / 12 / 12 / 12 / 15 / 14 cycles (run 32)
     - 13 / 12 / 12 / 12 / 14 / 13 cycles, 12 at 0.424 beats a cycle
   * - Input-stop comparison with release 2.0's lane
     - sets 1 to 4 (run 28); set 5 and the moved set 1 fail on patches 10
       to 13 (run 32)
     - every set equal: 4,236, 16,920, 4,245, 8,448 and 13,696 stops
   * - Mutant survivors, lane / chip
     - 21, 94, 95, 98 / 3, 4, 93, 95, 102, 104
     - 21, 94, 95, 98 / 3, 4, 93, 102, 104
   * - ``spi_miso`` enable arc on the 90 ns bound, slow / fast
     - +1.054 / +4.453 ns
     - +1.032 / +4.445 ns
   * - ``core_clk`` insertion and skew, flat at slow (func)
     - 2.588 to 2.934 ns, 0.346 ns (shift over all trees 0.368 ns)
     - 2.488 to 2.900 ns, 0.411 ns (shift over all trees 0.471 ns)
   * - 512x32 clock pin ahead of its read-data registers (at most 0.2 ns)
     - 0.171 ns at slow, 0.071 ns at fast
     - 0.178 ns at slow, 0.079 ns at fast
   * - Flat setup at slow (``make reports-140b``)
     - -0.147 ns (the rate-controller path)
     - -0.006 ns on 3 of the 512x32 read registers (listed)
   * - Cells after synthesis, lane / chip level
     - 13,218 / 6,501
     - 13,097 / 6,507
   * - Lane band utilization (hand-off report)
     - 68.3%
     - 68.0%
   * - Hold buffers, flat
     - 1.38%
     - 1.36%
   * - Power on the workload, chip / lane
     - 44.7 / 9.33 mW
     - 45.1 / 9.40 mW
   * - Static drop VDD at typical, chip + lane
     - 0.404% + 0.075%
     - 0.409% + 0.063%
   * - DRC and LVS of the GDS
     - clean at both levels
     - clean at both levels
   * - Verdicts
     - ``lane_140b`` PASS; ``chip_140b`` OPEN (the pad's capacitance and
       the rate-controller path)
     - ``lane_140b`` PASS; ``chip_140b`` OPEN (the pad's capacitance)
   * - Time of the release run
     - 80 minutes serially, after a stopped parallel start (run 30)
     - 61 minutes with ``-j3``

The rate-controller path closed at its cause: the chip flow's repair now
sees the long nets' load as sign-off extracts it, so it keeps strong drivers
on them, and the ECO stage found nothing left to size. The header latency
miss and the bad input of the record backlog check stay listed with their
figures and causes. The flat timing adds one new miss: the lane's 512x32 read
path, which the sign-off command's timer passes at +0.020 ns, reads -0.006 ns
in the project's own flat timing, so ``make reports-140b`` fails and its
summary is kept as ``summary.failed.tsv``.

Not checked
-----------

- The lane change of findings 43 to 49 was not written.
- The flat timing and the sign-off timer differ by 0.026 ns on the read path;
  the difference was not traced.
