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
