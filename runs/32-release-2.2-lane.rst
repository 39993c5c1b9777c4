Run 32: the lane of release 2.2
===============================

Release 2.2 traced the header latency miss of run 28, added the tests that
release 2.1 left open, and found and fixed a fault of patch 10 that only input
stops show. The lane's RTL changes by one patch (15), and both levels were
laid out again from it with four threads.

Header latency
--------------

``make latency-trace-140b`` runs every test case into one lane with the
packer's assertion on: one beat a cycle, the link's rate for one lane from a
store of 9 beats (0.357 beats a cycle at 140 MHz, 0.424 at 118 MHz), a full
store released as the parser's hold ends, the output held 2,000 cycles and
then drained at one byte a cycle, and the four input-stop sets of run 28 at
both rates. Its bench counts each header's latency itself and agrees with the
packer's count at every header. On patches 10 to 13::

    release 1.0 and 2.0   every set, worst 10 counted cycles, none over 10
    release 2.1 full      worst 13 cycles (streams), 1 over 10
    release 2.1 link      worst 12 cycles (streams), 1 over 10, also at 0.424
    release 2.1 stops_4   worst 15 cycles (start_tail)

The cause is the lane, not the input rate: the parser's hold reads the
backlog through a register, and the backlog takes in a macroblock's words only
after the record store takes its record, so the hold sees a decided
macroblock 5 cycles after its last code. Release 2.1's parser reaches the next
4-code macroblock's last code 4 cycles after it. The cycle table is in the
Bronzite-TR specification, section Release 2.2: header latency at the lane's
input rate. No input limit can cover it, since the chip's worst burst fails
where one beat a cycle fails.

The lane change that the trace called for was reviewed before it was written
(findings 43 to 49 of the design review). The review showed the early count
without an exit for a macroblock dropped after its last code, too small as one
register and for long headers, and the input deferral either ineffective or
starving the extractor. Release 2.2 does not make that change. The own check
now fails where a header is late, and the miss is listed in
``signoff/pending`` with its figure and cause.

Input stops
-----------

A fifth input-stop set stops the input around every start code prefix and
inside every split increment (13,696 stops). Against release 2.0's lane it
changed the output of ``streams`` (one stop of 397 cycles or more after a
picture coding extension) and, with the stops of set 1 moved by the new cases,
of ``errors``. Both come from patch 10's front output queue: four input words
after a packet end took the 512x32 while a converted macroblock's marked tail
word was still queued, the queue took that old mark for the held one and
reported itself settled, and the drop went to the ring ahead of the word.
Patch 15 records the slot of the newest marked word and holds back only that
word. The Bronzite-TR specification, section Release 2.2: output with the
input stopped, gives the cycles.

========================================  ==================  ==================
check                                     patches 10 to 13    with patch 15
========================================  ==================  ==================
``make input-stops-140b``, set 1          fails (errors)      pass, 4,236 stops
``make input-stops-140b``, sets 2 to 4    pass                pass
``make input-stops-140b``, set 5          fails (streams)     pass, 13,696 stops
``make code-rate-140b``                   1.000               1.000
chip bench / lane bench                   17 / 15 items pass  17 / 15 items pass
========================================  ==================  ==================

Tests
-----

Testbench patch 51 ends ``streams`` with the new case ``split_increment`` on
every lane and stops the input after the first seven bits of an 11-bit
increment. It catches chip mutant 95 (``signoff run signoff/chip_140b.toml
--only lock,design,bench,mutants``: 28 of 30 caught, 17 of 20 in control
logic, survivors 3, 4, 93, 102 and 104; ``lane_140b`` 29 of 30 and 17 of 20,
survivors 21, 94, 95 and 98, on patches 10 to 13). The damaged cases
``cut_increment`` and ``cut_residual`` cut a code by a start code prefix at
each guard term of patch 13, and ``make input-stops-140b-terms`` shows each
term changing the output when it is edited out of a copy. The testbench
reference, section Release 2.2, gives the traces of the open survivors.

``make record-backlog-140b`` holds the output 1,200 cycles in five target
slices of ``floor_p_vector``: 2 records are left in the 256x32 at each release
and drain in 24 cycles. Its bad input, the series with patch 11 reversed,
builds and passes the floor run but passes the check too, since ``pack_behind``
keeps every macroblock record out of the 256x32 in both series. That bad input
is listed as a miss.

Layout
------

The trial placement of ``lane_140b`` on patches 10 to 13 and 15 gave the same
figures as release 2.1's (``make path-groups-lane_140b``, ideal clocks): worst
setup -0.022 ns and TNS -0.668 ns, all on the 512x32 read data that the tree
stage's offset closes, the extractor and parser loop +0.263 ns and the ring
counters +0.298 ns. Both levels then went to GDS in 128 s (``make
layout-chip_140b``). The ECO stage found no path under its target on the chip
(setup +0.307 ns and hold +0.091 ns on sign-off's extraction).

Sign-off on this build (``signoff run signoff/lane_140b.toml --record``)::

    SIGNOFF PASS lane_140b: 29 passed
    setup_slack_ns=0.020107 hold_slack_ns=0.095722 synth_cells=13097 power_mw=9.3989

The lane keeps 0.020 ns of setup at slow on the 512x32 read data
(``u_arbiter.read_data[31]``), against release 2.1's +0.076 ns,
and its cell count fell from 13,218 to 13,097 after synthesis.

The chip on the new lane's views (``signoff run signoff/chip_140b.toml
--record``)::

    SIGNOFF OPEN chip_140b (not signed off): 29 passed; open: electrical
    setup_slack_ns=0.33256 hold_slack_ns=0.10772 synth_cells=6507 power_mw=45.119

Its one open item is the tri-state pad's capacitance, a fault of the command.

Not checked: the mutants and coverage of patch 15 ran only in the release run
(run 33), and the lane change of findings 43 to 49 was not written.
