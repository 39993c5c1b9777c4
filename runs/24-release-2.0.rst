Release 2.0 sign-off
====================

``make signoff``, then ``make handoff`` and ``make checks-bad``, were run once
from a clean clone of commit abf7a8f, with an empty build folder and four
threads a layout step, on 22 December 2026. The run rebuilt release 1.0 from
the RTL to GDS and signed off its lane and chip, ran the ECO of release 1.1
and signed off ``chip_eco1``, then laid release 2.0's patched copy of the
sources, built ``lane_140`` and ``chip_140`` from it to GDS at 7.142 ns and
signed both off, and ran the own checks and hand-off reports of the three
releases. It ran without ``--record``, so the record check compared every
level with the figures committed in ``runs/signoff.csv``, which for
``lane_140`` and ``chip_140`` came from the recorded runs of run 23's layouts.

::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN chip_eco1 (not signed off): 31 passed; open: electrical; not applicable: rebuilt, faults
    SIGNOFF PASS lane_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN chip_140 (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
    release 1.0: SCAN SHIFT PASS (lane, chip), RESET XCHECK PASS, RANDOM STARTS 24 of 24 seeds passed,
                 60 pads against 60 bonded pins of the pad list, fill timing passed (lane, chip),
                 hand-off reports passed: 81 figures, 0 failed
    release 1.1: SCAN SHIFT PASS, RESET XCHECK PASS (ECO netlist, patched RTL), RANDOM STARTS 24 of 24,
                 fill timing passed, PAD LOAD PASS, enable arc PASS at slow (+0.930 ns) and fast (+4.401 ns),
                 release 1.0 on the falling SPI edge timed, hand-off reports passed: 81 figures, 0 failed
    release 2.0: SCAN SHIFT PASS (lane_140, chip_140), RESET XCHECK PASS (final netlist, patched RTL),
                 RANDOM STARTS 24 of 24 seeds passed at 7.142 ns, pad list and bond plan of chip_140 equal to
                 release 1.1's, fill timing passed (lane_140, chip_140), PAD LOAD PASS,
                 enable arc PASS at slow (+0.207 ns) and fast (+4.119 ns),
                 hand-off reports passed: 130 figures, 0 failed
    24 files of release 2.0 from commit abf7a8fffe1a listed in build/handoff-140/MANIFEST.tsv

``make signoff`` took 122 minutes 24 seconds, with the CI run of the same
commit beside it for its first half hour, ``make handoff`` 8 seconds and
``make checks-bad`` 2 minutes 33 seconds, every own check and report of the
three releases failing on its bad input. The clone stayed clean: no file of
the checkout was changed by the run.

The DEFs of ``lane_140`` (placed and final) and the placed DEF of
``chip_140`` came out equal to those of run 23, line for line apart from
their header, and the clock tree stage of ``chip_140`` gave the same lane
clock taps.

The release
-----------

Release 2.0 (commit abf7a8f, the 140 MHz grade) runs ``core_clk`` at 140 MHz
(7.142 ns) with the function of release 1.1. A lane takes one code a cycle and
a code is at least one bit, so each lane is guaranteed 140 Mb/s of stream, and
a program-to-lane map that keeps each lane at most 36% of the stream over the
long term, with each lane's bursts kept within its input buffer by the host's
pacing, covers the full 400 Mb/s input (the Bronzite-TR specification, section
Release 2.0; the Bronzite-TR interface, section Lane floor and program map).
The map rule alone is not enough, because ``in_ready`` is shared and a lane
near its floor that meets a full input buffer stops the whole link. The floor
itself rests on one code per cycle, which release 2.0's parser does not reach
on the shortest macroblocks (run 25), and release 2.1 closes that. Both levels
were synthesized, placed, clock-tree synthesized and routed again as
``lane_140`` and ``chip_140``, on release 1.0's outline, pad ring, lane bands,
SRAM places and power grid. No RTL change was needed. The 512x32 read path was
closed in the flow, and the floor run is a testbench patch (``eco/grade140``).
In this run, ``make signoff`` rebuilt and signed off releases 1.0 and 1.1 as
before, then gave SIGNOFF PASS for ``lane_140`` and SIGNOFF OPEN for
``chip_140``, whose only open item is the tri-state pad's capacitance, a fault
of the sign-off command (listed in ``signoff/pending``). Every own check of
the three releases passed, and ``make handoff`` wrote the 24 views of release
2.0.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are those of run 22 and, for the path groups, of the
same layout rebuilt in this session. Slack is setup at slow and hold at fast
with 5% OCV. Path groups come from ``make routed-groups-lane``,
``routed-groups-lane_140``, ``routed-groups-eco1`` and
``routed-groups-chip_140`` (the flow's timer on each level's sign-off
parasitics), ports from ``scripts/port_slack.py`` on the sign-off timing, and
the clock figures from the hand-off reports, flat across the levels on the
sign-off extraction.

==================================================== ==================== ====================
figure                                               release 1.1          release 2.0
==================================================== ==================== ====================
``core_clk`` period, setup uncertainty (ns)          8.474, 0.255         7.142, 0.215
sign-off setup / hold, lane (ns)                     +0.864 / +0.081      +0.047 / +0.102
sign-off setup / hold, chip (ns)                     +0.337 / +0.109      +0.206 / +0.103
512x32 read path, setup / hold (ns)                  +0.932 / +0.165      +0.030 / +0.127
extractor and parser loop, setup / hold (ns)         +0.750 / +0.115      +0.324 / +0.097
ring counters, setup / hold (ns)                     +0.618 / +0.122      +0.566 / +0.157
lane ports, hold (ns)                                +0.092               +0.082
chip-level ``core_clk`` registers, setup / hold (ns) +0.716 / +0.134      +0.794 / +0.085
stream inputs, setup / hold (ns)                     +4.371 / +3.051      +2.643 / +3.048
stream outputs, setup / hold (ns)                    +3.754 / +2.440      +3.785 / +2.447
SPI inputs from the falling edge, setup (ns)         +1.186               +0.206
``spi_miso``, setup (ns)                             +0.337               +0.206
enable arc on the 90 ns bound, slow / fast (ns)      +0.930 / +4.401      +0.207 / +4.119
scan inputs / outputs, setup (ns)                    +26.619 / +16.655    +26.922 / +16.252
``core_clk`` insertion, flat at slow (ns)            2.524 to 2.841       2.666 to 3.148
``core_clk`` skew at slow, func (ns)                 0.318                0.482
shift clock skew over all trees, slow (ns)           0.383                0.515
``core_clk`` skew at fast, func (ns)                 0.165                0.212
512x32 clock pin ahead of its read registers (ns)    none scheduled       0.182 slow, 0.076 fast
cells after synthesis, lane / chip level             12,692 / 6,498       12,734 / 6,539
lane band utilization                                67.3%                67.6%
hold buffers, flat / chip level / lane               1.46% / 3.70% /      1.47% / 4.49% /
                                                     0.98%                0.81%
power on the workload, chip / lane (mW)              39.1 / 7.85          45.1 / 9.35
static drop at typical, VDD chip + lane              0.343% + 0.059%      0.406% + 0.072%
static drop at typical, VSS chip + lane              0.218% + 0.042%      0.261% + 0.059%
``bench_floor_bits_per_cycle``                       not measured         1.22
DRC and LVS                                          clean                clean
verdicts                                             lane, chip PASS;     ``lane_140`` PASS;
                                                     ``chip_eco1`` OPEN   ``chip_140`` OPEN
==================================================== ==================== ====================

The SPI inputs and ``spi_miso`` of release 2.0 share one figure, +0.206 ns:
it is the enable arc's path from ``spi_cs_n`` to ``spi_miso``, reported by
the sign-off command's output setup check. Release 1.1's hold figures of the
path groups, and its chip-level ``core_clk`` group, were timed on release
1.1's layout as rebuilt in this session, whose DEFs equal run 22's.

The read path of the 512x32 SRAM had no logic on it and still missed by
0.174 ns at placement, because the macro's clock-to-output takes 6.74 ns of
the period. Its 32 registers became ``sg13g2_sdfbbp_1``, a scan flop with
less setup that keeps them in the scan chain, they are placed at the macro's
pins before global placement, and the clock tree stage schedules the SRAM's
clock up to 0.2 ns ahead of them. At the chip the tree builder left the lane
flops about 0.2 ns ahead of the chip's registers, which with the SRAM offset
took the flat skew to 0.695 ns, so each lane clock pin is now delayed by two
buffers (run 23).

Every crossing, ``rst_n`` and ``irq`` bound of the constraints of release 2.0
is written from the ``core_clk`` period variable. The locked limit
``max_delay_ns = 90`` of ``chip_140`` exists for the ``spi_miso`` enable arc,
so the sign-off command no longer bounds the crossings to one period. ``make
max-delay-check-140`` stands in: it reads each mode's constraints of both
levels as the timer read them and fails on any ``set_max_delay`` above one
``core_clk`` period other than the enable arc, and ``make
max-delay-check-140-bad`` shows it failing on a crossing left at 8.474 ns.

Own checks of release 2.0
-------------------------

Every chain shifts through the final netlists (2,600 cycles through each
lane, 1,559 flops with 2 lockup latches in chain 3). The four-state reset
check sampled ``spi_miso`` 2,666 times with ``spi_cs_n`` high and 1,333 times
with it low, none wrong. The pad load check finds 10.000 pF outside the
tri-state pad at every corner and stands in for the open capacitance items.
The enable arc runs 6.547 ns from pin to pin at slow (2.781 ns at fast),
against 7 ns. The hand-off reports judge 130 figures and list every SRAM
clock pin with its offset from its domain's register mean. The scheduled
offset of the 512x32 clock pins over their read-data registers was added to
the reports after the release commit (``make sram-lead-140``) and was run on
this run's reports: 0.182 ns at slow and 0.076 ns at fast in every lane and
both modes, against 0.2 ns. ``make max-delay-check-140`` ran in CI on the same
commit and passed, with its bad input failing on the crossing left at
8.474 ns.

Not checked
-----------

The sign-off extraction leaves out the metal fill, as in every release, and
the fill timing check stands in (``signoff/pending``). The four-state reset
check runs its clock near 8.47 ns, since its testbench takes no period; it is
a zero-delay check. The floor case is 720 pixels wide, so the floor figure
does not show how the margin falls with longer slices. Lane mutant 15 survives
the draw at 7.142 ns and was not traced.

Release bars
------------

The sign-off command was then run with ``--release`` on the same build, each
level into a folder of its own::

    SIGNOFF PASS lane_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL chip_140 (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The release bars allow nothing open, so ``chip_140`` fails its capacitance
items there, as ``chip_eco1`` did in run 22, and passes every other check.

CI
--

The command that ``.ci/run`` calls (``make -k -j2 ci``) passed its 13 steps
on a clean clone of abf7a8f with an empty HOME in 29.5 minutes, beside this
run. ``.ci/run`` itself passed them on a clean clone of 81fe2ce (this record's
parent) in 30.8 minutes, beside the release-bar runs.
