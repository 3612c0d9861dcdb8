..
   ===========================================================================
   2026-12-24-overflow-count.rst
   Global-route overflow counted by the flow, ECO route trials
   ===========================================================================

================================
Run 2026-12-24-overflow-count
================================

1. Count in the flow
====================

Release 1.4 showed that global routing ends with no overflow only by the
router's log, which prints a congestion message after a route that leaves
any and none after one that leaves none. The global routing stage now
clears the router's congestion markers before each route and counts them
after it (``flow/overflow.tcl``). It writes the count of the first route
and of the repair's incremental route to ``global_route_overflow.txt``,
and stops before detailed routing if the second is not zero. The ECO stage
writes the count of each of its incremental routes to
``eco_overflow.txt``. The routed layout does not change, and the rebuild
gave the DEF of release 1.4 (sha256 ``e9bcb026...``).

.. code-block:: text

   first route         1 gcells over capacity
   after the repair    0 gcells over capacity

   clock_skew_drc_0          326 nets    8 gcells over capacity
   clock_skew_drc_1          203 nets    0 gcells over capacity
   clock_skew_drc_2          100 nets    0 gcells over capacity
   eco_drc                   189 nets    0 gcells over capacity

The markers count gcells, and the log counts gcell edges. The two agree at
the small counts of this layout (1, 8 and 2), and differ where a gcell has
more than one edge over. The stop was seen to fail once, in a scratch copy
with Metal3 held back 75% in place of 50%. The first route then marked
2,368 gcells (2,766 edges by the log) and the repair's route 2,171, and the
stage ended with the error ``global routing ends with 2171 gcells over
capacity`` and no database.

2. ECO route trials
===================

The ECO stage's first ``clk`` sizing pass resizes 143 buffers, and
legalization moves them and their neighbours (442 um in all, 27.6 um at
most). The incremental route of the 326 nets at those cells leaves eight
gcells over, in the logic east of the column between y = 237 and 561 um,
each at a vertical edge with three or four tracks left after the share held
back. Detailed routing clears them in its first iteration, and the two
later passes and the timing repair route with none over. Two changes were
tried on a copy of the build, from the routed database of release 1.4.

=====  =============================================  ====  =============  ========  ========
Trial  Change (ECO stage)                             Nets  Gcells over    Setup     clk skew
                                                            (first pass)   (ns)      (ns)
=====  =============================================  ====  =============  ========  ========
-      Release 1.4                                    326   8              +0.663    0.139
A      Unchanged cells locked during legalization     180   7              not read  not read
B      Incremental route started again, up to four    326   8, then 2      +0.653    0.142
       times, with no new nets
=====  =============================================  ====  =============  ========  ========

In trial A only the resized buffers could move, so some moved further
(44.5 um at most), and their nets crossed the same crowded logic, which
left seven gcells over. In trial B the first restart rerouted the nets
around the eight gcells and left two, at (892.8, 554.4) and (1000.8,
424.8) um, and three more restarts left the same two. Setup and skew are
the flow's own figures, read on the extraction of the ECO stage.

Neither trial is taken. Trial A lowers the count by one and moves clock
buffers further. Trial B changes the routed layout, which would need a new
sign-off, and still leaves two gcells that detailed routing clears as it
clears the eight. The router's log lines of both trials are kept with the
tool layer (``tools/logs``, under this run's name).

3. Strap at the column's edge
=============================

The first route's gcell at (856.8, 496.8) um holds the VSS TopMetal1 strap
at x = 861.5 um and its rail stacks. As a further trial the grid stage kept
TopMetal1 straps out of the 12 um beside the column's east edge, by a
TopMetal1 obstruction there for the length of the grid generator, so that
only this strap was left out and the straps 15 um to either side fed the
rows. The layout was rebuilt from the grid stage. The first route's gcell
moved back to the corner of u_mmem0 (horizontal, 16 of 17 tracks used), as
with the straps counted from the column's edge (run
2026-12-24-overflow-trials), and the repair's route left that gcell over
as well, so the global routing stage stopped before detailed routing, as
it must. The change was not taken.

4. Clean rebuild
================

Commit ``e3b5088``, which adds the count and the stop, was cloned afresh
beside the locked limits with ``build`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--record`` rebuilt it to GDS and ran the
whole sign-off and every project check in 21 minutes at eight threads (run
2026-12-24-record-overflow-count). Sign-off gave SIGNOFF PASS with 29
checks passed, all nine project checks passed, the routed DEF has the
checksum of release 1.4, and the figures written to ``runs/signoff.csv``
are those of release 1.4, digit for digit. Its reports give the counts
above.

5. Not checked
==============

The scratch copies of both trials and of the failing stop were not signed
off. The count is read from the markers that the router writes; a route
that writes none while edges are over would not be caught by it.
