..
   ===========================================================================
   2026-12-23-closure-routing.rst
   Global-route overflow of the frozen outline
   ===========================================================================

====================================
Run 2026-12-23-closure-routing
====================================

1. Starting point
=================

Global routing of the frozen layout (run 2026-12-23-rtl-freeze) ended 32,132
tracks over the capacity held back per layer. The congestion report, sorted
by floorplan region, put most of it in the logic area, the west gutter and
along the whole length of channels A and B.

.. code-block:: text

   Metal2    103299   79622   77.08%   0 / 13 / 10201
   Metal3    243188  163846   67.37%   9 /  0 / 11663
   Metal4    304834  185892   60.98%   0 /  3 /  6106
   Metal5    517149  167836   32.45%   3 /  0 /  4162
   Total    1168470  597196   51.11%  12 / 16 / 32132

   west gutter     1490 gcells   5576   channel A   661   3563
   logic           6188 gcells  11634   channel B   566   2470

2. Causes
=========

The shares held back per layer (65%, 50%, 15%, 15%) had been taken for the
router's run time, not measured. The routed frozen layout laid 908 mm of
Metal2 where global routing had planned 573 mm, which is 14.3% of the
layer's tracks, and 7.6% more on Metal3. Metal4 and Metal5 carried less
than planned. The shares were set to about twice these averages, since pin
access in the logic area is about twice the core's average (30%, 15%, 5%,
5%; floorplan document, section 9).

The west gutter held 2,300 cells, mostly RLS logic south of channel B. Its
nets reached the logic area only through channels B and C, which crowded
the gutter along its whole height. Channels A and B carry the read and
write buses of two SRAMs each in 73 um, and the north strip above u_smem0
(84.6 um) held logic that the channels needed more.

3. Runs
=======

Each run took the flow from the floorplan to the ECO stage at eight
threads (seven for the gutter run), in about 6 minutes. The changes and
the overflow that followed are listed below.

====  ==========================================================  ========  =====================================
Run   Change                                                      Overflow  Most crowded
====  ==========================================================  ========  =====================================
0     Frozen layout                                               32,132    Channels A and B, gutter, logic
1     Derived shares, channels A and B 111 um, gutter at 30%      1,717     Mouths of channels A and B, gutter
2     Run 1 with channels A and B at 40% density                  24,671    RLS area, over the column
3     Run 1, west pins from channel B north, clock leaves 150 ps  1,326     Channel B and gutter (RLS nets)
4     Run 3, gutter closed south of channel B                     727       Tap columns, gutter at channel B
5     Run 4, tap columns at a 36 um pitch                         1,611     Logic area
6     Run 4, routing shares given to the placer                   1,674     Mouth of channel C
7     Run 4, global routing with 200 rounds                       727       Unchanged
====  ==========================================================  ========  =====================================

Run 2 failed because the density limit took so much free area that the
placement could no longer reach its target density (0.627 needed against
0.62). Runs 5 to 7 moved nothing or made it worse, and were not kept. Run 4
is the layout of the closure record run.

4. Result
=========

The 727 tracks left are all on the vertical layers, at the tap columns
and where the sample bus enters channel B from the west gutter.

.. code-block:: text

   Metal2    214586  102245   47.65%   0 / 5 / 405
   Metal3    406838  159910   39.31%   1 / 0 /   1
   Metal4    293190  151990   51.84%   0 / 1 / 318
   Metal5    590265  139087   23.56%   1 / 0 /   3
   Total    1504879  553232   36.76%   2 / 6 / 727

The layout tool's routability check put the tightest area of run 4 from
(100.8, 633.6) to (129.6, 662.4) um, at 115%, with 1.7% of the die above
100% (``tools/logs``, under this run's name).

=======================================  ============  ============
Figure                                   Frozen        Run 4
=======================================  ============  ============
Global-route overflow (tracks)           32,132        727
Global-route wire length                 5.60 m        5.15 m
Setup WNS after the ECO stage (flow)     +0.048 ns     +0.099 ns
Hold WNS slow, fast (flow)               0.299, 0.096  0.315, 0.097
Detailed-route violations                0             0
Routed cells                             56,764        55,333
=======================================  ============  ============

The overflow is not zero, so the global-route-overflow row stays in the
pending list with this figure. What still limits it is the vertical
capacity at the tap columns, where 720 tap registers stand in ten columns
of 72 bits beside their selects. No run changed the tap file's column shape.
