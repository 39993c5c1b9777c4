Release 1.0 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff`` were run
once from a clean clone of commit a1154b9, with an empty build folder and four
threads a layout step, on 21 December 2026. The commit holds the final RTL
(run 16), the mutant answers and random starts (run 17), the hand-off views
and reports (run 18), the metal fill in both databases (run 15) and the test
clock lines of the shift clock (run 19). Both levels were built from the RTL
to GDS.

::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SCAN SHIFT PASS
    SCAN SHIFT PASS
    RESET XCHECK PASS
    RANDOM STARTS 24 of 24 seeds passed
    60 pads against 60 bonded pins of the pad list
    fill timing passed
    fill timing passed
    hand-off reports passed: 81 figures, 0 failed
    24 files from commit a1154b999fed listed in build/handoff/MANIFEST.tsv

``make signoff`` took 27 minutes 9 seconds and ``make handoff`` 3 seconds.
The record check is not applicable in a run with ``--record``, which wrote
the figures below into ``runs/signoff.csv``. The manifest was written again
after ``runs/signoff.csv`` was restored in the clone, since the recorded file
made the checkout read as changed. ``make checks-bad`` then passed in the same
clone in 33 seconds: every own check and report failed on its bad input.

Before and after
----------------

"Before" is a whole run of commit 7002e2b, the layout of run 14 with the
locked limits copied in again, made in the same way at the start of this
work. Slack is from the sign-off runs, setup at slow and hold at fast. Clock
figures are flat, at slow, with the sign-off extraction of each corner
(``make reports``); the before column's clock figures are from the reports of
run 18 on that layout.

================================================ ================ ================
figure                                           7002e2b          a1154b9
================================================ ================ ================
lane setup / hold slack (ns)                     +0.712 / +0.109  +0.864 / +0.081
chip setup / hold slack (ns)                     +0.421 / +0.083  +0.486 / +0.109
chip shift setup slack (ns)                      +2.476           +3.012
lane / chip cells after synthesis                12,719 / 6,490   12,692 / 6,497
chip-level cell area (um2)                       192,945          188,010
core_clk insertion (ns)                          2.593 to 2.883   2.524 to 2.841
core_clk skew (ns)                               0.291            0.318
shift clock skew over all trees (ns)             0.914            0.383
hold buffers, flat                               1.43%            1.46%
VDD drop, chip + lane                            0.342 + 0.049%   0.343 + 0.059%
metal fill in the routed databases               no               both levels
worst setup with the fill grounded (ns)          not measured     lane +0.594,
                                                                  chip +0.414
power on the workload, chip / lane (mW)          38.8 / 7.79      39.1 / 7.85
================================================ ================ ================

The port slacks of the chip run, from ``make port-slack-chip``::

    mode   interface       setup_slack_slow_ns  hold_slack_fast_ns
    func   stream inputs   4.371                3.051
    func   stream outputs  3.754                2.440
    func   SPI inputs      51.186               1.589
    func   SPI output      0.486                52.099
    shift  scan inputs     26.619               0.390
    shift  scan outputs    16.655               4.831

Not checked
-----------

The sign-off extraction leaves out the metal fill that the DEF carries, so the
signed-off slacks hold no fill coupling. The fill timing check stands in for
it on the worst paths of each level, on the flow's extraction with the fill
grounded, and stays listed in ``signoff/pending``. Static drop is analysed at
the typical corner only, and IOVDD and IOVSS not at all.

Release bars
------------

The sign-off command was then run with ``--release`` on the same build, the
lane first. The chip's first such run failed only its record check, because
the clone still held the ``runs/signoff.csv`` of before the recorded run::

    fail cell_area_um2: 1.8801e+05, recorded as 1.9294e+05 (within 3.86e+03)
    fail wire_length_um: 1.1253e+06, recorded as 1.1542e+06 (within 2.31e+04)

With the recorded file in place it passed::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
