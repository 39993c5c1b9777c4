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

Release 2.1's figures
---------------------

``floor_bits_per_cycle`` 1.165 (``floor_b_field``), codes per cycle 1.000 on
every full-row floor case, paced and random map 400.0 and 399.3 Mb/s, enable
arc +1.054 ns at slow and +4.453 ns at fast. Slack, path groups, clocks,
cells, utilization, hold buffers, power and drop are those of run 29 (same
layouts); the README's table gives them against release 2.0.
