Bronzite-TR integration notes
=============================

Bronzite-TR sits between the remultiplexer FPGA's two packet ports and a host
processor on SPI. These notes give what the board and the FPGA must provide.
Pins, timing and registers are specified in the Bronzite-TR interface.

Pinout
------

The die sits in a 64-pin QFN with 60 pads, 15 on each side. Package pins are
numbered anticlockwise from the north end of the west side, and the last pin
of each side (16, 32, 48 and 64) is not bonded. The 15 pads of a side take
the first 15 pins of that side in the same order, so no two wires cross.

=====  ===========================================================  ==============
side   signals                                                      supply pads
=====  ===========================================================  ==============
west   ``in_data[7:0]``, ``in_valid``, ``in_start``, ``in_end``,    VDD, VSS,
       ``in_ready``                                                 IOVDD
east   ``out_data[7:0]``, ``out_valid``, ``out_start``,             VDD, IOVDD,
       ``out_end``, ``out_ready``                                   IOVSS
north  ``core_clk``, ``if_clk``, ``rst_n``, ``spi_sck``,            VDD x2, VSS x2,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``            IOVDD, IOVSS x2
south  ``scan_en``, ``test_mode``, ``scan_in[3:0]``,                VDD, VSS x2,
       ``scan_out[3:0]``                                            IOVDD, IOVSS
=====  ===========================================================  ==============

The pad of each pin, its slot, its cell and its bond pad centre and opening
in die coordinates are listed in the pad list, and the bond plan gives the
wire of each pin. Both are written from the final chip database (see
Hand-off files). All 18 supply pads must be bonded: five VDD/VSS pairs feed
the core ring and four IOVDD/IOVSS pairs the pad ring.

Power-up and reset
------------------

The core supply (VDD/VSS) is 1.2 V and must stay within 1.08 to 1.32 V. The
I/O supply (IOVDD/IOVSS) is 3.3 V and must stay within 3.0 to 3.6 V.

#. Hold ``rst_n`` low while the supplies ramp.
#. Start ``core_clk`` and ``if_clk``, and keep ``rst_n`` low until both have
   run for at least 1 us with the supplies in range.
#. Release ``rst_n``. The chip then clears the rate table, which takes about
   131 ``core_clk`` cycles.
#. Start SPI frames no earlier than 100 ns after ``rst_n`` rises, and read
   STATUS until bit 15 (rate table ready) is 1.

``in_ready`` stays low and ``out_valid`` stays low while the chip is in reset.
``rst_n`` does not reach the SPI logic, so ``spi_miso`` follows ``spi_cs_n``
in reset as at any other time. ``test_mode`` and ``scan_en`` must be held at 0
throughout.

Clocks
------

``core_clk`` runs at up to 118 MHz, or 140 MHz in release 2.0, and
``if_clk`` at up to 50 MHz. The packet
ports are system-synchronous, so the FPGA and the chip must see ``if_clk``
with the skew that the port budgets allow. ``spi_sck`` runs at up to 10 MHz,
idles low and runs only during a frame. The three clocks need no relation to
each other.

Board loads and drives
----------------------

The timing of the chip assumes what follows at its pins. Every output drives
10 pF on the board, and every input switches with the edge of the kit's
4-times buffer. Stream inputs are valid from 10 ns after the ``if_clk`` edge
at the pad until 2 ns after the next edge. Stream outputs are valid at the pad
12 ns after the ``if_clk`` edge and held until the next edge. The SPI pins
have 40 ns of input and output delay against ``spi_sck``, the inputs from its
falling edge. ``rst_n`` is asynchronous and may change at any time.
Functional outputs use 16 mA pads, a tri-state one for ``spi_miso``, and
``scan_out`` the 4 mA pad.

Shared MISO line
----------------

``spi_miso`` is high impedance while ``spi_cs_n`` is high, so several slaves
can share the host's MISO line. A shared line needs a weak pull-up or
pull-down on the board, so that it does not float between frames while no
slave drives it. Either polarity suits the chip. With the 10 pF that the timing
assumes, the resistor should be 2.2 to 10 kΩ.

