..
   ===========================================================================
   2026-12-24-tie-sharing.rst
   Shared tie cells for the tied SRAM pins
   ===========================================================================

===========================
Run 2026-12-24-tie-sharing
===========================

1. Starting point
=================

The size accounting of run 2026-12-23-size listed one tie cell for each
tied SRAM pin as an area finding (specification, section 12.4). The wrappers
tie the BIST, mask and ``A_DLY`` inputs of every macro, and synthesis gives
them a few tie cells of large fanout. The design repair at placement then
split them, one tie cell to a pin. By the placement log it added 2,302
tie cells and moved 8 (``tools/logs``, under this run's name).

1,364 of those cells stood in the first three rows in front of the pin
edges (y = 238.1 to 245.7 um below u_mmem0, for example), where the read
capture and write data registers of every macro stand.

2. Change
=========

Placement now shares the tie cells of each macro before the design repair
(``flow/tie_cells.tcl``). The tied pins of one macro are taken in order
along the pin edge, by polarity, and a new tie cell serves up to eight of
them (the fanout limit of the constraints) within 50 um of edge, about four
bit slices of the wide macros. Each tie cell is placed in front of its pins
and its net is kept whole from the design repair, which otherwise splits it
again. The report of the stage is listed below.

.. code-block:: text

   u_mmem0     206 tied pins   32 tie cells
   u_smem0     207 tied pins   32 tie cells
   u_svmem0     62 tied pins   10 tie cells
   (8 macros)  1,364 tied pins  212 tie cells

The tie cells of the registers without reset, about eight registers to a
cell, are left as the design repair makes them.

3. Results
==========

The layout was rebuilt from the floorplan on, at eight threads, with the
sizing of the routed ``clk`` tree (run 2026-12-24-clock-sizing) and without
it. Figures are the flow's own on its extraction at the slow corner.

=====================================  ===============  ==================  ==================
Figure                                 Release 1.3      Shared ties         Shared ties, clk
                                                                            tree sized
=====================================  ===============  ==================  ==================
Tie cells                              2,301            1,150               1,150
Cells, placed                          53,084           51,887              51,887
Cells, routed                          55,055           53,704              53,728
Cell area, routed                      932,288 um2      928,748 um2         930,085 um2
Setup slack                            +0.232 ns        +0.710 ns           +0.663 ns
Hold slack, fast corner                +0.097 ns        +0.098 ns           +0.098 ns
clk skew, clock report                 0.182 ns         0.278 ns            0.139 ns
Global routing, first route            1 track          1 track             1 track
Global routing, after the repair       1 track          none                none
Detailed routing violations            0                0                   0
=====================================  ===============  ==================  ==================

The first route's track moved from the corner of u_mmem0 to the vertical
layers at the column's east edge, in the gcell from (856.8, 496.8) to
(864.0, 504.0) um beside u_smem3, which holds a TopMetal1 strap and its
rail stacks. The repair on global routes reroutes the nets around it, and
its incremental route ends with no overflow. The log gives one gcell edge
one track over after the first route, an overflow of 31 after the repair's
own routes, which the nets around it were rerouted to clear, and no
congestion after that (``tools/logs``, under this run's name). The global
routing stage now counts the gcells over capacity from the router's markers
and writes both counts to its report (run 2026-12-24-overflow-count).

The tree of the shared-tie layout routed to 0.278 ns, which the sizing of
the routed tree took to 0.139 ns. Both changes are taken.

4. Not checked
==============

The 212 tie nets reach up to 50 um along the pin edge. Their load is far
below any limit, and they carry no signal, so no timing or slew check
bears on them. The tie cells of the registers without reset were not
shared further.
