Run 26: first sign-off of release 2.1's lane
============================================

``make THREADS=6 signoff-lane_140b`` built ``lane_140b`` from release 2.1's
patched sources (the RTL patches 10 to 12 of ``eco/grade140b``, before the
testbench patch 50 was applied) through synthesis, scan, clock tree, routing,
fill and GDS with release 2.0's flow settings and per-corner parasitics in
the timing views, and ran the whole sign-off.

::

    PASS lock 3 of 3 items
    PASS size 2 of 2 items
    PASS placement 3 of 3 items
    PASS grid 7 of 7 items
    PASS structure 7 of 7 items
    PASS antenna 1 of 1 items
    PASS crossings 3 of 3 items
    PASS equiv 6 of 6 items
    PASS parasitics 3 of 3 items
    PASS corners 12 of 12 items
    PASS electrical 19 of 19 items
    PASS slack 42 of 42 items
    PASS bench 15 of 15 items
    PASS macros 11 of 11 items
    PASS exceptions 3 of 3 items
    PASS clocks 10 of 10 items
    PASS constrained 19 of 19 items
    PASS sdc 22 of 22 items
    PASS design 14 of 14 items
    PASS coverage 3 of 3 items
    PASS gatesim 24 of 24 items
    PASS routing 6 of 6 items
    PASS power 3 of 3 items
    PASS ir 2 of 2 items
    PASS rtl 6 of 6 items
    PASS lvs 11 of 11 items
    PASS mutants 2 of 2 items
    PASS drc 3 of 3 items
    PASS goals 1 of 1 items
    SIGNOFF FAIL lane_140b (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    figures: bench_input_mbps=400 bench_lane_bits_per_cycle=2.857 synth_cells=12944 die_area_um2=6.2248e+05 core_area_um2=6.0862e+05 cell_area_um2=2.9267e+05 wire_length_um=8.0461e+05 power_mw=9.1057 peri

Every check passed but ``record``, which fails because ``runs/signoff.csv``
holds no row of ``lane_140b`` yet. Setup at slow is +0.052 ns and hold at
fast +0.095 ns (release 2.0: +0.047 and +0.102 ns), with 12,944 synthesized
cells and 9.11 mW.

Not run
-------

The chip level ``chip_140b`` was not signed off on this lane, and the lane
was not rebuilt with the testbench patch, so its bench, coverage and mutant
figures are those of release 2.0's testbench on the new RTL. The own checks
of release 2.1 (``checks-140b``), its reports and ``make handoff`` were not
run. The record row waits for a run with ``--record``.