The upper end follows from the host's sampling. A frame that no slave answers
is sampled first at least 150 ns after the previous frame's ``spi_cs_n`` rose
(100 ns high and 50 ns to the first rising ``spi_sck``). The chip releases the
line within 7 ns of that rise (see the Bronzite-TR interface, section SPI),
which leaves the pull at least 143 ns. Through 10 kΩ into 10 pF the line
crosses 70% of IOVDD in about 120 ns. The lower end keeps the current through
the resistor, 1.5 mA at 2.2 kΩ and 3.3 V, near a tenth of the pad's 16 mA, so
that the pad's timing into 10 pF still holds. A line with more capacitance
needs a proportionally smaller resistor.

Throughput
----------

The chip has three lanes, which CONFIG reports. In release 1.x its guaranteed
rate, one input bit per ``core_clk`` cycle and lane, is less than the 400 Mb/s
of the input link, as the Bronzite-TR specification, section Lane count, derives.
Ordinary streams run several times faster per lane, and the chip then takes
the full link rate. A long run of the smallest macroblocks can hold the
lanes at the guaranteed rate, and ``in_ready`` then stops the link.

In release 2.0 ``core_clk`` runs at 140 MHz, and each lane is guaranteed
140 Mb/s of stream. The guarantee belongs to each lane, and a program always
stays whole on the lane that its MAP entry names. The host must therefore
write MAP so that no lane carries more than 36% of the stream, and pace each
lane's packets to at most its floor rate over the long term, with bursts
within the lane's input buffer. With such a
map the chip takes the full 400 Mb/s of packets with any legal stream. Note
that spreading the programs as evenly as possible is not always enough. With
sixteen programs of equal rate one lane must take six of them, 37.5% of the
stream, and with the shortest codes that lane can hold the link to about
385 Mb/s. The Bronzite-TR interface, section Lane floor and program map,
gives the rule and this case. A program whose rate alone exceeds 36% of the
stream cannot be placed within the rule.

FPGA obligations
----------------

Input packets
~~~~~~~~~~~~~

Each packet carries the program byte and then up to 32 stream bytes of that
program. Several programs share each lane, and a lane can change program only
at a start code. Per lane, the FPGA must therefore send the rest of a
program's unit before it sends another program to that lane. A packet whose
program is not the one last sent to its lane must begin with a start code
(stream bytes 00 00 01), or it is dropped and counted in ERR_SWITCH.

The FPGA should send each program's first packet at a sequence header, so that
the lane learns all the fields that it tracks. It should spread consecutive
packets over the lanes, because one full lane stops the whole input. The
lane of each program is the value of its MAP register, which is p mod 3
after reset.

Program moves
~~~~~~~~~~~~~

After the host writes a new MAP entry for a program, the program stays on its
old lane until the FPGA sends a packet of it that begins with a start code.
The FPGA keeps following the old lane's switch rule until then. The chip holds
that packet until the old lane has finished the program, and all input stops
meanwhile. The stop lasts until the old lane has drained its input buffer,
about 20 us at most for 272 buffered bytes at one bit per ``core_clk`` cycle
(estimate). STATUS shows the held packet, and IRQ_STATUS
bit 6 is set when it is sent on. Moves should therefore be rare.

Output packets
~~~~~~~~~~~~~~

Output packets carry 1 to 32 stream bytes of one program. Packets of one
program arrive in stream order, and packets of different programs can
interleave in any order. ``out_valid`` can drop between the beats of a packet.
After a soft reset the FPGA can see a packet without its end beat, and it must
take the next start beat as the end of that packet.

Programming sequence
--------------------

The registers, their addresses, reset values and access rules are specified
in the Bronzite-TR interface, section Registers, and the SPI frame in its
section SPI.

#. Read ID (0x4254) and CONFIG, which gives the number of lanes (3).
#. Write MAP for each program that should not stay on its default lane.
#. For each program, write RATE_SIZE, RATE_BASE and then RATE_BUDGET. A
   budget of 0 leaves the program without a buffer model.
#. Write IRQ_MASK.
#. Leave CONTROL at its reset value 0x0001, or write 0x0000 to copy all
   legal streams unchanged.
#. Start the traffic.

The budget is the program's output bytes per picture in units of 8 bytes.
For example, 4 Mb/s at 25 pictures per second is 20,000 bytes per picture and
a budget of 2,500. The size is the decoder buffer in units of 64 bytes, 3,584
for a buffer of 1,835,008 bits. A larger base raises all thresholds and
converts more macroblocks.

