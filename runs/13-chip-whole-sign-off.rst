Chip whole sign-off run
=======================

The chip was taken from the frozen RTL (commit de7780a) through synthesis,
scan, placement, stitching, clock trees, routing, finishing and the GDS with
the project's own fill, and given to the sign-off command whole, with the
routed lane's views and the lane's passing run beside it. The final run ended::

    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record

and wrote its 15 figures to ``runs/signoff.csv`` (``--record``). It took
17.6 minutes on this machine, of which DRC 17.5 and LVS 11 ran side by side.

Pad openings and the seal ring
------------------------------

The first run of the decks on the filled chip (die 2,264 um) passed LVS and
every density rule, and failed one recommended rule of the kit's extra deck
at every bond pad::

    fail rule/Pad.dR: 60 of 'Min. recommended Pad to EdgeSeal space ... = 25.00'

The kit's seal ring ends 36.4 um from the die edge, and the bond pad openings
began 15.6 um inside it. The seal band grew from 50 to 60 um, so the die is
now 2,284 um; the core, the bands and the pad slots are unchanged.

Time stamps in the lane's stream
--------------------------------

The next whole run failed LVS at the lane::

    error inside/bronzite_lane: nothing shows that this macro is clean

A rebuild after the lane's own run had written the same layout again with a
new time stamp, so the lane's stream no longer matched the one its run had
signed off, and the chip's checks took the lane as unchecked (its DRC then
also read inside the lane's SRAMs). Both levels now write their streams
without time stamps. The lane was signed off again (SIGNOFF PASS, 29 checks,
its record check included), and the chip's final run followed.

Figures
-------

========================================= ===================== ================
figure                                    chip level            lane
========================================= ===================== ================
setup slack, slow, 5% OCV (sign-off)      +0.137 ns             +0.712 ns
hold slack, fast (sign-off)               +0.090 ns             +0.109 ns
cells after synthesis                     6,490                 12,719
standard-cell area (final)                187,856 um2           289,535 um2
power on the workload                     38.8 mW               7.79 mW
die                                       2,284 x 2,284 um      1,383.84 x
                                                                449.82 um
========================================= ===================== ================

Flat across both levels, with each level's extracted parasitics, at each of
the three corners (clock report of the same layout; the typical corner was
added to the report after the sign-off run, on the same database):

====== ====== ========== =========== ========= ========== =========
corner mode   domain     insertion   skew (ns) setup WNS  hold WNS
                         (ns)                  (ns)       (ns)
====== ====== ========== =========== ========= ========== =========
slow   func   core_clk   2.218-2.506 0.289     +0.668     +0.243
slow   func   if_clk     1.962-2.144 0.182     +3.560     +0.368
slow   func   spi_sck    1.688-2.170 0.482     +0.174     +0.379
slow   shift  core_clk   2.218-2.506 0.289     +3.770     +0.243
typ    func   core_clk   1.429-1.633 0.204     +2.693     +0.156
typ    func   if_clk     1.267-1.387 0.120     +6.042     +0.206
typ    func   spi_sck    1.069-1.400 0.331     +2.796     +0.214
fast   func   core_clk   0.963-1.119 0.156     +3.131     +0.086
fast   func   if_clk     0.867-0.941 0.074     +7.199     +0.112
fast   func   spi_sck    0.705-0.936 0.232     +4.101     +0.121
====== ====== ========== =========== ========= ========== =========

Hold buffers are 1.43% of the flat standard-cell area (1,147 buffers). The
placed chip's flat utilization is 59.9% against the 55.9% of the plan, the
difference being the chip level's repair buffers. The scan shift simulation
of the final netlists passes on all four chains.

Not covered by this run: the fill's coupling, since the sign-off command
extracts the routed DEF without fill; the inside of the kit's SRAMs, pads and
of the lane, which the chip's decks take as black boxes (the lane's own run
checked the lane).
