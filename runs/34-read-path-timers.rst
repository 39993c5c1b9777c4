Run 34: the 512x32 read path by both timers
===========================================

In release 2.2's release run (run 33) the flat timing across both levels
reads ``core_clk`` setup at slow -0.006 ns on 3 of the lanes' 512x32
read-data registers, ``u_arbiter.read_data[31]`` the worst, while the sign-off
command passes the same lane at +0.020 ns. The lane's own path groups, timed
by the flow's timer on sign-off's parasitics, also give -0.006 ns, so the
0.026 ns lie between the two timers. This run traces that gap on release
2.2's routed lane, then closes the read path in the lane's routing stage.
Every run used four threads.

Cause of the gap
----------------

``make read-path-timers-140b`` times the worst read path of the routed
lane's netlist on the sign-off command's slow parasitics with the lane's
constraints (``report_checks -path_delay max -format full_clock_expanded
-fields {slew cap input_pins}``), once by the flow's timer and once by
OpenROAD, each with the kit's standard-cell Liberty and with the copy in the
flow platform's folder (``$FLOW_HOME/platforms/ihp-sg13g2/lib``) that the
sign-off command's session scripts load for every level and corner. On release 2.2's lane (``READ_PATH_SPEF_140B`` and
``LANE_140B_BACKEND`` set to the release run's folders)::

    timing                          endpoint                 sram_clock  data_arrival  register_clock  pessimism  setup   slack
    flow's timer, kit library       u_arbiter.read_data[31]  1.4154      8.1506        1.3904          0.0421     0.2152  -0.0062
    flow's timer, platform library  u_arbiter.read_data[31]  1.4017      8.1366        1.4100          0.0340     0.2146  +0.0198
    OpenROAD, kit library           u_arbiter.read_data[31]  1.4157      8.1509        1.3911          0.0422     0.2149  -0.0055
    OpenROAD, platform library      u_arbiter.read_data[31]  1.4020      8.1369        1.4103          0.0340     0.2143  +0.0201

The last row is the sign-off command's own report of the path, figure for
figure. The kit's Liberty (``libs.ref/sg13g2_stdcell``, revision 0.1.4) is
the one that synthesis, layout, repair and the lane's views read; the
platform's copy is revision 0.1.3 of the same corner, in which 80 of the 84
cells differ, and whose clock buffers are faster on this path. OpenROAD was
also run by hand on the sign-off command's own database of the lane, with
the parasitics read before and again after the constraints and with
on-chip-variation analysis set explicitly, as the sign-off session does, and
without either. Each gave -0.0055 ns with the kit's Liberty and +0.0201 ns
with the platform's.
In the table below the library's parts are the difference between the two
OpenROAD rows, and the timer program's share that between the two rows with
the kit's Liberty.

.. list-table:: Settings of the two timers on the worst read path, release 2.2's lane at slow
   :header-rows: 1
   :widths: 30 25 25 20

   * - Setting
     - Flow's timer
     - Sign-off's timer
     - Share of the gap (ns)
   * - Standard-cell Liberty
     - kit, revision 0.1.4
     - platform copy, revision 0.1.3
     - 0.0256
   * - of which: launch clock at the SRAM clock pin
     - 1.4157 ns
     - 1.4020 ns
     - 0.0137
   * - of which: register clock pin (early)
     - 1.3911 ns
     - 1.4103 ns
     - 0.0192
   * - of which: pessimism removal on the common clock path
     - 0.0422 ns
     - 0.0340 ns
     - -0.0082
   * - of which: SRAM clock-to-output into the register's pin, and wire
     - 6.7352 ns
     - 6.7349 ns
     - 0.0003
   * - of which: register setup
     - 0.2149 ns
     - 0.2143 ns
     - 0.0006
   * - Timer program, same inputs
     - the flow's timer
     - OpenROAD
     - 0.0007
   * - Derates
     - 5% early and late on cells and nets, from the constraints, the SRAM's
       clock-to-output and the clock wires included
     - the same
     - 0
   * - Derates on macro cells or clock nets alone
     - none
     - none
     - 0
   * - Clock reconvergence pessimism removal
     - on
     - on
     - 0, apart from the library's share above
   * - Parasitics
     - sign-off's slow extraction (max RC), read after the constraints
     - the same file, read before and again after them
     - 0
   * - SRAM Liberty
     - kit, slow, ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - the same file
     - 0
   * - Clock input slew
     - ``sg13g2_buf_4`` driving cell of the constraints
     - the same
     - 0, apart from the library's share above
   * - Total
     - -0.0062 ns
     - +0.0201 ns
     - 0.0263

The flat timing script reads the kit's Liberty at each corner with the
constraints' derates, and its pessimism removal is on, so it is not kinder
than the constraints ask. Sign-off is the kinder timer here, because it times
the cells by an older revision of their library than the one the design was
built with. The flat timing script stays as it is.

Cause of the thin margin
------------------------

The gap only showed because the read path had little margin in release 2.2.
The tree builder clocks the SRAM from one half of the lane's tree and 11 of
its 32 read registers (``read_data[21]`` to ``[31]``, at the far end of the
macro's pin edge) from the other, so their clock paths part at the root
buffer. With 5% early and late derates on about 1.05 ns of unshared clock
path on each side, pessimism removal gives back only the 0.04 ns of the root.
The 21 registers that share ``clkbuf_4_1_0`` with the SRAM keep 0.095 to
0.149 ns by the flow's timer, and the 11 keep -0.006 to +0.046 ns, at the
same lead of 0.16 to 0.21 ns. The leaf stage's least lead of 0.14 ns cannot
see this, since it judges each leaf by its nominal lead alone, and another
stage on the far leaves (about 0.12 ns each) would raise the mean offset
above its 0.2 ns.

Fix
---

The lane's routing stage now takes ``LANE_SRAM_LEAF_BRANCH`` (SRAM, register
pattern, least slack), set for ``lane_140b`` only to the 512x32, its read
registers and the lane's setup margin of 0.05 ns. Before the least-lead rule,
each read leaf whose clock path parts from the SRAM's above the SRAM's own
leaf buffer, and whose read path keeps less than the margin on the global
routes, has its leaf driver moved onto the net that feeds the SRAM's leaf
buffer, behind one copy of that buffer. The leaves are found by query from
the SRAM's clock pin, so the rule holds for a rebuilt lane. On release 2.2's
lane (``make layout-lane_140b``, from the routing stage on)::

    u_arbiter_u_sram_u_macro_read_clock_0_11_63570: 3 registers at 0.023 ns from u_arbiter.u_sram.u_macro, moved from clknet_leaf_157_core_clk onto its branch
    u_arbiter_u_sram_u_macro_read_clock_0_11_73571: 2 registers at 0.005 ns from u_arbiter.u_sram.u_macro, moved from clknet_leaf_160_core_clk onto its branch
    u_arbiter_u_sram_u_macro_read_clock_0_11_83572: 4 registers at 0.022 ns from u_arbiter.u_sram.u_macro, moved from clknet_leaf_162_core_clk onto its branch
    u_arbiter_u_sram_u_macro_read_clock_0_11_93573: 2 registers at -0.022 ns from u_arbiter.u_sram.u_macro, moved from clknet_leaf_178_core_clk onto its branch
    u_arbiter.u_sram.u_macro: read registers 0.155 to 0.222 ns behind it, mean 0.183 ns

No leaf was then under the least lead, so the leaf stage added no stage. By
the flow's timer on the sign-off parasitics the 11 moved registers keep
+0.113 to +0.172 ns. The worst read path is now ``read_data[11]``, one of the
13 registers under ``clkbuf_5_10__f``, at +0.081 ns: the copy is one more
load on the SRAM's feed, which delays the SRAM's clock pin by about 0.015 ns
against those registers.
``make read-path-timers-140b`` on the new lane and its sign-off parasitics::

    flow's timer, kit library       u_arbiter.read_data[11]  1.4638  8.1954  1.4345  0.1295  0.2144  +0.0811
    OpenROAD, platform library      u_arbiter.read_data[11]  1.4509  8.1822  1.4534  0.1067  0.2136  +0.0913

The chip then went to GDS again from its tree stage on, against the new
lane's views (``make layout-chip_140b``), and the sign-off
command timed each (``signoff run signoff/lane_140b.toml --only timing`` and
``signoff run signoff/chip_140b.toml -D lane_views=build/lane_140b-backend
--only timing``, each with its own ``--out``). ``make reports-140b`` then ran
on those two runs. Its flat report passed, and its summary failed only on the
static drop, which a timing-only run does not hold (``FAIL ir chip: no ir
check``), while ``make sram-lead-140b`` ran on the same pin tables::

    slow_1p08V_125C  func  core_clk  setup  0.081  0.000  0
    fast_1p32V_m40C  func  core_clk  hold   0.066  0.000  0
    slow_1p08V_125C  func  g_lane[0].u_lane  32  2.800  2.625  +0.175
    SRAM LEAD PASS

.. list-table:: Release 2.2's lane and chip against the same with the read leaves moved
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.2 (run 33)
     - This run
   * - Read path at slow, flow's timer on sign-off's parasitics (``make
       routed-groups-lane_140b``)
     - -0.006 ns (``read_data[31]``)
     - +0.081 ns (``read_data[11]``)
   * - Read path at slow, sign-off's timer
     - +0.020 ns
     - +0.091 ns
   * - Pessimism removal on that path, flow's timer
     - 0.042 ns
     - 0.130 ns
   * - Gap between the timers on that path
     - 0.026 ns
     - 0.010 ns
   * - Lane groups at slow: loop, ring, other
     - +0.154, +0.276, +0.391 ns
     - +0.214, +0.300, +0.426 ns
   * - Lane hold at fast, worst (a 512x32 data input)
     - +0.079 ns
     - +0.066 ns
   * - Sign-off setup / hold, lane (timing only)
     - +0.020 / +0.096 ns
     - +0.091 / +0.082 ns
   * - Sign-off setup / hold, chip (timing only)
     - +0.333 / +0.108 ns
     - +0.329 / +0.094 ns
   * - Flat ``core_clk`` setup at slow / hold at fast (``make reports-140b``)
     - -0.006 ns on 3 endpoints / +0.079 ns
     - +0.081 / +0.066 ns
   * - 512x32 clock pin ahead of its read registers at slow, typical, fast
       (``make sram-lead-140b``, at most 0.2 ns)
     - 0.178, 0.116, 0.079 ns
     - 0.175, 0.111, 0.074 ns
   * - Flat ``core_clk`` insertion and skew at slow
     - 2.488 to 2.900 ns, 0.411 ns
     - 2.509 to 2.879 ns, 0.369 ns
   * - Lane insertion and skew at slow (lane clock report)
     - 1.306 to 1.510 ns, 0.204 ns
     - 1.330 to 1.556 ns, 0.226 ns
   * - Lane hold buffers, standard-cell area
     - 175, 294,279 um2
     - 177, 294,392 um2
   * - Flat hold-buffer share
     - 1.36%
     - 1.24%

``make lane_140b/equivalence-lane`` proves the new routed netlist of the lane
equal to its RTL. A whole sign-off run of the new lane (``signoff run
signoff/lane_140b.toml``, its own ``--out``) passed 29 checks and failed only
the lock, since the locked ``signoff/lane_140b.limits.toml`` and
``signoff/chip_140b.limits.toml`` now name releases 2.1 to 2.3 in their title
comment and the project's copies name 2.1 and 2.2::

    SIGNOFF FAIL lane_140b (not signed off): 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults
    setup_slack_ns=0.091311 hold_slack_ns=0.081621 synth_cells=13097 power_mw=9.4058

Each mode gives the same offset, since shift mode runs the same tree. The
lane's insertion rose by about 0.02 ns at every sink because the routed clock
input net came out with 115 fF against 100 fF, which the chip's tree, built
against the new views, absorbs. The moved leaves' copy adds one load to the
feed of the SRAM's leaf buffer, so the SRAM's clock pin is slightly later and
the hold at its data inputs drops by 0.013 ns at fast, with the flow's hold
margin of 0.1 ns still applied there.

Hand-off reports
----------------

``make sram-lead-140b`` read the summary of ``make reports-140b``, so a
failing flat timing stopped it, and in run 33 it was run by hand. It also
piped the script into ``tee`` without ``pipefail``, so its status was tee's:
the script run so on an empty folder prints ``FAIL no pin tables`` and exits
0. The flat report's figures and pin tables are now a target of their own,
kept whatever the verdict (``clocks.status`` holds the flat report's status,
which the summary still judges), ``sram-lead-140b`` and its bad input read
them, and the recipe sets ``pipefail``. ``make sram-lead-140b`` on an empty
pin-table folder now fails, and ``make sram-lead-140b-bad`` fails by its line
(``the SRAM leads its registers by 0.175 ns, over 0.15 ns``).

Release 2.3's lane
------------------

Release 2.3's lane (patches 16 and 17 of grade140b applied) gets a new tree
from the same clock tree stage. Its lead stage gave the 12 read leaves a
delay stage each (``sg13g2_buf_1``), which lifted their mean lead over the
0.2 ns, so it also put one tap buffer (``sg13g2_buf_1``) in front of the
SRAM's clock pin. Only 2 of the 12 leaves hang from the SRAM's branch below
``clkbuf_5_10__f_core_clk``. Of the others, 4 part from it at
``clkbuf_3_0_0_core_clk`` and 6 higher up at ``clkbuf_2_0__f_core_clk``.
Without the branch stage the read path kept -0.020 ns by the flow's timer on
sign-off's parasitics, and 0.001 ns by sign-off.

The branch stage found the SRAM's leaf buffer as the driver of the SRAM's
clock net, which on this tree is the tap. It therefore hung the moved leaves
from the tap's feed, behind two copies of the tap, each a ``sg13g2_buf_1``
driving 4 to 8 delay stages spread over 400 um of the macro's pin edge. A
Tcl probe outside the flow, on that run's global-route database with
placement parasitics, traced the clock paths (condensed)::

    u_arbiter.u_sram.u_macro/A_CLK  1.011 ns: clock_tap (buf_1, 1 load) < clkbuf_leaf_72 (buf_4) 0.908 < clkbuf_5_10__f 0.762
    3 registers of read_clock_0_12_0 1.254 ns: read_clock_0_12_0 (buf_1, 3 loads) < read_branch (buf_1, 8 loads) 1.081 < clkbuf_leaf_72 0.908

Each moved register was two weak stages below the SRAM's tree leaf where the
SRAM was one, and the copy's stage alone took 0.17 ns. The stage now
walks up past the SRAM's tap buffers (cells of ``SRAM_TAP_BUFFER`` between
the tree's leaf and the pin) and copies the tree's own leaf buffer
(``sg13g2_buf_4``) onto its feed. The moved leaves then sit one copy and one
delay stage below the feed, as the SRAM sits one leaf buffer and one tap
below it. The copies also take runs of neighbouring leaves, sorted by their
place along the pin edge, in groups of equal size. With the leaves split in
the stage's order instead, the mean lead on the global routes was 0.210 ns
and the global setup slack +0.050 ns, against 0.192 and +0.058 ns sorted.

On the global routes of release 2.3's lane (``make layout-lane_140b``, from
the routing stage on) the stage moved 10 leaves (28 registers), and the
least-lead rule then gave 9 of the 12 leaves one more stage::

    u_arbiter_u_sram_u_macro_read_clock_0_12_113604: 1 registers at -0.130 ns from u_arbiter.u_sram.u_macro, moved from clknet_leaf_60_core_clk onto its branch
    u_arbiter.u_sram.u_macro: 10 read leaves moved onto its branch
    u_arbiter.u_sram.u_macro: read registers 0.139 to 0.254 ns behind it, mean 0.192 ns

