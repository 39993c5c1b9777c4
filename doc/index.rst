Bronzite-TR
===========

Bronzite-TR is an MPEG-2 video transrating chip in IHP SG13G2, and these
documents describe its release 1.1 and release 2.0, its 140 MHz grade. The specification describes the design,
its floorplan and its clocking. The interface gives the pins, the lane ports
and the registers with their timing and ordering rules. The integration notes
are written for the board and FPGA teams, and the bond plan gives the package
pin of every pad. Release 1.0's bond plan is kept beside that of release 1.1.
The design review lists the plan's faults with their fixes and coverage.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   bond_plan
   release_1.0/bond_plan
   design_review
