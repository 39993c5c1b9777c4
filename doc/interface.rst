Bronzite-TR interface
=====================

This document specifies what is seen at the chip's pins, at the ports of the
hardened lane and in the registers. The function behind them is given in the
Bronzite-TR specification.

Chip ports
----------

The registers that drive or sample the ports use the rising edge of its
clock, except the ``spi_miso`` register, which uses the falling edge of
``spi_sck``. Budgets are given against the clock pin with the pads included,
and each output pin drives 10 pF on the board. ``func`` is the functional
mode (``test_mode`` and ``scan_en`` at 0) and ``shift`` the scan shift mode
(both at 1).

.. list-table::
   :header-rows: 1
   :widths: 24 6 11 8 51

   * - Port
     - Dir
     - Clock
     - Side
     - Budget in func
   * - ``in_data[7:0]``, ``in_valid``, ``in_start``, ``in_end``
     - in
     - ``if_clk``
     - west
     - input delay 10 ns maximum, 2 ns minimum
   * - ``in_ready``
     - out
     - ``if_clk``
     - west
     - output delay 8 ns maximum (12 ns clock to output), 0 minimum
   * - ``out_data[7:0]``, ``out_valid``, ``out_start``, ``out_end``
     - out
     - ``if_clk``
     - east
     - output delay 8 ns maximum (12 ns clock to output), 0 minimum
   * - ``out_ready``
     - in
     - ``if_clk``
     - east
     - input delay 10 ns maximum, 2 ns minimum
   * - ``core_clk``
     - in
     - clock
     - north
     - 8.474 ns period, 7.142 ns in release 2.0
   * - ``if_clk``
     - in
     - clock
     - north
     - 20 ns period
   * - ``spi_sck``
     - in
     - clock
     - north
     - 100 ns period or longer, high and low at least 50 ns each
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sck``
     - north
     - input delay 40 ns maximum, 0 minimum, from the falling edge
   * - ``spi_miso``
     - out, tri-state
     - ``spi_sck``
     - north
     - launched on the falling edge, output delay 40 ns maximum, 0 minimum,
       before the rising edge, high impedance while ``spi_cs_n`` is high
       (see SPI)
   * - ``rst_n``
     - in
     - none
     - north
     - asynchronous, at most one ``core_clk`` period to its synchronisers
   * - ``irq``
     - out
     - none
     - north
     - asynchronous level
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - in
     - scan clock
     - south
     - static in func
   * - ``scan_out[3:0]``
     - out
     - scan clock
     - south
     - 0 in func

In ``shift``, all ports are timed against the scan clock on the ``core_clk``
pad (40 ns) with 8 ns input and output delay and 0 minimum. The pad order,
the supply pads and the drive strength of each output pad are given in the
Bronzite-TR specification, section Pads.

Packet ports
------------

A beat transfers at a rising edge of ``if_clk`` at which valid and ready are
both high at the pins. A packet is a beat with start high that carries the
program byte (program number in bits 5:0, bits 7:6 zero), then one or more
stream bytes, the last of them with end high. A beat with start and end both
high carries no stream byte.

At the input, the FPGA holds a beat on the pins until it transfers. Packets
should carry at most 32 stream bytes, and longer ones are accepted.
``in_ready`` is registered. It falls when the ingress FIFO fills while the
dispatcher waits for a full lane or holds the packet of a program move, and
while either side of the ingress FIFO is in reset.

At the output, the chip holds a beat until it transfers, and the FPGA may
stall any beat with ``out_ready``. ``out_valid`` can fall between the beats of
a packet. An output packet carries 1 to 32 stream bytes of one program.
``out_valid`` is low while the egress FIFO is in reset.

Lane floor and program map
--------------------------

A lane takes at least one stream bit per ``core_clk`` cycle whatever the
stream, because it decodes one variable-length code per cycle and every code
holds at least one bit. The guarantee belongs to each lane, not to the chip.
It is 140 Mb/s of stream in release 2.0, where ``core_clk`` runs at 140 MHz,
and 118 Mb/s in release 1.x. MAP[p] sends every packet of program p to one
lane, so a program is never split over lanes, and the busiest lane sets the
rate that the whole input can be held to, since ``in_ready`` is shared.

