Run 27: cycle table of releases 2.0 and 2.1
===========================================

``make code-rate-table-140`` and ``make code-rate-table-140b`` ran the
code-rate check's lane testbench with its cause and activity counters on the
ten floor cases, on release 2.0's sources and on release 2.1's (patches 10 to
12 of ``eco/grade140b``), each lane's input kept full and its output never
held. Each writes ``build/code_rate/table_140*/table.txt``. The
specification's section Release 2.1, Cycle table, quotes both; the figures
are per macroblock over the macroblock layer of the full-row target slices.

=====================  =====  =====  ===========  ===========  ============
case                   codes  bits   cycles 2.0   cycles 2.1   codes per
                                                               cycle 2.0/2.1
=====================  =====  =====  ===========  ===========  ============
floor_p                4.00   6.00   5.04         4.00         0.794/1.000
floor_b_backward       4.00   6.00   5.04         4.00         0.794/1.000
floor_b_forward        4.00   7.00   5.03         4.00         0.795/1.000
floor_b_interpolated   6.00   7.00   7.00         6.00         0.857/1.000
floor_p_vector         4.00   6.02   4.99         4.00         0.801/1.000
floor_b_alternate      4.00   6.50   5.00         4.00         0.801/1.000
floor_b_field          15.00  17.00  15.07        15.00        0.995/1.000
floor_mixed            5.00   6.50   6.01         5.00         0.831/1.000
floor_skip             4.75   16.50  5.24         4.75         0.906/1.000
floor_single (unit)    6.71   46.57  16.07        16.07        2.90 bits/cycle
=====================  =====  =====  ===========  ===========  ============

Stops inside the spans: release 2.0 loses 1,197 to 1,492 cycles per 4- and
6-code case waiting for the skip decider, and 44 to 50 on window refills in
``floor_skip`` and ``floor_b_field``. Release 2.1 loses none on any case.

Per unit (picture about 32 cycles, extension 13, slice 12) nothing changed.

Busy cycles per shortest emitted macroblock (``floor_p_vector``) on release
2.1: skip decider 1.98, front output requests 1.99, record store 0.99 pushes
and pops, 256x32 none, 512x32 ring 0.99 writes and 0.99 reads plus 0.34 input
and prefetch accesses, packer 3.98 (4.97 on release 2.0), output FIFO writes
1.12.

Header latency as the packer's assertion counts it, at most 6 cycles on
every case of both releases (264 to 1,684 headers a case), with the output
free.

Not run here: the same counts with the output held, where records go through
the 256x32. The bench's held-output step on ``floor_p_vector`` runs the
packer's latency assertion over that case, and it passes on both releases.
