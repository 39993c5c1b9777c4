Bronzite-TR specification
=========================

Bronzite-TR is an MPEG-2 video transrater for cable headend remultiplexers.
A remultiplexer FPGA sends video elementary-stream packets of up to 64
programs into a byte-wide packet port. The chip spreads the packets over
identical lanes by program number and returns each program's stream at a
lower bit rate on a second packet port. A lane lowers the rate by converting
P and B macroblocks with little residual into skipped macroblocks, which
removes their vectors and coefficients from the stream. A rate controller
shared by the lanes keeps an output-buffer model for each program and sets
the residual threshold of each picture. When a program's buffer is about to
overflow, it turns a B picture into one in which almost every macroblock is
skipped. All pictures stay in the stream, which keeps the frame cadence and
the timestamps. The host controls the chip through a mode 0 SPI
slave.

The chip is built in IHP SG13G2 with a 118 MHz core clock. It holds three
lanes and eight SRAMs inside a ring of 60 pads. This specification describes
release 1.1, which is made from the routed database of release 1.0 by a
change at the ``spi_miso`` pad (see Release 1.1 change), and release 2.0, the
same chip with a 140 MHz core clock, built again at both levels (see
:ref:`release-2.0`).

Levels
------

The design has two levels. The lane is hardened once and placed
``NUM_LANES`` times.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Level
     - Module
     - Sign-off name
     - Contents
   * - lane
     - ``bronzite_lane``
     - ``lane``
     - Input stage, extractor, parser, predictor tracker and skip decider,
       re-encoder and bit packer, one 512x32 and one 256x32 SRAM
   * - chip
     - ``bronzite_chip``
     - ``chip``
     - Pad ring, ingress, dispatcher, egress, resume and rate controllers,
       two 64x64 SRAMs, SPI slave and register file, clock, reset and test
       control, the lanes

``NUM_LANES`` is a parameter of ``bronzite_chip`` with a legal range of 3 to
5. All lane instances are the same module without a parameter override, and a
lane does not know its position. Lane k is the instance ``g_lane[k].u_lane``.

Lane count
~~~~~~~~~~

``NUM_LANES`` is set once, after the first synthesis, to the value in 3 to 5
whose total cell count comes nearest 31,000, and that value is its default.
The first synthesis gave a lane of 14,066 cells, about twice the 6,400 of the
plan, and a chip level of about 6,450 cells without the lanes, about 15% over
the planned 5,500. Most of the chip level's excess is in two 64-entry tables,
``assigned`` in the dispatcher and MAP in the register file, which need an
enable for each entry. The lane has since shrunk to 12,553 cells (2,610
registers), of which the front (extractor, parser, tracker and decider) takes
5,610, the packer 2,099 and the output FIFO 1,482. The chip level has 6,465
cells (1,559 registers). Both syntheses choose three lanes.

.. list-table:: Total cells, trial synthesis of the lane and of the chip level
   :header-rows: 1
   :widths: 30 35 35

   * - ``NUM_LANES``
     - Cells
     - Distance from 31,000
   * - 3
     - 44,124
     - 13,124
   * - 4
     - 56,677
     - 25,677
   * - 5
     - 69,230
     - 38,230

Throughput scales with the lane count. A stream of the smallest macroblocks (a
7-bit B macroblock that is not coded, parsed in 7 cycles) holds a lane at
exactly one bit per cycle. Three lanes therefore guarantee only 354 Mb/s
(3 x 118 Mb/s), which is less than the 400 Mb/s of the input link, and
``in_ready`` stops the link while the lanes are behind. Ordinary streams run
faster. On the workload streams the lanes run at 4 to 5.5 bits per cycle, and
the chip accepts the full 400 Mb/s (see Verification).

Packet protocol
---------------

Both packet ports carry packets of bytes under valid/ready flow control. A
beat transfers at a rising edge of ``if_clk`` where valid and ready are both
high at the pins. The first beat of a packet has start high and carries the
program byte, with the program number in bits 5:0 and bits 7:6 zero. The
following beats carry elementary-stream bytes, and the last one has end high.

Input packets should carry at most 32 stream bytes. Longer packets are
accepted but lower the throughput. Output packets carry 1 to 32 stream bytes
of one program.

A unit is the run of bytes from one start code (00 00 01 and a value byte,
byte aligned) up to the next start code. A lane changes program only between
units, where the state to carry over fits a 64-bit resume record. The FPGA
may interleave packets for different lanes freely. A packet whose program is
not the one open on its lane must begin with a start code, which means that
its first three stream bytes are 00 00 01. The dispatcher drops any other
such packet.

The host moves a program to another lane by rewriting the program's map
entry. The program's packets keep going to the old lane until one of them
begins with a start code. That packet completes the move as described in
:ref:`dispatcher-rules`.

Order is kept within a program from input to output. The order of packets of
different programs at the output is free.

Lane
----

A lane takes at least one input bit per ``core_clk`` cycle, sustained. Bytes
pass through five stages: input stage, extractor, parser, predictor tracker
and skip decider, and re-encoder with bit packer. Data flows from the lane's
west edge to its east edge.

.. _input-stage:

Input stage and markers
~~~~~~~~~~~~~~~~~~~~~~~

The input stage writes the stream bytes of ``lin_`` packets into the input
ring, words 0 to 63 of the 512x32 SRAM (256 bytes). Bytes are packed MSB
first, byte 0 in bits 31:24, and a count of valid bytes (1 to 4) for each word
is kept in flops. A word never spans two packets, so the last word of a packet
can be partial. A 4-word prefetch FIFO in flops sits between the ring and the
extractor.

The input stage also writes marker units into the byte stream. It keeps
``last_program``, the program of the last packet written, which is none after
reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Words written
   * - Packet whose program differs from ``last_program``
     - Switch marker 00 00 01 B1 (4 bytes), then a word holding the program
       byte alone (1 byte), then the packet
   * - Close beat
     - Close marker 00 00 01 B0 (4 bytes). ``last_program`` becomes none.
   * - Input start code with value B0 or B1
     - The start code with value B6

B0, B1 and B6 are reserved start code values in ISO/IEC 13818-2 (Table 6-1),
so a legal stream does not contain them, and the parser can trust each B0
and B1 that it sees. The input stage follows the last two stream
bytes of its byte stream across packet boundaries to find the start code
prefix.

A packet cut by a reset or a framing error can end the byte stream with an
incomplete start code (00 00 01 without its value byte). When a switch or
close marker is due at that point, the input stage first writes the value
byte B0 as a word of its own, so the cut start code becomes a close marker
that closes the open program, and the parser finds the marker that follows.

Extractor
~~~~~~~~~

The extractor holds a 64-bit bit window. It is refilled from the prefetch
FIFO whenever fewer than 32 of its bits are valid, and it discards bits by the
size of each decoded code. Its loop (window, code-length decode, shift and
pointer update) closes in one cycle, which consumes one code per cycle.
The length of the next code is decoded from the window's leading bits for
all syntax elements in parallel and selected by a one-hot parser state that
is known a cycle ahead. The window and its size-based discard follow the VBV
and bitstream decoder of the MPEG decoder design study used as background
(section 3.2 and appendix A).

Parser and units
~~~~~~~~~~~~~~~~

The parser decodes ISO/IEC 13818-2 main profile (4:2:0), one variable-length
code per cycle, and the fixed-length header fields that the lane needs. It
handles each unit according to its start code value.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Start code value
     - Handling
   * - B1 (switch marker)
     - The open unit, if any, ends here. The next byte is a program number.
       The lane writes back the resume record of the program that was open,
       if one was, then reads the new program's record and opens that
       program. Nothing is output.
   * - B0 (close marker)
     - The open unit ends here and its program's record is written back. No
       program is open afterwards. Bytes up to the next start code are
       discarded.
   * - B7 (sequence_end_code)
     - Output at once as a complete 4-byte unit. Bytes up to the next start
       code are discarded.
   * - 01 to AF (slice), rewriting on
     - Rewritten as described in :ref:`rewritten-slice`
   * - Any other value, and slices with rewriting off
     - Copied byte for byte from its start code up to the next start code,
       zero bytes before that start code included

A unit whose start code arrives while no program is open is discarded.

While a unit is copied, the parser captures the fields below into the program
state.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Unit
     - Fields
     - Use
   * - sequence_header (B3)
     - horizontal_size_value h
     - mb_width = (h + 15) / 16, integer division
   * - picture_header (00)
     - picture_coding_type, after the 10-bit temporal_reference
     - rate request, ``pce_valid`` cleared
   * - picture coding extension (B5 with extension_start_code_identifier
       1000)
     - f_code[0][0], f_code[0][1], f_code[1][0], f_code[1][1],
       intra_dc_precision, picture_structure, top_field_first,
       frame_pred_frame_dct, concealment_motion_vectors, q_scale_type,
       intra_vlc_format, alternate_scan
     - ``pce_valid`` set

At a picture header the front waits until its own output and the packer are
idle, which means that all earlier units have been reported. It then sends a
picture-start request (``rc_op`` 1) with the picture_coding_type, stores the
returned threshold and emergency flag in the program state, and only then
issues the picture's START record. The request is made at every picture
header, also while ``cfg_enable`` is 0, so that the buffer model drains one
picture's budget at every picture. Conversions and emergency pictures need
``cfg_enable`` = 1.

A slice is rewritten when ``cfg_enable`` is 1, ``pce_valid`` is 1 and
picture_coding_type is 1, 2 or 3. Otherwise it is copied.

.. _rewritten-slice:

Rewritten slices
~~~~~~~~~~~~~~~~

A rewritten slice is output as its start code, then the slice header bits
copied unchanged (quantiser_scale_code, extra_bit_slice and the optional slice
fields), then the macroblocks, then zero bits up to the next byte boundary.
The input's zero stuffing after the last macroblock is dropped. The last
macroblock of a slice is the one after which the next 23 bits are zero.

Each macroblock is parsed as ISO/IEC 13818-2 section 6.2.5 gives, with
picture_structure and frame_pred_frame_dct taken from the picture coding
extension and concealment vectors read in intra macroblocks when they are
enabled. The parser derives three quantities for each macroblock.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Quantity
     - Definition
   * - increment
     - 33 for each macroblock_escape plus macroblock_address_increment
   * - tail
     - All bits after quantiser_scale_code, or after the macroblock modes
       where there is no quantiser_scale_code: motion vectors with their
       field selects and dmvectors, the concealment marker bit,
       coded_block_pattern and the blocks
   * - residual_bits
     - The number of bits from the start of coded_block_pattern (intra: from
       the first block) to the end of the macroblock, and 0 for a macroblock
       that has no pattern and is not intra

Vectors are reconstructed as in ISO/IEC 13818-2 section 7.6.3, with a
predictor for each r and s. As section 7.6.3.4 gives, concealment vectors
update the predictors of an intra macroblock, and the predictors are reset at
the start of a slice, by intra macroblocks without concealment vectors, by P
macroblocks without forward motion ("No MC") and by skipped macroblocks of P
pictures. Skipped macroblocks of B pictures keep them. Field vectors in frame
pictures use the halved vertical predictor.

Conversion rules
~~~~~~~~~~~~~~~~

In a picture that is not an emergency picture, macroblock k is converted to
skipped when all conditions below hold.

* It is neither the first nor the last macroblock of its slice, and it is
  not intra.
* residual_bits is at most the program's threshold for the picture.
* In a P frame picture, it is "No MC" or has frame prediction
  (frame_pred_frame_dct = 1 or frame_motion_type = frame), and its
  reconstructed forward vector is (0,0).
* In a P field picture, it is "No MC", or it has field_motion_type = field,
  motion_vertical_field_select equal to the current field's parity (0 in the
  top field, 1 in the bottom field) and a reconstructed vector of (0,0).
* In a B picture, the skip state is valid, the macroblock has a
  single-vector prediction of the picture's kind, its prediction directions
  equal the skip state's, and each vector it uses equals the skip state's
  vector for that direction. A single-vector prediction of the picture's kind
  is frame prediction in a frame picture, and field prediction
  (field_motion_type = field) with all used field selects equal to the
  current parity in a field picture.

Dual prime, 16x8 and field prediction in frame pictures are not converted,
and neither is prediction from the opposite parity in field pictures. A skip
makes the decoder predict as section 7.6.6 of the standard gives, and it
cannot reproduce those predictions.

The B skip state copies what a decoder of the output stream would use for a
skipped macroblock. Each emitted non-intra macroblock of the output, with or
without a coded pattern, with a single-vector prediction of the picture's kind
sets it to that macroblock's directions and reconstructed vectors. An intra macroblock, any other
prediction and the start of a slice make it invalid. Skipped macroblocks keep
it.

Predictors after a conversion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a conversion, the output decoder holds the same motion-vector and DC
predictors that the input decoder held, so the next coded macroblock's vector
differentials and DC differentials are copied unchanged. A converted P
macroblock had a zero vector, and a P skip resets the vector predictors to
zero. A converted B macroblock equalled its predecessor, and a B skip keeps
the predictors. A converted macroblock is non-intra, so the DC predictors were
already reset by it in the input stream, as a skip resets them in the output
(section 7.2.1). The lane checks the equality of the predictors by assertion,
and the model checks it by decoding both streams.

Rewriting the next macroblock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next emitted macroblock after one or more conversions is changed in two
ways, and everything else (type, motion type, dct_type, quant field and tail)
is copied.

Its increment becomes its own increment plus the increments of all
macroblocks converted since the last emitted one. Escapes are inserted again
for every 33.

A quantiser change is moved. When a converted macroblock has
macroblock_quant = 1, its quantiser_scale_code becomes pending, and a later
converted macroblock with a quant field replaces it. The pending code is then
handled at the next emitted macroblock as follows.

* A macroblock with macroblock_quant = 1 carries its own code, and the
  pending code is cleared.
* Otherwise, an intra macroblock or one with a coded pattern becomes the
  quant variant of its type and carries the pending code, which is then
  cleared.
* A macroblock with neither keeps the code pending for a later one.

A pending code is dropped at the end of the slice. The quant variants follow
Tables B.3 and B.4 of the standard.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Picture
     - Type
     - Code
     - Quant variant
   * - P
     - MC, coded
     - 1
     - 00010
   * - P
     - No MC, coded
     - 01
     - 00001
   * - P
     - intra
     - 00011
     - 000001
   * - B
     - interpolated, coded
     - 11
     - 00010
   * - B
     - backward, coded
     - 011
     - 000010
   * - B
     - forward, coded
     - 0011
     - 000011
   * - B
     - intra
     - 00011
     - 000001
   * - I
     - intra
     - 1
     - 01

Emergency B picture
~~~~~~~~~~~~~~~~~~~

At a B picture header the rate controller can answer with the emergency flag.
When ``cfg_enable`` is 1, the picture then becomes an emergency picture and
``st_emergency`` pulses. In each rewritten slice of an emergency picture,
all macroblocks except the first and the last are converted,
whatever its residual or prediction. The first and the last are emitted as
backward-predicted, not coded (B type code 010) with a zero vector.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - motion type
     - frame_motion_type 10 (frame) in a frame picture with
       frame_pred_frame_dct = 0, absent in a frame picture with
       frame_pred_frame_dct = 1, field_motion_type 01 (field) in a field
       picture
   * - dct_type, quant
     - absent
   * - tail
     - in a field picture a field select equal to the current parity, then
       motion_code 1 and motion_code 1
   * - increment
     - the first keeps its own, the last carries the sum of all increments
       after the first

A slice with a single macroblock gives one such macroblock. Backward
prediction is used because a B picture always has a backward anchor, while a
closed GOP forbids forward prediction before its first I picture. The skipped
macroblocks between the first and the last count as converted, so
``st_converted`` pulses for each of them.

Syntax errors
~~~~~~~~~~~~~

A syntax error is any of the following in a rewritten slice:

* a variable-length code with no table entry,
* a motion type of 00,
* a block with more than 64 coefficients, the intra DC counted,
* a coefficient whose run passes position 63,
* an escape level of 0 or -2048,
* a concealment marker bit of 0,
* a start code inside a macroblock.

The coded_block_pattern code for no blocks, which Table B.9 forbids in 4:2:0,
is accepted and rewritten. Such a macroblock has 3 codes, and the header
latency rule and the packer's assertions do not cover it.

The rest of the slice is dropped from the start of the failing macroblock,
and the output slice ends there with zero bits up to the byte boundary.
Pending conversions and a pending quantiser code are dropped,
``st_syntax_error`` pulses, and bytes up to the next start code are discarded.

A cut or empty slice, whose start code is followed directly by the next start
code, is output as its start code alone and counts as a syntax error. A slice
whose header the next start code cuts is output with its header bits up to
that start code and zero bits to the byte boundary, and counts as a syntax
error. The start code is then read whole, so a close or switch marker that
follows the cut acts as usual. A slice whose whole header is followed
directly by the next start code is output with its header bits and zero bits
to the byte boundary, and counts as a syntax error too.

Re-encoder and bit packer
~~~~~~~~~~~~~~~~~~~~~~~~~

The parser writes one header record for each unit start, run of copied
bits, macroblock and unit end into the 256x32 SRAM, and the tail bits and
copied bits into the macroblock ring in the 512x32 SRAM. A copied unit is
split into BITS records of at most 1,024 bits. The re-encoder rebuilds each
macroblock header from its record, copies the ring words at up to one 32-bit
word per cycle, and packs bytes into the output FIFO that feeds ``lout_``.
The output FIFO holds 16 rows of 4 bytes, and a packet never shares a row.
The record and ring formats are given in :ref:`memory-map`.

Front and back
~~~~~~~~~~~~~~