In release 2.0 the host's map must keep each lane at most 36% of the stream,
and the host must pace each lane's packets so that a lane gets at most its
floor rate over the long term and no burst larger than its input buffer.
The map alone is not enough, because ``in_ready`` is shared: in random packet
order a lane at 36% of a floor stream meets a full input buffer and stops the
link.
With such a map the chip takes the full 400 Mb/s of packets (387.9 Mb/s of
stream) with any legal stream, as the Bronzite-TR specification, section
Release 2.0, derives. A map that breaks the rule can still run at the full
rate on ordinary streams, but with the shortest codes its busiest lane holds
``in_ready`` low until the input falls to that lane's floor.

.. list-table:: Sixteen equal programs of 24.2 Mb/s at the full link rate,
   shortest codes, release 2.0
   :header-rows: 1
   :widths: 16 16 20 16 32

   * - Lane
     - Programs
     - Stream
     - Share
     - At the floor
   * - 0
     - 6
     - 145.5 Mb/s
     - 37.5%
     - fails, 140 Mb/s at most
   * - 1
     - 5
     - 121.2 Mb/s
     - 31.3%
     - met
   * - 2
     - 5
     - 121.2 Mb/s
     - 31.3%
     - met

Lane 0 holds the input to 140 / 0.375 = 373 Mb/s of stream, about 385 Mb/s
of packets. No map of sixteen equal programs keeps the rule, because one
lane must take six of them.

SPI
---

The SPI slave works in mode 0, MSB first. A frame is the time in which
``spi_cs_n`` is low, and it holds 40 rising edges of ``spi_sck``.
``spi_miso`` is driven only inside a frame and is high impedance while
``spi_cs_n`` is high, so other slaves can share the line.

.. list-table:: Frame
   :header-rows: 1
   :widths: 18 40 42

   * - Rising edges
     - ``spi_mosi``
     - ``spi_miso``
   * - before 1
     - ignored
     - 0
   * - 1
     - rw, 1 to read and 0 to write
     - 0
   * - 2 to 8
     - addr[14:8]
     - 0
   * - 9 to 16
     - addr[7:0]
     - 0
   * - 17 to 24
     - ignored (turnaround)
     - 0
   * - 25 to 40
     - data[15:0] of a write, ignored in a read
     - data[15:0] of a read, 0 in a write
   * - after 40
     - ignored
     - 0

A read takes its address after the 16th rising edge. Bit 15 of the read data
is launched on the falling edge that follows the 24th rising edge, and each
later falling edge launches the next bit. The value read is the register's
value at one instant between the 16th and the 24th rising edge. A read needs
``core_clk`` at least four times as fast as ``spi_sck``, because its answer
must reach the SPI logic before the 22nd rising edge and can take 16
``core_clk`` cycles after the 16th (a rate register behind a lane operation
already started). A write takes effect after the 40th rising edge. A frame
that ends before its 40th rising edge writes nothing. Reads have no side
effects.

The output enable of ``spi_miso`` is ``test_mode`` OR NOT ``spi_cs_n``. It
is combinational, with no register between the ``spi_cs_n`` pin and the
enable of the ``spi_miso`` pad.

The pin budgets of the SPI ports are given under Chip ports. The frame
adds the limits below. The host must keep the first four, and the chip keeps
the last two at the slow and fast corners into 10 pF.

.. list-table:: Frame timing at the pins
   :header-rows: 1
   :widths: 70 15 15

   * - Parameter
     - Minimum
     - Maximum
   * - ``spi_cs_n`` falling to the first rising ``spi_sck``
     - 50 ns
     -
   * - ``spi_cs_n`` rising after the 40th rising ``spi_sck``
     - 10 ns
     -
   * - ``spi_cs_n`` high between frames
     - 100 ns
     -
   * - ``rst_n`` rising to ``spi_cs_n`` falling
     - 100 ns
     -
   * - ``spi_cs_n`` falling to ``spi_miso`` driven
     -
     - 7 ns
   * - ``spi_cs_n`` rising to ``spi_miso`` high impedance
     -
     - 7 ns

The Bronzite-TR specification, section SPI output enable, derives the two
7 ns limits.

``spi_cs_n`` high resets the shift logic. ``rst_n`` reaches neither the shift
logic nor the output enable, so while ``rst_n`` is low the pin still follows
``spi_cs_n`` as above.

