Run 31: the rate-controller path of release 2.1
===============================================

Release 2.1's ``chip_140b`` misses setup at slow by 0.052 ns on one path,
``u_rate.level[6]`` to ``u_rate.rc_emergency``, whose two long nets (539 and
578 um routed) are driven by a ``buf_1`` (``rebuffer2757``) and a ``nor2_1``
(``u_rate._2015_``). This run compares the rate controller's placement in
``chip_140`` and ``chip_140b``, runs chip_140b's flow again with each
difference from release 2.0 taken back, and compares the flow's wire values
with the sign-off extraction on the routed nets of both levels. Every figure
was made on release 2.1's build with four threads by the make target named
with it. The trials ran in copies of the build folders, and the released
layouts were not changed.

Placement
---------

The rate controller did not move. Its synthesized cells (``u_rate.*``,
1,255 in chip_140b and 1,263 in chip_140) spread over the same rows in both
releases, and the failing path runs about 800 um east and west at y = 450 to
650 um in both. Global placement repeats exactly: run again with the
release's settings, each level gives the same DEF. Taking the pad gate stage
out of chip_140b, holding its gate without the split, or placing against
release 2.0's placed lane view moves the figures by no more than the two
releases differ, and adding the pad gate stage to chip_140 does the same.
The lanes' pins are the same in both releases (their abstracts differ only in
antenna figures). The corner-scaled lane parasitics are not an input of
placement, because they reach only the routed lane's views, which the clock
tree stage and later stages read.

Figures at global placement (``make rc-placement-140b``, ``make
rc-trials-140b``, ``make rc-trials-140``). Distances are means over the
cells, in um: to the cells' centroid, to the 64x64 rate table's outline, and
to the nearest ``rc_`` pin of the three lanes. Net lengths are half-perimeter
lengths of the nets that the cells drive (for the path, the nets between its
own cells).

.. list-table::
   :header-rows: 1

   * - placement
     - box, mm2
     - centroid
     - rate table
     - rc\_ pin
     - path box, mm2
     - path nets
     - longest path net
   * - chip_140, as released
     - 0.947
     - 396
     - 260
     - 292
     - 0.162
     - 2,857
     - 1,045
   * - chip_140, with the pad gate stage
     - 0.993
     - 397
     - 256
     - 299
     - 0.156
     - 3,065
     - 928
   * - chip_140b, as released
     - 1.004
     - 414
     - 244
     - 333
     - 0.125
     - 2,653
     - 601
   * - chip_140b, no pad gate stage
     - 1.021
     - 431
     - 241
     - 363
     - 0.144
     - 3,371
     - 693
   * - chip_140b, gate not split
     - 0.955
     - 420
     - 250
     - 330
     - 0.140
     - 2,845
     - 687
   * - chip_140b, release 2.0's lane view
     - 1.005
     - 415
     - 247
     - 330
     - 0.126
     - 2,360
     - 623

Routed, the path's nets total 2,995 um in chip_140 (longest 645 um) and
2,163 um in chip_140b (longest 577 um).

Sizing of the path
------------------