The extractor, parser, tracker and decider form one module,
``bronzite_front``. The input stage, prefetch FIFO, SRAM arbiter, ring,
records, packer and output FIFO form the back, and the lane's top module
joins them. The front drives the ``rs_`` port and the ``st_`` pulses
directly, and it takes ``scan_en`` for the test enable of its clock gates.
All signals below are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Signals
     - Driven by
     - Meaning
   * - ``pf_valid``, ``pf_data[31:0]``, ``pf_bytes[2:0]``
     - back
     - prefetch word of 1 to 4 bytes, MSB first
   * - ``pf_ready``
     - front
     - pops the prefetch word
   * - ``ring_wr_valid``, ``ring_wr_data[31:0]``
     - front
     - ring word to write
   * - ``ring_wr_ready``
     - back
     - the arbiter's write grant, in the same cycle
   * - ``ring_mark``
     - front
     - pulse, the next word written is the rollback point
   * - ``ring_drop``
     - front
     - pulse, every word written since the mark is discarded
   * - ``rec_valid``, ``rec_data[63:0]``
     - front
     - header record
   * - ``rec_ready``
     - back
     - the record is taken
   * - ``pack_idle``
     - back
     - no record pending and every ended unit reported, while the output FIFO
       may still hold bytes
   * - ``pack_behind``
     - back
     - more than four output rows are owed ahead of the next record
   * - ``mb_last``
     - front
     - pulses in the cycle in which the parser consumes a macroblock's last
       code
   * - ``mb_done``, ``mb_emitted``
     - front
     - pulses in the decision cycle of a macroblock, ``mb_emitted`` when it
       is emitted and not converted
   * - ``pic_req``, ``pic_program[5:0]``, ``pic_type[2:0]``
     - front
     - picture-start request, passed to ``rc_``
   * - ``pic_ack``, ``pic_threshold[11:0]``, ``pic_emergency``
     - top
     - answer from ``rc_``
   * - ``front_idle``
     - front
     - nothing to do until more input arrives

The count behind ``pack_behind`` is the number of ring words not yet copied,
plus one for each pending record (in the record store, the packer step and
the segment stages), plus one for a full word waiting to be written. The
front needs no count of free ring words, because the ring's write grant
stalls it when the ring is full.

A macroblock record is sent as soon as the macroblock is decided, while the
last words of its tail may still wait in the front for the ring's write
grant. The packer reads ring words only against the word counts of records it
has taken, so it waits for those words. Every other record, and every drop,
is sent only after all earlier words are in the ring. The first tail code of
the next macroblock also waits for them, because it sets the rollback mark.

Output packets and header latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane outputs packets of the program that owns the unit, with up to 32
stream bytes each. A packet closes at 32 bytes and at the end of each unit.
``lout_packet_ready`` is 1 while the output FIFO holds at least one complete
packet, and the egress starts only complete packets.

The byte count of a unit runs from its start code through its last byte. It
is reported to the rate controller (``rc_op`` 0) when the unit ends, after its
last byte has entered the output FIFO. Reports wait in a 2-entry queue and go
out on ``rc_`` ahead of picture requests. A unit that produces no output, such
as a marker or a discarded unit, is not reported.

A macroblock's rewritten header begins entering the output FIFO within 10
cycles of the cycle in which the parser consumed its last code (``mb_last``).
A cycle is not counted when the output FIFO cannot take the packer's next row
write. The FIFO refuses a row write (full, partial or last) only while all 16
of its rows are taken (``fifo_full``). A FIFO that drains one byte per cycle
after backpressure therefore takes a row in the cycle after each row leaves,
and while the packer has rows to write only that cycle is counted. The header
counts as entering at the first write of an output FIFO row that carries bits
of it. The packer's assertion counts by this rule, and so does the lane
simulation of section Release 2.2: header latency at the lane's input rate.

The packer writes a row only when it holds 32 bits or ends a unit, so a short
header would wait in the bit assembly for the tail words behind it. A row that
holds a new header is therefore written at once, before it is full, and written
again in place as it fills. The output FIFO counts such a row, and lets it be
read, only when it is full or ends a unit, so the bytes and packets at
``lout_`` do not depend on the early writes. A header taken behind a full word
of the assembly enters with the row after that word's. Without waits the
header enters in cycle 6:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - last code consumed (``mb_last``)
   * - 1
     - the parser hands the macroblock to the decider
   * - 2
     - decision (``mb_done``)
   * - 3
     - record sent and taken by the record store
   * - 4
     - record at the head of the store, loaded into the packer step
   * - 5
     - header taken from the step into the bit assembly
   * - 6
     - row with the header's first bits written to the output FIFO

The parser hands a macroblock over as soon as the bits after its last code
tell a start code from the next increment, that is, when they hold a one or
at least eight valid zeros. No increment code begins with more than seven
zeros (``macroblock_escape`` has seven), so eight zeros end the slice. A code
is consumed only with 32 valid bits and a last code is at most 11 bits long,
so at least 21 bits follow the last code, and the handover never waits for
input, also where a packet ends inside the next start code.

Output is in order, so the front holds a macroblock's last code while
``pack_behind`` is high. Without that hold, a small macroblock after a
worst-case one would wait about 140 copy cycles. The remaining waits come from
the 512x32, where input words take the port ahead of ring writes and packer
reads, which delays the tail words that the packer takes ahead of the next
header. An assertion in the packer checks the rule.

Chip
----

Ingress
~~~~~~~

The input pins are registered at the west pads on ``if_clk``. An asynchronous
FIFO with Gray-coded pointers (8 entries of 10 bits: data, start, end) carries
the beats into ``core_clk``, where the dispatcher steers each packet to its
lane's ``lin_`` port.

Both asynchronous FIFOs, at the ingress and at the egress, are reset on both
sides by a reset of either clock domain. Each domain's reset reaches the far
side through a two-stage synchroniser for both edges, so each side enters and
leaves reset at edges of its own clock, and logic outside the FIFO's reset
that reads it sees no change between them. A FIFO stays empty and refuses
transfers until both of its sides are out of reset. Resetting one side alone
would leave the Gray pointers apart, and the far side would replay stale
entries.

.. _dispatcher-rules:

Dispatcher
~~~~~~~~~~

The dispatcher keeps two tables. ``assigned[p]`` is the lane that last
received packets of program p, and it is none after reset. ``open[L]`` is the
program last forwarded to lane L, and it is none after reset and after a
close beat to L. It applies the rules below to each packet, in order, and the
first rule that matches decides. The error counters and interrupt bits are
described in the Bronzite-TR interface, section Registers.

#. A header byte with bits 7:6 not zero drops the whole packet and counts
   ERR_HEADER.
#. A byte with ``in_valid`` and without ``in_start`` outside a packet is
   dropped and counts ERR_FRAMING. An ``in_start`` inside an open packet ends
   that packet before the new beat and counts ERR_FRAMING once. The packet it
   ends then counts ERR_HEADER, ERR_MAP or ERR_SWITCH where rule 1, 3 or 5
   drops it, and nothing more where it has no stream byte. The new packet
   goes on. A packet without a stream byte (start and end on the header) is
   dropped and counts ERR_FRAMING.
#. A packet whose program p has MAP[p] at or above ``NUM_LANES`` is dropped
   and counts ERR_MAP.
#. When ``assigned[p]`` is valid and differs from MAP[p], a move is pending.
   A packet of p that does not begin with a start code goes to the old lane
   ``assigned[p]``. A packet of p that begins with a start code completes the
   move. If ``open[old]`` is p, the dispatcher first sends the old lane a
   close beat, and ``open[old]`` becomes none. It then holds the packet, with
   STATUS.move_pending = 1 and STATUS.move_program = p, until the old lane's
   ``st_idle`` is 1. Then it sends the packet to MAP[p], sets ``assigned[p]``
   to MAP[p] and sets IRQ_STATUS bit 6. Nothing else enters while the packet
   is held, so ``in_ready`` falls once the ingress FIFO is full.
#. When ``open[L]`` of the chosen lane L is not p, the packet must begin with
   a start code. Otherwise it is dropped whole and counts ERR_SWITCH, which
   includes a packet with fewer than three stream bytes.
#. Any other packet goes to lane L, and ``open[L]`` and ``assigned[p]`` become
   p and L.

The dispatcher looks at up to three stream bytes before it forwards a header.
It also holds back the most recent stream byte until it knows whether that
byte is the last, so a packet cut by a new start beat or by an interface soft
reset still ends with an end beat at the lane.

A close beat is a single ``lin_`` beat with start, end and close high and the
program byte as data. It makes the lane write its close marker, which ends the
program's open unit and writes its resume record back, so the move cannot wait
for a start code that is itself held.

The lane cannot tell a cut packet from one that ended, so the dispatcher
follows a packet that a start beat or an interface soft reset cuts with a close
beat to the lane where the packet's program is open. This also holds for a cut
packet without a stream byte. A start code that the cut left without its value
byte thus becomes a close marker (see Input stage and markers), and
``open[L]`` becomes none, so the program's next packet must begin with a start
code.

Egress
~~~~~~

The egress serves the lanes round robin, one whole packet at a time, from
lanes whose ``lout_packet_ready`` is 1. An asynchronous FIFO carries the beats
into ``if_clk``, and the output pins are registered at the east pads.
``out_ready`` enables these output registers directly, without an input
register of its own. A lane offers only complete packets, so a lane whose
unit waits for input cannot stall the egress halfway through a packet while a
full lane stops the shared input.

Resume controller
~~~~~~~~~~~~~~~~~

The resume controller sits beside the resume table and serves the lanes'
``rs_`` ports one access at a time, in round-robin order. A lane reads a
program's record when it opens the program at a switch marker, and writes it
back when it closes the program at the next switch marker or at a close
marker. After ``rst_n`` and after every core soft reset the controller writes
zeros to all 64 entries, one per cycle, and lane requests wait until it has
finished. A record of zeros leaves rewriting off until the program's next
picture header and picture coding extension. The chip stores the record
without looking into it.

.. list-table:: Resume record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 2:0
     - picture_coding_type
   * - 6:3
     - f_code[0][0]
   * - 10:7
     - f_code[0][1]
   * - 14:11
     - f_code[1][0]
   * - 18:15
     - f_code[1][1]
   * - 20:19
     - intra_dc_precision
   * - 22:21
     - picture_structure
   * - 23
     - top_field_first
   * - 24
     - frame_pred_frame_dct
   * - 25
     - concealment_motion_vectors
   * - 26
     - q_scale_type
   * - 27
     - intra_vlc_format
   * - 28
     - alternate_scan
   * - 29
     - pce_valid
   * - 36:30
     - mb_width
   * - 37
     - emergency
   * - 49:38
     - threshold
   * - 63:50
     - zero

Rate controller
~~~~~~~~~~~~~~~

The rate controller sits beside the rate table and keeps one output-buffer
model for each program. Lanes send it unit reports and picture starts on their
``rc_`` ports.

.. list-table:: Rate record
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Unit
   * - 23:0
     - fullness
     - bytes
   * - 39:24
     - budget
     - 8 bytes per picture
   * - 55:40
     - size
     - 64 bytes
   * - 63:56
     - base
     - threshold base

A unit report (``rc_op`` 0) of n bytes adds them to the model when budget is
not zero.

.. math::

   \mathit{fullness} \leftarrow \min(2^{24}-1,\ \mathit{fullness} + n)

A picture start (``rc_op`` 1) of picture type t first drains one picture's
budget when budget is not zero, and then computes the answer from the drained
fullness.

.. math::

   \mathit{fullness} &\leftarrow \max(0,\ \mathit{fullness} - 8\,\mathit{budget}) \\
   \mathit{threshold} &= \min(4095,\ 4\,\mathit{base} + \lfloor \mathit{fullness} / 64 \rfloor) \\
   \mathit{emergency} &= (t = 3) \wedge (\mathit{budget} \ne 0) \wedge (\mathit{size} \ne 0)
   \wedge (\mathit{fullness} + 8\,\mathit{budget} > 64\,\mathit{size})

The threshold and emergency flag return with ``rc_ack``. A threshold of 0
still allows the conversion of macroblocks without residual.

Lanes, SPI accesses and the reset walk share the table one operation at a
time, where a lane's operation is the read and the write of its entry. SPI
operations go ahead of waiting lane requests, and lane requests are served in
round-robin order. The requests of one program come from one lane at a time
and are served in issue order.

After ``rst_n`` a walk through the table clears every entry, and STATUS bit
15 is 0 until it ends. After a core soft reset the same walk clears the
fullness of every program and keeps budget, size and base, and STATUS bit 15
stays 1. The walk reads an entry every other cycle and writes it back three
cycles later, so it takes about 131 ``core_clk`` cycles. SPI and lane
operations wait until it has finished.

SPI slave and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPI slave works in mode 0, MSB first, with 40-bit frames. Its shift logic
runs on ``spi_sck`` and reaches the register file on ``core_clk`` through a
request/acknowledge handshake. ``spi_sck`` runs only during a frame, so a
reset synchroniser on it would swallow the first bits of the first frame.
The shift logic is reset by ``spi_cs_n`` high alone, and the removal of that
reset is timed against ``spi_sck`` within the SPI input budget. ``rst_n`` does
not reach it, and ``test_mode`` holds that reset off. ``spi_miso`` is launched
on the falling edge of ``spi_sck`` from a 16 mA tri-state pad. The frame, the
registers and ``irq`` are specified in the Bronzite-TR interface.

The pad's enable is ``test_mode`` OR NOT ``spi_cs_n``, so the pin is high
impedance outside a frame and always driven in test mode. It is made by one
``sg13g2_nand2b_1`` with its inverted input on ``test_mode``, next to the
pad. The gate takes ``spi_cs_n`` from the input pad's own output net, ahead
of the hold delay cells on that input, because the arc through those cells
would miss its 7 ns (see :ref:`sizes`, SPI output enable).

Clocks and resets
~~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and removed through a two-stage
synchroniser in the ``core_clk`` domain and another in the ``if_clk`` domain.
Each lane re-times its reset through two more stages. The core soft reset and
the interface soft reset are started by a write to CONTROL, and each lasts 16
cycles of its own domain. No port accepts a transfer while the logic behind it
is in reset. Each side of a FIFO enters reset with its own domain, and within
two edges of its own clock after the other domain. ``in_ready`` is low while
either side of the ingress FIFO is in reset and until both sides are out of
reset, and ``out_valid`` is low while the egress FIFO's ``if_clk`` side is in
reset.

A core soft reset stops ``in_`` first. The request reaches the ``if_clk``
domain through a two-stage synchroniser and holds ``in_ready`` low there. The
register that follows the hold returns through a second synchroniser, and the
core domain enters reset only once it has arrived, so ``in_ready`` is already
low at the first ``if_clk`` edge at which the ingress FIFO's core side is in
reset. The request ends with the reset, and the hold two ``if_clk`` edges
later. A second request waits until the first one's hold has been seen to
end, and a request during the reset restarts its 16 cycles. The core soft
reset needs ``if_clk`` running to start.

Every register that has a reset value is cleared asynchronously, and the
clear acts as a level, so the chip is in reset from any power-up state while
``rst_n`` is low. The core domain's reset is the release flag of the core soft
reset ANDed with the synchronised ``rst_n``. In silicon the flag is already
cleared by that reset, but a simulation that starts with the synchronised
``rst_n`` low sees no edge on it, and the flag would keep a random start value
until the first ``core_clk`` edge.

.. list-table:: Resets by domain
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Reaches
     - Effect
   * - ``rst_n``
     - every ``core_clk`` and ``if_clk`` register
     - Every register goes to its reset value, the rate table and the resume
       table are cleared, and both FIFOs are empty.
   * - Core soft reset (CONTROL bit 8)
     - the ``core_clk`` domain except the register file
     - Lanes and dispatcher are reset, so all open units, held packets and
       buffered bytes are lost. The resume table and all programs' fullness
       values are cleared. Map, rate settings, enable, interrupt
       and counter registers are kept. ``in_ready`` falls before the reset
       starts and stays low until it ends. Both FIFOs are emptied on both
       sides, with the beats that ``in_`` took before ``in_ready`` fell. A
       packet in transit at ``out_`` is cut without its last beat.
   * - Interface soft reset (CONTROL bit 9)
     - the ``if_clk`` domain
     - The pad registers and both FIFOs, on both sides, are reset. The
       dispatcher ends a packet that the reset cut at the ingress after the
       last byte it received, and follows it with a close beat where its
       program is open on its lane. No error counts the cut. A packet cut
       before its first stream byte is dropped without a count, and one or
       two stream bytes of a program that is not open on its lane count
       ERR_SWITCH. The core side of the egress discards the rest of a packet
       that the reset cut, so ``out_`` never shows a packet without its
       start.
   * - ``spi_cs_n`` high
     - the SPI shift logic
     - The bit count and any unfinished request are cleared.

Test
~~~~

``test_mode`` switches all clocks to the ``core_clk`` pad through the clock
multiplexers ``u_if_clock_mux/u_cell`` and ``u_spi_clock_mux/u_cell`` in front
of the ``if_clk`` and ``spi_sck`` trees. It also bypasses the reset
synchronisers, each through one kit multiplexer cell in
``bronzite_reset_mux``. ``scan_out`` is gated by ``test_mode``, and
``test_mode`` holds the ``spi_miso`` pad enabled.