In test mode (``test_mode`` at 1) the pin is driven whatever ``spi_cs_n`` is,
so that a capture cycle can observe it. ``test_mode`` also holds the shift
logic's reset off, and the pin then drives the content of the ``spi_miso``
register, which is unknown until a scan load sets it.

Registers
---------

Registers are 16 bits wide in a 15-bit address space. Unmapped addresses and
unused bits read 0, and writes to them are ignored. p is a program number from
0 to 63.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 14 38

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - R
     - 0x4254
     - chip identifier
   * - 0x0001
     - CONFIG
     - R
     - ``NUM_LANES``
     - [2:0] number of lanes
   * - 0x0002
     - CONTROL
     - RW
     - 0x0001
     - [0] enable, [8] core soft reset, [9] interface soft reset
   * - 0x0003
     - STATUS
     - R
     - 0x8000 after the reset walk
     - [0] move_pending, [13:8] move_program, [15] rate table ready
   * - 0x0004
     - IRQ_STATUS
     - R/W1C
     - 0x0000
     - [6:0] events
   * - 0x0005
     - IRQ_MASK
     - RW
     - 0x0000
     - [6:0] enables of the IRQ_STATUS bits
   * - 0x0010
     - ERR_HEADER
     - R, write clears
     - 0x0000
     - packets dropped for a bad header byte
   * - 0x0011
     - ERR_FRAMING
     - R, write clears
     - 0x0000
     - framing errors
   * - 0x0012
     - ERR_SWITCH
     - R, write clears
     - 0x0000
     - packets dropped for a program switch without a start code
   * - 0x0013
     - ERR_SYNTAX
     - R, write clears
     - 0x0000
     - syntax errors in rewritten slices, all lanes
   * - 0x0014
     - ERR_MAP
     - R, write clears
     - 0x0000
     - packets dropped for a map entry at or above ``NUM_LANES``
   * - 0x0015
     - CONVERTED
     - R, write clears
     - 0x0000
     - macroblocks converted to skipped, all lanes, the skipped middle
       macroblocks of emergency slices included, counted at each decision,
       also where a later syntax error drops the conversion
   * - 0x0016
     - EMERGENCIES
     - R, write clears
     - 0x0000
     - emergency pictures, all lanes
   * - 0x0100 + p
     - MAP[p]
     - RW
     - p mod ``NUM_LANES``
     - [2:0] lane of program p
   * - 0x0200 + 4p
     - RATE_BUDGET[p]
     - RW
     - 0x0000
     - [15:0] budget, in 8 bytes per picture
   * - 0x0201 + 4p
     - RATE_SIZE[p]
     - RW
     - 0x0000
     - [15:0] buffer size, in 64 bytes
   * - 0x0202 + 4p
     - RATE_BASE[p]
     - RW
     - 0x0000
     - [7:0] threshold base
   * - 0x0203 + 4p
     - RATE_FULLNESS[p]
     - R
     - 0x0000
     - fullness[21:6]

CONTROL
~~~~~~~

Bit 0 (enable) drives ``cfg_enable`` of all lanes. At 0 the lanes convert
nothing and make no emergency picture, and all slices are copied. Writing 1 to
bit 8 starts a core soft reset, and writing 1 to bit 9 starts an interface
soft reset. Both bits read 0, and a write with both starts both resets. A
write always writes bit 0, so 0x0101 and 0x0201 start a soft reset and keep
the lanes enabled.

A core soft reset first takes ``in_ready`` low, within 5 ``core_clk`` and 3
``if_clk`` cycles of the frame's 40th rising edge of ``spi_sck``, and the core
domain's reset starts 2 to 3 ``core_clk`` cycles after ``in_ready`` falls,
within 8 ``core_clk`` and 3 ``if_clk`` cycles of that edge. No beat is taken
at ``in_`` while the core domain is in reset. ``if_clk`` must run for the
reset to start. An interface soft reset starts within 4 ``core_clk`` and 3
``if_clk`` cycles. A beat taken at ``in_`` before ``in_ready`` falls is lost
with the FIFO's content, unless the dispatcher has already passed it on.

STATUS
~~~~~~

move_pending is 1 while the dispatcher holds the packet that completes a
program move, and move_program is that packet's program while move_pending is
1. Its value at other times is not defined. Rate table ready is 0 while the
rate table is cleared after ``rst_n``, and 1 otherwise. It stays 1 during the
fullness walk after a core soft reset.

