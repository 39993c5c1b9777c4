Reset from a random start and header latency at the output FIFO
================================================================

Random start of the chip
------------------------

Whole-chip RTL runs in the simulator from a random start of every register
and memory of ``bronzite_chip`` (workload run, seeds 1 to 60) failed in 6 of
60 runs (seeds 2, 5, 26, 39, 44 and 53). In each, assertions of the lanes'
front fired at the first ``core_clk`` edge, 5.537 ns, while ``rst_n`` was
already low, for example "front output word queue overflow" and "front output
mark behind unwritten words". Seed 23, named when run 12 left this open, passed
all 12 bench runs at the start of this work.

The value dump of seed 5 shows the cause. ``u_reset.u_core_sync.synced``
starts at 0, so ``core_hard_rst_n`` is low from time zero and never has a
falling edge, and ``u_reset.core_released``, which that reset clears, keeps a
random 1 until the first clock edge. Until then ``core_rst_n`` and the lanes'
``rst_n`` read high, the lanes' re-timed resets keep their own random start,
and the assertions, which wait only for those two resets, judge random state.
When ``rst_n`` falls at 1 ns only the first synchroniser stage changes.

Silicon cannot see this. Every register with a reset value in the chip and
the lane is cleared asynchronously, and the kit's flops clear on the level of
that pin, so ``core_released`` is 0 while ``core_hard_rst_n`` is low. No
register clears only on a clock edge: the registers without a reset are
storage whose valid flags are reset. The change is therefore the smallest one
that gives the simulation the same reset. ``core_released`` is ANDed with
``core_hard_rst_n`` in front of the test bypass multiplexer, with its reason
beside it, which is the same function in silicon. No assertion was changed.
The ``if_clk`` side has the same start-up gap but showed no failure in any run,
so it was left as it is.

Header latency at the output FIFO
---------------------------------

The packer's assertion counted a header as entering the output FIFO when the
packer took it into its bit assembly. It now counts to the first output FIFO
row write that carries bits of the header, still leaving out the cycles in
which the FIFO is full. Measured there, every bench run with macroblocks
failed, because the packer wrote a row only when 32 bits had gathered or a
unit ended. A short header then waited for the tail words behind it, which
come from the 512x32 through the ring, or for the next macroblock.

The packer now writes the row that holds a new header in the cycle after it
takes the header, and writes the same row again in place as it fills. The
output FIFO counts a row, and lets it be read, only when it is full or ends a
unit (new input ``fifo_partial``), so the bytes and packets at ``lout_`` are
the same as before. A header taken behind a full word enters with the row
after it.

A slice's last macroblock was handed to the decider only when the bits after
its last code held a one or 23 valid bits. Where a packet ended inside the next
start code, only 21 or 22 zeros were valid and the handover waited for the
next packet. Case ``start_tail`` does this, and its worst header came 25
cycles after its last code, measured at the bit assembly. Since no increment
code begins with more than seven zeros, the parser now hands over as soon as
eight valid zeros follow the last code, and at least 21 always do.

Results
-------

Header latency is the largest count of cycles from the last code to the
header's first row write, over every header of the run, without full-FIFO
cycles. The counter stops at 32. Lane figures are from ``make ci-lane``, the
placed slack at the slow corner with ideal clocks.

============================================= ================= ==============
figure                                        before            after
============================================= ================= ==============
random start, workload, seeds 1 to 60         6 of 60 fail      60 of 60 pass
random start, all 12 runs, seeds 1 to 20      24 of 240 fail    240 of 240
                                              at reset
header latency at the bit assembly            25 (4 late,       -
                                              start_tail)
header latency at the row write, all runs     32 (232 of 3,442  7 (none late)
                                              late)
case ``burst``, at the row write              10                6
case ``start_tail``, at the row write         32 (19 late)      7
lane cells after synthesis                    12,719            12,692
lane registers                                2,595             2,600
lane placed setup WNS, func                   +0.771 ns         +0.959 ns
lane placed area                              399,191 um2       397,787 um2
chip-level cells after synthesis              6,490             6,497
============================================= ================= ==============

In the random starts before the change, all 12 runs of seeds 2 and 5 failed
at the first edge, and every ``streams`` run also failed on the header rule in
case ``start_tail``. "Before" of the row write is the RTL after the
measurement moved, without the early row writes and with the old handover.
The lane and chip figures before are those of a build of the last commit
before this work (7002e2b). The placed area includes the two SRAMs. The
placed hold WNS before the clock tree is -0.556 ns in both, at the SRAM
inputs, as in earlier runs.

The sign-off command's function checks on the final RTL, with the
testbench's latest cases (``reopen`` among them) merged in, gave for the
lane::

    PASS  bench        15 of 15 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 608 s

and for the chip::

    PASS  coverage     3 of 3 items passed, 153 s
    PASS  bench        17 of 17 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 808 s

The lane's mutant survivors are 21, 94, 99 and 112 (pattern table entry,
parser ``code_d`` and ``backward_d``, ring ``write_urgent``), and 112 is new
with this RTL. The chip's are 3, 4, 8, 90, 94, 102 and 105. Before those cases
were merged the same RTL left 15 and 108 at the lane and 5 at the chip as
well. ``make bench-random-starts`` (one run a seed, 24 seeds) gives::

    RANDOM STARTS 24 of 24 seeds passed

``make ci-lane`` (equivalence of the placed lane with the RTL included),
``make ci-lane-early``, ``make ci-chip-early``, ``make ci-floorplan``,
``make rtl-check`` and ``make xcheck-chip`` pass. ``make header-latency-bad``
runs the workload on a packer without its early row writes: the assertion
fails in 4,082 cycles while every byte still compares.

Routed levels
-------------

Both levels were then taken to their final layouts in the build folder
(``make finish-chip``, which builds the lane's back end first, and
``make views-lane``), and some checks of the sign-off command were run on
them. The chip's crossing check first failed::

    FAIL  crossings    11 of 12 items passed, 5 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: u_reset.u_core_sync.synced (core_clk) to u_ingress.u_fifo.u_wr_reset.synced (if_clk).

because the synchronised ``rst_n`` now reaches the FIFOs' ``if_clk`` reset
synchronisers through ``core_rst_n``. It is listed with the release flags in
``signoff/chip.toml``, and the check passes 12 of 12. The lane's run of
size, equiv, rtl, slack and gatesim passed with::

    PASS  gatesim      24 of 24 items passed, 391 s
    figures: synth_cells=12692 period_ns=8.474 setup_slack_ns=0.86391 hold_slack_ns=0.081329

against +0.712 ns and +0.109 ns in ``signoff.csv``, so the record check of
the next whole lane run will fail until the run is recorded again.
The chip's run of size, equiv, rtl, slack and gatesim, with the routed lane's
views, passed with::

    PASS  gatesim      24 of 24 items passed, 114 s
    figures: synth_cells=6497 period_ns=8.474 setup_slack_ns=0.44639 hold_slack_ns=0.10035

(+0.421 ns and +0.083 ns in run 14, timed through the lane's Liberty view, not
flat).

Not checked
-----------

No whole sign-off run was made from this RTL, so DRC, LVS, IR drop, power,
the levels check and the record check are still to come with the release
layout. The random starts ran in the simulator one run at a time, not in the
sign-off command's bench. In the ``streams`` run, which holds case ``burst``,
input words held lane 0's 512x32 for at most 2 cycles in a row, and a packer
read waited at most 2 cycles. Input arrives at no more than one beat per
``if_clk`` cycle, so no stream reaches a longer burst.
