Bronzite-TR design review
=========================

The plan was reviewed before design work started by reviewers who had only
the requirements and the plan. They worked concrete cases through it and
reported only the faults they could show. The plan was then corrected, and the
Bronzite-TR specification is the corrected version. Three later cases, on
program moves, output packets and skip rules, corrected the design after that
review, and one more was found by reading the first lane RTL. Findings 19 to
24 were found after both levels first passed sign-off, by tests, by reading
the signed-off design and by the hand-off reports. Findings 25 to 29 come
from the review of the release 1.1 plan, which releases ``spi_miso`` outside
a frame. That review worked cases at limits, mode changes and budgets, and
finding 25 came from reading the constraints of release 1.0 against the
specification. Findings 30 to 33 come from the review of the release 2.0 plan,
which runs ``core_clk`` at 140 MHz. That review recomputed the budgets at
140 MHz and worked cases at limits, corners and mode changes. Findings 34 to 38
come from the review of the release 2.1 plan, which holds the parser to one
code per cycle. That review worked the shortest legal macroblocks through
the record path, the header latency rule, the floor measurement and the
program map. Findings 39 to 42 come from the review of the release 2.2
plan, which closes release 2.1's open points, and findings 43 to 49 from the
review of the lane change that the trace of the header latency called for,
given the requirements, the plan and the change as written.
Findings 50 to 54 come from the review of the release 2.3 plan, which builds
that change, and findings 55 to 59 from the review of its design before the
RTL was written, given the plan, the trace and findings 39 to 54. Findings 60
to 62 are faults of release 2.3 that legal input reaches at the ports, and
findings 63 and 64 were found by reading the mends of release 2.4. Findings
65 and 66 are faults of release 2.4 at the ports.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``in_ready`` is shared, so one full lane stops all lanes. With 64
       input bytes per lane, 33-byte packets in random lane order and lanes
       at one bit per cycle, the link carried about 330 Mb/s, and about
       200 Mb/s with four packets in a row for one lane.
     - serious
     - A 256-byte input ring per lane in the 512x32, ahead of a 4-word flop
       FIFO. The FPGA spreads packets over the lanes.
     - workload, saturate
   * - 2
     - Output is in order, so a 4-code "MC, not coded" macroblock after a
       4,608-bit one waited about 140 copy cycles for its header, and the
       10-cycle assertion fired on ordinary streams.
     - serious
     - The front holds a macroblock's last code while the packer owes more
       than four output rows ahead of the next record (``pack_behind``).
       Cycles with the output FIFO full are not counted.
     - 10-cycle assertion in the packer, lane-level stress simulations,
       streams
   * - 3
     - A field-predicted interpolated B macroblock with quant has four
       vectors, 52 bits at f_codes 3 and 2, and 30 bits of other fields. Its
       82 bits do not fit a 64-bit header record.
     - serious
     - Vector bits go to the macroblock ring with the residual. The record
       keeps the other fields and the tail length.
     - streams (four-vector B at large f_codes), model tests
   * - 4
     - Macroblock k ("MC, coded, quant", q 16 after q 8) is converted and
       k+1 has no quant field, so a decoder dequantises the rest of the slice
       at q 8.
     - serious
     - The pending code moves to the next emitted macroblock with a pattern
       or intra coding, as its quant variant. A macroblock with its own quant
       clears it, and the end of the slice drops it.
     - streams (quantiser moves), model decoder check
   * - 5
     - Macroblocks k-1 and k have vector (4,2), k is converted, and k+1 has
       (6,2) coded as (2,0). Re-encoding k+1 against reset predictors gives
       (6,2), which a decoder that kept (4,2) after the B skip reconstructs
       as (10,4).
     - serious
     - The tracker follows the decoder's predictor rules. Under the
       conversion rules the predictors are equal after a conversion, so the
       next macroblock's differentials are copied unchanged.
     - streams (equal-vector B, P field pictures), predictor assertion in
       the front (P), model decoder check
   * - 6
     - Program P is remapped while lane 1 holds its open B picture header.
       The extension goes to lane 2 with a stale record, lane 1 later writes
       its record over it, and both lanes emit P out of order.
     - serious
     - A move completes at P's next start code, after the old lane has
       closed P, written its record back and sent its output.
     - remap
   * - 7
     - With both Gray pointers of an 8-entry FIFO at 0101, an interface soft
       reset clears only the write pointer. The core side sees ten entries
       and replays stale bytes.
     - serious
     - Either domain's reset resets both sides of each FIFO through a
       synchroniser, and the FIFO refuses transfers until both sides are out
       of reset.
     - core_reset, if_reset, rst_n
   * - 8
     - ``spi_sck`` runs only during a frame, so a two-stage reset
       synchroniser on it loses the first two bits of the first frame after
       ``rst_n``.
     - serious
     - The shift logic is reset by ``spi_cs_n`` high alone, with its removal
       timed against ``spi_sck``. ``test_mode`` holds it off.
     - spi (first frame after ``rst_n``, frame cut mid-byte)
   * - 9
     - With closed_gop = 1 and coded order I2 B0 B1 P5, forward-predicted
       macroblocks in an emergency B0 refer to the previous GOP's anchor.
     - serious
     - The first and last macroblock of each slice of an emergency picture
       are backward-predicted with a zero vector.
     - emergency, model decoder check
   * - 10
     - Four 335 um lanes and two 104 um strips fill 1,549 of 1,550 um, so the
       64x64 tables' registers sit at the channel ends. DOUT[63] needs about
       775 um of wire against a 64 fF pin limit, and 140 nets exceed the
       channel's tracks.
     - serious
     - A band of ten cell rows (about 40 um) in front of each table's pins,
       which makes each strip about 115 um deep.
     - lane and chip placement runs with their floorplan checks (runs 05,
       11), sign-off electrical check of both levels (runs 09, 13)
   * - 11
     - A 0.4 ns early clock tap on the SRAMs plus 0.27 to 0.33 ns between
       gated and free branches gives 0.67 ns of skew against 0.6 ns. The
       512x32 read path keeps about 1.0 ns of slack without the tap.
     - serious
     - SRAM clock pins are tapped level with the flops, with one delay cell
       per SRAM input. Skew is split as 0.3 ns in the lane, 0.2 ns between
       chip and lanes and 0.1 ns margin.
     - insertion and skew script, hold-buffer share script (runs 06, 14:
       core_clk skew with all eight SRAM clock pins 0.34 ns at slow)
   * - 12
     - The chip's own registers and the 64x64 clock pins were leaves at
       1.5 ns while lane flops are at 2.8 ns, 1.3 ns apart.
     - serious
     - They are balanced to the lane flop arrival, taken from the lane's
       timing views at each corner.
     - flat timing and skew across the levels at every corner (runs 08,
       14: the chip's own registers 2.38 to 2.72 ns, lane flops 2.38 to
       2.56 ns at slow)
   * - 13
     - The 784 um resume table crosses the core midline and lies under five
       or six of the north-middle pads.
     - minor
     - The clock pads are placed east of the table's end, and the trunk runs
       through the band under the table, buffered.
     - chip floorplan run (pad order) and CI's chip floorplan check (pad
       sides and order against the pad list)
   * - 14
     - With ``spi_miso`` launched on the falling edge, the 40 ns output delay
       leaves about 0.5 ns at slow with a 16 mA pad, and a 4 mA pad fails.
     - minor
     - 16 mA pads, and a ``spi_sck`` tree of one or two buffers.
     - sign-off timing of ``spi_miso`` at slow
   * - 15
     - P is remapped while its unit is open on lane 1, which gets no other
       program. The packet that starts P's next unit is held until lane 1 has
       written P's record back, but lane 1 ends P's unit only at that start
       code. The hold does not end, and nothing else enters.
     - serious
     - P's packets go to the old lane until one begins with a start code.
       For that packet the dispatcher first sends the old lane a close beat
       when P is open there, then holds it until the old lane is idle.
     - remap (program open on a lane that gets no other program)
   * - 16
     - The egress has started a packet of lane A, whose unit waits for input.
       Lane B's output FIFO fills, B stops taking input, its input buffer
       fills and ``in_ready`` falls, so A's input does not arrive. The egress
       and the shared input are deadlocked.
     - serious
     - A lane offers only complete packets (``lout_packet_ready``), and the
       egress starts a packet only then and takes it whole.
     - egress (one lane pauses mid-unit while the others fill, ``out_ready``
       held low and toggled)
   * - 17
     - The skip rules converted macroblocks whose prediction a skip cannot
       reproduce. A P macroblock in a frame picture with field prediction,
       zero vectors and a top field predicted from the bottom field is
       converted, and the decoder's skip predicts from the same field. The
       same holds for opposite parity in field pictures, dual prime and
       16x8.
     - serious
     - Only frame prediction in frame pictures and same-parity single-vector
       field prediction in field pictures are converted, and not dual prime
       or 16x8. The B skip state follows the same rule.
     - streams (field pictures), model decoder check
   * - 18
     - P is remapped from lane 1. A packet of q then opens q on lane 1, and
       q's open unit leaves a partial packet in lane 1's output FIFO. P's
       next start-code packet is held until lane 1 is idle. If idle needs an
       empty output FIFO it does not come, because q's packet completes only
       with q's input, which waits behind the held packet.
     - serious
     - ``st_idle`` requires no complete packet in the output FIFO
       (``lout_packet_ready`` = 0) instead of an empty FIFO, and the lane RTL
       was changed to match. All packets of P have left the lane by then, so
       the order within P is kept.
     - remap (a program leaves a lane that other programs keep using)
   * - 19
     - The metal fill was added to the GDS after the DEF that sign-off
       extracts, so no signed-off slack held its coupling. With the fill
       grounded, the lane's worst setup path loses 0.024 ns and the chip's
       0.058 ns at slow.
     - minor
     - Each level's finishing stage puts its metal fill into the database
       before the final DEF and parasitics, and both streams take it from the
       DEF. The sign-off extraction still leaves the DEF's fill out, so the
       worst paths of each level are timed again with the fill grounded.
     - fill timing check of both levels, DRC with the density rules at both
       levels (run 15)
   * - 20
     - From a random start in which the chip's core reset synchroniser starts
       at 0, ``core_hard_rst_n`` never falls, and ``core_released`` keeps a
       random 1 until the first ``core_clk`` edge. The lanes then leave reset
       and their assertions judge random state (6 of 60 workload seeds).
       Silicon clears on the level and cannot see it.
     - minor
     - ``core_released`` is ANDed with ``core_hard_rst_n`` ahead of the test
       bypass, which is the same function in silicon.
     - bench from random start states, 24 seeds over the twelve runs, in
       ``make signoff`` and CI (run 16)
   * - 21
     - Mutants survived that a test could catch: a lane that reports
       ``st_idle`` while it still parses (chip draw, lane 2), a lane that
       keeps its read-after flag through a close marker, a window refill
       held at exactly 32 valid bits and a run of 21 zeros read as 20. The
       last draws left chip 4 of 30 and 4 of 20 in control, lane 2 of 30 and
       4 of 20.
     - minor
     - Directed runs for each (a program moved off a lane whose input
       buffer is full, case ``reopen``, and two new programs in case
       ``errors``), and a written reason for each survivor that no input
       reaches. Five stay open, listed below.
     - egress, remap, errors; the survivor table of the testbench reference
       (run 17)
   * - 22
     - Measured at the first output FIFO row that carries header bits, as the
       specification states the rule, a short header waited for the tail
       words behind it: 232 of 3,442 headers came later than 10 cycles. A
       slice whose packet ended after 21 or 22 zeros of the next start code
       waited for the next packet (case ``start_tail``).
     - serious
     - The packer writes the row that holds a new header at once and writes
       it again in place as it fills, and the output FIFO counts the row only
       when it is full or ends a unit. The parser ends a slice on eight valid
       zeros after the last code. The largest latency is 7 cycles.
     - 10-cycle assertion at the output FIFO row write, cases ``burst`` and
       ``start_tail``, the check that shows the assertion firing without the
       early row writes (run 16)
   * - 23
     - A chip pad on the wrong side or out of order was found only by the
       placed chip's floorplan check, outside CI.
     - minor
     - CI checks the chip's floorplan stage against the pad list. The pad
       list and bond plan are written from the routed chip and compared with
       the committed ones by ``make signoff``.
     - CI's chip floorplan check and its bad input (a stream input traded
       with a stream output), the bond plan check and its bad inputs
   * - 24
     - In shift mode, where the ``core_clk`` pad clocks all three trees, they
       spread over 0.914 ns at slow against the 0.6 ns limit. No
       ``core_clk`` tree net within 300 um of the SPI clock multiplexer
       arrived early enough for its test input.
     - serious
     - Each test input is fed from the latest early enough tree net through
       a line of buffers sized from the arrivals. The spread is 0.308 ns at
       slow.
     - hand-off clock reports over all trees in shift mode, flat clock
       report (run 19)
   * - 25
     - The specification times ``spi_cs_n`` and ``spi_mosi`` from the falling
       edge of ``spi_sck``, but the SDC of release 1.0 refers them to the
       rising edge. Release 1.0 shows +51.186 ns of SPI input setup slack
       where the falling edge leaves about +1.19 ns.
     - serious
     - The ECO's SDC gives the SPI input delays with ``-clock_fall``. The SDC
       of release 1.0 stays, because its layout inserted hold delay cells
       against it, and its slack against the falling edge is measured once
       on its unchanged database.
     - timing of the release 1.0 database with the falling-edge SDC
       (run 21), and ``chip_eco1`` check ``slack``, SPI input slack before
       and after (run 22)
   * - 26
     - With the 40 ns input delay from the falling edge and the 40 ns output
       delay in one half period, the ``spi_cs_n`` to ``spi_miso`` enable arc
       shows about -38.7 ns at slow. Through the hold delay cells on
       ``spi_cs_n`` it needs about 10 ns, where 7 ns is allowed.
     - serious
     - The pin is driven and released within 7 ns at the pins (50 ns to the
       first rising ``spi_sck``, less the 40 ns output delay and 3 ns of
       uncertainty), bounded by one
       derived maximum delay of 90 ns on the arc. The enable gate takes
       ``spi_cs_n`` from the input pad's output net. The path delay bound of
       the release 1.1 limits is 90 ns.
     - enable arc path reports at slow and fast and their bad input (run
       21), ``chip_eco1`` check ``slack`` (run 22)
   * - 27
     - The tri-state pad's ``c2p`` is a 0.29 um Metal2 pin at x = 38.33 um,
       and its ``c2p_en`` lies inside the old pad's ``c2p`` shape. Keeping
       the old data wire leaves an open or a short.
     - serious
     - ``pad_spi_miso`` is routed again with the new enable net and counted
       among the rerouted nets.
     - ``chip_eco1`` checks ``drc`` and ``lvs`` (run 22)
   * - 28
     - The shift logic's reset is held off in test mode, so the forced
       enable drives an unknown value there, and a four-state check in test
       mode fails. In func the pin is high impedance while ``spi_cs_n`` is
       high.
     - medium
     - Test mode forces the enable so that a capture cycle can observe the
       pin. The four-state reset check runs in func and expects high
       impedance while ``spi_cs_n`` is high and 0 after it falls.
     - four-state reset check of the ECO netlist, the bench's check of
       ``spi_miso`` in every cycle (run 22)
   * - 29
     - The frozen table cannot keep every placement and the whole netlist of
       release 1.0, because the enable gate replaces fillers, and the pad is
       removed and placed again where the router refuses a master swap with
       another pin count.
     - medium
     - The frozen table keeps ports, placement, clock trees, pins, pin order
       and outline. The check counts the pad placed again under its name as a
       resized cell and leaves fillers out, so it finds no placement change
       and refuses an exception that matches none. The targets allow one cell
       added, one resized, none moved or removed, and five nets routed again.
     - ``chip_eco1`` checks ``frozen`` and ``goals`` (run 22)
   * - 30
     - The 512x32 read path goes from +0.953 ns to about -0.34 ns at
       7.142 ns. Skew is measured flat, so an early SRAM clock of 0.3 to
       0.4 ns on top of release 1.0's spread of 0.318 ns gives 0.62 to
       0.72 ns against 0.6 ns, in func and in shift.
     - serious
     - A flat skew budget for ``core_clk`` of 0.2 ns offset at the 512x32
       clock pin, 0.2 ns in a lane, 0.15 ns between chip and lanes and
       0.05 ns margin. The read path first loses its other costs. Its
       registers sit at the macro's pins with no logic before them, and
       ``sg13g2_sdfbbp_1``, a scan flop with less setup, is used where the
       budget needs it. A plain flop would leave the scan chains, with the
       change in coverage written down.
     - flat skew and insertion reports of ``lane_140`` and ``chip_140`` in
       func and shift at slow and fast, sign-off slack of the 512x32 read
       paths (runs 23, 24)
   * - 31
     - The path delay bound in the limits of ``chip_140`` is 90 ns, set for
       the ``spi_miso`` enable arc, so a crossing left at 8.474 ns passes
       sign-off. A Gray-coded pointer that steps every 7.142 ns can then be
       sampled two steps apart.
     - serious
     - Every crossing, ``rst_n`` and ``irq`` bound is written from the
       ``core_clk`` period variable. A check of the project's own fails on
       any ``set_max_delay`` above one ``core_clk`` period other than the
       enable arc.
     - ``max-delay-check-140`` on each mode's constraints of ``lane_140`` and
       ``chip_140`` as the timer read them, and ``max-delay-check-140-bad``,
       which must fail on a crossing left at 8.474 ns (run 23)
   * - 32
     - A program is never split over lanes, so the busiest lane sets the
       floor, and 420 Mb/s holds only for an even map. Sixteen equal
       programs of 24.2 Mb/s map 6, 5 and 5, the first lane needs
       145.5 Mb/s, and with one-bit codes the input falls to 385 Mb/s. The
       goals at the offered rate pass at 118 MHz too, so nothing measures
       the floor.
     - serious
     - The guarantee is per lane (140 Mb/s of stream), and the interface and
       integration notes give the map rule of at most 36% of the stream a
       lane. A run of the chip testbench saturates one lane with the
       shortest legal codes and prints ``FIGURE floor_bits_per_cycle``,
       which the limits of ``chip_140`` hold to at least 1.0.
     - floor run of the chip testbench at 7.142 ns, goal
       ``bench_floor_bits_per_cycle`` in the ``chip_140`` sign-off (run 24)
   * - 33
     - ``chip_140`` carries the tri-state ``spi_miso`` pad, so its
       capacitance item fails as that of ``chip_eco1`` does, and the pending
       row of ``chip_eco1`` does not cover it.
     - medium
     - A pending row for ``chip_140`` with the same reason, and the same
       stand-in check.
     - ``chip_140`` sign-off, pad load check on the ``chip_140`` layout
       (run 24)
   * - 34
     - No spare cycle in the record path: at one code per cycle a never
       converted 6-bit P macroblock every 4 cycles takes 2 record writes and
       2 reads of the 256x32, all 4 cycles, so a backlog left by output
       backpressure never drains within the slice.
     - serious
     - One-word records for macroblocks without a quantiser field or
       ``dct_type`` (patch 11), 2 of the port's 4 cycles.
     - Cycle table of the specification, section Release 2.1 (run 27); the
       bench's held-output step on ``floor_p_vector`` with the packer's
       latency assertion. That step passes on release 2.0's RTL too, so it
       does not show the failure the finding describes. ``make
       record-backlog-140b`` (release 2.2) holds the output 1,200 cycles in
       five target slices of ``floor_p_vector``: 2 records are left in the
       256x32 at each release and drain in 24 cycles, none at a slice end,
       and no macroblock record reaches the 256x32, with patch 11 reversed
       too (finding 42).
   * - 35
     - Header latency with missing input: a macroblock's decision can wait
       thousands of cycles for the bits after its last code on a lane that
       is not saturated.
     - medium
     - A non-candidate is decided without those bits; for an emitted
       candidate the 10 cycles count from the cycle in which the deciding
       bits are in the window (patch 12 for the count).
     - The bench's input stops after byte 64 of ``floor_p_vector`` slices
       on every lane fail on patches 10 to 12 and pass with patch 13;
       ``make input-stops-140b`` (run 28). Open: the latency assertion fires
       at a slice's last macroblock with ``pack_behind`` high in an own lane
       simulation, cause not traced
   * - 36
     - The floor figure is diluted by anchor pictures and headers.
     - serious
     - A window inside the target pictures, long against the input
       buffering, lowest over the cases (``chip_140b``'s goal).
     - Floor run of the chip bench (testbench patch 50): 1.165 on release
       2.1, 1.085 on release 2.0's RTL
   * - 37
     - The floor cases miss the worst streams (converted macroblocks leave
       the record path idle; field motion; one-macroblock slices).
     - serious
     - Ten floor cases of 1920-wide pictures, emitted and converted,
       field motion, skip runs and one-macroblock slices.
     - Model tests; ``make code-rate-140b`` (1.000 codes per cycle on every
       full-row case) and its bad input on release 2.0 (run 27)
   * - 38
     - The 36% map rule alone does not give 400 Mb/s, since ``in_ready`` is
       shared.
     - medium
     - The rule stated as host pacing per lane in the interface and
       integration notes; release 2.0's README corrected.
     - ``make program-map-140b``: paced 400.0 Mb/s, random order 399.2 Mb/s
       on streams where the 36% lane is loaded to about 84%; the bad input
       (45% on one lane) 382.5 Mb/s
   * - 39
     - A long-term input rate does not bound the 10-cycle header rule: the
       parser releases a last code with up to four rows owed, and those reads
       and the header's row writes must fit in about 10 cycles while input
       words take the 512x32 first.
     - serious
     - The rule is traced in a lane simulation before a limit is stated, and
       a limit is taken only where the chip's worst burst passes. The trace
       shows release 2.1's lane late at the link's rate with no input word on
       the port (12 cycles), since the hold sees a decided macroblock's rows
       5 cycles after its last code. No limit is stated, the lane change was
       reviewed (findings 43 to 49) and is not made, and the miss is open.
     - ``make latency-trace-140b`` (release, link, held, stop and cut sets on
       the lanes of releases 1.0, 2.0 and 2.2), which fails on release 2.2's
       lane
   * - 40
     - The count's exclusion can differ between the specification, the
       assertion and the bench, so a FIFO draining one byte a cycle after
       backpressure is counted against the rule.
     - serious
     - A cycle is not counted when the output FIFO cannot take the packer's
       next row write, which for its 16 rows is exactly ``fifo_full``, since
       full, partial and last writes are gated by it alone. The assertion
       already counts so, and the lane bench counts alike and compares its
       count with the packer's at every header.
     - Held sets of ``make latency-trace-140b`` (2,000 cycles held, then one
       byte a cycle, 406 to 424 cycles not counted, the counts equal at every
       header)
   * - 41
     - The burst limit was worked at 140 MHz only, and at 118 MHz a lane
       takes 0.424 beats a cycle.
     - medium
     - Each lane runs at its own clock ratio (release 1.0 at 0.424,
       releases 2.0 and 2.2 at 0.357, release 2.2 also at 0.424). No limit
       is derived, since release 2.2's lane misses at both.
     - ``make latency-trace-140b``: release 1.0 and 2.0 at most 10 cycles,
       release 2.2 12 at both rates
   * - 42
     - The bad input of finding 34's test can fail without measuring
       anything: a copy without patch 11 can stop at a reject or build a lane
       that fails by mismatch, which reads as the expected failure.
     - medium
     - The bad input is the whole series with patch 11 reversed, seen to
       build, and its log must print the backlog figure that misses the
       cycle table.
     - ``make record-backlog-140b-two-word``: the reversed series builds and
       passes the chip bench's floor run, but the check passes on it too,
       because ``pack_behind`` keeps every macroblock record out of the
       256x32 in both series, so the failure of finding 34 does not arise in
       this RTL. Listed as a miss; the judge fails on a backlog left at a
       slice's end and on two-word records (``make record-backlog-140b-bad``)
   * - 43
     - The proposed early count of a macroblock's rows has no exit for a
       macroblock dropped after its last code (a code cut by a start code
       prefix with the input stopped), so it stays set and holds every later
       last code.
     - serious
     - The count must clear on every drop and rollback and at a syntax
       error, with an assertion that it is zero when the front is idle.
     - Made in release 2.3 (patch 16): a share leaves the count at every
       drop, and the count's rest assertion holds with nothing pending.
       Directed run ``cut_tail`` of ``make latency-trace-140b`` (a syntax
       error dropping 5 ring words, then 120 emitted headers, worst 7
       cycles). Open: no run drops a macroblock after its last code with
       five tail words
   * - 44
     - Keeping an input word for one cycle does not return the port cycle,
       and holding input words while any header is owed holds them through
       whole slices of ``floor_p_vector``, which starves the extractor and
       stops ``in_ready``.
     - serious
     - Packer reads take priority over input words only while a row ahead of
       an owed header is unread, with a 3-word input queue in flops that
       drives ``lin_ready`` from its registered free space.
     - Made in release 2.3 (patch 17): packer reads first, an input word
       granted after 4 waits, an 8-word input queue in flops with
       ``lin_ready`` from 4 free entries. ``make code-rate-140b`` 1.000
       codes per cycle on every full-row case, ``make program-map-140b``
       400.0 Mb/s paced
   * - 45
     - The bound 6 + 4 = 10 assumes a row write every cycle with the port
       free, so with four rows owed any lost port cycle makes 11; an input
       bound from that derivation is zero words in 10 cycles.
     - serious
     - No input envelope; bounded priority as in finding 44, or a hold
       threshold lowered by the worst number of lost port cycles.
     - Made in release 2.3: threshold 4 from the derivation table of the
       specification. Directed run ``owed_rows`` (40 last codes released
       with 4 rows owed as 9 beats arrive, worst 8 cycles; 43 on release
       2.2's lane)
   * - 46
     - One count register cannot hold two macroblocks whose record takes
       fall behind after backpressure.
     - medium
     - An accumulator, with the added figure carried with the record and
       taken off at take-in or drop.
     - Made in release 2.3: the count is a sum over the shares, the record
       store and the packer. Directed run ``take_behind`` (record takes
       held by the bench, 2 shares held for 288 cycles, worst 9 cycles)
   * - 47
     - The edge on which the early count hands over to the backlog is not
       stated; cleared one cycle early it repeats the miss, and it can
       count the full word that the backlog already counts.
     - medium
     - The count clears on the edge at which the backlog takes in the
       record and leaves out the word already counted.
     - Made in release 2.3: the share leaves on the record take's edge, with
       the assertion that the count does not change there
       (``latency-term-bad-handover`` of ``make latency-terms-140b-bad``
       fires on it)
   * - 48
     - One row per record undercounts a header of 33 bits or more (a long
       increment after a converted run), so 5 rows can be owed at a count
       of 4.
     - medium
     - Count ceil((header bits + tail bits) / 32) + 1 rows.
     - Made in release 2.3: each record carries its takes, a header of 33
       bits or more two. Directed run ``long_increment`` under the held
       output (6 headers of increment 92, at most 3 rows owed at the two
       last codes after each)
   * - 49
     - The added term lengthens the backlog's carry chain in front of
       ``pack_behind``'s register.
     - minor
     - Saturate both terms to three bits before adding.
     - Made in release 2.3: each share saturates at 7 and the sum at 15, and
       ``pack_behind`` is one compare of registers. Placed timing of
       ``lane_140b``: extractor and parser loop +0.255 ns (run 35)
   * - 50
     - The budget as first written (pipeline plus threshold plus lost
       cycles at most 10) cannot close with the code rate kept: on
       ``floor_p_vector`` a header row and a tail word are owed at each last
       code, and ring writes had no bound.
     - serious
     - The header is written at the later of the last code plus the
       pipeline and the drain of the owed rows; losses count only inside the
       drain; ring writes rank below packer reads; threshold 4.
     - The derivation table of the specification, section Release 2.3: the
       header rule at one code per cycle; ``make code-rate-owed-140b`` (no
       last code held at 4, held at 16 to 228 last codes at 3); per-term
       assertions and ``make latency-terms-140b-bad``
   * - 51
     - Rows owed at a last code can exceed the threshold where a pending
       record's segments raise the count without a last code.
     - serious
     - One unit (packer takes) from the share to the segments, each record
       carrying its takes, and an assertion that the count grows only by a
       share, a unit record or a saturated share's excess.
     - Directed run ``long_increment``; the growth assertion on in every
       header latency run; ``latency-term-bad-growth`` fires
   * - 52
     - The read-path gap lies between the two timers, not between the
       levels.
     - medium
     - The sign-off command reads the flow platform's cell Liberty
       (revision 0.1.3), the flow and the flat timing the kit's (0.1.4), which
       makes 0.0256 of the 0.0263 ns, so the flat timing stays. The read leaves that
       the tree parts from the SRAM's branch hang from copies of the SRAM's
       tree leaf (``LANE_SRAM_LEAF_BRANCH``).
     - ``make read-path-timers-140b``; ``make reports-140b`` and
       ``sram-lead-140b`` in the release run (run 36)
   * - 53
     - The rest assertion fires at an ordinary input stop, where a slice's
       last macroblock stays pending with ``mb_end_unknown`` high.
     - medium
     - The count is zero only with no macroblock pending, held or in the
       decider; a held candidate keeps its share, and the hold is released
       while it waits for the bits after its last code.
     - Directed run ``stuffing_end`` (4 stops of 400 cycles with the front
       idle and the candidate pending, worst 7 cycles);
       ``latency-term-bad-rest`` fires
   * - 54
     - The record-path tests cannot reach the states they are meant to
       show.
     - medium
     - The backlog check judges the 256x32 by its port cycles per record on
       ``floor_b_field`` with record takes held, its good and bad inputs
       differing only in record width.
     - ``make record-backlog-140b`` and ``record-backlog-140b-two-word``
       (the Bronzite-TR specification, section Record backlog check)
   * - 55
     - The count of loads from the head record stops one short of the
       record's takes, so the count is one high from a header's load to its
       tail's.
     - medium
     - Every load but the tail step counts, up to the record's takes.
     - ``make code-rate-owed-140b`` (the lane's count equals the bench's in
       every cycle of the ten floor cases); the growth assertion
   * - 56
     - A share saturated at 7 grows the count at its record take by the
       excess, which fires the growth assertion on long macroblocks.
     - medium
     - The growth assertion allows that excess at the take, and the
       specification states it.
     - Header latency runs of ``streams`` and ``burst``
   * - 57
     - The full-read-buffer assertion fires with no packer loss in a held
       drain, where it measures words behind the header.
     - medium
     - It fires only while the ring words ahead of an unwritten header
       exceed the buffered and in-flight words.
     - Held set of ``make latency-trace-140b``; ``latency-term-bad-buffer``
       fires
   * - 58
     - The rows-owed assertion samples two cycles after the last code and
       so bounds the threshold plus two.
     - minor
     - It is asserted in the last code's own cycle; the specification
       states that the share enters two cycles after the last code and is
       read by the next hold two cycles later.
     - ``latency-term-bad-late`` (one more register ahead of the hold)
       fires at the link's rate
   * - 59
     - The wrap clause compares the count with its own cycle's sum and
       accepts a wrapped sum as saturated.
     - minor
     - ``owed_q`` is compared with the saturated sum of the cycle before,
       the sum must stay below 1,024 and the record store's takes at least
       the head record's.
     - ``latency-term-bad-wrap`` fires
   * - 60
     - Programs a and b share lane X, a's slice ends in a conversion
       candidate and a stops there, the host moves b to lane Y, and b sends a
       packet that begins with a start code. The candidate waits in the
       decider's HOLD state for the 23 bits after it, which lie behind the
       held packet, and the front counted that state as busy, so ``st_idle``
       never rose and the input stopped for good.
     - serious
     - The front counts the HOLD state as idle (patch 19), as it does the
       parser's own waits for input.
     - Directed move of ``remap`` on case ``zero_vector_move``; the idle
       judge of ``make input-stops-140b``, which requires ``st_idle`` at
       every stop of the lane's input on every case
   * - 61
     - Each FIFO side was cleared at once by the other domain's reset, so
       the egress's ``busy``, ``selected`` and ``lout_ready``, the
       dispatcher's state and ``in_ready`` sampled an asynchronous fall. At a
       packet start ``selected`` could take 3 on a three-lane chip and stop
       ``out_`` until a core soft reset.
     - serious
     - Each side takes the far domain's reset through a two-stage
       synchroniser for both edges (patch 20). The crossing entry names
       these synchronisers, and no reset scheme covers the domain resets
       any more.
     - ``make reset-phase-140b`` (every FIFO output and its readers change
       at their own clock's edges only, and ``out_`` goes on after each
       interface soft reset); ``reset-phase-140b-bad`` fails release 2.3's
       FIFO, and its forced capture stops ``out_``; the sign-off crossing
       check with release 2.4's entries fails on release 2.3's chip
   * - 62
     - A packet that an interface soft reset or a start beat cut after
       00 00 01 left the prefix open at the lane, so the program's next
       packet, a sequence header, was read as a picture start code.
     - serious
     - The dispatcher follows a cut packet with a close beat to the lane
       where its program is open (patch 21).
     - Case ``cut_prefix`` in ``if_reset``, with the reset and with a start
       beat; the model's tests of the cut rule
   * - 63
     - An interface soft reset that falls while a packet waits for its
       lookup, its lane or a move went unseen by the dispatcher, so the
       packet took the next packet's bytes after the reset, and that
       packet's start beat counted ERR_FRAMING.
     - medium
     - Every state with an open packet ends it at the reset (patch 21).
     - Stall runs of ``make reset-phase-140b`` (the dispatcher waits in
       ``HEADER`` through each interface soft reset; the packet ends with the
       bytes it holds, a close beat follows and no framing error counts);
       ``reset-phase-140b-stall-bad`` fails release 2.3's dispatcher
   * - 64
     - With the far reset synchronised, a side's pointers clear while the
       far side still runs for up to two of its cycles. Where the pointer
       synchroniser resolves a cycle before the reset's, the read side can
       load one stale entry at the edge at which its reset asserts.
     - minor
     - None. The load is cleared in the same cycle, so no register outside
       the FIFO samples it, and a soft reset lasts 16 cycles against the two
       that the far side needs.
     - Reasoning only; a zero-delay simulation cannot resolve the two
       synchronisers apart
   * - 65
     - A slice header with intra_slice_flag 1 that a reset or a start beat
       cut after its first byte took six zero bits of the close marker that
       followed. The parser then waited in the header for later input with
       ``st_idle`` high, so a move of the program read a resume record that
       was never written, and the marker was lost. The cut slice left after
       the program's later units.
     - serious
     - Each slice header step stops at a start code that begins inside its
       bits, keeps the bits before it, and ends the slice there as a syntax
       error (patch 22).
     - Case ``cut_header`` in ``if_reset``, with the reset and with a start
       beat, followed by a move; case ``cut_extra`` in ``errors``, whose
       headers are cut inside their extra_bit_slice steps at every bit
       phase; the model comparison of ``make input-stops-140b`` on both
       cases; the model's tests of a cut header at every length
   * - 66
     - A core soft reset reached the ingress FIFO's ``if_clk`` side through
       that side's far-reset synchroniser, so ``in_`` took beats for up to
       three ``if_clk`` edges while the FIFO's core side was in reset.
     - minor
     - The reset control holds ``in_ready`` low through a synchroniser into
       ``if_clk`` and starts the core domain's reset once the hold has come
       back (patch 23).
     - The hold step of ``core_reset`` (``in_ready`` low from two
       ``if_clk`` edges before ``out_valid`` falls); the ``in_`` judge of
       ``make reset-phase-140b``, which ``reset-phase-140b-hold-bad`` fails
       on release 2.4's reset control

The review also recomputed these budgets and found them sufficient: the pad
ring length, the stream clock-to-output, the stream input hold at 1.5 ns of
``if_clk`` insertion, scan shift at 25 MHz, the extractor loop, the static
drop on the planned grids and the hold-buffer share.

Coverage
--------

The states below are those of release 1.0 (commit a1154b9): the testbench run
through the sign-off command, and the layout checks of the whole sign-off run
from a clean checkout (Bronzite-TR runs, record 20).

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Test or run
     - Kind
     - Findings
     - State
   * - workload, saturate
     - testbench runs
     - 1
     - pass; 400 Mb/s accepted, 3.39 bits a cycle
   * - streams, with cases ``burst`` and ``start_tail``
     - testbench run
     - 2, 3, 4, 5, 17, 22
     - pass
   * - emergency
     - testbench run
     - 9
     - pass
   * - remap, with case ``reopen``
     - testbench run
     - 6, 15, 18, 21
     - pass
   * - egress
     - testbench run
     - 16, 21
     - pass
   * - core_reset, if_reset, rst_n
     - testbench runs
     - 7
     - pass
   * - spi
     - testbench run
     - 8
     - pass
   * - errors, rate
     - testbench runs
     - 21, dispatcher and rate rules
     - pass
   * - chip bench from random start states, 24 seeds
     - testbench runs
     - 20
     - 24 of 24 pass
   * - mutants of the sign-off command
     - testbench runs
     - 21
     - lane 29 of 30 and 17 of 20 caught, chip 28 of 30 and 16 of 20
   * - 10-cycle rule at the output FIFO row write, in the packer
     - RTL assertion
     - 2, 22
     - never fired; 7 cycles at most over every run; fires without the
       early row writes
   * - predictor equality after a P conversion, in the front
     - RTL assertion
     - 5
     - never fired in the bench runs
   * - model tests, among them the outside-decoder check, which decodes
       the input and output streams of every case and compares them
     - model
     - 3, 4, 5, 9, 17
     - 102 tests pass
   * - lane placement run and CI's floorplan check (outline, SRAM
       orientation and halos, pin sides, layers, utilization, scan chain)
     - layout
     - 10, 13
     - pass
   * - chip floorplan check, in CI on the floorplan stage and in the placed
       chip (outline, bands, tables flush with the core edges, keep-outs,
       pad sides, order and supplies against the pad list, port layers)
     - layout
     - 10, 13, 23
     - pass
   * - pad list and bond plan from the routed chip
     - layout
     - 23
     - pass; no crossing wires
   * - hand-off reports: insertion, skew with SRAM clock pins, hold
       buffers, static drop, utilization
     - layout
     - 11, 12, 24
     - pass; core_clk skew 0.318 ns, shift clock over all trees 0.383 ns,
       hold buffers 1.46% flat
   * - flat timing across the levels at the three corners
     - layout
     - 12
     - pass; setup +0.660 ns, hold +0.084 ns
   * - fill timing check, worst paths with the fill grounded
     - layout
     - 19
     - pass; setup +0.594 ns (lane), +0.414 ns (chip)
   * - sign-off whole runs
     - sign-off
     - 10, 14
     - SIGNOFF PASS at both levels; ``spi_miso`` setup +0.486 ns at slow

The checks that cover findings 25 to 29 belong to release 1.1 and are named
in their rows. In release 1.1 (run 22) the patched testbench's twelve runs
pass with ``spi_miso`` checked in every ``core_clk`` cycle, the mutants of
``chip_eco1`` are caught 28 of 30 and 16 of 20 from the same draw as the
chip's, coverage is 97.7% of lines and 96.7% of branches, the chip bench
passes from 24 of 24 random starts, and ``chip_eco1`` passes 30 checks with
the capacitance items of its electrical check open.

The checks that cover findings 30 to 33 belong to release 2.0 and are named in
their rows. The max-delay check passes on both modes of ``lane_140`` and
``chip_140``, whose functional constraints bound every crossing, ``rst_n`` and
``irq`` at 7.142 ns besides the 90 ns enable arc, and fails on a copy of the functional constraints of ``chip_140`` in which the
``if_clk`` to ``core_clk`` crossing is left at 8.474 ns.

Known weaknesses
----------------

These were found by tests, mutants, reports or reading, and are not closed.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Weakness
     - State
   * - No simulation of the RTL reaches the dispatcher's close of a packet
       cut before its first stream byte (patch 21); only the model's tests
       of the cut rule cover it.
     - open
   * - A core soft reset does not start while ``if_clk`` is stopped,
       because the core domain's reset waits for the hold of ``in_ready``
       to come back from the ``if_clk`` domain (patch 23). ``rst_n`` resets
       the chip without it.
     - accepted; the specification, section Clocks and resets, states it
   * - The sign-off extraction leaves out the metal fill that the DEF
       carries, so its slack holds no fill coupling (finding 19).
     - open, listed in ``signoff/pending``; the fill timing check of each
       level stands in
   * - Five mutants are reached by the runs, but no run sees what they
       change: lane 112 and chip 94 (ring write priority), chip 3 (window
       refill at exactly 32 bits), chip 102 (an emergency record issued one
       cycle later) and chip 105 (a core soft reset of 15 cycles instead of
       16). Each shifts timing by a cycle, which no port shows to the cycle.
     - open; the testbench reference gives each reason
   * - The 10-cycle rule counts the first write of a row in place. The
       egress can read the row only once it is full or ends a unit, so a
       header can wait longer than 10 cycles before it leaves the lane.
     - accepted; the rule counts from the last code to the header entering
       the output FIFO
   * - Case ``burst`` holds the 512x32 port for input words at most two
       cycles in a row. From the chip's ports a longer burst cannot be made,
       because beats arrive at one an ``if_clk`` cycle behind the ingress
       FIFO.
     - accepted
   * - The ``if_clk`` side of the reset control has the same start-up gap
       in simulation as the one that finding 20 closed on the ``core_clk``
       side. No random start has shown a failure from it.
     - open; silicon clears on the level and cannot see it
   * - ``if_clk`` reaches its registers at 2.2 to 2.3 ns at slow against the
       planned 1.5 ns, because one north pad feeds the west and east columns.
     - accepted; within 3.5 ns and its timing is met
   * - The lane's chain puts a lockup latch at every change of gated clock
       net (45 latches), where one per clock tree would do.
     - accepted; the latches cost area only
   * - The lanes carry no device fill, since device fill keeps out of every
       placed cell outline. The chip passes its density rules without it.
     - accepted
   * - With three lanes the four scan chains are unequal. No chain can be
       shorter than a lane's own, so every chip flop goes to chain 3 and
       chains 0 to 2 carry no chip flop.
     - accepted; a tester pads chain 3 with leading bits
   * - In test mode ``spi_miso`` is always driven, and it drives the unknown
       content of its register until a scan load (finding 28).
     - accepted; the four-state reset check runs in func
   * - The sign-off capacitance check adds the tri-state ``spi_miso`` pad's
       own output capacitance (0.25 pF) to the 10 pF board load and reads
       10.25 pF against the pad tables' 10 pF.
     - open, listed in ``signoff/pending``; the pad load check stands in and
       finds 10.000 pF outside the pad (run 22)
   * - The chip's Liberty views of release 1.1 give the arcs from
       ``spi_cs_n`` to ``spi_miso`` as combinational arcs, without a
       three-state function on the pin, and one to three of their output
       transitions are negative at the pad's own 0.25 pF, below the kit's
       tables.
     - open; the integration notes say so, and every value at 10 pF is
       positive
   * - ``spi_cs_n`` high also clears the ``spi_miso`` register, and the timer
       does not time that path to the pin (-39.7 ns at slow in a trial with
       the clear arcs on). The pin can show the cleared 0 before it is
       released.
     - accepted; the host ignores the pin after ``spi_cs_n`` rises, and the
       release is bounded to 7 ns (run 21)
   * - In the floor run the B macroblocks of the shortest codes take 7
       cycles for their 7 bits, exactly one bit a cycle: the parser waits one
       cycle at the first motion code while the skip decider issues the
       previous macroblock, and a few macroblocks take 8 cycles. The figure
       of 1.22 comes from the slice and picture headers, which carry many
       bits in few cycles, so it falls toward 1.0 as slices grow longer.
     - open; found by a probe of the floor run in the simulator, and the
       case is 720 pixels wide
   * - The floor run shares the saturate run of the chip bench
       (``+test=saturate +floor``), since the sign-off command takes at most
       twelve runs.
     - accepted
   * - The 512x32 read path of ``lane_140`` keeps about 0.03 to 0.05 ns of
       setup at slow, the least of any path, with 0.194 ns of its 0.2 ns
       offset used.
     - accepted; met at sign-off (run 23)
   * - The ``spi_miso`` enable arc of ``chip_140`` has +0.207 ns at slow on
       its 90 ns bound (6.547 ns from pin to pin), against +0.930 ns in
       release 1.1. The flow places the enable logic in the core, and repair
       drives ``c2p_en`` through a buffer about 150 um from the pad, where the
       ECO of release 1.1 put its one gate 63 um away.
     - accepted; met at slow and fast
   * - The four-state reset check of release 2.0 runs its clock near
       8.47 ns, since its testbench has no period option. It is a zero-delay
       check, so the period does not change its result.
     - accepted
   * - Lane mutant 15 (``have_byte`` reading bit 5 of the valid count as 0)
       is caught by ``errors`` at 8.474 ns but survives the ``lane_140``
       draw at 7.142 ns. Its cause was not traced.
     - open; the testbench reference lists it
   * - ``lane_140b`` of release 2.2 keeps 0.020 ns of setup at slow on the
       512x32 read data, against +0.076 ns in release 2.1, after patch 15
       changed its synthesis (13,097 cells, 13,218 before).
     - accepted; met at sign-off (run 32)
   * - The header latency rule was missed on the lane of release 2.2 by up
       to 14 counted cycles (findings 39 and 43 to 49, run 33).
     - closed in release 2.3 by patches 16 and 17 (run 35); release 2.2's
       lane still misses
   * - No directed header latency run drops a macroblock after its last code
       with five tail words (finding 43's own case); ``cut_tail`` drops its
       words before the last code.
     - open
   * - The input queue's overflow assertion has no bad input: no test case
       fills the queue, even with its free-space gate and forced grant
       removed.
     - open
   * - Lane mutant 111 (input words always ahead of packer reads) and chip
       mutant 94 (ring write urgency inverted) change only cycles: their
       worst headers are 9 and 10 counted cycles, within the rule, and no
       port shows them.
     - open; the testbench reference gives each reason
   * - The floor run's bound of 0.85 codes per cycle (patch 52) is set from
       the measured 0.930, less the input buffering's 3% and a margin, not
       derived from the cycle table.
     - accepted
   * - The record backlog check holds at most one macroblock record in the
       256x32 at a time, so only its port figure, not its drain, tells one-
       and two-word records apart.
     - accepted
   * - ``lane_140b``'s clock skew in release 2.3 keeps 0.002 ns of the lane's
       own 0.4 ns limit; the latest sinks are four read registers on a leaf
       that the least-lead stage delayed (run 35).
     - accepted; the flat skew is within the specification's 0.6 ns
       (0.501 ns at slow, run 36)
   * - The chip's tree stage levels the lanes on the placement estimate,
       which reads the chip's registers later against the lane pins than
       sign-off's extraction does. Release 2.3's chip leads the lanes by a
       fixed 0.158 ns for it, measured on one routed chip (run 36); without
       it the flat ``core_clk`` skew read 0.652 ns against 0.6. A chip with
       another tree or other wire values needs that clock advance measured again.
     - accepted; the flat skew report fails where the advance is wrong
   * - make rebuilds a patched source tree when a patch changes or is added,
       not when one is removed, so a build folder kept across a removed
       patch holds stale sources.
     - accepted; a clean build has no such folder
   * - The bond plan's package (a 9 x 9 mm body at 0.5 mm pitch, leads ending
       0.4 mm in from the body edge) is assumed, and wires are checked only
       for crossing, not for length or angle.
     - open until the package is chosen