Interrupts
~~~~~~~~~~

An event sets its IRQ_STATUS bit, and writing 1 to a bit clears it. ``irq``
is high while any bit is set in both IRQ_STATUS and IRQ_MASK.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Set by
   * - 0
     - header
     - a packet dropped for a bad header byte
   * - 1
     - framing
     - a framing error
   * - 2
     - switch
     - a packet dropped for a program switch without a start code
   * - 3
     - syntax
     - a syntax error in any lane
   * - 4
     - map
     - a packet dropped for a map entry at or above ``NUM_LANES``
   * - 5
     - emergency
     - an emergency picture in any lane
   * - 6
     - move done
     - a held packet sent to its new lane, which completes a move

Counters
~~~~~~~~

Each counter adds one for each event, including events of several lanes in
the same cycle, and saturates at 0xFFFF. A write of any value clears it. The
IRQ_STATUS bit of an event is set even when its counter is saturated.

Rate registers
~~~~~~~~~~~~~~

RATE_BUDGET, RATE_SIZE and RATE_BASE are fields of program p's entry in the
rate table, and RATE_FULLNESS shows bits 21:6 of its fullness in bytes. A
write replaces one field and keeps the others. The rate arithmetic is given
in the Bronzite-TR specification, section Rate controller.

Lane ports
----------

The lane is hardened on its own, so its ports are specified for checks at its
boundary. All its ports are on ``core_clk``, and all its pins are on Metal3.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - west
     - clock
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, synchronised by the chip and re-timed by the lane
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - west
     - test controls
   * - ``scan_in``
     - in
     - 1
     - west
     - scan chain input
   * - ``scan_out``
     - out
     - 1
     - east
     - scan chain output, tied 0 in the RTL and stitched in the layout
   * - ``lin_data``
     - in
     - 8
     - west
     - input byte
   * - ``lin_valid``, ``lin_start``, ``lin_end``, ``lin_close``
     - in
     - 1
     - west
     - beat controls
   * - ``lin_ready``
     - out
     - 1
     - west
     - the lane takes a beat in this cycle
   * - ``rs_req``, ``rs_write``
     - out
     - 1
     - west
     - resume request, 1 to write back and 0 to read
   * - ``rs_program``
     - out
     - 6
     - west
     - program of the record
   * - ``rs_wdata``
     - out
     - 64
     - west
     - record to write back
   * - ``rs_ack``
     - in
     - 1
     - west
     - one-cycle acknowledge
   * - ``rs_rdata``
     - in
     - 64
     - west
     - record read, valid in the ``rs_ack`` cycle
   * - ``lout_data``
     - out
     - 8
     - east
     - output byte
   * - ``lout_valid``, ``lout_start``, ``lout_end``
     - out
     - 1
     - east
     - beat controls
   * - ``lout_ready``
     - in
     - 1
     - east
     - the egress takes the beat
   * - ``lout_packet_ready``
     - out
     - 1
     - east
     - at least one complete packet is in the output FIFO
   * - ``rc_req``
     - out
     - 1
     - east
     - rate request
   * - ``rc_op``
     - out
     - 1
     - east
     - 0 unit report, 1 picture start
   * - ``rc_program``
     - out
     - 6
     - east
     - program, 0 while ``rc_req`` is low
   * - ``rc_picture_type``
     - out
     - 3
     - east
     - picture_coding_type (1 I, 2 P, 3 B) of the current picture, shown at
       all times
   * - ``rc_bytes``
     - out
     - 24
     - east
     - output bytes of the unit of a unit report, 0 while ``rc_req`` is low
   * - ``rc_ack``
     - in
     - 1
     - east
     - one-cycle acknowledge
   * - ``rc_threshold``
     - in
     - 12
     - east
     - threshold of a picture start, valid in the ``rc_ack`` cycle
   * - ``rc_emergency``
     - in
     - 1
     - east
     - emergency flag of a picture start, valid in the ``rc_ack`` cycle
   * - ``cfg_enable``
     - in
     - 1
     - west
     - CONTROL.enable
   * - ``st_idle``
     - out
     - 1
     - west
     - the lane has nothing to do until more input arrives
   * - ``st_syntax_error``, ``st_converted``, ``st_emergency``
     - out
     - 1
     - west
     - one-cycle pulse per syntax error, converted macroblock and emergency
       picture

