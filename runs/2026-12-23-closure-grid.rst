..
   ===========================================================================
   2026-12-23-closure-grid.rst
   Rail stacks and Metal5 straps against global-route overflow
   ===========================================================================

====================================
Run 2026-12-23-closure-grid
====================================

1. Starting point
=================

The closure layout (run 2026-12-23-closure-record) left global routing 727
tracks over the capacity held back, all on the vertical layers. Five
changes to channels, columns and routing shares had not brought it lower
(run 2026-12-23-closure-routing).

.. code-block:: text

   Metal2    214586  102245   47.65%   0 / 5 / 405
   Metal4    293190  151990   51.84%   0 / 1 / 318
   Total    1504879  553232   36.76%   2 / 6 / 727

2. Cause
========

The capacity that global routing gave Metal2 and Metal4 was far below
their track count. The grid generator had drawn each stacked via from a
Metal1 rail to a TopMetal1 strap as wide as the strap, ten cuts on every
layer, which the power grid stage's DEF shows as

.. code-block:: text

   via1_2_4000_440_1_10_410_410 ... ROWCOL 1 10
   via3_4_4000_440_1_10_410_410 ... ROWCOL 1 10

Such a stack stands on every rail under every TopMetal1 strap, one strap
every 15 um, and its Metal2 and Metal4 pads close about ten vertical tracks
along the whole strap. The tap columns, where the overflow was, carry the
tap buses north to the predictors on exactly these layers.

3. Runs
=======

Each run took the flow from the power grid to the ECO stage at four
threads, from the scan-swapped database of the closure layout.

====  ==========================================================  ========  ==============================
Run   Change                                                      Overflow  Most crowded
====  ==========================================================  ========  ==============================
1     Rail stacks limited to two cuts a layer                     21        East end of channel A
2     Run 1, Metal5 straps drawn by the SRAM grid only            1         Column's east edge
3     Run 2, strip of 15 um at 50% beside the column's east edge  256       Mouth of channel B
====  ==========================================================  ========  ==============================

Run 1 gave global routing 33% more capacity on Metal2 and Metal4. The 21
tracks left lay on Metal3 and Metal5 in channel A, at its east end, where
the capture registers of u_smem0 and u_smem1 (``frame_sample``) drive the
branch metrics. The Metal5 straps crossed the channel there and took about
a tenth of its horizontal tracks, while outside the SRAMs they joined
nothing that the TopMetal1 straps did not already join. Run 2 draws them in
the SRAM grid only, over the macros whose Metal4 supply pins they cross.
Run 3 turned cells away from the column's edge, and they crowded the mouth
of channel B instead, so it was not kept.

.. code-block:: text

   run 2, first global route
   Metal2    284958   98958   34.73%   0 / 0 / 0
   Metal3    411965  138919   33.72%   1 / 0 / 1
   Metal4    390252  155512   39.85%   0 / 0 / 0
   Metal5    674861  170566   25.27%   0 / 0 / 0
   Total    1762036  563955   32.01%   1 / 0 / 1

After the repair on global routes two gcell edges were one track over
each, and both still had free tracks beyond the share held back
(``tools/logs``, under this run's name).

The track left lies on Metal3 in the gcell across the south-east corner of
u_mmem0, where the mouth of channel C meets the column's east edge, and the
second after the repair at the same edge beside u_smem3.

4. Result
=========

The figures of the flow before and after are listed below, from the flow's
own reports at the slow corner unless marked.

=======================================  =============  =============  =============
Figure                                   Closure        Run 1          Run 2
=======================================  =============  =============  =============
Global-route overflow (tracks)           727            21             1
Metal2 capacity (gcell tracks)           214,586        284,958        284,958
Metal4 capacity (gcell tracks)           293,190        390,252        390,252
Metal5 capacity (gcell tracks)           590,265        602,282        674,861
Setup WNS after the ECO stage            +0.099 ns      +0.125 ns      +0.274 ns
Hold WNS slow, fast                      0.315, 0.097   0.294, 0.094   0.292, 0.100
Routed cells                             55,333         56,314         55,656
Cell area (um2)                          936,414        950,107        942,024
Routed wire length                       4.07 m         not read       4.11 m
``clk`` skew, extracted                  0.230 ns       not read       0.275 ns
Detailed-route violations                0              0              0
=======================================  =============  =============  =============

Run 2 is the layout taken forward. Sign-off's layout, timing and deck
checks (placement, grid, antenna, macros, parasitics, electrical, slack,
clocks, power, routing, IR, LVS and DRC) were run on it alone (``--only``)
before the clean rebuild, and all 13 passed (SIGNOFF PARTIAL, the function
and logic checks left out). Its final figures are those of the clean
rebuild's whole sign-off, whose routed DEF is the same file.

5. Left open
============

One track stays over, so the global-route-overflow row stays in the
pending list with that figure. The ``clk`` skew rose by 45 ps with the new
placement. Its ends are those of the closure layout: the sequencer's status
registers and the clock pins of u_smem1 and u_smem2 arrive first
(1.254 ns), and the matrix write and entry registers at the mouth of
channel C last (1.529 ns).