``make read-path-timers-140b`` on the lane's routed netlist and the slow
parasitics of ``signoff run signoff/lane_140b.toml --only parasitics,slack
-j 4`` (``READ_PATH_SPEF_140B`` set to that run's folder), before and after::

    flow's timer, kit library       u_arbiter.read_data[21]  1.6033  8.3428  1.5255  0.0847  0.2145  -0.0201
    OpenROAD, platform library      u_arbiter.read_data[21]  1.5875  8.3267  1.5459  0.0688  0.2137  +0.0013
    flow's timer, kit library       u_arbiter.read_data[16]  1.6571  8.3920  1.5818  0.1599  0.2200  +0.0566
    OpenROAD, platform library      u_arbiter.read_data[16]  1.6407  8.3753  1.6042  0.1283  0.2195  +0.0647

The chip then went to GDS from its tree stage on (``make
layout-chip_140b``), whose flat clock report passed::

    slow_1p08V_125C  func  core_clk  setup  0.059  0.000  0
    fast_1p32V_m40C  func  core_clk  hold   0.099  0.000  0
    flat clock report passed

Its worst flat path is now ``g_lane[1].u_lane/u_arbiter.read_data[16]``, a
register of one of the 2 leaves that the tree already hung below the SRAM's
feed, and which the least-lead rule gave one more stage. The
lead of the SRAM over its read registers was read from the flat report's pin
tables by ``scripts/sram_lead.py`` with the arguments of ``make
sram-lead-140b`` and a limit of 0.2 ns, and per register from the lane clock
report's pin tables.

.. list-table:: Release 2.3's lane and chip without and with the branch stage
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Without the stage
     - With the stage
   * - Read path at slow, flow's timer on sign-off's parasitics
     - -0.020 ns (``read_data[21]``)
     - +0.057 ns (``read_data[16]``)
   * - Read path at slow, sign-off's timer
     - +0.001 ns
     - +0.065 ns
   * - Pessimism removal on that path, flow's timer
     - 0.085 ns
     - 0.160 ns
   * - Sign-off setup / hold, lane (parasitics and slack only)
     - +0.001 / +0.034 ns
     - +0.065 / +0.036 ns
   * - Lane setup / hold, flow's timer on its own extraction
     - -0.040 / +0.063 ns
     - +0.059 / +0.082 ns
   * - Flat ``core_clk`` setup at slow / hold at fast
     - -0.040 ns on 21 endpoints / not read
     - +0.059 / +0.099 ns
   * - 512x32 clock pin ahead of its read registers' mean at slow, typical,
       fast (flat pin tables, at most 0.2 ns)
     - not read
     - 0.173, 0.111, 0.073 ns
   * - Least and most lead of one read register at slow, typical, fast
       (lane pin tables)
     - not read
     - 0.127 to 0.226, 0.081 to 0.145, 0.053 to 0.097 ns
   * - Lane insertion and skew at slow (lane clock report, at most 2.0 and
       0.4 ns)
     - 1.344 to 1.680 ns, 0.337 ns
     - 1.346 to 1.745 ns, 0.398 ns
   * - Flat ``core_clk`` insertion and skew at slow
     - 2.501 to 2.971 ns, 0.471 ns
     - 2.535 to 3.120 ns, 0.585 ns
   * - Lane hold buffers, share of the standard-cell area
     - 230, 0.88%
     - 236, 0.90%

Without the stage the lane's worst path by the flow's timer was not the read
path but ``u_records.head_read`` into ``u_front.u_parser.state_q[28]``, at
-0.040 ns, and it set the flat figure too. After the run its data arrives at
7.441 ns against 8.021 ns, with the same clock arrivals (1.460 and 1.520 ns
at slow), so it keeps +0.751 ns. The routing stage's setup repair had 12
failing endpoints to work on before (``read_data[22]`` the worst) and none
after, and its resizing differed. Which of its moves lengthened the parser path was not
traced.

The most lead of one register, 0.226 ns at slow, is on the 4 registers
``read_data[26]`` to ``[29]``. Their leaf was 0.139 ns behind the SRAM on the
global routes, under the least lead by 0.001 ns, and the stage it got also
sets the lane's latest sink (1.745 ns). The lane's skew therefore keeps only
0.002 ns under its limit. Copies of ``sg13g2_buf_2`` in place of the leaf
buffer were tried once through the lane's layout. They gave 4 added stages in
place of 9 on the global routes, and at slow a lane skew of 0.390 ns, a read
lead of 0.123 to 0.222 ns (mean 0.170 ns) and a lane setup slack of +0.056 ns
by the flow's timer. The gain of 0.008 ns of skew did not justify a cell
outside the tree's own, so the stage keeps copying the leaf buffer.

The lane's layout was then run again from the routing stage with the stage as
committed, and gave the same routed netlist and the same lane clock report,
and the chip's flat setup again read +0.059 ns.

Not checked
-----------

- The chip had the timing group of the sign-off command only. Its bench,
  gate-level simulation, equivalence, power, static drop, placement,
  routing, antennas, DRC and LVS on the new lane are left to the release
  run, and the hand-off summary was read from that timing-only run.
- The rule was tried on release 2.2's lane only. Release 2.3's lane will
  part other leaves from the SRAM; the stage stops with an error where more
  than 8 leaves must move or the feed has no room under the fanout limit.
- ``sram-lead-140`` of release 2.0 pipes into ``tee`` the same way and can
  pass where its script fails. Release 2.0 is left as it is.
- The sign-off command times every level and corner with the platform's
  copy of the cell library (revision 0.1.3), while the flow, the views and
  the flat timing read the kit's (0.1.4). Only the read path was compared
  between the two, and only at slow.
- A whole sign-off run of release 2.3's lane with the stage (``signoff run
  signoff/lane_140b.toml -j 4``, its own ``--out``) passed 29 checks, DRC,
  LVS, equivalence and gate-level simulation among them, and failed only the
  record, whose figures are release 2.2's lane (13,097 synthesized cells
  against 14,085 from patches 16 and 17). Cell area, wire length, timed
  endpoints and power are off too, and how much of each the stage adds was
  not measured against a whole run without it. The chip had its flat clock
  report only, and no sign-off run.
- The branch stage was run on the lane's tree as the flow builds it at this
  commit, with patches 16 and 17 of grade140b applied. Those patches may still
  change, and a new tree may part other leaves.
- Releases 1.0 to 2.1 set no ``LANE_SRAM_LEAF_BRANCH``, so the stage is
  skipped there. Their layouts were not rebuilt.