What differs is the drivers of the path's long nets. In chip_140 the same
path crosses the same distance with nets of 156 and 152 fF, driven by a
``buf_4`` and a ``nor2_2``, and keeps +1.123 ns on the sign-off parasitics
(the flow's timer)::

    chip_140   0.156  0.261  0.366  4.682 ^ rebuffer2686/X (sg13g2_buf_4)
               0.152  0.984  0.817  5.803 ^ u_rate._2045_/Y (sg13g2_nor2_2)
    chip_140b  0.131  0.830  0.719  4.943 ^ rebuffer2757/X (sg13g2_buf_1)
               0.134  1.716  1.375  6.700 ^ u_rate._2015_/Y (sg13g2_nor2_1)

In chip_140b's placed database ``rebuffer2757`` is a ``buf_4``. The setup
repair of the clock tree stage, which sizes every cell for slack and area in
both releases (3,788 cells made smaller and 2,018 buffers removed in
chip_140b, 3,988 and 2,194 in chip_140; excerpt in ``tools/``), made it a
``buf_1`` and put an ``inv_1`` on ``u_rate.level[6]``. With the platform's
wire values that stage read the path at +0.412 ns with 99 and 103 fF on its
two nets, so nothing held the drivers, and no later stage restored them.

The corner-scaled lane views tipped it. The same placed database taken through
the clock tree, routing and finishing again with the lane views read from the
nominal extraction gives +1.238 ns on the path (+0.950 ns with the extraction
scaled to slow capacitance) and a worst setup of +0.323 ns, while the
release's settings repeat the release's layout exactly (``make
rc-views-trial-140b``). Sign-off's slack check on that layout, with the
release's lane views, gives setup +0.315 ns, hold +0.091 ns and +0.848 ns at
``u_rate.rc_emergency`` (``make rc-views-signoff-140b``). Without the pad gate
stage the path ends at +0.483 ns, but a lane input falls to -0.134 ns on the
global routes, below the route stage's floor, and the worst setup with slow
capacitance is -0.315 ns (``make rc-full-trial-140b``, the floor lowered for
that trial). Which long net is left on a weak driver thus moves with any
change to the layout. The cause is the estimate that the repair works from,
and not a flow setting or the placement.

Wire values
-----------

Sign-off extracts with the same rules as the flow's extraction, sets Via1 to
Via4 at 20 ohm a cut, and scales capacitance by 1.12 at slow and 0.88 at fast,
resistance not. The flow's extraction gives the same wire resistance (0.44
ohm/um on every layer) but 1.96 ohm a cut and nominal capacitance. The
platform's values, which the placement estimate takes from Metal3 and the
global-route estimate by layer, put Metal5 at 0.086 fF/um, half of sign-off's
slow 0.158 to 0.169 fF/um, and vias at 2 ohm.

