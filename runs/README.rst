Runs
====

One row for each run that decided something. Slacks are at the slow corner
(setup) and the fast corner (hold) with 5% OCV; "placed" rows use ideal clocks
and placement parasitics, "routed" rows extracted parasitics. Hold before the
clock tree is expected to fail at the SRAM inputs, which the tree stage fixes.
Area is the standard-cell area of the level. A dash means the figure was not
produced by that run.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - lane, chip
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 240,278 / 143,873
   * - 02
     - lane
     - placed (2,232 um band)
     - +0.657
     - 0
     - -0.536
     - -
     - -
     - 286,931 with scan
   * - 03
     - chip
     - placed on a stand-in lane
     - +1.203
     - 0
     - -
     - -
     - -
     - -
   * - 04
     - lane
     - placed
     - +0.92
     - 0
     - -
     - -
     - -
     - 12,553 cells
   * - 05
     - lane
     - placed (1,383.84 um band)
     - +0.978
     - 0
     - -0.556
     - -
     - -
     - 268,361
   * - 05
     - chip
     - placed with lane views
     - +1.446
     - 0
     - -0.788
     - -
     - -
     - 177,056
   * - 06
     - lane
     - routed, sign-off timing, layout and decks
     - +0.772
     - 0
     - +0.097
     - 0
     - 0
     - 287,477
   * - 07
     - lane
     - RTL (header latency)
     - +0.952 placed
     - 0
     - -
     - -
     - -
     - 12,514 cells
   * - 08
     - chip
     - routed, flat
     - +0.451
     - 0
     - +0.069
     - 0
     - density only
     - -
   * - 09
     - lane
     - whole sign-off run
     - +0.915
     - 0
     - +0.096
     - 0
     - 0
     - 287,540
   * - 10
     - chip
     - sign-off run without DRC and LVS
     - +0.537
     - 0
     - +0.090
     - 0
     - not run
     - 163,350
   * - 11
     - chip
     - scan chains stitched, routed, flat
     - +0.183
     - 0
     - +0.079
     - 0
     - not run
     - -
   * - 12
     - lane
     - whole sign-off run, frozen RTL
     - +0.712
     - 0
     - +0.109
     - 0
     - 0
     - 289,530
   * - 13
     - chip
     - whole sign-off run, SIGNOFF PASS
     - +0.137
     - 0
     - +0.090
     - 0
     - 0
     - 187,856
   * - 14
     - chip
     - SPI fence, whole sign-off run, SIGNOFF PASS
     - +0.421
     - 0
     - +0.083
     - 0
     - 0
     - 192,945
   * - 15
     - lane
     - metal fill in the database; sign-off timing, DRC and LVS
     - +0.712
     - 0
     - +0.109
     - -
     - 0
     - -
   * - 15
     - chip
     - metal fill in the database, back end again from the clock tree;
       sign-off timing, DRC and LVS
     - +0.327
     - 0
     - +0.076
     - 0
     - 0
     - -
   * - 16
     - lane, chip
     - RTL (random start, header latency), lane placed
     - +0.959 placed
     - 0
     - -0.556
     - -
     - -
     - 12,692 cells
   * - 17
     - lane, chip
     - RTL: function checks, mutant survivors, random starts
     - -
     - -
     - -
     - -
     - -
     - -
   * - 18
     - lane, chip
     - hand-off views and reports; excerpt made again on the release layout (run 20)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 19
     - chip
     - test clock lines, routed; sign-off timing and clock checks
     - +0.421
     - 0
     - +0.088
     - 0
     - not run
     - 193,933
   * - 20
     - lane
     - release 1.0, whole sign-off from a clean clone
     - +0.864
     - 0
     - +0.081
     - 0
     - 0
     - 289,567
   * - 20
     - chip
     - release 1.0, whole sign-off from a clean clone
     - +0.486
     - 0
     - +0.109
     - 0
     - 0
     - 188,010
   * - 21
     - chip
     - release 1.0 timed with the SPI inputs on the falling edge
     - +0.486
     - 0
     - +0.109
     - -
     - not run
     - 188,010
   * - 21
     - chip
     - release 1.1 ECO on run 20's layout, sign-off timing checks
     - +0.337
     - 0
     - +0.109
     - -
     - not run
     - -
   * - 22
     - lane
     - release 1.1 run, whole sign-off from a clean clone (lane of release 1.0)
     - +0.864
     - 0
     - +0.081
     - 0
     - 0
     - 289,567
   * - 22
     - chip
     - release 1.1 run, release 1.0 chip, whole sign-off
     - +0.486
     - 0
     - +0.109
     - 0
     - 0
     - 188,010
   * - 22
     - chip
     - release 1.1 ECO (``chip_eco1``), whole sign-off, electrical open
     - +0.337
     - 0
     - +0.109
     - 0
     - 0
     - 188,019
   * - 23
     - lane_140
     - placed at 7.142 ns, first trial (ideal clocks)
     - -0.174
     - -4.593
     - -
     - -
     - -
     - -
   * - 23
     - lane_140
     - placed, read-data registers at the SRAM pins
     - -0.021
     - -0.640
     - -
     - -
     - -
     - -
   * - 23
     - lane_140
     - routed, SRAM 0.194 ns ahead of its read registers, whole sign-off
     - +0.047
     - 0
     - +0.102
     - 0
     - 0
     - 291,790
   * - 23
     - chip_140
     - placed at 7.142 ns (ideal clocks)
     - +0.731
     - 0
     - -
     - -
     - -
     - -
   * - 23
     - chip_140
     - routed, lane clock taps, whole sign-off, electrical open
     - +0.206
     - 0
     - +0.103
     - 0
     - 0
     - 192,520
   * - 24
     - lane_140
     - release 2.0 run, whole sign-off from a clean clone
     - +0.047
     - 0
     - +0.102
     - 0
     - 0
     - 291,790
   * - 24
     - chip_140
     - release 2.0 run, whole sign-off, electrical open
     - +0.206
     - 0
     - +0.103
     - 0
     - 0
     - 192,520
   * - 25
     - lane_140 sources
     - floor cases of release 2.1 on release 2.0's lane, code rate per case
     - -
     - -
     - -
     - -
     - -
     - -
   * - 26
     - lane_140b
     - first whole sign-off of release 2.1's lane, before the record row
     - +0.052
     - 0
     - +0.095
     - 0
     - 0
     - -
   * - 27
     - lane_140 and lane_140b sources
     - cycle table of both releases on the floor cases: codes per cycle 0.794 to 0.995 before, 1.000 after
     - -
     - -
     - -
     - -
     - -
     - -
   * - 28
     - lane_140b
     - placed, handover with the input stopped (patch 13)
     - -0.022
     - -0.668
     - -
     - -
     - -
     - 224,565 after synthesis
   * - 29
     - lane_140b, chip_140b
     - GDS, whole sign-off of both levels (patches 10 to 13); chip setup missed on one path
     - -0.052
     - -0.052
     - +0.104
     - 0
     - 0
     - -
   * - 30
     - all levels
     - release run of release 2.1 from a clean clone of 173984e; lane, chip, lane_140, lane_140b PASS; chip_eco1, chip_140, chip_140b OPEN on listed rows
     - -0.052
     - -0.052
     - +0.102
     - 0
     - 0
     - -
   * - 31
     - chip_140b
     - diagnosis of the rate-controller path on release 2.1's layouts, then the project's wire values and the ECO stage on release 2.1's lane; fence shapes tried, each overflowing or missing at global route
     - +0.315
     - 0
     - +0.071
     - 0
     - 0
     - 196,632
   * - 32
     - lane_140b, chip_140b
     - header latency traced (miss kept, change reviewed), patch 15 for the input stops, both levels to GDS and sign-off; lane PASS, chip OPEN on the pad's capacitance
     - +0.020 / +0.333
     - 0
     - +0.096 / +0.108
     - 0
     - 0
     - 294,280 / 194,510
   * - 33
     - all levels
     - release run of release 2.2 from a clean clone of 4239060; lane, chip, lane_140, lane_140b PASS; chip_eco1, chip_140, chip_140b OPEN on the pad's capacitance; own checks of latency, record backlog bad input and flat timing fail as listed
     - +0.020 / +0.333
     - 0
     - +0.096 / +0.108
     - 0
     - 0
     - 294,280 / 194,510
   * - 34
     - lane_140b, chip_140b
     - 512x32 read path traced between the two timers to the cell library's revision; read leaves moved onto the SRAM's branch, lane from routing and chip from its tree stage to GDS, sign-off timing checks only; flat timing and SRAM lead pass
     - +0.091 / +0.329
     - 0
     - +0.082 / +0.094
     - 0
     - 0
     - 294,392 / 191,910
   * - 35
     - lane_140b, chip_140b
     - release 2.3's lane: the header rule built in two attempts (patches 16 and 17), latency-trace-140b passes (worst 7 cycles, directed 9), the lane's reset port kept free of hold delay, read leaves copied from the SRAM's tree leaf; both levels to GDS and sign-off, lane PASS
     - +0.065 / -
     - 0
     - +0.036 / -
     - 0
     - 0
     - -
   * - 36
     - all seven levels
     - release 2.3's release run from commit 21db6c5: make signoff passes in 50 minutes, lane_140b PASS, chip_140b OPEN on the pad's capacitance only; after the lane floorplan check's density and the chip tree stage's lane clock advance (flat core_clk skew 0.652 to 0.501 ns)
     - +0.065 / +0.323
     - 0
     - +0.036 / +0.105
     - 0
     - 0
     - -
   * - 37
     - all seven levels
     - release 2.4's release run from commit 8054e43: make signoff passes in 124 minutes beside a CI run, lane_140b PASS, chip_140b OPEN on the pad's capacitance only; the three faults at the ports mended (patches 19 to 21), each with a test that fails on release 2.3
     - +0.064 / +0.283
     - 0
     - +0.072 / +0.103
     - 0
     - 0
     - 325,300 / 197,472
   * - 38
     - all seven levels
     - release 2.5's release run from commit d67e135: make signoff passes in 123 minutes beside make checks-bad in a second clone, lane_140b PASS, chip_140b OPEN on the pad's capacitance only; the cut slice header and the hold of in_ mended (patches 22 and 23), and the lane's flow estimates and extracts its wires as sign-off does
     - +0.050 / +0.320
     - 0
     - +0.048 / +0.110
     - 0
     - 0
     - 328,410 / 199,755

Sign-off figures recorded for the record check are in ``signoff.csv``
(written by the sign-off command with ``--record``).