There are four scan chains. Chain k enters at ``scan_in[k]``, passes its
share of the chip's registers and then lane k, and leaves at ``scan_out[k]``.
The shares are chosen after global placement so that the longest chain is as
short as it can be: each run of chip registers goes to the chain that is
shortest with its lane's own chain counted. With three lanes of 2,595 scan
flops each, chain 3 passes no lane and takes all 1,559 chip registers, and
the shares of chains 0 to 2 are empty. A fifth lane would join chain 0 behind
lane 0.

A lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low) is
placed wherever a chain changes clock tree, where a tree is a pad or clock
multiplexer output with the clock gates and inverters below it. The one
falling-edge register (``spi_miso``) sits between two rising-edge registers
of its own tree and adds no shift cycle, so chain 3 shifts in 1,558 cycles. A
register whose output feeds only the data input of another register of its
tree (a synchroniser stage) is placed right before it in the chain. The
chains are stitched in the layout, so the RTL ties each lane's ``scan_out``
to 0 and runs ``scan_in[3]`` straight to its ``test_mode`` gate.

In release 2.0 the 32 read-data registers of each lane's 512x32 SRAM are
``sg13g2_sdfbbp_1``, a scan flop with less setup, with the set pin tied
inactive. They stay in the lane's chain, so the chains and their coverage are
those of release 1.1.

Register banks of 16 or more flops with one enable (FIFO storage,
configuration, predictor banks) are clock-gated by the kit's
``sg13g2_slgcp_1`` behind a wrapper, with its test enable on ``scan_en``.

.. _memory-map:

Memories
--------

Each SRAM is a single-port macro behind a wrapper with the ports ``clk``,
``enable``, ``write``, ``addr``, ``wdata`` and ``rdata``. The wrapper ties the
BIST port off, ``A_BM`` to all ones and ``A_DLY`` to 1. It takes one access
per cycle. With ``enable`` and ``write`` high, ``wdata`` is written at the
rising edge. With ``enable`` high and ``write`` low, ``rdata`` holds the word
from the cycle after the edge until the next read. Read data is captured by a
register at the wrapper with no logic in between, and inputs are launched from
registers. With three lanes the chip holds eight SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Wrapper
     - Macro
     - Use
   * - ``bronzite_sram_512x32``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - input ring and macroblock ring, one per lane
   * - ``bronzite_sram_256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - header records, one per lane
   * - ``bronzite_sram_64x64``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - resume table and rate table, one each on the chip

The 512x32 holds the input ring in words 0 to 63 and the macroblock ring in
words 64 to 511. The macroblock ring's 448 words (14,336 bits) hold the tails
of three worst-case macroblocks of 4,608 bits. Four agents share the 512x32:
input writes, prefetch reads, ring writes and packer reads. Together they need
less than half an access per cycle on average, because the packer copies no
faster than the lane's output drains, and a small flop buffer on each agent
absorbs the bursts. When several agents ask in one cycle, the arbiter grants
them in this order:

#. input words,
#. ring writes that the packer is waiting for,
#. packer reads,
#. prefetch reads while the prefetch FIFO is empty,
#. other ring writes,
#. other prefetch reads.

The ring holds the bits of each BITS and MB record in the ring words that
follow the previous record's, MSB first, with the last word padded with zeros
in its low bits. The parser can mark a rollback point in the ring and drop
every word written after it, which discards the tail of a converted macroblock
or of a slice cut short by a syntax error.

The 256x32 holds 128 records of 64 bits, bits 63:32 in the even word and bits
31:0 in the odd word. A 1920-wide row has 120 macroblocks, so small
macroblocks do not wait for a record while ring space remains. Bits 63:60 give
the kind.

.. list-table:: Header records
   :header-rows: 1
   :widths: 12 44 44

   * - Kind
     - Fields
     - Packer action
   * - 1 START
     - [7:0] start code value, [21:16] program
     - Emits 00 00 01 and the value, which is byte aligned at this point, and
       opens a unit with a byte count of 4
   * - 2 BITS
     - [12:0] length in bits (1 to 8191)
     - Copies the next ceil(length / 32) ring words
   * - 3 MB
     - [12:0] tail length in bits (may be 0), [24:13] increment (1 to 4095),
       [30:25] macroblock_type code right-aligned, [33:31] its length (1 to
       6), [35:34] motion type, [36] motion type present, [37] dct_type,
       [38] dct_type present, [43:39] quantiser_scale_code, [44] quant
       present
     - Emits the increment with an escape for every 33, the type, motion
       type, dct_type, quant and the tail
   * - 4 END
     - [21:16] program, [2:0] picture_coding_type of the program
     - Emits zero bits to the byte boundary, closes the packet and reports
       the unit's bytes

The resume table and the rate table hold one 64-bit record for each program
at the address of the program number. Their layouts are given under Resume
controller and Rate controller.

Clocking
--------

The three functional clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 8.474 ns (118 MHz)
     - lanes, dispatcher, rate and resume controllers, register file
   * - ``if_clk``
     - 20 ns (50 MHz)
     - pad sides of the ingress and egress, system-synchronous to the FPGA
   * - ``spi_sck``
     - 100 ns (10 MHz) or longer
     - SPI shift logic, running only during a frame

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and all registers are clocked from the ``core_clk`` pad
at 25 MHz (40 ns). All registers use the rising edge except the SPI output
register, which uses the falling edge of ``spi_sck``.

The ``core_clk`` tree runs from its north pad through the cell band under the
resume table and down the west column to each lane's clock pin, which sits
near the middle of the lane's west edge. A second branch crosses the north
strip to the east column. Insertion delay must stay at or below 3.5 ns from
each clock pad and skew at or below 0.6 ns in each domain, SRAM clock pins
included. Both are measured flat across the levels.

.. list-table:: Insertion and skew split for ``core_clk``
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Insertion
     - Skew
   * - Pad and chip tree to the lane clock pins
     - 1.5 ns
     - 0.2 ns
   * - Lane tree to lane flops and lane SRAM clock pins
     - 1.3 ns
     - 0.3 ns
   * - Chip registers and 64x64 clock pins
     - 2.8 ns
     - within the chip share
   * - Margin
     - 0.7 ns
     - 0.1 ns

The chip's own registers and the two 64x64 clock pins are balanced to the lane
flop arrival, not to the lane clock pins. The chip tree is built
against the lane's clock latency, taken from the lane's timing views, which
are written one corner per run. Clock-gated branches are balanced against
free ones within each share.

SRAM clock pins are tapped level with the flops, within 0.1 ns, so no skew is
spent on them. The SRAM input hold is met with one delay cell on each driven
input (about 0.6 ns at slow), and the read data is captured directly at the
pins. Hold buffers must stay under 8% of the standard-cell area.

The ``if_clk`` tree has two branches, to the ingress registers at the west
and the egress registers at the east. Its insertion target is 1.5 ns, set by
the input hold budget derived in :ref:`sizes`. The ``spi_sck`` tree is one or
two buffers deep, which the ``spi_miso`` output budget requires.

In shift mode the three trees are one clock from the ``core_clk`` pad, and its
skew over all of them must also stay at or below 0.6 ns. The test input of
each clock multiplexer is therefore fed from the root of the ``core_clk`` tree
through a line of buffers, sized so that the registers behind the multiplexer
see the clock level with the core registers.

Floorplan
---------

The outline is square. Its core side follows from 56% utilization, counted
flat as the standard-cell area of all levels, with scan flops in place of
plain ones, plus the area of the eight SRAMs, over the core area. The chip
plan computes the core, the strips, the columns and the lane band from the
synthesized netlists of both levels, and the outline is fixed at RTL freeze.
The sizes belong to the trial floorplan of the current synthesis, made before
RTL freeze, and are derived in :ref:`sizes`. Around the core the die leaves
room for the core ring, the pad ring and its bond pads, and the seal ring.
That is more than the pad ring alone needs, so the die size follows the
core.

::

        north pads: supplies | SPI, rst_n, irq | if_clk, core_clk | supplies
   +------------------------------------------------------------------------+
   | [resume table 64x64, pins down]       | SPI, registers, clock, reset   |
   | resume controller, pin registers, core_clk trunk (cell band)           |
   |-+--------------------------------------------------------------------+-|
   | | extractor     [512x32][256x32] pins down     packer,      lane 0   | |
   | | parser        decider, re-encoder            output FIFO           | |
   |W|--------------------------------------------------------------------|E|
   | |                                                            lane 1   | |
   |W|--------------------------------------------------------------------|E|
   | |                                                            lane 2   | |
   |-+--------------------------------------------------------------------+-|
   | scan and test logic          | rate controller, pin registers          |
   |                              | [rate table 64x64, pins up]             |
   +------------------------------------------------------------------------+
        south pads: supplies | scan_en, test_mode, scan_in, scan_out

Lanes
~~~~~

The lanes are bands of equal height stacked from north to south between the
strips, all in the same orientation (R0). Lane 0 is the northmost, and
the west edges of the bands lie on the west column. Inside a lane the data
flows from west to east. The prefetch FIFO, extractor and parser sit at the
west end. The two SRAMs sit side by side in the middle of the band's north
edge, flush with it and with their pins facing south, and the decider and
re-encoder sit under them. The packer and output FIFO sit at the east end.

The lane's pins follow the same flow. The input, resume, configuration,
status, clock, reset and test inputs are on the west edge, and the output and
rate ports and ``scan_out`` on the east edge. The Bronzite-TR interface,
section Lane ports, gives the edge and layer of each pin.

Columns and strips
~~~~~~~~~~~~~~~~~~

The west column, about 100 um wide, holds the ingress and dispatcher beside
the stream-in pads and the lanes' west pins. The east column, of the same
width, holds the egress and rate controller beside the stream-out pads and
the lanes' ``lout_`` and ``rc_`` pins.

The resume table sits in the north-west corner of the core, flush with the
north and west edges, with its pins facing south and its cell band above the
west column. The rate table sits in the south-east corner, flush with the
south and east edges, mirrored (MX) so that its pins face north and its cell
band lies below the east column. Each table's pin edge faces a band of ten
standard-cell rows (about 40 um) that holds its pin registers, hold delay
cells and controller. Without that band the 64 read data pins, spread over
764 um, would reach their registers only at the ends of a channel, with up to
775 um of wire against the pin's 64 fF limit.

The resume table crosses the core's midline. The clock pads are therefore
placed east of the table's end, and the signals of the pads above the table
run in the gap between the pads and the core. The ``core_clk`` trunk to the
west column runs through the band under the table, where it can be buffered.

The SPI slave and its clock multiplexer are fenced in the north strip east of
the resume table, in a region 300 um wide starting 10 um past the table's
end, beside the ``spi_miso`` pad. Placed freely they followed the register
file into the east column, 700 um from their pads, and the ``spi_sck`` tree
spread over 0.48 ns. The ``if_clk`` multiplexer is placed at the core edge by
its pad, so that the tree starts there.

No SRAM is rotated. Their pins are on Metal2 along one edge, and their supply
pins run on Metal4. Each SRAM has a halo of 10 um along a pin edge that faces
logic and 5 um elsewhere. No two SRAM pin edges face each other across a
channel, and a macro that sits on a core edge is placed flush with it.

Pads
~~~~

Each side holds 15 pads in equal slots, with an I/O filler between every two
pads, because the kit's supply pads break its layout rules where they abut.
West and east sides are listed from north to south, north and south sides
from west to east.

.. list-table::
   :header-rows: 1
   :widths: 6 23 23 24 24

   * - Slot
     - West
     - East
     - North
     - South
   * - 1
     - VDD
     - VDD
     - VDD
     - VSS
   * - 2
     - ``in_ready``
     - ``out_ready``
     - VSS
     - ``scan_en``
   * - 3
     - ``in_valid``
     - ``out_valid``
     - IOVDD
     - ``test_mode``
   * - 4
     - ``in_start``
     - ``out_start``
     - IOVSS
     - ``scan_in[0]``
   * - 5
     - ``in_end``
     - ``out_end``
     - ``spi_sck``
     - ``scan_in[1]``
   * - 6
     - ``in_data[7]``
     - ``out_data[7]``
     - ``spi_cs_n``
     - ``scan_in[2]``
   * - 7
     - ``in_data[6]``
     - ``out_data[6]``
     - ``spi_mosi``
     - ``scan_in[3]``
   * - 8
     - ``in_data[5]``
     - ``out_data[5]``
     - ``spi_miso``
     - VDD
   * - 9
     - ``in_data[4]``
     - ``out_data[4]``
     - ``rst_n``
     - IOVDD
   * - 10
     - IOVDD
     - IOVDD
     - ``irq``
     - IOVSS
   * - 11
     - ``in_data[3]``
     - ``out_data[3]``
     - ``if_clk``
     - ``scan_out[0]``
   * - 12
     - ``in_data[2]``
     - ``out_data[2]``
     - ``core_clk``
     - ``scan_out[1]``
   * - 13
     - ``in_data[1]``
     - ``out_data[1]``
     - VDD
     - ``scan_out[2]``
   * - 14
     - ``in_data[0]``
     - ``out_data[0]``
     - VSS
     - ``scan_out[3]``
   * - 15
     - VSS
     - IOVSS
     - IOVSS
     - VSS

This gives five VDD/VSS pairs and four IOVDD/IOVSS pairs, with core and I/O
supply on each side. The resume table ends 1,124.80 um (340.32 + 784.48 um)
from the die's west edge, so north slots 9 to 15 lie east of it, and the
clock pads take slots 11 and 12.

.. list-table:: Pad cells
   :header-rows: 1
   :widths: 34 52 14

   * - Cell
     - Pads
     - Count
   * - ``sg13g2_IOPadIn``
     - every input, the clocks and test pins included
     - 24
   * - ``sg13g2_IOPadOut16mA``
     - ``in_ready``, ``out_data[7:0]``, ``out_valid``, ``out_start``,
       ``out_end``, ``irq``
     - 13
   * - ``sg13g2_IOPadTriOut16mA``
     - ``spi_miso``
     - 1
   * - ``sg13g2_IOPadOut4mA``
     - ``scan_out[3:0]``
     - 4
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``,
       ``sg13g2_IOPadIOVss``
     - supplies
     - 18

Every functional output uses a 16 mA pad, because the 4 mA pad is too slow
into 10 pF at slow. It leaves the stream outputs almost no margin and fails
``spi_miso`` (:ref:`sizes`). The tri-state pad of ``spi_miso`` has the same
80 x 180 um outline as the 16 mA output pad and drives while its ``c2p_en``
is high. ``scan_out`` uses the 4 mA pad, which the 40 ns shift period allows.

The requirements give a 64-pin QFN but no body size or pitch. The bond plan
assumes a 9 x 9 mm body with 16 pins a side at 0.5 mm pitch, pin 1 at the
north end of the west side and the pins numbered anticlockwise, and takes each
wire to end 0.4 mm in from the body edge. With the die in the middle of the
package, leaving out the last pin of each side gives the shortest wires, so
pins 16, 32, 48 and 64 are not bonded. West slot s is therefore pin s, south
slot s is pin 16 + s, east slot s is pin 48 - s and north slot s is pin
64 - s.

The pad list and the Bronzite-TR bond plan are written from the routed chip
database. The pad list gives every package pin with its pad cell, signal,
bond pad centre and opening in die coordinates. The script that writes them
fails when a side lacks either supply kind, when a signal pad is on another
side than the one above, or when two bond wires would cross. The floorplan
check compares every pad of the chip floorplan with the pad list, so a
change of the pad order fails until both are written again.

Release 1.1 changes only the pad cell of ``spi_miso``. Its pad list and bond
plan are written from the ECO's final database with every pad kept on its pin
of release 1.0. Release 1.0's own pad list and bond plan are kept beside them,
and the floorplan and bond plan checks of release 1.0 read those.

Each bond pad abuts its pad cell, so the two join without a wire. The bond
pad stacks every metal from Metal2 to TopMetal2, and the wire bond lands on
TopMetal2. A signal port is a pin on the bond pad's Metal5 and a supply port a
pin on its TopMetal2, so no signal port counts above the signal layers.

Power grid
~~~~~~~~~~

A core ring on TopMetal1 and TopMetal2 is fed from the five core supply
pairs. A TopMetal2 grid covers the whole core, and a TopMetal1 grid covers
the core outside the lanes. Metal5 straps cross the tables' Metal4 supply
pins and join the TopMetal1 grid.

Inside a lane, Metal1 rails run under TopMetal1 straps of 2.2 um at a pitch
of 75.6 um, and these straps are the lane's supply pins, joined from the
chip's TopMetal2. Over the lane's SRAMs, Metal5 straps every 20 um cross
their Metal4 supply pins and join the TopMetal1 straps.

Static IR drop must stay at or below 3% on each rail. The drops of the two
levels add, so the limit is shared out as 2.0% at the chip level and 1.0% in
the lane.

Signals are routed on Metal2 to Metal5, and Metal1 carries the cell pins and
rails. Metal5 also carries the grid straps, and TopMetal1 and TopMetal2 carry
the ring and the grid.

Fill
~~~~

Metal fill is part of each level's routed database, so that the layout
tool's extraction, the lane's timing views and the hand-off GDS all hold the
same shapes. The lane fills Metal1 to TopMetal1 inside its own outline. The
chip fills Metal1 to TopMetal1 outside the lanes and TopMetal2 over the whole
core, lanes included, from 48 um inside the die edge, clear of the seal ring.
No fill lies on a layer that a macro's abstract obstructs. Device fill
(Activ under GatPoly) is added to the chip's GDS alone, outside every cell
outline, because the database holds no device layers. Every density rule of
the kit then passes on the chip's GDS.

Release 1.1 change
------------------

