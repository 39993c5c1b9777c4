140 MHz implementation of both levels
=====================================

Release 2.0 runs ``core_clk`` at 7.142 ns with a setup uncertainty of 0.215
ns. Both levels were synthesized, placed, clock-tree synthesized and routed
again from the patched sources (release 1.0's locked RTL with release 1.1's
patches) as ``lane_140`` and ``chip_140``, on release 1.0's outline, pad ring,
lane bands, SRAM places and power grid. These runs were made in one working
build with six to eight threads a layout step, on 22 December 2026. The
figures of the release itself are those of run 24.

Trial placement at 7.142 ns
---------------------------

Synthesis at the new clock gave 12,734 lane cells (12,692 in release 1.0) and
placed ``lane_140`` at -0.174 ns with ideal clocks, scan flops and 5% OCV
(``make lane_140/lane-timing``). Exactly 32 endpoints failed, all of them the
read-data registers of the 512x32 SRAM (``u_arbiter.read_data``). The worst
endpoints of the trial by group, from the endpoint table of
``flow/grade140/path_groups.tcl``::

    group                       failing  worst_slack_ns
    512x32 read data            32       -0.174
    extractor and parser loop   0        +0.231
    ring counters               0        +0.314

The plan expected about -0.4 ns in the extractor and parser loop and the
ring's counters at this period. Synthesis at 7.142 ns met both at placement,
so neither needed an RTL change. No patch of
this release touches the RTL. The read path has no logic on it: the macro's
clock-to-output with derate is 6.74 ns and the capture scan flop
(``sg13g2_sdfrbpq_1``) takes 0.34 ns of setup, which leaves 6.93 ns short of
the required time whatever synthesis or placement does.

The read path
-------------

Three changes were made in the flow, judged at placement and after the tree:

* The 32 registers become ``sg13g2_sdfbbp_1``, a scan flop with 0.23 ns of
  setup at this data slew, in the scan swap (``LANE_SCAN_FAST_CELLS``). Its
  set pin shares the reset pin's tie. The registers stay in the scan chain,
  so scan coverage is unchanged. Alone this gave -0.196 ns: the placer had
  put the registers up to 100 um from the pins, and repair added a pair of
  inverters (0.13 ns) on each path.
* The registers are placed at the macro's pins before global placement
  (``flow/common/pin_registers.tcl``), in the two rows below the pin edge's
  halo, each centred on its ``A_DOUT`` pin, and their D nets are held from
  repair. Placed slack went to -0.021 ns with nothing between pin and
  register.
* The tree left the SRAM clock pin only 0.051 ns ahead of the registers, and
  the routed lane missed by -0.056 ns. The clock tree stage now measures the
  SRAM against its own read-data registers (``LANE_SRAM_LEADS``) and gives
  those registers a buffer of their own on each leaf net while the SRAM leads
  them by less than 0.12 ns; it adds tap buffers on the SRAM clock if the
  offset passes 0.2 ns. One stage gave an offset of 0.194 ns.

::

    u_arbiter.u_sram.u_macro: 0 tap buffers, 1 register delay stages, 0.194 ns ahead of its registers' mean

=====================================  =========  ========  =========  =======
lane_140, setup at slow (ns)           placed     tree      routed     final
=====================================  =========  ========  =========  =======
scan flops as synthesized              -0.174     -         -          -
with sdfbbp_1                          -0.196     -         -          -
and placed at the pins                 -0.021     -0.060    -0.056     -
and 0.194 ns of scheduled offset       -0.021     +0.036    +0.042     +0.040
=====================================  =========  ========  =========  =======

The read paths are the worst of the routed lane on the sign-off parasitics
(``make routed-groups-lane_140``)::

    setup at slow
    512x32 read data            32 endpoints  0 failing  +0.030
    extractor and parser loop   133           0          +0.324
    ring counters               9             0          +0.566
    lane ports                  1             0          +0.943
    hold at fast
    lane ports                  111           0          +0.082
    other lane logic            4619          0          +0.081

The placed netlist of ``lane_140`` was proved equal to the patched sources
(``make lane_140/lane-equivalence``, 38 s)::

    Verdict: EQUIVALENT (exit 0)

The chip's clock tree
---------------------

``chip_140`` placed at +0.731 ns with ideal clocks. Its first tree, built as
release 1.0's, gave a flat ``core_clk`` skew of 0.695 ns at slow against the
specification's 0.6 ns. The flat report showed the cause: the tree builder
takes each lane's latency from its timing view and left the lane flops about
0.2 ns ahead of the chip's registers, while the 512x32 clock pins now lead
their lanes by a further 0.19 ns::

    g_lane[0].u_lane sinks   2647   2.308   2.403   2.588
    top sinks                1348   2.537   2.655   3.004

The clock tree stage now reads the lane's insertion at slow from its clock
report (1.396 ns) and delays each lane clock pin with ``sg13g2_buf_4`` taps
until the lane's flops stand level with the chip's registers. Each lane took
two taps::

    g_lane\[0\].u_lane clock pin: 2 tap buffers, 1.444 ns, wanted 1.457 ns

====================================  ================  ================
chip_140, flat at slow                first tree        lane clock taps
====================================  ================  ================
core_clk insertion (ns)               2.308 to 3.004    2.538 to 2.997
core_clk skew, func and shift (ns)    0.695             0.459
flat setup / hold slack (ns)          -                 +0.040 / +0.090
routed setup / hold, flow (ns)        +0.309 / +0.088   +0.236 / +0.097
====================================  ================  ================

Every fixed instance of release 1.0 (pads, lanes, tables) has the same place
and orientation in ``chip_140``, and only ``u_pad_spi_miso.u_cell`` has
another master, the tri-state pad of release 1.1. The power grid (the
special nets of both final DEFs) is equal at both levels.

Sign-off
--------

``signoff run signoff/lane_140.toml`` passed 29 checks and failed only the
record check, since ``runs/signoff.csv`` had no row for ``lane_140`` before
the recorded run. Setup +0.047 ns at slow and hold +0.102 ns at fast, DRC
and LVS clean, static drop 0.072%, 69.2% utilization of the lane band.

No violation was left to burn down at either level, so no ECO stage was
needed on the routed databases.
