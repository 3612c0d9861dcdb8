..
   ===========================================================================
   2026-12-23-density.rst
   Layer density of the release GDS without fill
   ===========================================================================

=============================
Run 2026-12-23-density
=============================

1. Run
======

The kit's density rules were run alone on the GDS of release 1.0 (run
2026-12-23-release-1.0), with the kit's KLayout deck and its
``--density_only`` option, at four threads, in 14 minutes. Sign-off runs no
density rules on this block, and the GDS holds no fill.

2. Result
=========

The global densities that the deck reported are listed below.

==========  ========  ==============  ==========================
Layer       Density   Rule            Result
==========  ========  ==============  ==========================
Activ       33.44%    35% to 55%      below (AFil.g)
GatPoly     18.62%    15% or more     met
Metal1      32.25%    35% to 60%      below (M1.j)
Metal2      20.84%    35% to 60%      below (M2.j, M2Fil.h)
Metal3      26.06%    35% to 60%      below (M3.j, M3Fil.h)
Metal4      24.81%    35% to 60%      below (M4.j, M4Fil.h)
Metal5       9.45%    35% to 60%      below (M5.j, M5Fil.h)
TopMetal1   25.92%    25% to 70%      met
TopMetal2    0.00%    25% to 70%      below (TM2.c), the chip's
==========  ========  ==============  ==========================

The deck also marked 33 windows of 800 x 800 um below the 25% coverage of
Metal2 to Metal5 (rules M2Fil.h to M5Fil.h). Metal5 is lowest, since the
grid draws its Metal5 straps over the SRAMs only (run
2026-12-23-closure-grid) and the router uses it least.

3. Consequence
==============

The block needs fill on Activ and Metal1 to Metal5 before tape-out. It is
left to the chip's fill of the merged GDS, which must cover the block's
area, and the integration notes say so. Fill drawn in the block would need
its own extraction, DRC and LVS runs, which were not made. The deck was
not run on a filled GDS.