Per um of routed length on the routed nets of chip_140b, against sign-off at
slow (``make rc-correlation-140b``; the table also lists typical and fast,
lane_140b and both estimates with the project's values). Capacitance counts
couplings, resistance is the sum of a net's resistors.

.. list-table::
   :header-rows: 1

   * - nets (chip_140b)
     - sign-off fF/um
     - sign-off ohm/um
     - flow extraction
     - placement estimate
     - global routes
     - project, placement
     - project, global routes
   * - signal, 10,020 nets
     - 0.1928
     - 1.994
     - 0.928
     - 0.900
     - 0.922
     - 1.055
     - 0.975
   * - signal over 300 um, 1,238 nets
     - 0.1999
     - 1.205
     - 0.910
     - 0.853
     - 0.907
     - 1.000
     - 0.979
   * - clock, 593 nets
     - 0.1299
     - 2.641
     - 1.015
     - 1.060
     - 1.174
     - 1.258
     - 1.307
   * - net2757 (rebuffer2757/X)
     - 0.2328
     - 1.112
     - 0.922
     - 0.757
     - 0.483
     - 0.888
     - 0.803
   * - u_rate.\_0987\_ (u_rate.\_2015\_/Y)
     - 0.2273
     - 1.274
     - 0.917
     - 0.763
     - 0.486
     - 0.895
     - 0.811

The last five columns are capacitance ratios to sign-off's slow. Resistance
ratios of the flow's extraction are 0.30 on all signal nets and 0.41 to 0.45
on the path's nets, because of the vias.

By layer, fitted over the 5,969 signal nets of 20 um or more, each weighted
by its length:

======  =====  ==============  ============  ========  =========  ===========
layer   share  sign-off, slow  flow extract  platform  project    sign-off,
               fF/um           fF/um         fF/um     fF/um      lane fF/um
======  =====  ==============  ============  ========  =========  ===========
Metal2  0.245  0.1861          0.1707        0.1691    0.1589     0.1531
Metal3  0.285  0.1944          0.1877        0.1828    0.1660     0.1753
Metal4  0.321  0.2091          0.1857        0.1665    0.1786     0.1454
Metal5  0.149  0.1685          0.1587        0.0857    0.1439     0.1499
via     cut    20.05 ohm       1.96 ohm      2 ohm     20 ohm     20.05 ohm
======  =====  ==============  ============  ========  =========  ===========

Over the nets above 300 um alone sign-off reads Metal3 at 0.234 and Metal5 at
0.158 fF/um. The lane's nets read 10 to 30% less per um than the chip's at
sign-off, and the cause was not traced.

The project's values are in ``flow/common/layer_rc.tcl``, written by ``make
rc-layer-values``. Its layers and vias are sign-off's slow fit, with the
layers' capacitance divided by 1.171, by which the global routes of the
long nets load them more than their detailed routes, and its wire values
(0.214 fF/um and 1.04 ohm/um for signal wires) are sign-off's load of the
long nets over their length in the placement estimate, which is 6.8% short of
the routed length. A session with a fast corner gives it sign-off's fast
capacitance. The flow's ``set_wire_rc -layer`` lines must go where the file is
sourced, or Metal3's layer values replace the wire values.

Effect on chip_140b
-------------------

The failing path and the worst setup of release 2.1's chip_140b databases with
the platform's and the project's values, in the flow's timer at slow
(``make rc-timing-140b``). The placed database has ideal clocks. The global
routes were made again in the checking session, which reads the worst setup
at +0.125 ns where the route stage reported +0.274 ns over both corners.

==================================  =========  =========  =========  =========
database                            worst,     path,      worst,     path,
                                    platform   platform   project    project
==================================  =========  =========  =========  =========
placed (3_place)                    +0.091     +1.437     -0.098     +1.187
clock tree stage (4_1_cts)          +0.077     +0.412     -0.318     -0.111
global routes (5_1_global)          +0.125     +0.459     -0.104     +0.198
==================================  =========  =========  =========  =========

With the project's values the clock tree stage sees the path failing, where
the release's repair made its drivers smaller. The same run on chip_140's
clock tree stage reads the path at +1.465 and +1.103 ns.

The same placed database was taken through the clock tree, routing and
finishing again in a copy, with the project's values sourced after the
platform's in every stage and the stages' ``set_wire_rc -layer`` lines left
out (``make rc-values-trial-140b``, the route stage's floor lowered to
-0.5 ns). The flow's own extraction then takes the vias at 20 ohm, as sign-off
does. Sign-off's slack check on that layout passes every item but the pending
row, under which nothing fails any more (``make rc-values-signoff-140b``):

=====================================  ===========  ================  ===========
chip_140b at slow, ns                  release 2.1  project's values  lane views
                                                                      nominal
=====================================  ===========  ================  ===========
flow's timer, path                     +0.151       +0.981            +1.238
flow's timer, path, capacitance x1.12  -0.256       +0.684            +0.950
sign-off setup                         -0.052       +0.265            +0.315
sign-off, ``u_rate.rc_emergency``      -0.052       +0.826            +0.848
sign-off hold (fast)                   +0.107       +0.107            +0.091
=====================================  ===========  ================  ===========


The flow's post-route timing on nominal extraction made the +0.151 ns. On the
final layout the flow's timer reads:

=========================================================  ==========
parasitics                                                 path, ns
=========================================================  ==========
the flow's extraction, nominal                             +0.151
the flow's extraction, capacitance scaled by 1.12          -0.256
sign-off's extraction at slow                              -0.147
sign-off's own timer on sign-off's extraction              -0.052
=========================================================  ==========

The 12% of capacitance alone moves the path by 0.407 ns, since its two weak
drivers see 130 fF each. Scaled, the flow's extraction reads the path 0.109 ns
worse than sign-off's extraction (about 3% more capacitance on the two nets
and an earlier capture clock). The -0.147 ns is the figure of ``make
reports-140b``. The flow's timer and sign-off's differ by 0.095 ns on the same
parasitics, spread over the stages of the path.

Fix in release 2.2
------------------

Release 2.2 gives the chip_140b flow the project's wire values from
placement to global routing, with the stages' wire layers left empty
(``CHIP_WIRE_LAYERS``) so that the file's wire values stand, and adds an ECO
stage on the routed database (``5_3_eco``, ``flow/chip/route_eco.tcl``).
The lane keeps the platform's values: its sign-off reads its nets 10 to 30%
below the chip's per um, and the chip's fit would put its placement estimate
37% above sign-off on its long nets. Releases 1.0 and 2.0 keep the platform's
values.