Release 1.1 is made as a functional ECO on the routed chip database of
release 1.0, without a new layout. The RTL, testbench, scripts and
constraints of release 1.0 stay as they are, so make still rebuilds and signs
off that release. The RTL change (the chip top and the tri-state pad wrapper
``bronzite_pad_tri_out``) and the testbench change are patches in
``eco/eco1``, which make applies to a copy of the sources. Synthesis of the
patched copy gives the netlist that the equivalence check compares with the
ECO's final netlist.

The database is changed as follows.

* ``u_pad_spi_miso`` keeps its name, slot and orientation, and its
  ``sg13g2_IOPadOut16mA`` becomes a ``sg13g2_IOPadTriOut16mA``. The database
  refuses to swap masters with different pin counts, so the pad is removed
  and placed again at the same place and orientation with its connections.
* The enable gate ``eco1_spi_miso_enable`` (``sg13g2_nand2b_1``) is placed in
  the chip level's rows nearest the pad's ``c2p_en`` pin, in place of a run of
  filler cells exactly its width, so every row stays filled. Its ``B`` input
  takes ``spi_cs_n`` from the input pad's own output net, and its ``A_N``
  input takes the net of the ``test_mode`` buffer tree nearest the pad.
* The tri-state pad's ``c2p`` is a 0.29 um Metal2 pin at x = 38.33 um in the
  cell, and its ``c2p_en`` lies inside the old pad's ``c2p`` shape. The data
  net to the pad is therefore routed again, with the new enable net and the
  two nets that gain the gate's inputs. Only nets without wires are routed,
  so every other net keeps its wiring. The metal fill is then put back over
  the whole die with the settings of release 1.0.
* No other cell moves. The clock trees, the lanes, the outline, the pins and
  the pin order are kept. The lane views are those of release 1.0 as make
  rebuilds them.

The stages save a database each (pad, gate, route, fill), and the final
database, its DEF and the GDS are written as stages of their own.

The ECO is signed off with its own configuration, ``chip_eco1``. It takes the
chip's limits with the path delay bound raised for the enable arc, a frozen
table whose start is the routed database of release 1.0, and targets on the
frozen figures. The frozen check counts the pad's new master as a resized
cell, because the pad keeps its name and slot, and leaves filler cells out,
so it finds no placement change and no exception is listed. The targets are
one cell added (the gate), one resized (the pad), none removed or moved, and
five nets routed again: the data net, the enable net, the ``spi_cs_n`` and
``test_mode`` nets that gain the gate's inputs, and the ``spi_miso`` port net,
whose pad is placed again. Its functional constraints
(``chip_eco1_func.sdc``) time the SPI inputs from the falling edge and hold
the bound of the enable arc. The lane is signed off as in release 1.0.

Constraints
-----------

The constraints are arranged by clock and by interface, with one set for each
mode. Setup uncertainty is 3% of each period and hold uncertainty is 50 ps.
OCV is 5% at every corner. Timing is checked at slow (1.08 V, 125 C, maximum
RC), typical, and fast (1.32 V, -40 C, minimum RC). Setup is closed at slow,
and hold at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Clock
     - Mode
     - Setup uncertainty
   * - ``core_clk``
     - func
     - 0.255 ns
   * - ``if_clk``
     - func
     - 0.6 ns
   * - ``spi_sck``
     - func
     - 3.0 ns
   * - every clock on the ``core_clk`` pad
     - shift
     - 1.2 ns

Each port's budget is given with the port in the Bronzite-TR interface,
section Chip ports, and the budgets of the lane's ports under Lane ports.
The stream ports are system-synchronous to ``if_clk``. The SPI inputs
``spi_cs_n`` and ``spi_mosi`` are timed with 40 ns of input delay from the
falling edge of ``spi_sck``, on which a mode 0 host shifts, and ``spi_miso``
up to the rising edge, on which the host samples.

The enable arc from ``spi_cs_n`` to ``spi_miso`` has a maximum delay of
90 ns, which leaves 7 ns from pin to pin, as derived under SPI output enable
in :ref:`sizes`. The sign-off limits of release 1.1 allow a path delay bound
of 90 ns for it. The crossings and the asynchronous pins keep their bound of
one ``core_clk`` period.

``rst_n``, ``irq`` and the clock-domain crossings are bounded to a maximum
delay of one ``core_clk`` period, without a hold check. They are asynchronous
to all clocks, and each crossing ends in a synchroniser, a Gray-coded pointer
or a handshake. The bound keeps the skew between the bits of a crossing well
inside the receiver's first cycle, and a hold check on them would have no
meaning.

.. _sizes:

Sizes and margins
-----------------

Figures marked as estimates rest on assumed cell delays or wire lengths and
hold until layout gives real values. Cell counts and areas come from the
current synthesis. SRAM sizes and SRAM timing are the kit's.

Core and die
~~~~~~~~~~~~

The chip plan derives the floorplan from the synthesized netlists of both
levels. Each plain flop is counted as the scan flop that replaces it before
placement. The figures below are those of the frozen RTL (commit de7780a), and
the outline is fixed.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Quantity
     - Value
   * - 512x32 (416.64 x 191.34 um)
     - 79,720 um²
   * - 256x32 (416.64 x 118.78 um)
     - 49,488 um²
   * - 64x64 (784.48 x 64.36 um)
     - 50,489 um²
   * - Lane standard cells after synthesis
     - 218,976 um²
   * - Lane scan flops in place of plain ones
     - +37,725 um²
   * - Chip-level standard cells after synthesis
     - 120,195 um²
   * - Chip-level scan flops in place of plain ones
     - +22,629 um²
   * - Flat area, 3 x (256,701 + 129,208) + 142,824 + 100,978
     - 1,401,530 um²
   * - Core side at 56%, sqrt(1,401,530 / 0.56)
     - 1,582.0 um
   * - Core, 419 rows of 3.78 um
     - 1,584.00 x 1,583.82 um
   * - Utilization of the core as built
     - 55.9%
   * - North strip, 64x64, 10 um halo and 10 rows
     - 30 rows, 113.40 um
   * - South strip, the same and the rows left over
     - 32 rows, 120.96 um
   * - Lane band height, (419 - 30 - 32) / 3 rows
     - 119 rows, 449.82 um
   * - Lane band width, 1,584.00 - 2 x 100 um on the 0.48 um site grid
     - 1,383.84 um
   * - West and east columns
     - 99.84 and 100.32 um
   * - Die, core plus 2 x (40 + 180 + 70 + 60) um
     - 2,284 um

On each side of the core, the die holds a 40 um gap for the core ring, the
180 um pad cell, the 70 um bond pad outside it and a 60 um band for the seal
ring. The kit's seal ring ends 36.4 um from the die edge, and the band keeps
the pad openings the recommended 25 um from it for wire bonding. The pad row
therefore starts 310 um from each die edge. Fifteen 80 um
pads and two such corners need 1,800 um before the fillers, so the core sets
the die. The 1,664 um between the corners give the 110 um pad slots.

Lane band
~~~~~~~~~

The lane band has a core of 2,867 sites by 117 rows (1,376.16 x 442.26 um)
inside a margin of 3.84 um at the sides and 3.78 um at the top and bottom. The SRAMs take 129,208 um², and 140,842 um² with their
halos. The lane's 256,385 um² of standard cells then fill 54.8% of the area
that the SRAMs leave, and cells and SRAMs fill 63.4% of the lane's core. The
two SRAMs with their halos span 853.28 um of the north edge, centred, which
leaves about 261 um at each end for the west and east logic. After placement
and repair, the lane placement run measures 57.4% of the free core and 65.3%
with the SRAMs.

Strips
~~~~~~

A strip holds the 64.36 um table and its 10 um pin-edge halo, rounded up to
whole rows, and ten more rows of cells. The three bands leave one row over,
which goes to the south strip.

SRAM read path
~~~~~~~~~~~~~~

Read data goes straight from the SRAM pins into registers. The slack at slow
is the period less the setup uncertainty, the access time, 5% OCV on the
access time, a flop setup of about 0.2 ns and the lane's 0.3 ns of skew.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Macro
     - Access at slow
     - Slack (estimate)
   * - 512x32
     - 6.4 ns
     - 1.0 ns
   * - 256x32 and 64x64
     - 5.2 ns
     - 2.3 ns

SRAM input hold
~~~~~~~~~~~~~~~

The 512x32 wants its address held about 0.85 ns and its data about 0.9 ns
after its clock at slow, and about 0.35 ns at fast. With the clock pin within
0.1 ns of the launching flop and 50 ps of hold uncertainty, the path needs
about 1.05 ns at slow. A flop's clock-to-output of about 0.45 ns and one delay
cell cover it. A lane has 87 driven SRAM inputs (44 on the 512x32 and 43 on
the 256x32), so the delay cells take about 1,400 um², about 0.5% of the lane's
cell area against the 8% limit. Hold at fast is left to the sign-off timing,
and the repair has room under the limit. The delay cells are added after the
clock tree. Before it, with ideal clocks at slow, the lane placement run shows
a worst hold slack of -0.548 ns at the inputs of the 256x32.

Extractor loop
~~~~~~~~~~~~~~

The extractor loop must close in one ``core_clk`` period less the setup
uncertainty, 8.22 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Delay (estimate)
   * - Window flop clock to output
     - 0.4 ns
   * - Code-length decode and one-hot select
     - 2.5 ns
   * - Window shift, three levels of 4-to-1 multiplexers
     - 3.0 ns
   * - Refill merge
     - 1.0 ns
   * - Flop setup
     - 0.3 ns
   * - Total
     - 7.2 ns

That leaves about 1.0 ns. The pointer update runs beside the shift and is
shorter. The lane placement run meets setup at slow with ideal clocks, with a
worst slack of 0.948 ns over all lane paths.

Stream ports
~~~~~~~~~~~~

The stream outputs have 12 ns from the ``if_clk`` pad edge to valid data at
the pad. The 1.5 ns insertion (clock pad included), about 0.5 ns of
clock-to-output, about 0.8 ns of wire and 4.3 ns through the 16 mA pad into
10 pF give about 7.1 ns, a margin of about 4.9 ns. With the 4 mA pad's 8.6 ns
(see SPI output) the sum would be about 11.4 ns, leaving about 0.6 ns before
OCV.

Input hold is the binding limit for ``if_clk``. Data may change 2 ns after the
clock edge at the pads. The input pad and the clock pad are the same cell and
cancel, so the hold slack is 2 ns less the tree insertion after the pad, the
hold uncertainty and about 0.15 ns of flop hold and OCV. Delay cells are
needed on the stream inputs once the insertion exceeds about 1.8 ns at slow.
The 1.5 ns target leaves about 0.3 ns.

SPI output
~~~~~~~~~~

``spi_miso`` is launched on the falling edge of ``spi_sck`` and captured by
the host 50 ns later with a 40 ns output delay, which leaves 10 ns less 3.0 ns
of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step at slow
     - 16 mA pad
     - 4 mA pad
   * - ``spi_sck`` pad
     - 0.3 ns
     - 0.3 ns
   * - Tree of two buffers (estimate)
     - 0.7 ns
     - 0.7 ns
   * - Clock to output and wire (estimate)
     - 0.9 ns
     - 0.9 ns
   * - Output pad into 10 pF
     - 4.3 ns
     - 8.6 ns
   * - OCV 5%
     - 0.3 ns
     - 0.5 ns
   * - Total against 7.0 ns
     - 6.5 ns
     - 11.0 ns
   * - Margin
     - 0.5 ns
     - -4.0 ns

Each added buffer in the ``spi_sck`` tree costs about 0.3 ns, so the tree must
stay at one or two buffers.

SPI output enable
~~~~~~~~~~~~~~~~~

A frame's first rising ``spi_sck`` comes at least 50 ns after ``spi_cs_n``
falls, and the host needs ``spi_miso`` 40 ns before that edge, which is its
output delay. With the 3 ns setup uncertainty of ``spi_sck``, the pin must
therefore be driven within 50 - 40 - 3 = 7 ns of ``spi_cs_n`` falling,
measured at the pins. The release after ``spi_cs_n`` rises has the same 7 ns,
because a host can select another slave on the shared line as it deselects
this chip, and that slave's first bit then has the same budget.

The SPI port budgets cannot time this arc. The 40 ns input delay from the
falling edge and the 40 ns output delay before the rising edge both lie in
one half period, so the arc would show about -39 ns. It has one maximum delay
instead, whose value holds both port delays as the timer counts them,
40 + 10 + 40 = 90 ns. The timer takes the 3 ns uncertainty from that bound,
which leaves 7 ns from pin to pin.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step at slow, ``spi_cs_n`` falling
     - Delay
     - Source
   * - ``spi_cs_n`` input pad
     - 0.9 ns
     - kit
   * - Wires and the enable gate
     - 0.5 ns
     - estimate
   * - Tri-state pad, enable into 10 pF
     - 4.4 ns
     - kit
   * - OCV 5%
     - 0.3 ns
     -
   * - Total against 7.0 ns
     - 6.1 ns
     -
   * - Margin
     - 0.9 ns
     -

The pad's disable arc is load independent and shorter than its enable arc
(about 2.8 ns at slow), so the release has more margin than the enable. The
hold delay cells on ``spi_cs_n`` would take the arc to about 10 ns
(estimate), so the gate taps the input pad's output net ahead of them.

Input buffer depth
~~~~~~~~~~~~~~~~~~

``in_ready`` is shared by all lanes, so one full lane stops the whole input.
At 400 Mb/s a packet of one header and 32 stream bytes takes 660 ns at the
pins, and in that time a lane at one bit per cycle drains 9.7 bytes. A packet
for a lane therefore adds about 22 bytes to its backlog, and the backlog falls
by 9.7 bytes for each packet that goes elsewhere. In random lane order each
lane gets a quarter of the packets and runs at about 82% load. The chance that
a lane's backlog exceeds a depth B then falls by a factor of e for each further
60 bytes or so of B (estimate). With 256 bytes in the ring and 16 in the prefetch
FIFO, a lane fills in about 1% of packet times, against about 26% with 64
bytes. The link is estimated to run at about 396 Mb/s in random lane order
with 256 bytes and at about 330 Mb/s with 64, so the FPGA should still spread
consecutive packets over the lanes.

This estimate was made for four lanes. With three lanes in random order each
lane gets a third of the packets, 133 Mb/s, which is more than one bit per
cycle, so a lane held at its guaranteed rate fills any buffer. On ordinary
streams the lanes run much faster (see Lane count), and the workload run of
the testbench measures the rate.

Verification
------------

The specification and a Python model come before the RTL. The model
reproduces each program's output bytes and the register behaviour, and its
stream generator writes random legal main-profile streams into the test
cases, including emergency B pictures, escape codes, field pictures and
worst-case macroblocks. The self-checking SystemVerilog testbench is written
from this specification by another author than the RTL's. It compares each
program's output with the model's and reports two figures, which must meet
the limits below. The measured values come from the workload and saturate
runs through the sign-off command on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Figure
     - Measurement
     - Limit
     - Measured
   * - ``input_mbps``
     - Accepted input rate with all lanes loaded and packets offered at
       400 Mb/s in random lane order
     - at least 400
     - 400
   * - ``lane_bits_per_cycle``
     - Least over the lanes of input bits accepted per ``core_clk`` cycle
       with that lane alone saturated
     - at least 1.0
     - 3.39

No lane refused a beat in the saturate run, so 3.39 is the offered link rate
(400 Mb/s at 118 MHz) and a lower bound for the lane.

All twelve testbench runs pass. The model's 91 tests pass, and among them an
outside decoder (the MPEG-2 decoder of the Debian ffmpeg package) decodes
every input and output stream of every case without error, with matching
frame counts. At threshold 0 the decoded output equals the decoded input byte
for byte (48 programs, 300 frames and 75 conversions, run with four lanes,
which the check does not depend on). The placed lane netlist is proved equal
to the RTL. Sign-off of release 1.0 is given in the Bronzite-TR integration
notes, section Sign-off state. The design review lists the test or run that
covers each finding.

For release 1.1 the testbench checks ``spi_miso`` in every cycle, high
impedance while ``spi_cs_n`` is high and the frame's bit while it is low. The
four-state reset check of the ECO's netlist runs in func. It expects high
impedance on ``spi_miso`` while ``spi_cs_n`` is high and 0 once ``spi_cs_n``
falls. It does not use test mode, where the shift logic's reset is held off
and the pin can carry an unknown value.

.. _release-2.0:

Release 2.0: 140 MHz grade
--------------------------

Release 2.0 is the same chip with ``core_clk`` at 140 MHz (7.142 ns) and the
function of release 1.1. Both levels are synthesized, placed, clock-tree
synthesized and routed again at this clock, as the levels ``lane_140`` and
``chip_140``, and each is signed off with its own configuration on the
specification's limits of that name. The outline, pad ring, lane bands, SRAM
positions and orientations and the power grid are those of release 1.0. The
builds of releases 1.0 and 1.1 stay as they are.

Lane floor and program map
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane decodes one variable-length code per ``core_clk`` cycle, and every code
holds at least one bit. Each lane therefore takes at least one stream bit per
cycle whatever the stream, which is 140 Mb/s of stream at 140 MHz and
118 Mb/s in release 1.x. This floor belongs to each lane. A program is never
split over lanes, so the input is covered at the floor only while the host's
program-to-lane map keeps each lane's share of the stream within it.

