SPI input edge and the spi_miso enable arc
==========================================

A mode 0 host shifts ``spi_cs_n`` and ``spi_mosi`` out on the falling edge of
``spi_sck``, as the interface specification states, but release 1.0's
functional SDC refers their input delays to the rising edge. That is 50 ns too
kind for setup. The ECO's functional SDC (``constraints/chip_eco1_func.sdc``)
gives both input delays ``-clock_fall``. Release 1.0's SDC stays as it is,
because its flow inserted hold delay cells against it, and its database was
timed once with the corrected edge.

Release 1.0 against the falling edge
------------------------------------

``make spi-edge-release-1.0`` runs the sign-off command's slack check, with an
output folder of its own, on the routed chip of run 20. It reads the ECO's
functional SDC without the enable arc, whose pad pin does not exist in release
1.0, and the target stops unless that file differs from release 1.0's SDC in
``-clock_fall`` alone. The functional SDC of ``signoff/chip.toml`` is the
``[vars]`` entry ``func_sdc``, and the target passes the other file with
``-D``. A slack run with the default gave slack tables equal to run 20's in
every mode and at every corner, so release 1.0's own run is unchanged.

::

    port      check     corner           rising_ns  falling_ns  endpoint_falling
    spi_cs_n  recovery  slow_1p08V_125C  +5.614     +4.541      u_spi.u_answer_sync.q$_DFF_PP0_/RESET_B
    spi_cs_n  removal   slow_1p08V_125C  +1.344     +0.802      u_spi.spi_miso$_DFF_NP0_/RESET_B
    spi_mosi  setup     slow_1p08V_125C  +51.186    +1.186      u_spi.shift[0]$_DFF_P_/D
    spi_cs_n  recovery  fast_1p32V_m40C  +6.448     +6.020      u_spi.u_answer_sync.q$_DFF_PP0_/RESET_B
    spi_cs_n  removal   fast_1p32V_m40C  +0.500     +0.290      u_spi.spi_miso$_DFF_NP0_/RESET_B
    spi_mosi  hold      fast_1p32V_m40C  +1.589     +51.589     u_spi.command[0]$_DFF_P_/D

Setup moves by exactly the 50 ns half period and hold the other way. Removal
moves to the falling-edge ``spi_miso`` register, which is now checked against
the same falling edge that launches ``spi_cs_n``. That check is pessimistic,
because ``spi_sck`` is low and still when ``spi_cs_n`` falls and its first
falling edge comes at least 100 ns later, but it passes and keeps no
exception.

Release 1.0 therefore met the falling-edge timing too, with 1.186 ns of
setup. Release 1.1's own constraints time the inputs from the falling edge.

The enable arc
--------------

The ECO's output enable is one ``sg13g2_nand2b_1`` from the ``spi_cs_n`` pad
to the ``c2p_en`` pin of the ``sg13g2_IOPadTriOut16mA`` pad. Without a bound
the arc is timed by the port budgets, which leave it -39.070 ns at slow. Its
bound is ``set_max_delay 90.0 -from spi_cs_n -through
u_pad_spi_miso.u_cell/c2p_en -to spi_miso``. Under it the timer drops the
falling edge's 50 ns from the launch, counts the 40 ns input delay into the
arrival and the 40 ns output delay off the bound, and takes the 3 ns setup
uncertainty of ``spi_sck`` off as well, so 7 ns remain from pin to pin. A
netlist of the two pads and the gate gave the same required time with the
input delay on either edge.

``make eco1-enable-arc`` times the arc on the sign-off command's own
extraction of the ECO database (``--only parasitics``), one corner a session.
The enable at slow::

     40.000   40.000 v input external delay
      0.246   40.246 v spi_cs_n (in)
      0.838   41.084 v u_pad_spi_cs_n.u_cell/p2c (sg13g2_IOPadIn)
      0.287   41.371 ^ eco1_spi_miso_enable/Y (sg13g2_nand2b_1)
      4.699   46.070 ^ u_pad_spi_miso.u_cell/pad (sg13g2_IOPadTriOut16mA)
     90.000   90.000   max_delay
     -3.000   87.000   clock uncertainty
    -40.000   47.000   output external delay
              0.930   slack (MET)

============================  ================  ================
transition                    slow, slack (ns)  fast, slack (ns)
============================  ================  ================
enable (``spi_cs_n`` falls)   +0.930            +4.401
release (``spi_cs_n`` rises)  +3.362            +5.725
============================  ================  ================

The enable takes 6.07 ns at slow, of which 0.246 ns is the board driver that
the SDC puts on every input. ``make eco1-enable-arc-bad`` times the same arc
against a bound of 87 ns (4 ns from pin to pin), and the enable at slow fails
with -2.070 ns.

Other paths from spi_cs_n to spi_miso
-------------------------------------

The enable arc is the only timed path between the two ports, at both corners
and for both delays. The hold side of the arc keeps its clocked check (+52.597
ns at slow, +50.995 ns at fast). ``spi_cs_n`` high also clears the
``spi_miso`` register, but the timer does not time a path through a clear
arc to the register's output. With those arcs switched on in a trial session
that path showed -39.708 ns at slow. It needs no bound, because the pin may be
driven for up to 7 ns after ``spi_cs_n`` rises and the host ignores it from
then on, and an exception on it would match no timed path. So the enable
arc's bound is the one exception that the ECO adds. The shift SDC needs none,
since ``test_mode`` at 1 holds the enable constant.

The ECO's sign-off checks of the constraints (``--only
slack,sdc,constrained,exceptions``) passed with the final SDCs: 19 exceptions, each with its reason and matching
paths. The tri-state pad's data arc is 0.15 ns slower than the old pad's into
10 pF at slow (4.631 against 4.478 ns), so the ``spi_miso`` output setup falls
from +0.486 to +0.337 ns and is now the chip's worst setup slack.

Failed and not checked
----------------------

The ECO's whole timing group (``--only timing``) passed but for the
electrical check, which fails the capacitance on ``u_pad_spi_miso.u_cell/pad``
in both modes at every corner::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso.u_cell/pad 1.025e+04 fF (at most 1e+04)

The tri-state pad gives its ``pad`` pin a capacitance of 0.247 to 0.251 pF,
which the old output pad did not, and the timer counts a three-state driver's
own pin into the load of its net. The net then carries 10.247 to 10.251 pF
against the 10 pF at which the pad's tables end, although the board load is
10 pF as before. The kit's 30 mA tri-state pad has the same table range and a
larger pin capacitance.

The release 1.1 build's rebuild of release 1.0 and its ECO gave the same DEFs
as run 20's build and the ECO stages run on it, and both targets gave the
figures above on them again. The extraction, like every sign-off extraction of
the chip, leaves out the metal fill.
