..
   ===========================================================================
   2026-12-23-pdn-metal5.rst
   Metal5 straps across the core and rails left without vias
   ===========================================================================

=====================================
Run 2026-12-23-pdn-metal5
=====================================

1. Run
======

The power grid stage was run alone on the scan-swapped database of run
2026-12-23-place-timing, with Metal5 straps added to the core grid beside
the Metal1 rails and the TopMetal1 straps. Each try took under 30 seconds.

2. Cause
========

With Metal5 straps over the whole core (2 um wide, 20 um pitch, as over the
SRAMs before) the grid generator stopped with an error, because it could
not repair two channels on Metal1 for VDD and VSS, from y = 116.96 to
143.86 um and from 147.20 to 253.48 um across the core. The log lines are
kept with the tool layer (``tools/logs``, under this run's name).

A channel here is a stretch of Metal1 rails with no via up to the grid. The
rails reach TopMetal1 only through stacked vias at the TopMetal1 crossings,
and those stacks pass Metal5. A horizontal Metal5 strap lies along a rail
for the whole width of the core, so where it covers a rail of the other net
every stack of that rail is dropped, and where it comes close to a rail its
spacing keeps the stack out. The rails so cut off form bands across the core,
too wide for the generator's repair straps.

3. Fix
======

The Metal5 straps now run midway between two rails, with a pitch of eight
rows (30.24 um) and the VDD and VSS straps four rows apart, so no strap
covers a rail. The width was then found from the grid generator itself, on
the same database.

==============  ===============================================
Strap width     Result
==============  ===============================================
2.0 um          channels left, all VSS rails without a via
1.6 um          channels left
1.4 um          grid built, both nets connected
1.2 um          grid built, both nets connected (kept)
1.0 um          grid built, both nets connected
==============  ===============================================

The SRAM grid now adds only the Metal4 to Metal5 vias under the core's
straps. At 1.0 um one Metal5 strap of each SRAM in R0 overlapped the end of
its VDD! pin band by 0.13 um, too little for a via (64 warnings).
At 1.2 um no via fails and the failed-via report stays empty.

4. Not checked
==============

The static IR drop of the new grid was not analysed. The figures of the
sign-off run on the routed layout are in run 2026-12-23-route.
