Run 28: release 2.1 with the input stopped after a last code
============================================================

On patches 10 to 12 a macroblock-layer code is taken only with 24 valid bits
(16 for an increment or a type), and a macroblock goes to the decider only
once the bits after its last code are in the window. With a packet ending
right after a last code, nothing was decided until the next packet. The
testbench's input stops did not show it, because the header latency
assertion counts from the cycle that consumed the last code, and that cycle
came only after the input resumed. The step now stops ``floor_p_vector`` after
byte 64 of two slices on each lane and requires the output packet of slice
bytes 32 to 63 at the ports before the input resumes.

Patch 13 takes a code that lies wholly in the valid bits, where a one among
them makes the start code tests exact, and hands a macroblock over at once
where no start code can follow that began in the consumed bits. The decider
holds a conversion candidate until the bits show the slice end. The patch
header gives the argument that the output bytes stay those of release 2.0.

::

    patches 10 to 12, signoff run signoff/chip_140b.toml --only bench
    FAIL  bench        16 of 17 items passed, 28 s
            fail run/test=streams: BENCH FAIL, after: ERROR 1793682700 ns: input stops: case floor_p_vector
            on program 0, 1423 of 1455 output bytes out when the input resumed, so a macroblock whose last
            code had arrived was not decided

    patches 10 to 13, same command
    PASS  bench        17 of 17 items passed, 30 s

``make input-stops-140b`` runs release 2.0's lane and release 2.1's on the 25
cases of ``tests/cases``, all programs of a case into one lane at one beat a
cycle, with the input stopped after random beats, each stop ending a packet.
Every case of every set gives the same output bytes on both lanes.

=====  ===================  ======  ====================================
set    stop cycles, beats   stops   output bytes
=====  ===================  ======  ====================================
1      40 to 400, 5%        4,003   equal on 25 cases
2      1 to 20, 20%         15,971  equal on 25 cases
3      5 to 3,000, 5%       3,988   equal on 25 cases
4      1 to 200, 10%        8,001   equal on 25 cases
=====  ===================  ======  ====================================

The same lane testbench in Verilator found patches 10 to 12 equal to release
2.0 on the same four sets, and patch 13 equal on a fifth set with a stop of 1
to 60 cycles after every beat (79,913 stops). Header latency on release 2.1's
lane in the four sets of the check, as the packer's assertion counts it, where
fewer than 24 bits followed the last code:

=================================================  =========  ==========
header                                             headers    at most
=================================================  =========  ==========
decided at once, from the last code                5,164      7 cycles
decided once the bits after the last code arrived  31         7 cycles
held candidate, from the bits that decide it       39         4 cycles
=================================================  =========  ==========

Placed at slow with ideal clocks (``make path-groups-lane_140b``):

==============================  ================  ================
group                           patches 10 to 12  patches 10 to 13
==============================  ================  ================
extractor and parser loop       +0.272 ns         +0.289 ns
ring counters                   +0.227 ns         +0.383 ns
lane ports                      +0.847 ns         +0.997 ns
other lane logic                +0.501 ns         +0.384 ns
512x32 read data (ideal clock)  -0.021 ns         -0.021 ns
lane TNS                        -0.668 ns         -0.668 ns
cells after synthesis           12,944            13,218
==============================  ================  ================

Release 2.0's testbench passes on the new sources at 7.142 ns (``chip_140b``
bench 17 of 17 items, ``lane_140b`` bench 15 of 15), ``make code-rate-140b``
passes all ten floor cases at one code per cycle, and the placed lane is
proven equal to the patched sources (``make lane_140b/lane-equivalence``).
Lane mutants pass (survivors 21, 94, 95 and 98, none in the new logic). Chip
mutants pass with survivors 3, 4, 93, 95, 102 and 104. Chip survivor 95 sets
the increment table's invalid flag to 0 in the short take's test, so a lane
would take the 7 valid bits ``0000 001`` of an 11-bit increment as an invalid
code and abort the slice; no step stops the input there. A first chip run, with
the stops on lane 0 alone, also left survivor 107 (no short take on lane 1),
which the stops on every lane now catch.

Open and not run
----------------

In the lane testbench, whose lane takes a beat every cycle, the header latency
assertion fails at the last macroblock of a slice, where its header waits
behind the slice's end while ``pack_behind`` is high. In the two failures
traced, more than 24 bits followed the last code. Patches 10 to 12 show it 3,
3, 1 and 0 times on the four sets, patch 13 3, 1, 1 and 4 times. It was not
investigated further. The clock tree, routing and whole sign-off of
``lane_140b`` and ``chip_140b`` were not run on patch 13, nor the other own
checks of release 2.1.

The random stops do not test the two terms of the short take that guard
against damaged streams. Copies of patch 13 without the increment's invalid
flag, or without the one among the valid bits, gave release 2.0's bytes on all
five sets as well, so the test cases hold no place where those terms change
the output. For damaged streams in which a cut code runs into a start code
prefix, the output rests on the argument in the patch header.
