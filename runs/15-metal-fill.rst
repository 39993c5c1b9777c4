Metal fill in the routed databases
==================================

Until this run the metal fill was added to the chip's GDS alone, after the
routed DEF that sign-off extracts, so no signed-off slack contained its
coupling. The lanes got their metal fill from the chip, over their outlines.

Fix
---

Each level's finishing stage now writes the routed DEF, runs the tiled fill
generator on it (the rules of the former chip fill, squares first and pieces
of what is left), and loads the rectangles into the database as fill shapes
before the final database, DEF and parasitics are written. The DEF carries
them in its FILLS section, and both GDS streams take them from there onto each
layer's fill datatype.

- The lane fills Metal1 to TopMetal1 inside its own outline (99,589 shapes).
  TopMetal2 stays free, because the chip's grid crosses the lanes on it.
- The chip fills Metal1 to TopMetal1 outside the lanes and TopMetal2 over the
  lanes too (435,283 shapes), from 48 um inside the die edge, clear of the
  seal ring (see Decks below).
- Every macro keeps fill off the layers that its abstract obstructs, so no
  fill lies in the obstruction of an SRAM or a lane.
- Fill keeps its layer's spacing from the edge of its area, so fill on the
  two sides of a lane's edge, and the chip's wires at the lane's pins, stay
  clear of each other.
- Device fill (Activ over GatPoly, 26,032 squares) stays in the chip's GDS
  alone, because the database holds no device layers.

The layout tool's own extraction reads the fill, so the finishing stage's
parasitics, the lane's timing views and the flat clock report now carry its
coupling. On the lane it raised the summed net capacitance by 6.3%.

Sign-off's extraction
---------------------

The sign-off timing checks (``--only slack``) were run on the lane and on the
chip, each once with the final DEF and once with the same layout written
without its fill. At both levels the parasitics files of all three corners
were equal but for their date line, and every slack figure was the same, for
example at the lane::

    figures: ... setup_slack_ns=0.71171 hold_slack_ns=0.10852          (with fill and without)
    [INFO RCX-0045] Extract 15923 nets, 106552 rsegs, 106552 caps, 154759 ccs

The sign-off command therefore leaves out the fill that the DEF carries. This
is listed in ``signoff/pending`` as ``fill_coupling``, with a reason that
starts with ``tool:``.

Own check
---------

``make fill-timing-lane`` and ``make fill-timing-chip``
(``scripts/fill_timing.py``) extract each level's final DEF twice with the
flow's rules, once without fill and once with every fill shape made metal of
the ground net, and time the worst setup endpoints at slow and the worst hold
endpoints at fast again, in both modes. A check fails when a re-timed slack is
negative. Grounded fill counts more coupling than the floating fill that is
built (10.9% more net capacitance on the lane, against 6.3% floating), so the
losses are an upper bound. ``make fill-timing-lane-bad`` shows the check
refusing the routed lane's DEF, which has no fill, and a slack floor of 5 ns.

================ ====== ========== ============= =============== ===================
level            mode   check      without fill  fill grounded   largest loss over
                                   (ns)          (ns)            the 10 worst (ns)
================ ====== ========== ============= =============== ===================
lane             func   setup slow +0.668        +0.644          -0.034
lane             func   hold fast  +0.082        +0.086          +0.004
lane             shift  setup slow +17.495       +17.456         -0.091
chip             func   setup slow +0.421        +0.363          -0.210
chip             func   hold fast  +0.067        +0.082          +0.004
chip             shift  setup slow +3.043        +2.955          -0.314
================ ====== ========== ============= =============== ===================

The chip's largest losses among its worst endpoints are at
``u_rate.rc_emergency`` and ``scan_out[3]``. Hold slack rose on the worst hold
paths, whose data paths slowed more than their capture clocks.

Before and after
----------------

