Mutant survivors, header timing cases and random starts
=========================================================

The sign-off command's mutants check passed at both levels on the RTL of
commit 7002e2b, but left survivors in both draws: at the lane 2 of 30 and 4 of
20 in control logic, at the chip 4 of 30 and 4 of 20. Both runs took the
testbench as it stood then, on four cores (``signoff run ... -j 4 --only
mutants``; the lane in 6 minutes, the chip in 8). On the final RTL of commit
1b74c3a the command set the lane's mutant 95 aside by its own rule (reads that
no output uses) and drew mutant 112 in its place.

Survivors caught
----------------

Four survivors could be reached, and a directed run now catches each. A lane
that reads a crossed start code's value byte with exactly 32 bits in its window
and no more input behind them waits for ever when ``have_byte`` loses bit 5, so
case ``errors`` gives program 6 lane 0 alone and ends its input in a slice cut
inside a macroblock, a sequence end code and a bare prefix. A lane that reports
itself idle while it still parses lets a moved program start on its new lane
too early, so the egress run moves a program off the last lane while that
lane's input buffer is full::

    ERROR 120437700 ns output: program 2: byte 220 is 0x00, expected 0x01

A parser that keeps its read-after flag through a close marker opens program 0
again on the old lane and later writes back that stale record, so the remap run
adds case ``reopen``, in which program 0 leaves lane 0 after switches there and
opens again on lane 1 after a new picture, while lane 0's other program waits::

    ERROR 295277700 ns output: program 4: byte 3 is 0x02, expected 0xb3

A parser that counts 20 leading zeros where the first one stands 21 bits on
takes a run of 26 zeros that ends in a one at the start of a byte for a crossed
start code, so case ``errors`` gives program 8 on lane 2 such a run behind a
macroblock::

    ERROR 91417700 ns output: program 8: byte 294 is 0x48, expected 0x49

Each was checked against the mutated build of the command's own draw, rebuilt
with the new testbench, and each run passes without a mutant. The answer to
every survivor of both draws is in the Chip testbench reference, section
Mutant survivors. Six need no run, because a plain reading shows that no input
reaches an output. Five stay open: each changes only the cycle in which a
word is fetched, written or issued, or the length of a core soft reset by one
cycle, and no run sees that.

Header timing cases
-------------------

Case ``start_tail`` cuts a packet after the two zero bytes of a start code
that follows a slice's 11-bit last code by 5 or 6 stuffing bits, so 21 or 22
zero bits stand behind the last code. A probe in a simulator run of our own,
outside the committed testbench, watched the parser of every lane. On the RTL
of 7002e2b the condition occurred 6 times in lane 0, the decision came 9 to 29
cycles after the last code, and the packer's assertion fired in the streams
run::

    %Error: bronzite_packer.sv:639: Assertion failed in bronzite_tb.dut.g_lane[0].u_lane.u_packer:
    macroblock header later than 10 cycles after its last code

On the RTL of 1b74c3a, which decides on eight valid zeros, the same 6
conditions occur and each decision comes 2 cycles after the last code. The
streams run passes with the assertion at the first output FIFO write.

Case ``burst`` crowds lane 0 with short packets of two programs, each packet a
whole unit, beside a program with long residuals. The probe counted 58 cycles
in which a header was awaited and input words took the 512x32 port while the
packer asked for it, but never more than 2 in a row. The port timing bounds
this. Beats reach a lane at most once per core_clk cycle from the 8-entry
ingress FIFO and once per if_clk cycle (2.36 core cycles) in the long run, a
beat writes at most one word, and a program switch adds two, so input words
hold the port for at most 3 cycles in a row. The case stays in the streams run,
although no stream at the chip's ports makes a longer burst.

Random starts
-------------

``make bench-random-starts`` runs the chip bench in the simulator with every
register and memory bit of ``bronzite_chip`` drawn at random, over 24 seeds,
one bench run a seed in turn. On the RTL of 7002e2b, 20 of 24 seeds passed.
Seeds 2 and 5 fired three assertions of the lanes' front output stage at the
first core_clk edge (5.54 ns), and seeds 3 and 15 failed in the streams run
through case ``start_tail``. Seed 23, which had fired the packer's assertion
from a random start (Gate-level runs from a random start, section Fix), passed
every run here except the streams run, so it could not serve as the check's bad
input. That input is the ingress FIFO's write pointer without its reset
(``make bench-random-starts-bad``), which fails both of its seeds.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL 7002e2b, testbench before
     - RTL 1b74c3a, testbench after
   * - lane mutants, survivors
     - 2 of 30, 4 of 20 (15, 21; 94, 95, 99, 108)
     - 1 of 30, 3 of 20 (21; 94, 99, 112)
   * - chip mutants, survivors
     - 4 of 30, 4 of 20 (3, 4, 5, 8; 90, 94, 102, 105)
     - 2 of 30, 4 of 20 (3, 4; 90, 94, 102, 105)
   * - random starts, 24 seeds
     - 20 pass
     - 24 pass
   * - start_tail headers over 10 cycles
     - 5 (probe), assertion fires
     - none, assertion holds
   * - lane and chip function checks (lock, design, bench, mutants, coverage)
     - pass, bench 15 and 17 items
     - pass, bench 15 and 17 items

The final figures come from ``make bench-random-starts lane-bench
ci-chip-bench THREADS=4`` on commit 0416c51, which took 1, 6 and 7 minutes.
The twelve bench runs of the lane's check took 13.4 s of Verilator wall time
together, the streams run 3.8 s of it.

Not checked: the burst case does not reach a long burst of input words, and
the five open survivors have no run that catches them.
