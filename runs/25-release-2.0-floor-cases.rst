Run 25: release 2.0 on the floor cases
======================================

The ten floor cases of release 2.1 (``tests/cases/floor_*``, 1920x32
pictures, one full-row slice per row, written by the model's generator) were
run through one lane of release 2.0's sources with the code-rate check's lane
testbench, its input kept full and its output never held. ``make
code-rate-table-140`` observes the parser and the units on the macroblock
path and writes the table below to ``build/code_rate/table_140/table.txt``.
The figures are per macroblock over the macroblock layer of the full-row
target slices, and for ``floor_single`` per one-macroblock unit, from its
start code to the next one.

====================  ======  ====  =====  =====  ======  ==========  ===
case                  slices  mbs   codes  bits   cycles  codes per   met
                                                          cycle
====================  ======  ====  =====  =====  ======  ==========  ===
floor_p               12      1440  4.00   6.00   5.04    0.794       no
floor_b_backward      12      1440  4.00   6.00   5.04    0.794       no
floor_b_forward       10      1200  4.00   7.00   5.03    0.795       no
floor_b_interpolated  10      1200  6.00   7.00   7.00    0.857       no
floor_p_vector        12      1440  4.00   6.02   4.99    0.801       no
floor_b_alternate     12      1440  4.00   6.50   5.00    0.801       no
floor_b_field         6       720   15.00  17.00  15.07   0.995       no
floor_mixed           12      1440  5.00   6.50   6.01    0.831       no
floor_skip            32      128   4.75   16.50  5.24    0.906       no
floor_single          112     112   6.71   46.57  16.07   2.556 bits  yes
====================  ======  ====  =====  =====  ======  ==========  ===

Every full-row case misses one code per cycle. Only the one-macroblock units
keep one bit per cycle, with 46.6 bits in 16.1 cycles.

Cause
-----

The lost cycles inside the slices are counted by cause::

    case                   decider_busy  output_drain  window
    floor_p                        1491             0       1
    floor_b_backward               1492             0       0
    floor_b_interpolated           1197             0       0
    floor_p_vector                 1428             1       2
    floor_b_field                     0             0      50
    floor_skip                       19             0      44

The parser stops at the first tail code of each macroblock until the skip
decider has issued the previous one (``previous_pending_q`` with the decider
busy about 2 cycles a macroblock), once and sometimes twice a macroblock. The
decider's own request on the front output (``decider_append``), which the
architecture names as the stop, is raised only for emergency pictures and was
never seen here. The remaining stops are refills that leave the window short
of the full 32 bits that a code then needed, in the field-motion and skip
cases.

Shared units
------------

Per never-converted P macroblock (``floor_p_vector``) the decider is busy 1.98
cycles, the front output takes 1.99 requests, the record store 0.99 pushes and
pops, the 512x32 ring 0.99 writes and 1.00 reads, and the packer is busy 4.97
of the 4.99 cycles. With the output never held every record passes through
the store's head registers and the 256x32 is never accessed, so the load of
two record writes and two reads per macroblock appears only after output
backpressure. The packer is the next limit at 4 cycles a macroblock.

Per unit of the target pictures, outside the macroblock spans, release 2.0
takes about 32 cycles for a picture unit (19 of them waiting on the rate
controller's picture answer, 6 for the resume record), 13 for an extension
unit and 12 for a slice (record 5, start code, slice header and slice end one
each).

Not run
-------

The chip bench's floor run on these cases, which gives bits per cycle at the
chip's ports, was not run on release 2.0 in this record. The testbench reference gives its per-case figures on both releases.