Port budgets
~~~~~~~~~~~~

The chip launches every lane input from a register and decodes lane outputs
before its registers. The budgets are given against the mean clock arrival
at the lane's registers, with a ``sg13g2_buf_4`` driving each input and
20 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - ``func`` (8.474 ns)
     - ``shift`` (40 ns)
   * - inputs, maximum input delay (30% of the period)
     - 2.542 ns
     - 12 ns
   * - outputs, maximum output delay (40% of the period)
     - 3.390 ns
     - 16 ns
   * - minimum input and output delay
     - 0
     - 0

In release 2.0 the same shares of the 7.142 ns period give 2.143 ns at the
inputs and 2.857 ns at the outputs.

``rst_n`` is bounded to one ``core_clk`` period, without a hold check.

Input beats
~~~~~~~~~~~

A ``lin_`` beat transfers in a cycle with ``lin_valid`` and ``lin_ready``
high. A packet is a first beat with ``lin_start`` high and the program byte as
data, one or more stream bytes, and a last beat with ``lin_end`` high. A close
beat is a single beat with ``lin_start``, ``lin_end`` and ``lin_close`` high
and the program byte as data, and it closes the lane's open unit of that
program. ``lin_close`` is 0 on all other beats. The lane takes one beat per
cycle unless its input buffer is full. A header that needs a switch marker,
and a marker that first closes a cut start code, each hold ``lin_ready`` low
for one more cycle.
In release 2.3 the lane's input words wait in an 8-word queue in flops ahead
of the 512x32, and ``lin_ready`` is also low in a cycle after which fewer
than 4 of its entries were free. The queue fills only while the packer's
reads hold the 512x32, for at most 4 cycles for each word.

Requests
~~~~~~~~

``rs_`` and ``rc_`` use the same request/acknowledge handshake. The lane raises
``req`` with all fields stable and holds them up to and including the cycle
of ``ack``, which is high for one cycle. The lane drops ``req`` in the cycle
after ``ack`` and can raise a new request one cycle later. Read data is valid
in the ``ack`` cycle only. A resume record that has not been written since the
last ``rst_n`` or core soft reset reads as all zeros.

Output beats
~~~~~~~~~~~~

A ``lout_`` beat transfers in a cycle with ``lout_valid`` and ``lout_ready``
high. A packet is the program byte with ``lout_start`` high and 1 to 32
stream bytes, the last with ``lout_end`` high. The egress starts a packet only
while ``lout_packet_ready`` is 1 and then takes that packet whole.

Idle
~~~~