The ECO stage extracts the routed chip as sign-off does (its rules file, vias
at 20 ohm, capacitance scaled by 1.12 at slow and 0.88 at fast) and times both
modes at both corners. On each path under 0.05 ns of setup it sizes up, one
drive step a round, every driver of a net over 150 um, holds every other cell
in place while the resized cells are legalized, routes only their nets
again, and writes each change with the slack before and after into
``5_3_eco.rpt``. On release 2.1's routed chip (``5_2_route.odb`` of commit
173984e, run in a copy) it sized 12 drivers in one round and routed 27 nets
again, one cell moving in legalization::

    before: setup -0.194 ns (3 endpoints below 0.050 ns), hold 0.084 ns
    after routing: setup 0.260 ns (0 endpoints below 0.050 ns), hold 0.084 ns
    u_rate.level[6]   sdfrbpq_1 -> sdfrbpq_2   368 um
    rebuffer6888      inv_1 -> inv_2           309 um
    rebuffer2757      buf_1 -> buf_2           539 um
    u_rate._2015_     nor2_1 -> nor2_2         578 um

Its timer read that layout 0.142 ns below sign-off's -0.052 ns. With the
project's wire values the stage finds no path under its target and changes
nothing (a pass with no change, listed in its report).

Fence
~~~~~

The rate controller was first held in a region found from the rate table's
outline and the lanes' ``rc_`` pins: the rows of the band between the table
and the lowest lane, from the core's east edge over a given width, and the
column east of the lanes up from that band over a given height. Each shape
was taken from release 2.1's pad gate stage through global placement, and
the ones that placed without a miss through global routing, in copies of the
build. Distances are the controller's mean distance from its centroid.

========================  =======  ========  ============  ===================
band width / column (um)  placed   distance  path, placed  global route
                          setup    (um)      (ns)
========================  =======  ========  ============  ===================
none (release 2.1)        +0.091   517       +1.437        no overflow
whole band / to top pin   -2.293   436       +2.429        not run
400 / 500                 +0.091   280       +2.414        32 edges overflow
800 / 500                 -0.921   378       +1.399        not run
300 / 800                 +0.330   332       +2.388        not run
250 / 350                 +0.147   211       +2.854        6 edges overflow
800 / 350                 -1.204   -         -             router gave up
500 / 350                 +0.213   -         -             setup -1.071 ns
800 / 200                 +0.377   -         -             router gave up
250 / 500                 +0.302   -         -             15 edges overflow
250 / 700                 -0.049   -         -             84 edges overflow
150 / 500                 +0.536   -         -             15 edges overflow
========================  =======  ========  ============  ===================

Every fence shortened the path, and every one that did overflowed the band at
its west edge or at the table's pin row. The table's 64-bit word runs along
its whole 784 um top edge (data, mask and test pins at about 12 um a bit)
under a band of 56 um, so a controller held east of the table's middle draws
about 130 pin nets through the band to the fence, and a fence over the whole
band packs the controller into it. The path's spread follows the word's bit
order (fullness in bits 0 to 23, budget and size above them), so it is not a
placement fault, and release 2.2 sets no fence.

Sign-off of the release 2.2 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/chip_140b.toml --record`` on the layout that the
release 2.2 flow makes from release 2.1's lane and sources::

    SIGNOFF OPEN chip_140b (not signed off): 29 passed; open: electrical
    setup_slack_ns=0.31501 hold_slack_ns=0.070779 cell_area_um2=1.9663e+05 power_mw=45.208

The only open item is the tri-state pad's capacitance, a fault of the
command. Placed setup is +0.132 ns (release 2.1 +0.091 ns), the global routes
+0.180 ns, and the flow's nominal extraction after routing +0.309 ns.

A first layout with the project's layer and via values but the stages' wire
layers left at Metal3 and Metal4, whose wire values then come below the
platform's, also signed off every item but the pad's capacitance, with setup
+0.305 ns and hold +0.112 ns. The release takes the layout with the fitted
wire values, which the correlation supports.

Not checked
-----------

- Of sign-off only the slack check ran on the two trial layouts above, and
  no other trial was taken to sign-off. The other trial figures are the flow's
  timer on the flow's own extraction, nominal and scaled.
- The trials above ran in copies of the build; release 2.2's flow runs the
  project's values from global placement on.
- The wire values are the chip's. With them the placement estimate reads the
  lane's long nets 37% above sign-off (global routes 2% below).
- The project's values read the chip's clock nets 26 to 31% above sign-off,
  whose clock wires carry 0.130 fF/um against 0.193 for signal wires.
- The difference of 0.095 ns between the two timers was not traced.
