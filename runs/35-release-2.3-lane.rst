Run 35: the lane of release 2.3
===============================

Release 2.3 builds the lane change that the trace of the header latency
called for, at the cause that the trace found: the parser's hold now reads a
registered count of the packer's takes owed ahead of the next header, in
which each macroblock's share enters from the cycle after its last code
(patch 16), and the packer's reads of the 512x32 rank first while such takes
are owed, behind an 8-word input queue in flops (patch 17). The design was
reviewed before the RTL was written (findings 55 to 59 of the design review),
and its derivation is in the Bronzite-TR specification, section Release 2.3:
the header rule at one code per cycle. Both levels were laid out again with
four threads.

Header rule
-----------

The threshold follows from the derivation: the header's first row is written
at most max(6, 4 + R + 1 + L) counted cycles after its last code, with the
read latency of 4 cycles counted once, R rows owed and L lost port cycles
inside the drain. Ring writes and prefetch reads rank below packer reads and
cost none, and an input word is granted ahead of a packer read only after it
has waited 4 cycles, at most once in a drain. R = 4 and L = 1 give 10, so the
hold stops a last code while more than 4 takes are owed. With a threshold of
3, ``make code-rate-owed-140b-bad`` shows the parser held at 16 to 228 last
codes on four floor cases, so 4 is also the least that keeps the rate.

Two attempts were built. The first passed every set but ``release``, where
six cases stalled (``streams`` took 4,623 of its 6,568 beats): a candidate
waiting for the bits after its last code kept its share, so ``pack_behind``
stayed high while the set withheld the input until the hold released. Since
no later last code can come before those bits, the second attempt releases
the hold while a macroblock waits for them. It passes.

``make latency-trace-140b``, worst header in counted cycles:

=============================================  ===========  ===========
set                                            release 2.2  release 2.3
=============================================  ===========  ===========
full                                           13           7
link (also at 0.424 beats a cycle)             12           7
release                                        12           7
held                                           12           7
stops 1, 2, 3, 4                               14, 12, 12,  7 each
                                               10
cut 1, 2, 3, 4                                 13, 13, 12,  7 each
                                               9
directed                                       43           9
=============================================  ===========  ===========

On release 2.3's lane no last code owes more than 4 rows, every directed
state is reached, and none of the ten assertions of patches 16 and 17
fired: ``LATENCY PASS release 2.3: every header within 10 cycles``. On
release 2.2's lane the directed run ``owed_rows`` does not reach its state,
since that hold releases a last code with at most 3 takes owed. Each of
the ten copies of ``make latency-terms-140b-bad``, with one bound removed,
fails at its own assertion.

The rate and the bytes stay:

==========================================  =============================
check                                       release 2.3
==========================================  =============================
``make code-rate-140b``                     1.000 codes per cycle on every
                                            full-row case
``make code-rate-owed-140b``                no last code held; the lane's
                                            count equals the bench's in
                                            every cycle of the slices
``make input-stops-140b``                   release 2.0's bytes on all five
                                            sets
``make program-map-140b``                   400.0 Mb/s paced, 399.3 Mb/s in
                                            random order
``make record-backlog-140b``                2.00 port cycles per macroblock
                                            record (4.00 with patch 11
                                            reversed)
lane bench (sign-off command)               15 of 15 runs, lines 97.7%
chip bench (sign-off command)               17 of 17 runs, floor 1.165
                                            bits per cycle
==========================================  =============================

Layout
------

Synthesis gave 14,087 cells (2,932 registers) against release 2.2's 13,097;
the count, the shares and the input queue take the rest. The placed lane
(``make path-groups-lane_140b``, ideal clocks) misses only on the 512x32 read
data, by 0.021 ns, which the tree stage's offset closes; the extractor and
parser loop keeps +0.250 ns and the ring counters +0.404 ns, so the hold adds
no logic to the loop. Utilization after placement is 71%, against 66%.

Two faults of the flow showed on the new lane, and each was fixed at its
cause:

- ``chip_140b`` missed setup by 1.489 ns at its tree stage, on ``core_rst_n``
  into the lanes' ``rst_n``. The lane's hold repair had put a 0.60 ns delay
  cell (``sg13g2_dlygate4sd3_1``) at the ``rst_n`` port for the shift-mode
  removal hold behind the test bypass, where release 2.2's lane had a
  0.21 ns one, and the lane's view carries that delay into the setup of
  ``rst_n`` in func (3.33 ns against 2.96). The lane's hold repair now leaves
  the nets from ``rst_n`` to the reset synchroniser and the bypass free
  (``LANE_HOLD_FREE_PORTS``), so the delay is placed behind the bypass. The
  view's setup falls to 2.48 ns, and the chip keeps +0.089 ns at its tree
  stage and +0.151 ns at global route.
- The read-path branch stage of run 34 copied the SRAM's tap buffer, not the
  tree's leaf, and on release 2.3's tree, which parts all 12 read leaves from
  the SRAM's branch, it left the read registers 0.55 ns behind the SRAM. It
  now copies the tree's leaf above the taps and groups the moved leaves by
  place (run 34).

========================================  ==================  ==================
figure                                    release 2.2         release 2.3
========================================  ==================  ==================
lane read path, flow's timer              -0.006 ns           +0.057 ns
lane read path, sign-off timer            +0.020 ns           +0.065 ns
lane clock skew at slow (limit 0.4)       -                   0.398 ns
flat ``core_clk`` setup at slow           -0.006 ns           +0.059 ns
chip, flow's final setup / hold           +0.307 / +0.091 ns  +0.320 / +0.089 ns
========================================  ==================  ==================

The lane's clock skew keeps only 0.002 ns of its own 0.4 ns limit; the
latest sinks are four read registers whose leaf got the least-lead stage.

Random starts
-------------

The first release run of release 2.3 stopped in ``make
bench-random-starts-140b``: 10 of its 24 seeds failed at the first
``core_clk`` edge of a run from random start states, where the two
assertions of patch 17 (``input queue overflow`` and ``input word waited
more than four cycles for the port``) read the input stage's random counts
while the lane's re-timed reset still held its start value. The lane's
other assertions are guarded by the port's ``rst_n`` for that reason.
Patch 18 guards these two the same way. It changes no logic: the lane's
synthesized netlist is identical, byte for byte. With it the check passes
24 of 24 seeds at 7.142 ns, and ``make latency-terms-140b-bad`` still
fails every copy at its term.