``st_idle`` is a register. It is 1 when the input buffer and the prefetch
FIFO are empty, the front has nothing to do until more input arrives, the
packer is idle (no record pending and every ended unit reported) and
``lout_packet_ready`` is 0. A partial packet of a unit that is still open can
remain in the output FIFO while ``st_idle`` is 1, because that unit can only
end with input that may be held behind a program move. ``st_idle`` falls in
the cycle after any ``lin_`` beat is taken. The dispatcher ignores it for 8
cycles after its last beat to the lane.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, a check must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lanes with complete packets at the egress
     - Served round robin, one whole packet at a time. Packets of one
       program leave in stream order, and the order between programs is
       free.
   * - A packet for a full lane
     - The dispatcher waits with the packet, and ``in_ready`` falls once the
       ingress FIFO is full. No byte is dropped. Packets for other lanes wait
       behind it.
   * - A map write for a program with an open unit
     - The program's packets keep going to the old lane until one begins
       with a start code. If that program is open on the old lane, the old
       lane then gets a close beat. The packet is held until the old lane's
       ``st_idle`` is 1 and then goes to the new lane, and IRQ_STATUS bit 6
       is set. The old lane's output leaves before any of the new lane's
       output for that program.
   * - A map write back to the old lane before the move completes
     - No move is pending any more, and the packets go on to the old lane.
   * - A map write while a packet is held for a move
     - The held packet goes to the lane read from MAP when its header was
       decided. The new entry then starts another move.
   * - A map write and a packet of that program at about the same time
     - A packet whose header reaches the dispatcher during the write's frame
       uses the old or the new entry, and the order is free. A packet whose
       header arrives once ``spi_cs_n`` has been high for 100 ns after the
       frame uses the new entry.
   * - Two errors on one packet
     - The dispatcher rules apply in their order, and the first that matches
       counts the packet once, besides the ERR_FRAMING of a start beat that
       cut it. A single-beat packet with a bad header byte counts ERR_HEADER.
   * - A bad header byte
     - The packet is dropped up to its end beat or the next start beat, and
       ERR_HEADER counts once.
   * - A stream byte outside a packet
     - Each such byte is dropped and counts ERR_FRAMING.
   * - A start beat inside an open packet
     - The open packet ends after its last byte and is handled as a packet.
       A start beat inside an open packet counts ERR_FRAMING once. The packet
       it ends then counts ERR_HEADER, ERR_MAP or ERR_SWITCH where rule 1, 3
       or 5 drops it, and nothing more where it has no stream byte. Where its
       program was open on its lane, the program's next packet must begin
       with a start code (the Bronzite-TR specification, section Dispatcher).
       The new packet goes on.
   * - A packet without a stream byte
     - Dropped, ERR_FRAMING counts once.
   * - A map entry at or above ``NUM_LANES``
     - The packet is dropped and ERR_MAP counts once.
   * - A program switch without a start code
     - The packet is dropped whole and ERR_SWITCH counts once, also when it
       has fewer than three stream bytes.
   * - A syntax error
     - The lane drops the rest of the slice as the specification gives, and
       ERR_SYNTAX counts once.
   * - Two lanes at the resume table
     - Served one at a time, round robin. Their programs always differ,
       because a program's record is written back before its next lane reads
       it, so the order is free.
   * - Two lanes at the rate table
     - Served one operation at a time, round robin. Each operation reads and
       writes its entry before the next starts. One program's requests come
       from one lane at a time and are served in issue order.
   * - SPI and a lane at the rate table
     - The SPI access goes first and the lane's request waits. A lane
       operation already started completes first, so a rate register write
       is not lost and takes effect for the next lane request.
   * - A rate register access during the rate table's walk after ``rst_n``
       or a core soft reset
     - It waits until the walk has finished. With the frame timing given
       under SPI, a read is still served before its data phase, and a write
       is applied after the walk.
   * - An SPI frame during ``rst_n``
     - A frame that overlaps ``rst_n`` low has no defined effect. Its write
       can be lost or applied, and its read data is not defined. A frame that
       keeps the frame timing given under SPI is served in full.
   * - An SPI frame during a core soft reset
     - Served, because the register file is not in that reset.
   * - An SPI frame during an interface soft reset
     - Served, because neither the SPI logic nor the register file is in
       that reset.
   * - ``spi_cs_n`` high during a frame
     - The frame is abandoned and nothing is written. A read abandoned this
       way has no effect.
   * - A write and a read-back
     - A read of the same address in the next frame returns the value
       written. For IRQ_STATUS and the counters it returns the value after the
       clear, which includes events since then.
   * - A W1C write and a new event on the same bit in the same cycle
     - The event wins and the bit stays 1.
   * - A counter write and an increment in the same cycle
     - The write wins. The counter reads 0 afterwards, and the events of that
       cycle are not counted. Their IRQ_STATUS bits are still set.
   * - Events of several lanes on one counter in the same cycle
     - Each is counted.
   * - A transfer in the first cycle after a reset ends
     - A beat offered at ``in_`` transfers at the first rising edge with
       ``in_ready`` high and is neither lost nor repeated. ``in_ready`` rises
       once both sides of the ingress FIFO are out of reset. ``out_`` shows
       no beat until both sides of the egress FIFO are out of reset, and then
       starts with a start beat.
   * - A core soft reset while a move is pending
     - The held packet is lost and no move is pending afterwards. The
       program's next packet goes to MAP[p] and must begin with a start code.
   * - An interface soft reset while a move is pending
     - The move stays pending, and the held packet goes to the new lane once
       the old lane is idle. Where the reset falls while the packet is held,
       it ends after its first three stream bytes and a close beat follows it
       to the new lane.
   * - Both soft resets in one write
     - Each domain is reset for 16 cycles of its own clock.
   * - A write of CONTROL.enable while a lane is in a picture
     - A unit that starts after the write takes effect sees the new value.
       A slice or picture in progress at that time can see either value.
   * - A rate register write while a program's picture is in progress
     - The new value applies from the next operation on the entry. The
       threshold of the picture in progress is kept.