"Before" is the rebuild of the previous commit with ``make signoff``, whose
whole sign-off runs passed at both levels. "After" is the same layout with
the fill in the databases. The lane's views changed with the fill in its
parasitics, so the chip's back end was built again from the clock tree on.
Level figures are the sign-off command's, which leave out the fill; flat
figures are from the chip's clock report, with each level's parasitics from
the layout tool and so with the fill floating.

================================================ ============ ============
figure                                           before       after
================================================ ============ ============
lane setup slack, slow (sign-off)                +0.712       +0.712
lane hold slack, fast (sign-off)                 +0.109       +0.109
chip setup slack, slow (sign-off)                +0.421       +0.327
chip hold slack, fast (sign-off)                 +0.083       +0.076
flat core_clk setup, slow                        +0.668       +0.654
flat core_clk hold, fast                         +0.069       +0.076
flat if_clk setup, slow                          +2.918       +3.121
flat spi_sck setup, slow                         +0.430       +0.401
flat if_clk and spi_sck hold, fast               +0.119,      +0.131,
                                                 +0.112       +0.112
core_clk insertion, slow, flat (ns)              2.380-2.720  2.327-2.658
core_clk skew, slow, flat (ns)                   0.340        0.330
lane fill shapes in the database                 0            99,589
chip fill shapes in the database                 0            435,283
================================================ ============ ============

The chip's worst setup path is now the reset into lane 0 (``core_released``
to the lane's ``rst_n``). Its slack fell from +0.619 to +0.327 ns: the lane's
view asks 0.054 ns more for ``rst_n`` with the fill in its parasitics, and
the rebuilt tree reaches the lane's clock pin 0.123 ns earlier while the data
arrives 0.108 ns later. The ``spi_miso`` output, the worst path before, has
+0.410 ns.

Decks
-----

The decks ran on the filled GDS of both levels (``--only drc,lvs``). The
lane's passed with no marker (862 rules, no density rules at this level) and
LVS compared 41,060 instances and 15,925 nets. The chip's first DRC run
failed with 26 markers at the four die corners::

    fail rule/TM1Fil.c: 8 of '5.23. TM1Fil.c : Min. TopMetal1:filler space to TopMetal1 is 3.0 um' at (44.90, 47.90) ...
    fail rule/M3Fil.c: 8 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um' at (49.65, 2243.40) ...

and 8 of TM2Fil.c and 2 of M2Fil.c. The chip's fill then started 40 um in
from the die edge, but the seal ring's inner edge steps in from 36.4 to
44.8 um at the corners. With the fill from 48 um the second run passed with
no marker (863 rules with density), and LVS passed (40,808 instances, 11,467
nets, the lane taken as clean from its own run on the same GDS). No 800 um
window was under 25% on Metal1 to Metal5. Global densities of the chip:

========== ============ ============ ============
layer      before       after        limits (%)
========== ============ ============ ============
Activ      39.13%       39.13%       35 to 55
GatPoly    19.38%       19.39%       15 and over
Metal1     42.43%       41.36%       35 to 60
Metal2     43.95%       43.14%       35 to 60
Metal3     51.63%       50.32%       35 to 60
Metal4     53.35%       52.15%       35 to 60
Metal5     54.38%       53.62%       35 to 60
TopMetal1  48.38%       47.74%       25 to 70
TopMetal2  44.71%       44.04%       25 to 70
========== ============ ============ ============

"Before" is the GDS-only fill of the previous commit's rebuild.

The sign-off routing check, which traces fill with the wires, found no short,
open or rule violation at either level (``--only routing``).

Not covered
-----------

The whole sign-off runs of both levels were not repeated on this layout, and
neither were the equivalence check of the routed lane and the power and IR
checks. The lane's final netlist is unchanged by the fill, and the scan shift
simulation of the rebuilt chip passed on all four chains. The own
check uses one rule set at both corners, as the flow does, where sign-off
scales its extraction by corner, so its figures are compared with each other
and not with sign-off's. Floating fill is modelled only by the layout tool's
extraction, and the check bounds its effect with grounded fill.