At 400 Mb/s the input link carries at most 387.9 Mb/s of stream, because a
packet with 32 stream bytes takes 33 bytes with its program byte
(400 x 32 / 33). Three lanes at 118 MHz give 354 Mb/s, so no map covers the
full input at the floor in release 1.x, which reaches 400 Mb/s on its
workloads only because their codes average more than one bit. At 140 MHz
three lanes give 420 Mb/s, and one lane's floor is 140 / 387.9 = 36.1% of the
full stream. The map rule is therefore that each lane carries at most 36% of
the stream (139.6 Mb/s at the full link rate). Every map that keeps this rule
covers the full input with any legal stream. The Bronzite-TR interface, section
Lane floor and program map, states the rule at the ports and gives a map that
breaks it.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``core_clk`` period
     - 8.474 ns (118 MHz)
     - 7.142 ns (140 MHz)
   * - ``core_clk`` setup uncertainty (3%)
     - 0.255 ns
     - 0.215 ns
   * - Bound on the crossings, ``rst_n``, ``irq`` and the idle ``scan_in``
     - 8.474 ns
     - 7.142 ns
   * - Lane input budget in func (30% of the period)
     - 2.542 ns
     - 2.143 ns
   * - Lane output budget in func (40% of the period)
     - 3.390 ns
     - 2.857 ns
   * - Split of the ``core_clk`` skew
     - 0.3 ns in a lane, 0.2 ns chip to lane, 0.1 ns margin
     - see Clock skew at 140 MHz
   * - Sign-off configurations
     - ``lane``, ``chip_eco1``
     - ``lane_140``, ``chip_140``

Every other target stays as it is. The interface clocks, scan shift at
25 MHz, the modes, the ports and the pads are unchanged. Insertion stays at
most 3.5 ns and skew at most 0.6 ns per domain, measured flat with the SRAM
clock pins, in both modes and at every corner. Hold buffers stay under 8% of
the standard-cell area, and the static drop, the 10 pF loads, the chip's port
budgets and the 90 ns bound of the ``spi_miso`` enable arc are those of
release 1.1. The lane bands keep their area, so the cells that upsizing adds
must fit in bands that were 67.3% full after placement at 118 MHz.

RTL changes for timing are patches in ``eco/grade140``, applied after those of
release 1.1, each with its reason from a placed timing report. The
extractor loop must still close in one cycle. A failing loop path is fixed by
restructuring the logic, never by splitting the loop over two cycles. The
testbench of release 1.1 must pass unchanged with ``core_clk`` at 7.142 ns,
and it does. Release 2.0 needed no RTL change: the only patch in
``eco/grade140`` adds the floor run to the testbench.

Constraints at 140 MHz
~~~~~~~~~~~~~~~~~~~~~~

Each level's functional constraints set the ``core_clk`` period and its setup
uncertainty once, and every bound and budget that depends on them is written
from those two variables. The shift constraints keep the 40 ns scan clock.

The crossings between ``core_clk`` and the other clocks, ``rst_n``, ``irq``
and the idle ``scan_in`` are bounded to one ``core_clk`` period for the reason
given under Constraints. The path delay bound in the limits of ``chip_140``
is 90 ns, because of the enable arc, so the sign-off command would pass a crossing left
at 8.474 ns. Such a bound is longer than the 7.142 ns steps of a Gray-coded
pointer, which could then be sampled two steps apart. ``make
max-delay-check-140`` reads each mode's constraints of both levels as the timer
reads them, on the level's synthesized netlist, and fails on any
``set_max_delay`` above the ``core_clk`` period that the timer holds, except
the enable arc through ``u_pad_spi_miso.u_cell/c2p_en``. It also fails when a
mode has no ``core_clk``, when no mode has a ``set_max_delay``, or on a line
that it cannot parse.

Clock skew at 140 MHz
~~~~~~~~~~~~~~~~~~~~~

Skew is measured flat over the chip's registers, both 64x64 clock pins and
every lane sink, so a deliberate clock offset adds to the spread, which was
0.318 ns for ``core_clk`` in release 1.0. An SRAM clock 0.3 to 0.4 ns early on
top of that spread would give 0.62 to 0.72 ns. The 0.6 ns of ``core_clk`` is
therefore split as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Skew
   * - 512x32 clock pin ahead of its read-data registers (scheduled offset)
     - 0.2 ns at most
   * - Spread inside a lane
     - 0.2 ns
   * - Between the chip level and the lanes
     - 0.15 ns
   * - Margin
     - 0.05 ns
   * - Total, flat
     - 0.6 ns

The budget holds in func and shift at the slow and fast corners. The
512x32's clock-to-output at fast is 2.30 ns, so the offset costs no hold at
the read-data registers, and at the SRAM inputs an earlier clock only adds
hold margin.

SRAM read path at 140 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~

Read data of the 512x32 goes from the macro's pins into the registers
``u_arbiter.read_data`` with no logic between them. It had +0.953 ns at
118 MHz, and the shorter period and smaller uncertainty take 1.29 ns away
(8.219 ns against 6.927 ns), so it is at about -0.34 ns at 7.142 ns with
release 1.0's layout, where the SRAM clock pin arrives 0.13 ns after the
registers'. A trial placement of ``lane_140`` with ideal clocks fails only
these 32 registers, by up to 0.18 ns.

.. list-table:: 512x32 read path at slow with 5% OCV, rising read data
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - ``sg13g2_sdfrbpq_1``
     - ``sg13g2_sdfbbp_1``
   * - Period less setup uncertainty
     - 6.927 ns
     - 6.927 ns
   * - Macro clock to output, with OCV
     - 6.74 ns
     - 6.74 ns
   * - Register setup
     - 0.34 ns
     - 0.24 ns
   * - Slack with the clock pins level
     - -0.15 ns
     - -0.05 ns
   * - Slack with the 512x32 clock pin 0.2 ns early
     - +0.05 ns
     - +0.15 ns

The kit's slow table gives a clock-to-output of 6.41 to 6.43 ns for rising
data at 0.06 to 0.1 ns of clock slew and 5 fF (6.38 to 6.69 ns over the whole
table), which is 6.74 ns with OCV. Falling data leaves about 0.11 ns
earlier. At the first point of their tables (18.6 ps on data and clock) the
kit's slow Liberty gives these setup times.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Register
     - Rising data
     - Falling data
     - Scan
   * - ``sg13g2_sdfrbpq_1``
     - 0.32 ns
     - 0.34 ns
     - yes
   * - ``sg13g2_sdfbbp_1``
     - 0.21 ns
     - 0.26 ns
     - yes
   * - ``sg13g2_dfrbpq_1``
     - 0.19 ns
     - 0.18 ns
     - no

Setup grows with the data slew. At the macro's output slew of about 70 ps the
tables give about 0.34 and 0.24 ns for rising data, which the budget uses, and
the trial placement shows 0.344 ns at ``sg13g2_sdfrbpq_1``. Falling data gains
more on the clock-to-output than it loses on the setup, so rising data binds
for both registers.

The offset alone leaves +0.05 ns with the scan flop, too little for the wire
and for OCV on the clock branches that the macro and its registers do not
share. The path therefore loses its other costs first. The registers sit at
the macro's pins with no logic before them, and ``sg13g2_sdfbbp_1`` is used
where the clock budget needs it, which keeps them in the scan chains. A plain
flop would leave the chains, and the test notes would then give the registers
dropped and the change in coverage.

The 256x32 read paths had 2.30 ns at 118 MHz and keep about 1.0 ns. At the
chip level the worst ``core_clk`` path at 118 MHz (reset synchroniser to the
rate threshold) has +1.33 ns and keeps about +0.04 ns. On release 1.0's lane
about 35 endpoints of the extractor and parser loop and a few of the ring's
backlog and budget counters have less than the 1.29 ns that the grade takes
away, and would be at about -0.4 ns (estimate). Synthesis at 7.142 ns comes
first, and in the trial placement none of them fails with ideal clocks. None
of them failed after the clock tree either, at +0.324 ns for the loop and
+0.566 ns for the counters on the routed lane (run 23).

Power and static drop at 140 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so release 1.0's figures on the workload
(Bronzite-TR runs, record 20) are scaled by 140 / 118 = 1.186. Leakage and the
``if_clk`` and ``spi_sck`` domains do not scale, so these estimates are upper
ones. Static drop is at the typical corner, as sign-off analyses it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0, measured
     - Release 2.0, estimate
     - Limit
   * - Power on the workload, chip sign-off run
     - 39.1 mW
     - about 46 mW
     -
   * - Power on the workload, lane sign-off run
     - 7.85 mW
     - about 9.3 mW
     -
   * - VDD drop, chip level
     - 0.343%
     - about 0.41%
     - 2.0%
   * - VDD drop, lane
     - 0.059%
     - about 0.07%
     - 1.0%
   * - VDD drop, sum
     - 0.402%
     - about 0.48%
     - 3%
   * - VSS drop, sum
     - 0.260%
     - about 0.31%
     - 3%

Verification at 140 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The existing throughput figures are taken at the offered rate, and they pass
at 118 MHz too, so they cannot show the floor. The chip testbench therefore
gains a floor run. It keeps one lane's input full for most of the run with a
stream of the shortest legal macroblock-layer codes from the model's
generator (the 7-bit B macroblock of Lane count) and prints ``FIGURE
floor_bits_per_cycle``, the stream bits that lane takes per ``core_clk``
cycle. The sign-off command reads it as ``bench_floor_bits_per_cycle``, which
the limits of ``chip_140`` hold to at least 1.0.

``chip_140`` has the tri-state ``spi_miso`` pad of release 1.1, so the sign-off
capacitance check reads the pad's own 0.25 pF on top of the board's 10 pF
there, as for ``chip_eco1``. Its capacitance item needs a pending row of its
own with that reason, and the pad load check on the ``chip_140`` layout stands
in for it.

The figures below were measured on the layouts of this grade (run 23, and
the hand-off reports on its sign-off extraction).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Measured
   * - 512x32 read path setup slack at slow, sign-off of ``lane_140``
     - 0 or more
     - +0.030 ns by the flow's timer on the sign-off parasitics; the sign-off run's worst lane setup is +0.047 ns
   * - 512x32 clock offset at its read-data registers
     - 0.2 ns at most
     - 0.194 ns at placement; the flat report gives each SRAM clock pin
   * - Read-data registers on ``sg13g2_sdfbbp_1``, and any that leave the
       scan chains
     -
     - all 32 of each lane, none leaves the chains
   * - ``core_clk`` insertion and flat skew, func and shift, slow and fast
     - 3.5 ns, 0.6 ns
     - at most 3.148 ns; skew 0.482 ns (func) and 0.515 ns (shift, all trees) at slow, the largest of the three corners
   * - Lane band utilization after placement at 7.142 ns
     -
     - 65% placed, 69.2% routed (sign-off)
   * - Hold buffers, flat
     - under 8%
     - 1.47%
   * - Power and static drop at typical
     - 2.0% chip, 1.0% lane
     - 45.1 mW (chip, workload); VDD 0.406% chip and 0.072% lane
   * - ``bench_floor_bits_per_cycle``
     - at least 1.0
     - 1.22

Release 2.1: one code per cycle
-------------------------------

Release 2.1 is release 2.0 with the parser held to one variable-length code
per ``core_clk`` cycle on the worst legal streams. Clocks, modes, ports, pads,
outline, lane bands, SRAM places, power grid, read path, constraints and every
target are release 2.0's. The levels are ``lane_140b`` and ``chip_140b``, each
signed off with its own configuration on the specification's limits of that
name. The sources are release 2.0's with the patches in ``eco/grade140b``.
Output bytes are release 2.0's byte for byte; only the cycles change.

Floor cases
~~~~~~~~~~~

The model's generator writes ten cases of 1920-wide pictures with one
full-row slice (120 macroblocks) per row, each with the anchor pictures its
target pictures need:

.. list-table::
   :header-rows: 1
   :widths: 28 52 10 10

   * - Case
     - Target macroblocks
     - Codes
     - Bits
   * - ``floor_p``
     - P, increment '1', MC not coded, two zero motion codes; converted
     - 4
     - 6
   * - ``floor_b_backward``
     - B, backward not coded; converted
     - 4
     - 6
   * - ``floor_b_forward``
     - B, forward not coded; converted
     - 4
     - 7
   * - ``floor_b_interpolated``
     - B, interpolated not coded, four zero motion codes; converted
     - 6
     - 7
   * - ``floor_p_vector``
     - P with a constant non-zero vector; never converted
     - 4
     - 6
   * - ``floor_b_alternate``
     - B alternating backward and forward; never converted
     - 4
     - 6.5
   * - ``floor_b_field``
     - B with field motion, ``frame_pred_frame_dct`` = 0
     - 15
     - 17
   * - ``floor_mixed``
     - an emitted macroblock after a converted one
     - 5
     - 6.5
   * - ``floor_skip``
     - skip runs with escapes ahead of a shortest macroblock
     - 4.75
     - 16.5
   * - ``floor_single``
     - slices of one macroblock, a unit of their own
     - 6.7
     - 46.6

Codes and bits are per target macroblock, averaged as the code-rate check
counts them (for ``floor_single`` per one-macroblock unit, start code to the
next start code).

Cycle table
~~~~~~~~~~~

The code-rate check of the project's own runs one lane with its input kept
full and its output never held, and counts the codes and cycles over the
macroblock layer of every full-row target slice, from the first code of its
first macroblock to the last code of its last. ``make code-rate-table-140``
(release 2.0's sources) and ``make code-rate-table-140b`` (release 2.1's)
write the tables that this section quotes; runs/ keeps them as run 27.

.. list-table:: Per macroblock of the target slices
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Case
     - Codes
     - Bits
     - Cycles, 2.0
     - Cycles, 2.1
     - Codes per cycle, 2.0 / 2.1
   * - ``floor_p``
     - 4.00
     - 6.00
     - 5.04
     - 4.00
     - 0.794 / 1.000
   * - ``floor_b_backward``
     - 4.00
     - 6.00
     - 5.04
     - 4.00
     - 0.794 / 1.000
   * - ``floor_b_forward``
     - 4.00
     - 7.00
     - 5.03
     - 4.00
     - 0.795 / 1.000
   * - ``floor_b_interpolated``
     - 6.00
     - 7.00
     - 7.00
     - 6.00
     - 0.857 / 1.000
   * - ``floor_p_vector``
     - 4.00
     - 6.02
     - 4.99
     - 4.00
     - 0.801 / 1.000
   * - ``floor_b_alternate``
     - 4.00
     - 6.50
     - 5.00
     - 4.00
     - 0.801 / 1.000
   * - ``floor_b_field``
     - 15.00
     - 17.00
     - 15.07
     - 15.00
     - 0.995 / 1.000
   * - ``floor_mixed``
     - 5.00
     - 6.50
     - 6.01
     - 5.00
     - 0.831 / 1.000
   * - ``floor_skip``
     - 4.75
     - 16.50
     - 5.24
     - 4.75
     - 0.906 / 1.000
   * - ``floor_single`` (per unit)
     - 6.71
     - 46.57
     - 16.07
     - 16.07
     - 2.90 bits per cycle in both

Release 2.0 misses one code per cycle on every full-row case and release 2.1
meets it on every one. Only ``floor_single`` already met its rule in release
2.0: its units carry more bits than they take cycles.

Stops inside the slices, counted per case over all its target slices:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Cause
     - Release 2.0
     - Release 2.1
   * - Parser waits for the skip decider at the first tail code of the next
       macroblock (``previous_pending_q`` with the decider busy)
     - 1,197 to 1,492 cycles on each converted or emitted 4- and 6-code case;
       none on ``floor_b_field``; 19 on ``floor_skip``
     - none: the rollback mark travels with the next word in the front
       output's queue, and the next macroblock's codes are parsed while the
       decider works
   * - Window refill short of a full word
     - 50 on ``floor_b_field``, 44 on ``floor_skip``, up to 3 elsewhere
     - none: a macroblock-layer code is taken with 24 valid bits, an
       increment or a type with 16
   * - Output drain, front output request of the decider
     - up to 2; the decider's own request (``decider_append``) only for
       emergency pictures, never seen
     - none

Per unit of the target pictures, outside the macroblock spans, both releases
take the same cycles: about 32 for a picture unit (19 waiting for the rate
controller's picture answer, 6 for the resume record, 1 for the start code
and about 2.7 copying the header), 13 for an extension unit (6 record, 1
start code, about 2.7 copy) and 12 for a slice (5 record, and one each for
the start code, the slice header and the slice end). A unit of 44 bits
therefore fits in 44 cycles: a one-macroblock slice unit took 16.07 cycles for
46.57 bits.

Units on the macroblock path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Busy cycles per macroblock of each unit on release 2.1, inside the spans,
with the output never held:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - ``floor_p`` (converted, 4 cycles)
     - ``floor_p_vector`` (emitted, 4 cycles)
     - ``floor_b_field`` (emitted, 15 cycles)
   * - Skip decider
     - 1.99
     - 1.98
     - 1.98
   * - Front output requests (one port)
     - 1.99
     - 1.99
     - 11.99
   * - Record store pushes / pops
     - 0.01 / 0.02
     - 0.99 / 0.99
     - 0.99 / 1.00
   * - 256x32 writes / reads
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - 512x32 ring writes / reads
     - 0.99 / 0.02
     - 0.99 / 0.99
     - 0.99 / 1.00
   * - 512x32 input writes and prefetch reads
     - 0.33
     - 0.34
     - 0.98
   * - Packer
     - 0.09
     - 3.98 (4.97 in release 2.0)
     - 5.03
   * - Output FIFO writes
     - 0.02
     - 1.12
     - 1.40