A core soft reset (CONTROL 0x0101) clears the state and buffer fullness of
all programs but keeps the registers. Each program must then restart at a start
code, preferably at a sequence header. It first stops ``in_``, so ``if_clk``
must be running for it to start. An interface soft reset (CONTROL
0x0201) resets only the pad-side logic of the packet ports. It ends the open
unit of each program whose input packet it cuts, so such a program must also
restart at a start code.

Interrupt handling
------------------

``irq`` is a level output, high while an unmasked IRQ_STATUS bit is set. The
handler reads IRQ_STATUS, reads the counters of the bits that are set, and
writes the same bits back to IRQ_STATUS to clear them. An event that arrives
while the bit is cleared keeps it set, so no event is lost. Clearing a counter
loses the events counted between its read and its write, so a host that needs
exact totals should keep the counters running and take differences. The
counters stop at 0xFFFF.

Test mode and scan pins
-----------------------

On the board, ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` are tied low
and ``scan_out[3:0]`` is left open. ``scan_out`` is 0 while ``test_mode`` is 0.

For scan test, ``test_mode`` is held at 1, which puts every register on the
``core_clk`` pad, including those of the ``if_clk`` and ``spi_sck`` trees, and
bypasses the reset synchronisers. The four chains shift with ``scan_en`` at 1
at up to 25 MHz, from ``scan_in[k]`` to ``scan_out[k]``, and capture with
``scan_en`` at 0.

With ``test_mode`` at 1, ``spi_miso`` is driven whatever ``spi_cs_n`` is, so
scan test needs the MISO line free of other drivers. The pin drives the
content of the ``spi_miso`` register, which is unknown until the first scan
load.

=====  ========================  ============  ==============
chain  content                   shift cycles  lockup latches
=====  ========================  ============  ==============
0      lane 0                    2,600         45
1      lane 1                    2,600         45
2      lane 2                    2,600         45
3      the chip's own registers  1,558         2
=====  ========================  ============  ==============

A lockup latch stands wherever a chain passes from one clock tree to another,
and in a lane at every change of gated clock net, so that skew between trees
cannot corrupt the shift. Chain 3 is 1,042 cycles shorter than the others, so a
tester pads it with 1,042 leading bits and reads all four chains in 2,600
cycles. The ``spi_miso`` register, the one falling-edge register, sits
between two rising-edge registers of its tree and adds no cycle.

Package
-------

The die sits in a 64-pin QFN with 60 pads. The package pin of each pad, the
four pins that are not bonded and the bond pad positions are given in the
Bronzite-TR bond plan. The body size and pitch there are assumptions, since
the requirements give neither.

Hand-off files
--------------

``make handoff``, run after the sign-off runs in the same checkout, writes the
views of both levels of the newest release, release 2.0, into
``build/handoff-140/``. ``make handoff-1.1`` writes those of release 1.1 into
``build/handoff-eco1/``, and ``make handoff-1.0`` those of release 1.0 into
``build/handoff/``. Each manifest
(``MANIFEST.tsv``) lists each file with its level, kind, corner or mode, the
commit it was built from, its size and its checksum. None of these files is
committed.

=========  ==========================================  ==========================================
kind       lane (``bronzite_lane``)                    chip (``bronzite_chip``)
=========  ==========================================  ==========================================
GDS        with its own metal fill                     with the seal ring, metal and device fill
LEF        abstract, as the chip was built with it     outline with the pad pins
Liberty    slow, typical and fast                      slow, typical and fast, timed at the pads
                                                       in the functional mode
netlist    with supply pins (LVS) and without          with supply pins (LVS) and without
SPEF       one for each corner                         one for each corner, chip level alone
SDC        ``func`` and ``shift``                      ``func`` and ``shift``
=========  ==========================================  ==========================================

The SPEF files are those of the sign-off extraction, which leaves out the
metal fill (see Sign-off state). The chip's Liberty views leave out
exceptions given with ``-to`` or ``-through``, so the bound on ``irq`` is not
in them. The lane's SDC files load the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for the port budgets, which count from the mean
clock arrival at the registers.

The hand-off of release 1.1 is written after the ECO's sign-off run. It
holds the same 24
files under the same names, and its manifest names the release on its first
line. The chip's files come from the ECO's final database, its SPEF files
from the ECO's sign-off extraction and its SDC files from the ECO's
constraints. The lane's files are those of make's rebuild of release 1.0. In
the chip's Liberty views the arcs from ``spi_cs_n`` to ``spi_miso`` are
written as combinational arcs and ``spi_miso`` has no three-state function,
so a timer that reads the views takes the pin as always driven. The arcs from
``test_mode`` are left out, because the views are timed in the functional
mode, and so is the 90 ns bound on the enable arc, which is given with
``-through`` and ``-to``. At the pad's own 0.25 pF, below the 1 pF where the
kit's pad tables start, a few output transitions of the ``spi_miso`` arcs
are negative. Every value at the board's 10 pF is positive.

The hand-off of release 2.0 holds the same 24 files under the same names.
Both levels come from their own layout at the 7.142 ns ``core_clk`` period
(``lane_140`` and ``chip_140``), the SPEF files from the sign-off extraction
of those levels, and the SDC files from their constraints. The chip's
Liberty views carry the enable arcs of release 1.1 in the same form.

The pad list (``doc/pad_list.csv``) and the bond plan (``doc/bond_plan.rst``)
are those of release 1.1, in which ``spi_miso`` has the tri-state 16 mA pad
in the slot of release 1.0. Release 1.0's copies are kept in
``doc/release_1.0/``. ``make bond-plan-eco1`` writes release 1.1's from the
ECO's final database with every pad on its pin of release 1.0, and
``make bond-plan`` writes release 1.0's from the routed chip. Release 2.0
keeps the pad list and bond plan of release 1.1, and
``make bond-plan-check-140`` writes both again from the routed ``chip_140``
and compares them with the committed files. Each release's bond plan check
fails when its database no longer matches the committed files.

Changes from release 1.0
------------------------

Release 1.1 changes only the ``spi_miso`` pin and the SPI constraints. The
frame, its data and the data timing at the pin are those of release 1.0.

* Release 1.0 drives ``spi_miso`` low while ``spi_cs_n`` is high, so it
  fights any other slave selected on a shared line. Release 1.1 releases the
  pin outside a frame, and the interface gives its enable and release times.
* North slot 8 holds a ``sg13g2_IOPadTriOut16mA`` in place of the
  ``sg13g2_IOPadOut16mA``, with the same outline, bond pad and package pin.
* One ``sg13g2_nand2b_1`` forms the enable, ``test_mode`` OR NOT
  ``spi_cs_n``, from the ``spi_cs_n`` input pad's output ahead of that
  input's hold delay cells. In test mode the pin is always driven.
* Release 1.0's constraints time ``spi_cs_n`` and ``spi_mosi`` from the
  rising edge of ``spi_sck``, 50 ns later than a mode 0 host launches them,
  so its SPI input setup slack is 50 ns too kind. Release 1.1 times them
  from the falling edge. Release 1.0's constraints stay as they are, because
  its layout inserted hold delay cells against them and an edited file would
  change the rebuilt database. Its slack against the falling edge is
  measured once on its unchanged database.
* The chip's hand-off views belong to release 1.1, and its Liberty views
  carry the enable arcs. The lane's views are those of release 1.0.

Sign-off state
--------------

Release 1.0 is commit a1154b9. From a clean checkout of it, the sign-off
command gave SIGNOFF PASS at the lane and at the chip, and the project's own
checks and hand-off reports passed (Bronzite-TR runs, record 20). That covers
function (bench, random starts, coverage, mutants), equivalence, crossings,
timing in both modes at the slow, typical and fast corners, clocks, the
electrical limits, placement, routing, antennas, the power grid, static drop,
DRC and LVS of both levels' GDS, scan shift through every chain, and the
insertion, skew, hold-buffer and drop limits of the specification.

What is not signed off:

- The sign-off extraction leaves out the metal fill that the routed DEF
  carries, so the signed-off slacks hold no fill coupling. Timed again on the
  worst paths with the fill grounded, the worst setup slack is +0.594 ns in
  the lane and +0.414 ns at the chip.
- Static drop is analysed at the typical corner, and IOVDD and IOVSS are not
  analysed.
- Five mutants survive that no run catches. Each changes the timing of one
  internal event by a cycle.
- The package body and pitch of the bond plan are assumed.

Release 1.1 is signed off with its own configuration, ``chip_eco1``, at the
chip and with the lane's configuration of release 1.0, followed by the
project's own checks on the ECO's netlist. Until that run is recorded, the
state above is the one of release 1.0.
