Gate-level runs from a random start
===================================

The chip's gate-level simulation (the sign-off command's gatesim check, run
on the synthesized and final netlists from several random starts) failed 12 of
24 items, all from the third start: the packer's 10-cycle assertion fired in
lane 2 in every run, while the output bytes matched. The lanes run there as
their own netlist under the chip's.

Cause
-----

With that start the chip's ``u_reset.core_released`` comes up at 0, so the
lanes' ``rst_n`` is low from time zero and never falls. Lane 2's re-timing
flops (``u_reset_sync.stage`` and ``synced``) came up at 1 and held the lane's
internal reset high until the first ``core_clk`` edge at 5.537 ns. At that
edge the assertions sampled random state (``latency_used`` 15, ``latency[0]``
11); the packer's assertion and two of the front's output stage fired, and the
lane was reset in the same cycle. In silicon the clear is level-sensitive, so
this cycle does not exist there.

The same gap hid a real fault. If the re-timing flops come up at 0, the lane's
internal reset has no falling edge at all, and registers behind a clock gate
that is shut during reset keep their start value through reset. One of them,
``u_packer.assembly``, was ORed into the first output word::

    program 2: byte 0 is 0x9c, expected 0x00

This happened in 22 of 108 runs of the synthesized netlist over seeds 4 to 12
(every run of seeds 9 and 12).

Fix
---

Five clock gates of the lane (packer assembly, decider macroblock, parser
extension, tracker stage and predictors) stay open while ``rst_n`` is low, as
the chip's counters already did, so their registers clear on a clock edge in
reset. The units' assertions are also disabled while the lane's ``rst_n``
input is low, so only the cycle before the reset acts is no longer judged.

==================================================== ================ ===============
run                                                  before           after
==================================================== ================ ===============
chip gatesim (sign-off, both netlists, four starts)  12 of 24 fail    24 of 24 pass
synthesized netlist, every test, seeds 4 to 12       86 of 108 pass   108 of 108 pass
synthesized netlist, errors test, seeds 1 to 40      10 seeds fail    40 of 40 pass
==================================================== ================ ===============

After the change the chip bench (17 of 17), the lane bench (15 of 15), the
lane's gatesim (24 of 24), its equivalence and RTL checks and its mutants (the
same six survivors) pass, and the reference model's 93 tests pass. The lane
has 12,719 cells after synthesis, and the outline is unchanged.

Left open: a random start of the whole chip in RTL (not a sign-off run) still
fires the packer's assertion from seed 23, because there the chip's own reset
flop can start low without an edge.

The lane's whole run on the frozen RTL (commit de7780a) then ended::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with setup slack +0.712 ns (+0.915 ns before the change, the figure the
record check held it to), hold slack +0.109 ns, 12,719 cells and 7.79 mW, and
was recorded with ``--record``.