The front output's single request port and the 512x32 each leave at least
one spare cycle in every 4-cycle macroblock (2 of 4 and 2.3 of 4 used). With
the output never held, every record passes through the record store's head
buffer, so the 256x32 is not accessed. After output backpressure, records
go through the 256x32; a record of a macroblock without a quantiser field or
``dct_type``, with an increment below 128 and a tail below 4,096 bits, is one
word (bit 31 set), one write and one read, 2 of the port's 4 cycles, so a
backlog drains within the slice. In release 2.0 every record was two words
each way, all 4 cycles. The packer takes 3.98 of 4 cycles on a shortest
emitted macroblock, so it keeps pace with the parser but has no spare cycle:
a backlog that output backpressure leaves is bounded by ``pack_behind`` and
drains in the slice and unit headers, not inside a slice of shortest emitted
macroblocks.

Parser lead and header latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packer raises ``pack_behind`` while it owes more than 4 output rows ahead
of the next record (ring words, records pending and rows staged), and the
parser holds a macroblock's possible last code in the cycle after
``pack_behind`` was high. When a last code is consumed the packer therefore
owes at most 4 rows, and it writes one row to the output FIFO in each cycle in
which the FIFO has room. From the last code, decision, record, the packer's
take and the first row write take 6 cycles: the code-rate check measured at
most 6 on every case of both releases, with the output free. The header
therefore begins entering the output FIFO within 6 + 4 = 10 counted cycles
of the last code. The packer's assertion holds this count in every bench run.

A conversion candidate is decided only once the bits that follow show
whether the slice ends, because the last macroblock of a slice is never
converted. For an emitted candidate the 10 cycles count from the cycle in
which those bits are in the parser's window (``mb_end_unknown`` low), and the
assertion counts the same way.

With the input stopped, the parser takes a macroblock-layer code that lies
wholly in its valid bits, one code every second cycle, through a registered
flag set only after a cycle that consumed nothing (patch 13). A macroblock
whose last code leaves fewer than eight valid zeros behind it goes to the
decider at once where no start code can follow that began in the consumed
bits. A macroblock that is not a candidate is then decided at once; a
candidate waits in the decider's HOLD state until the bits show whether the
slice ends, with ``mb_end_unknown`` high. The patch gives the argument that
the output bytes stay release 2.0's, and ``make input-stops-140b`` compares
both releases' lanes on every test case with the input stopped at 31,963
random points. With fewer than 24 bits after the last code, a header decided
at once entered the output FIFO within 7 cycles of its last code, and a held
candidate's within 4 cycles of the bits that decided it (run 28).

The 10-cycle derivation above holds only while the packer's backlog is the
one ``pack_behind`` bounds. A lane simulation of the project's own with the
input offered at one byte per cycle, about 2.8 times the stream rate that the
link delivers to all lanes together, saw the packer's latency assertion fire
at the last macroblock of a slice with ``pack_behind`` high, on patches 10 to
12 as on patch 13 (1 to 4 times in each of four seeded sets). The sign-off
bench does not reach it. Its cause is traced in section Release 2.2: header
latency at the lane's input rate.

Floor at the ports
~~~~~~~~~~~~~~~~~~

The chip bench's floor run saturates lane 0 with each case in turn and
measures the stream bits taken per ``core_clk`` cycle over a window inside
the target pictures (the testbench reference gives the window and the refused
share that each case must reach). ``FIGURE floor_bits_per_cycle`` is the
lowest over the cases, and the limits of ``chip_140b`` hold it to at least
1.0. The sign-off bench check of ``chip_140b`` measured 1.165 (``floor_b_field``
lowest), against 1.085 for release 2.0's RTL on the same cases
(``floor_b_interpolated`` lowest).

Program map
~~~~~~~~~~~

The 36% rule of release 2.0 holds with host pacing per lane: each lane gets
at most its floor rate over the long term and no burst larger than its input
buffer. The Bronzite-TR interface, section Lane floor and program map, states
it that way.

``make program-map-140b`` runs release 2.1's chip with 21 programs of long
floor streams (field-motion B, interpolated B and mixed, anchors about 8% of
the bytes), lane 0 carrying 36% of the stream, the link offered at 400 Mb/s
and the output free. In paced order the link took 400.0 Mb/s of packets
(387.9 Mb/s of stream) with ``in_ready`` never low; in random packet order
(seed 38) it took 399.2 Mb/s with ``in_ready`` low 0.19% of the time. On
these streams lane 0 takes at most 166.9 Mb/s, so at 36% it is loaded to
about 84%, not the 99.7% of a lane at its floor. The check's bad input puts
45% of the stream on lane 0, and the paced link falls to 382.5 Mb/s. The
testbench reference gives the window, the tolerance and further runs.

Release 2.2: header latency at the lane's input rate
----------------------------------------------------

In a lane simulation that offered one ``lin_`` beat per cycle, release 2.1's
packer assertion fired at a few headers. Traced cycle by cycle, the cause lies
in the way the parser's hold sees the packer's backlog, not in the input
rate, and the same headers are late at the link's rate. The lane must
therefore change. The change is not yet in the sources, and the miss is open.

Lane simulation
~~~~~~~~~~~~~~~

``make latency-trace-140b`` runs every test case, all programs into one lane,
with the chip's resume and rate tables, the packer's assertion on, and the
output free unless a set holds it. Each lane runs six kinds of set:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Set
     - Input and output
   * - full
     - one beat offered in every cycle
   * - link
     - beats drawn from a store that fills at the link's rate for one lane,
       ``if_clk`` over ``core_clk`` (0.357 beats per cycle at 140 MHz, 0.424
       at 118 MHz), and holds at most 9 beats (the ingress FIFO's 8 entries
       and one byte held back by the dispatcher)
   * - release
     - as link, with the input withheld while ``pack_behind`` is high, so
       that a full store of beats arrives at one per cycle as the parser's
       hold releases
   * - held
     - as link, with ``lout_ready`` low for 2,000 cycles from the first
       record of a macroblock of 40 words or more, and the output then
       drained at one byte per cycle
   * - stops 1 to 4
     - one beat per cycle, with the packets cut and the input stopped at the
       points of the four seeded sets of ``make input-stops-140b``
   * - cut 1 to 4
     - as stops, with the beats drawn as in link

A full store lets a run of one beat per cycle last up to 13 beats at 0.357
and 14 at 0.424, so the link sets are at least as dense as the chip's bursts
of 8 or 9 beats. Release 1.0's lane takes 0.424 beats per cycle, and the
lanes of releases 2.0 and 2.1 take 0.357.

The bench counts each header's latency itself, by the rule of section Output
packets and header latency, compares it with the packer's count at the
header's first row write, and prints the worst latency, the rows owed at
each last code and, for a header later than 10 cycles, the 24 cycles before
its row write. The two counts agreed at every header of every run.

Results
~~~~~~~

Worst header latency over the 25 cases, in counted cycles, with the number of
headers later than 10 cycles (``make latency-trace-140b``). Each set has
9,261 headers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Set
     - Release 1.0 (0.424)
     - Release 2.0 (0.357)
     - Release 2.1 (0.357)
   * - full
     - 8, none
     - 8, none
     - 13, one (``streams``)
   * - link
     - 7, none
     - 10, none
     - 12, one (``streams``)
   * - release
     - 8, none
     - 8, none
     - 12, one (``streams``)
   * - held
     - 7, none
     - 10, none
     - 12, one (``streams``)
   * - stops 1
     - 8, none
     - 8, none
     - 12, three (``errors``, ``start_tail``, ``streams``)
   * - stops 2
     - 7, none
     - 7, none
     - 12, one (``streams``)
   * - stops 3
     - 9, none
     - 9, none
     - 12, one (``streams``)
   * - stops 4
     - 7, none
     - 7, none
     - 15, one (``start_tail``)
   * - cut 1
     - 8, none
     - 9, none
     - 14, one (``streams``)
   * - cut 2
     - 8, none
     - 8, none
     - 12, one (``streams``)
   * - cut 3
     - 10, none
     - 7, none
     - 12, one (``streams``)
   * - cut 4
     - 10, none
     - 7, none
     - 9, none

Releases 1.0 and 2.0 have the same lane RTL and pass every set. Release 2.1
misses in every set but cut 4, at the link's rate as at one beat per cycle.
Its link set at release 1.0's 0.424 beats per cycle gives 12 cycles
(``streams``) as well.

Cause
~~~~~

The 10-cycle derivation of section Parser lead and header latency needs at
most 4 rows owed ahead of a header when its last code is consumed. The
parser's hold reads ``pack_behind`` through a register, so it acts on the
backlog of the cycle before. The backlog takes in a macroblock's ring words
and record only in the cycle after the record store takes its record, and
that take comes at least 3 cycles after the macroblock's last code. The hold
therefore reflects a macroblock 5 cycles after its last code at the earliest.
In release 2.1 the parser takes a code in every cycle, so the last code of a
4-code macroblock (a P macroblock with a non-zero vector and no residual, for
example) comes 4 cycles after the last code of the macroblock ahead of it,
while the hold still shows a backlog without that macroblock.

The release set shows it in ``streams`` at 0.357 beats per cycle, with no
input word between the last codes and the header. Macroblock A has 6 tail
words, macroblock B follows with 4 codes, and cycle 0 is A's last code:

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 16 40

   * - Cycle
     - 512x32 port
     - Backlog
     - ``pack_behind``, hold
     - Step
   * - 0
     - idle
     - 0
     - 0, 0
     - A's last code
   * - 2
     - ring write
     - 0
     - 0, 0
     - A decided and emitted
   * - 3
     - idle
     - 0
     - 0, 0
     - the record store takes A's record
   * - 4
     - packer read
     - 7
     - 1, 0
     - B's last code consumed, 7 rows owed
   * - 5
     - packer read
     - 7
     - 1, 1
     -
   * - 6
     - ring write
     - 6
     - 1, 1
     - B decided, first row write (A's header)
   * - 7 to 10
     - packer reads
     - 6 to 7
     - 1, 1
     - row writes in cycles 9 and 10
   * - 11
     - idle
     - 5
     - 1, 1
     - the packer's four-word read buffer is full
   * - 12
     - packer read
     - 5
     - 1, 1
     - row write
   * - 13 to 15
     - idle
     - 4 to 2
     - 1 to 0, 1
     - row writes in cycles 13 and 14
   * - 16
     - idle
     - 1
     - 0, 0
     - B's header row written, 12 counted cycles after B's last code

B is not the last macroblock of its slice, since the bits after its last code
begin with the next macroblock's increment. B's header is the seventh row
written after its last code, and the 512x32 read latency of two cycles, the
ring write in cycle 6 and the full read buffer in cycle 11 keep the packer
from writing a row in every cycle. At one beat per
cycle the same pair of macroblocks takes 13 cycles, with one input word and
one ring write on the port after B's last code. The late header of every
full, link, release and held set of release 2.1, and that of ``streams`` in
stop sets 1 to 3, had its last code consumed with 7 rows owed and a backlog of
0 in the cycle before, and so had those of the cut sets.

Over all cases the bench found more than 4 rows owed at 11 to 28 last codes
in each set of release 2.1, at most 9, and only the headers listed above were
late. Releases 1.0 and 2.0 owed at most 5 rows at a last code, one more than
the hold allows where the backlog grew by a staged row in the last code's own
cycle. Their parser stops for a cycle at each macroblock boundary while the
decider issues, so a 4-code macroblock takes 5 cycles, and the hold reflects
the macroblock ahead of it by the time its last code comes.

Input words
~~~~~~~~~~~

Input words take the 512x32 ahead of ring writes and packer reads, since the
input stage has no word buffer. With the packets cut at random beats and one
beat per cycle, packet ends, program switch markers and start code fills
write up to one input word per beat. Three headers of release 2.1 were late
with input words on the port. In ``start_tail`` of stop set 1 the last code
was consumed with 2 rows owed, and input words took 8 of the 12 cycles up to
the header's row write (12 counted cycles). In ``errors`` of stop set 1, 5
rows were owed and input words took 6 of the 13 cycles from the last code (12
counted cycles). In ``start_tail`` of stop set 4, 5 rows were owed and input
words took 8 of 16 cycles (15 counted cycles). Releases 1.0 and 2.0 met the
same input in the stop sets with at most 9 counted cycles. With the packets
cut the same way and the beats drawn at the link's rate (cut sets), no header
of any lane was late from input words, and the worst on releases 1.0 and 2.0
was 10 cycles.

Counted cycles
~~~~~~~~~~~~~~

The packer's assertion counts by the rule of section Output packets and
header latency: its counts advance only while ``fifo_full`` is low, and the
output FIFO raises ``fifo_full`` exactly while it cannot take a row write.
Release 2.2 therefore leaves the assertion as it is. In the held sets, while
the output FIFO drained at one byte per cycle after the hold, 406 cycles of
``streams`` and 423 or 424 of ``burst`` were not counted. The six headers
written during those drains entered within 6 counted cycles on each lane,
apart from the late header of ``streams`` in release 2.1 (12 cycles), which
has the cause above.

Lane change
~~~~~~~~~~~

The rule holds only if the parser's hold sees every row owed ahead of a
header when it releases that header's last code. The lane needs two changes,
which alter its architecture and are not yet made:

- In the cycle after a macroblock's last code, its tail words (from the tail
  bits that the decider already counts) and one for its record are latched
  and added to the count behind ``pack_behind``, until the ring's backlog
  takes in the record. A
  candidate that is then converted drops its words, so the hold errs on the
  safe side only up to the decision. The parser still reads ``pack_behind``
  through its register, so the extractor loop gains no logic. On the ten
  floor cases at most 4 rows were owed at any last code with the output
  free, so the hold would not have stopped the parser there, which the
  code-rate check must confirm.
- Input words must not take the port from the packer while a header is
  owed, or the interface must bound the input words that a lane receives in
  any window of 10 cycles. The first needs the input stage to keep its word
  for a cycle with ``lin_ready`` low. The second needs a window figure that
  these runs do not give: at the link's rate no header was late from input
  words, and at one beat per cycle with cut packets three were.

Until the change is made, the packer's assertion can fire on release 2.1's
lane at the link's rate as at one beat per cycle, where a macroblock of 4
codes follows an emitted macroblock with several tail words, as in
``streams``.

The change was reviewed before it was written (the Bronzite-TR design
review, findings 43 to 49), and the review showed it incomplete. The early
count needs an exit on every drop of a macroblock after its last code, a
damaged slice among them, or it stays set and stops the lane. It must be an
accumulator rather than one register, since record takes fall behind after
backpressure, and it must count the header's rows, which exceed one for a
header of 33 bits or more. Keeping an input word for one cycle does not
return the lost port cycle, and holding input words for as long as any
header is owed starves the extractor on ``floor_p_vector``. The derivation
of 6 + 4 = 10 cycles leaves no cycle for an input word at all, so an input
bound would be zero words in 10 cycles. Release 2.2 therefore keeps the
parser's hold and the backlog count of release 2.1, and the rule stays missed
by up to 15 counted cycles on release 2.1's lane and 14 on release 2.2's
(run 33). ``make latency-trace-140b`` fails on it, and the miss is listed among
the open items. A later change must count the rows owed from the last code
on, with the exits and the header rows above, and give the packer's reads a
bounded priority over input words, with a short input queue in flops that
drives ``lin_ready`` from its registered free space.

Release 2.2: output with the input stopped
------------------------------------------

The front output queue holds the words of the parser and the decider until
the 512x32 takes them. The first tail code of each macroblock sets a rollback
mark, which goes to the ring with the first word pushed after it. While the
skip decider works on one macroblock, the mark of the next is held
(``mark_wait_q``), and the word that carries it stays in the queue with every
word behind it. A conversion drops the ring back to the converted
macroblock's own mark, so its drop must reach the ring after the last word of
that macroblock and before the first word of the next. The queue reports that
point as settled.

Input words take the port ahead of ring writes, and a packet end followed by
a packet of another program writes four input words in consecutive cycles:
the last full word, the partial word, the switch marker and the program byte.
Where that burst follows a macroblock's last code, the macroblock's own marked
tail word can still be queued when the next mark is held. On patches 10 to 13 the
queue read the held flag against whatever mark stood at its head. It kept the
older word back and reported itself settled, so the conversion's drop reached
the ring first. The word was written after the drop, no record counted it,
and the packer took it as the first word of the next emitted macroblock, so
every later ring word of the case moved by one. Release 2.0 never met this
state, because its parser waited at the next macroblock's first tail code
until the decider had issued.

Patch 15 keeps the queue slot of the newest marked word. The head is held only
when the held mark has been pushed and the head is its slot. An older marked
word goes to the ring like any other, and the queue is settled only once it
has gone. A conversion's drop therefore follows every word of the converted
macroblock, whatever the input's timing. The input stop is not the cause
itself. It moves the lane's cycles against the input beats, and the two
failures of ``make input-stops-140b`` are the places where the burst met a
conversion:

.. list-table:: Cycles of the input-stop testbench, patches 10 to 13
   :header-rows: 1
   :widths: 16 40 11 11 11 11

   * - Case, set
     - Smallest failing stops
     - Word pushed
     - Input words
     - Drop
     - Word written
   * - ``streams``, 5
     - 3,000 cycles after beat 2651, the third byte behind program 1's
       picture coding extension start code (00 00 01 B5 85 46 41)
     - 6817
     - 6817 to 6820
     - 6821
     - 6822
   * - ``errors``, 1
     - after beats 3562, 3602, 3606 and 3649, for 46, 116, 106 and 169
       cycles
     - 6315
     - 6316 to 6319
     - 6320
     - 6321

The ``streams`` stop fails from 397 cycles on and passes at 396 and less,
since the lane's cycles after a longer stop are the same for every length.
Patches 10 to 12 fail it the same way. The ``errors`` failure also needs the
stop at beat 3562, in the B picture ahead, and patches 10 to 12 pass those
stops only because patch 13 consumes codes during a stop, which moves the
parser against the input beats. A probe of the lane testbench saw a drop
taken with an older word still queued at exactly these places over the five
sets, and at the ``streams`` place alone on patches 10 to 12. The probe is not
committed.

