..
   ===========================================================================
   2026-12-23-closure-last-track.rst
   The last global-route track at the SRAM column's east edge
   ===========================================================================

======================================
Run 2026-12-23-closure-last-track
======================================

1. Starting point
=================

The release layout (run 2026-12-23-release-1.0) leaves global routing one
track over the capacity held back, after 21 of its 50 rounds, and two after
the repair on global routes. Detailed routing and the ECO stage end with no
violation.

The router's congestion report gives the track on Metal3, on one gcell
edge, which still has free tracks beyond the share held back.

.. code-block:: text

   Metal3          411965        138919           33.72%             1 /  0 /  1

2. The gcell
============

The congestion report places the track in the gcell from (849.6, 259.2)
to (856.8, 266.4) um. u_mmem0 reaches x = 856.00 um and starts at
y = 260.82 um, so the macro covers 69% of that gcell, and only the strip
below its pin edge is open to Metal3. Global routing counts the gcell's
east edge at its full 17 tracks, because the macro stops 0.8 um short of
it, and routes 16 nets through the gcell.

.. code-block:: text

   violation type: Horizontal congestion
   srcs: net:_1136_ net:clknet_6_40__f_clk net:net82312 ... net:u_rls._08386_
   comment: capacity:17 usage:16 congestion:1
   bbox = (849.6000, 259.2000) - (856.8000, 266.4000)

Thirteen of the 16 nets join RLS logic in channel C (x = 677 to 817 um) to
RLS cells east of u_mmem0 (x = 861 to 961 um, y = 253 to 363 um), which
form part of the matrix write data. Of the other three, one is a ``clk``
trunk, one ties the ``A_BIST_DIN[63]`` pin of u_mmem0 from a tie cell at
the corner, and one is a buffered net that passes by.

The routing guides of the same global route, read again on a rebuild of
release 1.1, split the edge by layer. Fourteen nets cross it on Metal5 and
two on Metal3, the ``clk`` trunk and the tie net. The macro blocks Metal3
over 89% of the gcell's width, so Metal3 keeps only the strip below the
pin edge, and its adjusted capacity at this edge is one track. The track
over is that second Metal3 net. Moving the tie cell into channel C in
front of its pin, as a check, only let two other nets take the Metal3
tracks, and the edge stayed one over with a second edge one over at the
column's east edge further north.

3. Runs
=======

Runs 1 and 2 started from the clock tree database of the release layout
and ran global routing alone (about 3 s), at three or four threads.

====  ==============================================================  ========
Run   Change                                                          Overflow
====  ==============================================================  ========
0     Release settings                                                1
1     All 50 rounds (``-congestion_iterations 50``), and 100          1, 1
2     Macro column moved by -0.48, +0.48, +0.96 and +1.44 um          2, 0, 1, 2
3     Clock tree balanced on estimates with the extraction rules      1
4     Pin edge of u_mmem0 on the gcell grid (y = 259.20 um)           3, 1
====  ==============================================================  ========

Run 1 shows that the rounds do not bind. The same edge ends one track over.

Run 2 moved the six column macros without placing the cells again, to see
whether the gcell cut by the macro's corner holds the track. The count moves
between 0 and 2 for shifts of a site or two, and its place moves with it,
so the last track lies at the resolution of global routing at this edge.
No offset has a reason of its own, so none was taken into the floorplan.
Taking the one that gives 0 would be a sweep, not a fix.

Run 3 came from the clock tree trial of run 2026-12-23-closure-eco-clock,
which rebuilt the tree and everything after it, and it ended one track over
as well.

Run 4 followed from the split by layer in section 2. It moved u_mmem0
down by 1.62 um, so that its pin edge lies on a gcell boundary and the
gcell row below it keeps its whole Metal3 capacity where the channel's
buses turn north. The macros above it kept their places, channel C became
1.62 um lower, and the layout was placed and routed again from the macro
stage. The corner of u_mmem0 then held no overflow, but global routing
ended three tracks over elsewhere, and one after the repair on global
routes, at the east end of channel A. The change was not kept.

The shares held back per layer were measured again on the release layout,
with the method of the floorplan document, section 9. Detailed routing laid
7.2% of Metal2's tracks beyond the plan of global routing (14.3% on the
frozen layout) and 11.0% of Metal3's (7.6% before). The method would lower
Metal2's share to 15% and raise Metal3's to 22%, so it gives no ground for
more Metal3 capacity, and the shares stay as they are.

.. code-block:: text

   global route, release layout        detailed route, release layout
   Metal2   719,820 um                 Metal2   888,268 um
   Metal3 1,020,898 um                 Metal3 1,414,654 um
   Metal4 1,101,607 um                 Metal4 1,000,683 um
   Metal5 1,202,864 um                 Metal5   755,518 um

The layout tool's routability check of the same database finds that the
design will route. Its tightest area, from (892.8, 504.0) to (921.6,
532.8) um, needs 116% of the capacity that detailed routing fills easily,
4% of the die needs more than that capacity, and the demand above 115%
totals 60 tracks. The log lines are kept with the tool layer (``tools/logs``, under
this run's name).

4. Result
=========

No change was taken into the flow. The global-route-overflow row stays in
the pending list at one track, its best figure, after the grid, channel and
placement attempts of runs 2026-12-23-closure-routing and
2026-12-23-closure-grid and the four of this run. What limits it is the
gcell that the macro's south-east corner cuts, which global routing counts
at more capacity than the macro leaves, and a count of one that moves with
sub-micron shifts of the column.

5. Not checked
==============

The shifted columns of run 2 were routed globally only. Their detailed
routing and timing were not run. Run 4 was taken through the ECO stage
(setup +0.312 ns, hold +0.301 ns in the flow's timing) but not through
sign-off.