With patch 15 every set gives release 2.0's output bytes:

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 40

   * - Set
     - Stops
     - Cases
     - Output bytes
   * - 1
     - 4,236
     - 28
     - equal (``errors`` failed before)
   * - 2
     - 16,920
     - 28
     - equal
   * - 3
     - 4,245
     - 28
     - equal
   * - 4
     - 8,448
     - 28
     - equal
   * - 5
     - 13,696
     - 28
     - equal (``streams`` failed before)

``make code-rate-140b`` gives the same table as before, one code per cycle on
every full-row case and 2.556 bits per cycle at the lowest ``floor_single``
unit. The packer's header latency assertion still fires in the ``streams``
case of sets 1, 2, 3 and 5 (3, 1, 1 and 1 times), as it did before patch 15.
That is the open item of section Parser lead and header latency.

Release 2.3: the header rule at one code per cycle
--------------------------------------------------

Release 2.3 changes the parser's hold so that it sees, in the cycle in which
the parser would consume a macroblock's last code, every take that the
packer must make ahead of that macroblock's header, and it gives the
packer's reads of the 512x32 the first place while such takes are owed.
The lane's function, output bytes, clock and ports are release 2.2's. The
change is patch 16 (the count and the hold) and patch 17 (the port order
and the input queue).

Rows owed
~~~~~~~~~

The packer moves one item per cycle into its bit assembly: a tail word read
from the ring, an escape segment, a header segment, a start code or a unit
end. Each such take fills at most one output row, and a header is taken only
after every item ahead of it. The count behind the hold is therefore kept in
takes, called rows owed below, and it is the sum of these terms:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Term
     - Rows
     - Register
   * - parser share
     - W + H of the macroblock whose last code is consumed and which waits
       to be taken by the decider
     - ``share_parser_q``
   * - decider share
     - W + H of the macroblock in the decider, until its record is taken or
       it is converted
     - ``share_q`` (decider)
   * - ring words
     - words taken in with their record and not yet taken by the packer
     - ``backlog_words`` less ``copied``
   * - records
     - the takes of every record in the record store, less the loads
       already made from the head record
     - ``takes_q`` (records) less ``head_loaded``
   * - staged
     - the step and each queued segment that is not a tail segment
     - ``step_valid``, ``segment_used``

For a macroblock, W is the number of its tail words, ceil(tail bits / 32),
which is the ``record_words`` that the ring takes in with its record, and H
is 1 plus its escape segments: one while more than 33 of the total increment
are left, a pair while more than 66 are left, so that H = 1 + (n > 33) +
(n > 99) + (n > 165) and so on, exact up to an increment of 429. A slice
holds at most 120 macroblocks, so H is at most 3 in a valid stream. In an
emergency picture an emitted macroblock's record carries 2 or 3 tail bits,
so W is 1. A start code record and a unit end each count one take, a record
of unit bits none (its words are ring words).

A macroblock's share is computed from registers in the cycle after its last
code c: the decider's ``tail_bits_q`` with the front output's staged tail
length, the parser's ``increment_q``, and the skipped increment that the
decider leaves (``skipped_q`` with the decider idle, or its
``total_increment`` while the macroblock ahead of it can still be
converted, an upper bound). It is registered at the end of c+1, so it is in
the count from c+2, and the hold of the next last code, at c+4 for a 4-code
macroblock, reads exactly that cycle. There is no spare cycle in this path.
The share moves to the decider on the edge at which the decider takes the
macroblock. The decider is idle then, so ``skipped_q`` is final and the share
handed over is exact. On the edge at which the record store takes the record
the share leaves and the ring words and the record's takes enter, so the
hand-over neither dips nor grows the count while the share is below its
saturation. Every load from the head record into the step (escapes and a
header that is not the record's pop) raises ``head_loaded`` by one, up to the
head record's takes, and the record's pop returns it to zero, so loads,
steps into segments and segments into the assembly each move one take from
one term to the next on one edge. The count falls only at a take, at a
conversion (from its decision, since a converted macroblock writes nothing)
and where the parser drops a pending macroblock at a syntax error or an
overflow. A candidate held in the decider's HOLD state keeps its share until
it is decided.

Each share is saturated at 7 and the sum at 15, and the sum is registered as
``owed_q``. At the record take of a macroblock with a saturated share (more
than 6 tail words, as in ``streams`` and ``burst``) the count grows by the
record's words and takes less 7, with the hold already set. ``pack_behind``
is ``owed_q`` greater than the threshold, with the hold released while a
macroblock waits for the bits after its last code (``mb_end_unknown``,
registered): no later last code can come before those bits, and the next one
comes at least three cycles after them, when the hold reads the count again.
The parser still takes ``pack_behind`` into ``hold_q``. The fan-in of
``pack_behind`` in the elaborated packer holds one compare, one inverter and
one AND gate, fed by the registers ``owed_q`` and ``end_wait_q`` (read by
hand in Yosys, assertions left out), so no adder sits between a register and
``hold_q`` and the extractor loop gains no logic.

The hold of a last code in cycle c reads the sum of cycle c-2. No other last
code falls in between, because a macroblock of a main-profile stream has at
least 4 codes, and a unit
record is taken at least 3 cycles before the next last code. Every other
change of the count in that span is a take, an exit or the refinement of a
waiting parser share, so the count's growth there is zero, and the parser
holds a last code while ``owed_q`` exceeds the threshold itself.

Packer port budget
~~~~~~~~~~~~~~~~~~

The header's first row write comes at the later of two times: the last code
plus the pipeline, and the takes of the R rows owed ahead of it plus the
header's take and row write. The owed rows are taken while the header's own
pipeline runs, so packer cycles lost to the 512x32 port count only inside
that drain. In the worst case every owed row is a ring word that is not yet
read. Its read can be granted in the cycle of the last code, the word reaches
the packer 4 cycles after the grant (command register, the macro's read,
read-data register, the ring's word register), the words are taken one per
cycle, the header is taken in the next cycle and its row written in the one
after.

.. list-table::
   :header-rows: 1
   :widths: 18 10 42 30

   * - Term
     - Cycles
     - Bound in the RTL
     - Assertion
   * - pipeline
     - 6
     - hand-over in the cycle after the last code, decision, record take by
       the record store's bypass, step load, take, row write
     - the packer's header latency assertion
   * - rows owed R
     - at most 4
     - ``hold_q`` from ``owed_q`` > 4
     - in the cycle of each last code, the count is at most the threshold
   * - read latency
     - 4, once
     - the arbiter's command register and the read-data register
     - none (fixed stages)
   * - full read buffer
     - 0
     - the ring's 4 buffered or in-flight words; reads go in ring order, so
       with R up to 4 no owed word waits for buffer space
     - no read waits for buffer space while the ring words ahead of an
       unwritten header exceed the words buffered and in flight
   * - ring writes
     - 0
     - packer reads rank above every ring write; the front output's 4-word
       queue holds what waits, and the parser stalls at 2 words
     - no ring write is granted while the packer requests a read
   * - input words
     - at most 1
     - packer reads rank above input words while ``owed_q`` is not zero,
       except that an input word that has waited 4 cycles takes the next;
       an 8-word queue in flops holds the waiting words, and ``lin_ready``
       needs 4 of its entries free by its registered fill
     - no input word waits more than 4 cycles; the input queue never
       overflows
   * - prefetch reads
     - 0
     - packer reads rank above prefetch reads (release 2.1's order)
     - no prefetch read is granted while the packer requests a read

With R at most 4 and one lost cycle, the header's row is written at most
max(6, 4 + 4 + 1 + 1) = 10 counted cycles after its last code, so the
threshold is 4. Four more assertions hold the count itself: at a decider
record take the share equals the record's words and takes (or 7 where
saturated); the count grows only by a share entering, a unit record's words
and takes, or the excess of a saturated share at its take; it never wraps
(the sum stays below 1,024, ``owed_q`` is the saturated sum of the cycle
before, and the record store's takes are at least the head record's); and it
is zero whenever no macroblock is pending, held or in the decider and the
record store and packer are empty.

``make latency-terms-140b-bad`` builds one copy of the lane per term with
its bound edited out (``flow/grade140b/latency_terms``) and runs one test
case on it, which must fail at that term's message:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Term
     - Edit
     - Case
   * - rows owed
     - threshold raised to 8
     - ``streams``
   * - rows owed
     - one more register between ``owed_q`` and ``pack_behind``
     - ``streams`` at the link's rate
   * - count growth
     - tail steps counted as takes
     - ``floor_p_vector``
   * - record take
     - escape segments left out of the share
     - ``floor_skip``
   * - count range
     - a record's takes subtracted twice at its pop
     - ``floor_p_vector``
   * - count at rest
     - the parser share kept after the parser drops its macroblock
     - ``errors``
   * - full read buffer
     - ring read credits cut from 4 to 2
     - ``streams``
   * - ring writes
     - ring writes ranked above packer reads
     - ``streams``
   * - input words
     - the input's forced grant removed
     - ``streams``
   * - prefetch reads
     - starving prefetch reads ranked above packer reads
     - ``workload``

Every copy failed at its own message. With the threshold raised to 8 the
packer's header latency assertion also fired, at 7 headers over all cases.
The copy with one more register before the hold, which leaves a share one
cycle late for the next 4-code macroblock, passes every case at one beat per
cycle and fails at the link's rate and in the held and stop sets
(``streams``, with 5 headers over 10 cycles in those sets), so the path without a spare
cycle is reached. The input queue's overflow assertion has no such copy:
with the free-space gate and the forced grant both removed, no test case
filled the queue.

Threshold and code rate
~~~~~~~~~~~~~~~~~~~~~~~

The threshold must also leave the parser free on the floor cases.
``make code-rate-owed-140b`` runs the code-rate check with the bench
computing this count from the lane's signals at every cycle, compares it
with the lane's own ``owed_q`` at every cycle of the slices, and fails where
the hold, reading the count two cycles before a last code, would stop the
parser in a full-row target slice. Run on release 2.2's lane before patch 16
was written, no last code was held at a threshold of 4. On release 2.3's
lane the two counts agree at every cycle, no last code is held, and every
full-row case keeps 1.000 codes per cycle:

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Case
     - Last codes
     - Count read by the hold, at most
     - Rows owed at a last code, at most
   * - ``floor_p``
     - 1,440
     - 4
     - 2
   * - ``floor_b_backward``
     - 1,440
     - 4
     - 2
   * - ``floor_b_forward``
     - 1,200
     - 4
     - 2
   * - ``floor_b_interpolated``
     - 1,200
     - 2
     - 1
   * - ``floor_p_vector``
     - 1,440
     - 3
     - 3
   * - ``floor_b_alternate``
     - 1,440
     - 3
     - 3
   * - ``floor_b_field``
     - 720
     - 0
     - 0
   * - ``floor_mixed``
     - 1,440
     - 3
     - 2
   * - ``floor_skip``
     - 128
     - 4
     - 2
   * - ``floor_single``
     - 112
     - 1
     - 1

The count reads 4 on the converted cases in the decision cycle of a
candidate after a long converted run, whose share has two escape segments
(W = 1, H = 3). With a threshold of 3 the hold would stop the parser at 16
to 228 last codes of ``floor_p``, ``floor_b_backward``, ``floor_b_forward``
and ``floor_skip`` (``make code-rate-owed-140b-bad``). A threshold below 2
would hold it at every macroblock of ``floor_p_vector``, where a header and
a tail word are owed. The threshold of 4 is therefore both the largest that
the port budget allows and the smallest that keeps one code per cycle.

Measured
~~~~~~~~

``make latency-trace-140b`` on patches 10 to 13 and 15 to 17 passes every set
of release 2.3 (``LATENCY PASS release 2.3``), with the packer's latency
assertion and every assertion above on. The bench found no last code with
more than 4 rows owed in any set.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Set
     - Release 2.2, worst (case)
     - Release 2.3, worst (case)
   * - full
     - 13 (``streams``)
     - 7 (``burst``)
   * - link, and link at 0.424
     - 12 (``streams``)
     - 7 (``burst``)
   * - release
     - 12 (``streams``)
     - 7 (``burst``)
   * - held
     - 12 (``streams``)
     - 7 (``burst``)
   * - stops 1 to 4
     - 14, 12, 12, 10
     - 7 in each
   * - cut 1 to 4
     - 13, 13, 12, 9
     - 7 in each

Figures are counted cycles from the last code to the header's first row
write, over 10,549 headers per set (28 cases). The bench does not count lost cycles
itself; the term assertions show none from ring writes and prefetch reads and
no input word waiting beyond its bound in any run. The first build of patch 16
left the hold set on the share of a macroblock waiting for the bits after its
last code, and the release set, which withholds the input while
``pack_behind`` is high, stopped in six cases (``streams`` took 4,623 of its
6,568 beats). Releasing the hold during that wait fixed it.

The rate and bytes are kept. ``make code-rate-140b`` gives 1.000 codes per
cycle on every full-row floor case (``floor_single`` lowest at 2.588 bits per
cycle, 2.556 in release 2.2). ``make input-stops-140b`` gives release 2.0's
output bytes on all five sets (4,236, 16,920, 4,245, 8,448 and 13,696
stops), and with fewer than 24 bits after a last code every header decided
at once entered within 7 cycles and every held candidate's within 4 of its
deciding bits. ``make program-map-140b`` reaches 400.0 Mb/s in paced order
with ``in_ready`` never low, and 399.3 Mb/s in random order (``in_ready``
low 0.18% of the time). The sign-off command's bench of both levels passes (``make
ci-lane_140b-bench``: bench 15 of 15, line coverage 97.7%; ``make
ci-chip_140b-bench``: bench 17 of 17, floor 1.165 bits per cycle, line
coverage 98.0%). Three mutant survivors lie in the new logic and change only
cycles, never bytes: the share kept only in its decide cycle (lane mutant 7),
input words always first (lane mutant 111) and a share's bit 2 lost (chip
mutant 26). Testbench patch 52 catches the first by the floor run's codes
per cycle, and ``make latency-trace-140b-share-bad`` shows the header latency
runs catching the third (headers 11 and 12 cycles late). Lane mutant 111
keeps every header within 9 cycles; the Bronzite-TR testbench reference,
section Release 2.3, answers each survivor.

Macroblock records reach the 256x32 under the new hold where the output is
held long enough: the header latency run of ``streams`` with its output held
2,000 cycles passes 5 macroblock records through the macro. In the record
backlog check (section Release 2.3: record backlog check), with the output
held 1,200 cycles on ``floor_b_field``, none reaches it, and with record
takes held back one record at a time does.

Release 2.3: directed header latency runs
-----------------------------------------

Besides the sets of section Release 2.2: header latency at the lane's input
rate, ``make latency-trace-140b`` runs a directed set on every lane. Each of
its runs puts the lane into one state that the Bronzite-TR design review
names in findings 43 to 54. The stream generator writes their cases into
``tests/cases/latency`` with ``--directed``, and the folder's README gives
each case. Only the header latency runs read that folder. The sign-off bench
loads its cases by name and the input-stop comparison reads only the folders
directly under ``tests/cases``, so neither changes, and the bench's run time
stays as it was.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Run
     - Case
     - Input and output
     - State it must reach
   * - ``cut_tail``
     - ``cut_tail``
     - one beat per cycle, the input stopped for 400 cycles after every
       packet end
     - a syntax error drops 5 or more ring words, and headers are emitted
       after the last error (finding 43)
   * - ``owed_rows``
     - ``owed_rows``
     - as release
     - a last code released by the hold with the threshold's rows owed while
       a full store of 9 beats waits behind ``pack_behind`` (findings 45 and
       50)
   * - ``take_behind``
     - ``floor_p_vector``
     - one beat per cycle, the record store's takes held off for 2 of every 7
       cycles
     - two macroblocks past their last code with their records untaken at
       once (findings 46 and 54)
   * - ``long_increment``
     - ``long_increment``
     - as held
     - a header with an increment above 33 emitted after the output was held
       (findings 48 and 51)
   * - ``stuffing_end``
     - ``stuffing_end``
     - as ``cut_tail``
     - 16 cycles or more with a macroblock between its last code and its
       decision and ``front_idle`` high (finding 53)

A last code is released by the hold when it comes at most 2 cycles after
``pack_behind`` falls. The threshold is the make variable
``TRACE_LATENCY_THRESHOLD``, 4 for release 2.3's lane. The takes are held off
by a force of the bench on the record store's start-up flag, which keeps
``rec_ready`` low. The lane itself never holds a take for 2 cycles, so the
headers of ``take_behind`` can be up to 2 cycles later than the lane would
write them.

In the release set and in ``owed_rows`` the input is withheld only while the
packer has taken an item within the last 16 cycles. Release 2.3's hold can
wait for the bits after a held candidate's last code, and six release runs of
its lane stopped short of their beats while the input was withheld on
``pack_behind`` alone.

Each directed run prints a ``STATE`` line with its figure and the figure it
needs. The summary fails a directed run without that line, and the judge fails
where a run of the judged lane does not reach its state. The headers of the
directed set are judged against the 10-cycle rule like those of every other
set.

Lost cycles
~~~~~~~~~~~

For the worst header of each set the summary gives the rows owed at its last
code and the packer cycles lost at the 512x32 from that last code until the
header's first segment enters the bit assembly. The rows owed are the
packer's takes in that span (tail words, escape and header segments, start
codes and unit ends), each of which fills at most one output row. The figures
of section Release 2.2: header latency at the lane's input rate counted the
backlog and the records taken in the two cycles after the last code instead,
which also takes in a full word waiting in the bit assembly, so the two can
differ by one. For lost cycles only counted cycles are counted, and each cycle
has at most one cause:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cause
     - Cycle
   * - input word
     - an input word takes the port while the packer requests a read
   * - ring write
     - a ring write takes the port while the packer requests a read
   * - prefetch read
     - a prefetch read takes the port while the packer requests a read
   * - full read buffer
     - ring words are owed to the packer, but its four-word read buffer has
       no room for another read
   * - read latency
     - the packer's tail step waits for a word that is in flight

The packer's own count stops at 31, so a header later than 31 counted cycles
agrees with it when the packer's count reads 31.

Release 2.2's lane
~~~~~~~~~~~~~~~~~~

``make latency-trace-140b`` on release 2.2's series (patches 10 to 13 and 15),
worst header of each set
in counted cycles, with the rows owed at its last code and its lost cycles.
The regular sets hold 10,549 headers each and the directed set 3,668:

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 9 9 9 9 9 10

   * - Set
     - Worst (case)
     - Rows owed
     - Read latency
     - Ring write
     - Full read buffer
     - Input word
     - Prefetch read
     - Over 10
   * - full
     - 13 (``streams``)
     - 7
     - 2
     - 1
     - 1
     - 1
     - 0
     - 1
   * - link
     - 12 (``streams``)
     - 7
     - 2
     - 1
     - 1
     - 0
     - 0
     - 1
   * - release
     - 12 (``streams``)
     - 7
     - 2
     - 1
     - 1
     - 0
     - 0
     - 1
   * - held
     - 12 (``streams``)
     - 7
     - 2
     - 1
     - 1
     - 0
     - 0
     - 1
   * - stops 1
     - 14 (``streams``)
     - 7
     - 2
     - 1
     - 0
     - 2
     - 0
     - 1
   * - stops 2, 3
     - 12 (``streams``)
     - 7
     - 2
     - 1
     - 1
     - 0
     - 0
     - 1
   * - stops 4
     - 10 (``floor_b_alternate``)
     - 3
     - 3
     - 1
     - 0
     - 2
     - 0
     - 0
   * - cut 1
     - 13 (``streams``)
     - 7
     - 2
     - 1
     - 1
     - 1
     - 0
     - 1
   * - cut 2
     - 13 (``streams``)
     - 7
     - 3
     - 1
     - 0
     - 1
     - 0
     - 1
   * - cut 3
     - 12 (``streams``)
     - 7
     - 2
     - 1
     - 1
     - 0
     - 0
     - 1
   * - cut 4
     - 9 (``floor_p_vector``)
     - 3
     - 3
     - 1
     - 0
     - 1
     - 0
     - 0
   * - directed
     - 43 (``owed_rows``)
     - 32
     - 8
     - 1
     - 11
     - 0
     - 0
     - 19

Every directed state but that of ``owed_rows`` is reached on release 2.2's
lane. Its hold releases a last code with at most 3 rows owed, so no release
meets the threshold of 4. In ``owed_rows`` the 4-code macroblock after one of
30 tail words is consumed with all 32 of its rows owed and a backlog of 0 in
the cycle before, which is the cause traced in section Release 2.2: header
latency at the lane's input rate. Its 18 late headers take 11 to 43 counted
cycles. ``take_behind`` has one header of 11 cycles with 3 rows owed and two
input words. ``cut_tail`` drops 5 ring words at the syntax errors of its first
and third pictures, before the cut macroblock's last code, and none at those
of the second and fourth, where the macroblock of six tail words ahead of the
cut one is emitted. No directed run drops a macroblock after its last code.
``long_increment`` emits 6 headers of increment 92 with at most 3 rows owed at
the two last codes after each.

The lanes of releases 1.0 and 2.0 write every directed header within 9
counted cycles. They do not reach the states of ``owed_rows`` (at most 3 rows
owed at a release), ``take_behind`` (one share at most) and ``stuffing_end``
(never pending with the front idle), since their parser stops at each
macroblock boundary and consumes a code only with 32 valid bits.

Release 2.3's lane
~~~~~~~~~~~~~~~~~~

On release 2.3's series (patches 10 to 13 and 15 to 17) ``make
latency-trace-140b`` passes: ``LATENCY PASS release 2.3: every header within
10 cycles``, and every directed state is reached. No last code in any set owes
more than 4 rows, and the lane's own assertions did not fire in any run.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - Sets
     - Worst (case)
     - Rows owed
     - Lost cycles of that header
   * - full, link, release, held, stops 1 to 4, cut 1 to 4, link at 0.424
     - 7 (``burst``)
     - 0
     - none
   * - directed
     - 9 (``take_behind``)
     - 3
     - 2 of read latency

The directed states on this lane:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - State line
   * - ``cut_tail``
     - 4 syntax errors, 5 ring words dropped at the largest, 120 headers
       emitted after the last error, worst header 7 cycles
   * - ``owed_rows``
     - 40 last codes with 4 rows owed released by the hold as a full store of
       9 beats began to arrive, the first at cycle 3714, of 150 released;
       worst header 8 cycles with 4 rows owed
   * - ``take_behind``
     - 2 macroblocks past their last code with their records untaken, first
       at cycle 3572, for 288 cycles; worst header 9 cycles
   * - ``long_increment``
     - 6 headers of increment 92 under the held output, at most 3 rows owed
       at the two last codes after each; worst header 7 cycles
   * - ``stuffing_end``
     - 4 stops of 400 cycles with a macroblock between its last code and its
       decision and the front idle, the first from cycle 19347; worst header 7
       cycles

The directed set takes 2 to 4 seconds a lane. The whole of ``make
latency-runs-140b`` took 16 to 17 minutes with ``THREADS=4`` on release 2.2's
series and 14 on release 2.3's, the stop and cut sets 3 taking 52 to 85
seconds each and every other set 10 to 28.

Release 2.3: the 512x32 read path on the SRAM's branch
------------------------------------------------------

The tree builder places the 512x32's clock pin and its 32 read-data registers
by location, and can part some of them at the root. Their launch and capture
clocks then share only the root buffer, and the 5% derates on about 1 ns of
clock path on each side cost about 0.1 ns that pessimism removal does not
give back. In release 2.2, 11 of the 32 registers were parted so, and kept
0.09 ns less setup slack than the others at the same lead. A further delay
stage on their leaves would lift the mean offset above its 0.2 ns.

The routing stage of ``lane_140b`` therefore moves each read leaf whose clock
path parts from the SRAM's above the SRAM's own leaf buffer, and whose read
path keeps less than the lane's setup margin of 0.05 ns on the global routes,
onto a copy of that leaf buffer on the same feed. The SRAM's leaf buffer is
the tree's last buffer above its clock pin, so the tap buffers that the tree
stage may put in front of the pin are passed over. Each copy drives at most 8
leaves, and the copies take runs of neighbouring leaves along the pin edge.
The leaf stage's least lead of 0.14 ns applies afterwards, as before.

.. list-table:: The read path with the leaves moved (the Bronzite-TR runs, record 34)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at slow
     - Release 2.2's lane
     - Release 2.3's lane
   * - Leaves moved (registers)
     - 4 (11)
     - 10 (28)
   * - Read path, flow's timer, before and after
     - -0.006, +0.081 ns
     - -0.020, +0.057 ns
   * - Read path, sign-off, before and after
     - +0.020, +0.091 ns
     - +0.001, +0.065 ns
   * - SRAM ahead of its read registers' mean
     - 0.175 ns
     - 0.173 ns

On release 2.3's lane the offset is 0.111 ns at typical and 0.073 ns at fast,
and the lane's skew at slow is 0.398 ns against its limit of 0.4 ns.

The lane's latest sinks stand 0.28 ns after its mean, so the chip must not
clock the lanes later than its own registers. The chip's tree stage levels
each lane's mean with the chip's registers on its placement estimate, which
lags sign-off's extraction by 0.254 ns at the chip's registers and by 0.096
ns at the lane clock pins. Release 2.3's chip therefore levels the lanes
0.158 ns earlier on that estimate, and the flat ``core_clk`` skew at slow is
0.501 ns against 0.6 ns (0.652 ns without that advance; run 36).

The flow and the flat timing read the kit's standard-cell Liberty (revision
0.1.4), the sign-off command the copy in the flow platform (revision 0.1.3).
On the read path the older revision gives about 0.026 ns more slack, so the
flat timing is the one that binds there.

Release 2.3: record backlog check
---------------------------------

A macroblock record goes to the 256x32 only while older records wait in the
record store's two-entry head buffer. A one-word record (patch 11) takes one
write and one read of the port, and a two-word record takes two of each, so
only the one-word record leaves the spare cycle in every 4-cycle macroblock
that section Units on the macroblock path asks of each single-port SRAM.
``make record-backlog-140b`` measures that cost on one lane fed
``floor_b_field`` with its input full. The packer is busy about 5 of every 15
cycles on that case, so a backlog drains at either record width and the port
figure alone tells the two apart.

Record takes are held back for 300 cycles from the last codes of macroblocks
10, 40, 70 and 100 of each of the six target slices. The testbench forces the
packer's ``fifo_full`` high and its ``head_valid`` low, so the packer stops at
a record as it does under output backpressure, and its header latency count
pauses as it does there. The packer's own pipeline runs empty, so the records
that a held output leaves in it wait in the record store instead. The record
store, the ring and the parser's hold act on their own state, and the RTL is
not changed. Each word at the 256x32's pins is charged to its record. The
check fails where a macroblock record takes more than 3 port cycles, where no
macroblock record passed through the 256x32, and where a backlog is still
stored at the end of its slice. A second run holds the output for 1,200
cycles from macroblocks 10 and 60 of the same slices, without the force, and
counts the records that reach the 256x32.

.. list-table:: Record backlog check on ``floor_b_field``
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Release 2.2
     - Release 2.2, patch 11 reversed
     - Release 2.3 (patches 16 and 17)
     - Release 2.3, patch 11 reversed
   * - Macroblock records through the 256x32, takes held
     - 24
     - 24
     - 24
     - 24
   * - Port cycles per macroblock record
     - 2.00
     - 4.00
     - 2.00
     - 4.00
   * - Records stored at once, most
     - 1
     - 1
     - 1
     - 1
   * - Cycles from the release until the 256x32 is empty
     - 4
     - 5
     - 4
     - 5
   * - Macroblock records through the 256x32, output held
     - 0
     - 0
     - 0
     - 0
   * - Verdict
     - pass
     - fail on the port figure alone
     - pass
     - fail on the port figure alone

In every span ``pack_behind`` holds the parser after two more last codes, with
release 2.2's hold and with the count of patch 16 alike. The records of the
macroblock at which the span begins and of the next one fill the head buffer,
and the third waits in the 256x32, so one macroblock record is stored at a
time and the 256x32 is empty 4 cycles after the release (5 with two-word
records). With the output held and no force, the packer's pipeline takes up
the records, the hold stops the parser before the head buffer fills, and no
macroblock record reaches the 256x32 in any of the four series. The figures
are those of ``make record-backlog-140b`` and ``make
record-backlog-140b-two-word``, and no assertion of the lane fired in their
runs.

The force leaves the packer's pipeline empty at the release, where a held
output leaves it full, so the packer must load its step again before the
first row write. On ``floor_p_vector``, where the packer has no spare cycle,
the same force makes the packer's latency assertion fire after the first
release, on release 2.2 and with patches 16 and 17 alike. With patches 16 and
17, three headers were awaited at that release, and one of them was written
11 counted cycles after its last code. These were runs of the check's testbench
with the case changed, which are not committed. The check therefore runs on
``floor_b_field`` alone, and it judges the 256x32's port, not the header
latency.

Release 2.4: mends at the ports
-------------------------------

Release 2.4 keeps release 2.3's levels, clock, pads, outline, floorplan and
targets, and mends three faults that legal input reaches at the ports. Each
rule stands in its own section above.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Patch
     - Change
     - Rule
   * - 19
     - The front counts the decider's ``HOLD`` state as idle.
     - A candidate that waits for the bits after its last code waits for
       input, so ``st_idle`` rises and a program move off its lane completes
       (Bronzite-TR interface, section Idle).
   * - 20
     - Each asynchronous FIFO takes the far domain's reset through a
       two-stage synchroniser for both edges.
     - Each side enters reset at an edge of its own clock (sections Ingress
       and Clocks and resets).
   * - 21
     - The dispatcher follows a cut packet with a close beat to the lane
       where its program is open, and an interface soft reset ends a packet
       in any state that holds one.
     - A start code that the cut left open becomes a close marker (sections
       Input stage and markers and Dispatcher).

The crossing entry of ``chip_140b`` names the synchronisers of patch 20 and
keeps a reset scheme for the synchronised ``rst_n`` alone. The other settings
of the flow are release 2.3's.

Verification of release 2.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each test below fails on release 2.3's sources and passes on release 2.4's.
The Bronzite-TR testbench reference, section Release 2.4, gives their steps
and results.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Test
     - Checks
   * - ``remap`` run, case ``zero_vector_move``
     - Two moves off a lane whose other program stands after a candidate,
       at a slice end and in mid slice, each within 20 us
   * - ``if_reset`` run, case ``cut_prefix``
     - A packet cut after 00 00 01 by an interface soft reset and by a start
       beat, every output byte against the model
   * - ``make input-stops-140b``
     - ``st_idle`` wherever the lane falls quiet with its input taken, on
       every case in five sets of stops
   * - ``make reset-phase-140b``
     - FIFO outputs and their readers change at their own clock's edges
       through 144 soft resets, ``out_`` goes on after each, and a packet
       that waits for its lane through an interface soft reset ends there
   * - crossing check of ``chip_140b``
     - With release 2.4's entries it fails on release 2.3's routed chip,
       where each domain's reset reaches the far side's reset synchronisers
       unsynchronised (8 crossings)

Release 2.5: a cut slice header and the hold of ``in_``
-------------------------------------------------------

Release 2.5 keeps release 2.4's levels, clock, pads, outline, floorplan and
targets, and mends two faults that legal input reaches at the ports. Each
rule stands in its own section above.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Patch
     - Change
     - Rule
   * - 22
     - Each step of the parser's slice header stops at a start code that
       begins inside its bits.
     - A slice whose header the next start code cuts ends there as a
       syntax error, and the start code is read whole (section Syntax
       errors).
   * - 23
     - The reset control holds ``in_ready`` low through a synchroniser into
       ``if_clk`` and starts the core domain's reset once the hold has come
       back.
     - No beat is taken at ``in_`` while either side of the ingress FIFO is
       in reset (section Clocks and resets).

The crossing entries of ``chip_140b`` add the request and acknowledge of
patch 23 under scheme ``synchroniser``.

Three settings of the lane's flow change, for ``lane_140b`` alone.

* The lane's placement, tree and routing stages estimate wires with the
  layer values fitted to sign-off's extraction at slow, which the chip's
  flow already reads, in place of the platform's values. Those read a wire
  about a fifth lighter, so the repair met paths with long wires that the
  lane's timing view then missed. On a layout of release 2.5's sources
  without this change and the next (run 38), the view gave the lane a
  minimum period of 7.398 ns, from a parser path that the flow's final
  report had met by 0.037 ns, so the chip's sign-off would fail the lane
  clock pin's minimum period.
* The final extraction, which the timing views read, uses sign-off's rule
  set and cut resistances, as the chip's routing ECO does. With the
  platform's rule set scaled to the slow corner, that path read 0.18 ns
  more delay than on sign-off's parasitics.
* The read-leaf stage also gives one more clock stage to a read leaf of the
  512x32 whose read path keeps less than the lane's setup margin of 0.05
  ns on the global routes, besides a leaf that is less than 0.14 ns behind
  the SRAM. A leaf that parts from the SRAM at the clock root can be more
  than 0.14 ns behind it and still miss the margin, because the derates act
  on the whole clock path on each side and the moves of the branch stage
  delay the SRAM's clock. On the first layout of release 2.5 such a leaf
  ended with 0.012 ns of setup slack (run 38).

The other settings of the flow are release 2.4's. The lane view's minimum
period is 7.106 ns at slow against the period of 7.142 ns (run 38).

Verification of release 2.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each test below fails on release 2.4's sources and passes on release 2.5's.
The Bronzite-TR testbench reference, section Release 2.5, gives their steps
and results.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Test
     - Checks
   * - ``if_reset`` run, case ``cut_header``
     - A 15-bit slice header cut after its first byte by an interface soft
       reset and by a start beat, then a move of the program to the next
       lane: every output byte against the model, the order of the
       program's units, the conversions and the counters
   * - ``errors`` run, case ``cut_extra``
     - Slice headers that the next start code cuts inside their
       extra_bit_slice steps, at every bit phase and on a byte boundary:
       every output byte against the model and the counters
   * - ``core_reset`` run, hold of ``in_``
     - With a beat offered in every ``if_clk`` cycle, ``in_ready`` is low
       from at least two ``if_clk`` edges before ``out_valid`` falls in a
       core soft reset
   * - ``make reset-phase-140b``
     - No beat is taken at ``in_`` while either side of the ingress FIFO is
       in reset, in every run; ``reset-phase-140b-hold-bad`` runs release
       2.4's reset control
   * - ``make input-stops-140b``
     - The lane's output on cases ``cut_header`` and ``cut_extra`` equals
       the model's in every set of stops
   * - model tests
     - A slice header cut at every length keeps its bits, and the program's
       state reaches the next lane after the cut and a move
