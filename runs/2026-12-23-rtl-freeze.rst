..
   ===========================================================================
   2026-12-23-rtl-freeze.rst
   RTL freeze and the whole sign-off of its layout
   ===========================================================================

==============================
Run 2026-12-23-rtl-freeze
==============================

1. Freeze
=========

The RTL was frozen at commit ``c0461e4``, after the last changes that the
earlier runs asked for.

============================================  ============================================
Change                                        Asked for by
============================================  ============================================
pi row terms and selects registered early     setup -0.388 ns on 236 ``pi_q`` endpoints
Three-stage reset synchronizers               crossings: first stage feeds the ready flops
Registers moved into their generate blocks    rtl: ``$mem_v2`` cells in the RTL read
============================================  ============================================

The floorplan stage measured the synthesized netlist of that commit, and
the outline was written into the layout settings at commit ``7782169``.

=================================  ========================
Figure                             Value
=================================  ========================
Cells, flip-flops                  46,106, 7,870
Cell area with scan                859,118 um2
Core less macros                   1,530,602 um2
Starting utilization               56.1%
Core                               1,725.12 x 1,375.92 um
Die                                1,748.16 x 1,398.60 um
Die area                           2,444,977 um2
Width to height                    1.2499
=================================  ========================

2. Layout
=========

``make finish`` at eight threads took about 5 minutes from synthesis to
GDS. The flow's own timing on extracted wires is listed below by stage.

=====================  ==========  ==========  ==========  =========
Stage                  Setup WNS   Hold slow   Hold fast   Cells
=====================  ==========  ==========  ==========  =========
Placement              +0.500 ns   -0.684 ns   not run     53,413
Detailed routing       +0.048 ns   +0.246 ns   +0.080 ns   56,706
ECO stage              +0.048 ns   +0.299 ns   +0.096 ns   56,764
=====================  ==========  ==========  ==========  =========

Global routing ended over the capacity held back per layer, with 32,132
gcell overflows and the tightest area at 135% near the pin edge of channel
A. Detailed routing and the ECO stage both ended with no violation. The ECO
stage moved the ``aclk`` tree from 0.182 ns ahead of ``clk`` to 0.028 ns.

3. Sign-off
===========

``signoff run signoff/damietta_eq.toml --record -j 10`` ran on the layout
of commit ``7782169`` in 63 minutes (52 of them in DRC). It ended in
SIGNOFF FAIL with 28 checks passed, DRC and LVS among them, and one failed.

::

   PASS  slack        39 of 39 items passed
   PASS  crossings    4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   ERROR ir           1 of 2 items passed
         error drop/VSS: power.sources: ['TopMetal1', 1723.68, 562.5] lies on no wire of VSS

Sign-off reads the worst setup slack at the slow corner as +0.115 ns and
hold as +0.304 ns (slow) and +0.097 ns (fast). The IR check stopped on a
feed point of the previous outline, because the committed copy of the feed
points had not been rewritten from the new straps. The finish target now
rewrites it whenever it differs from the layout's.

``make signoff`` then ran the whole sign-off again at commit ``aaa6968``,
on the same layout, since no input of a stage had changed. It took 40
minutes (DRC 23 of them) and gave the verdict below.

::

   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS damietta_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

4. Project checks
=================

The project's own checks ran on the same layout, the last time from
``make signoff``. All passed but the size check, which is open.

============================  ===============================================
Check                         Result
============================  ===============================================
``make check-flow``           no constraint fault, no input-to-output path
``make check-routed``         47 items, 1,876 of 1,876 column bits at site
``make clocks``               0 faults, trees 28 ps apart
``make equiv``                RTL = synthesized = placed netlist
``make reset-sim``            no unknown control output, RTL and placed
``make scan-sim``             16 chains shift through the routed netlist
``make placed-size``          fails: 53,413 placed, 56,764 routed
============================  ===============================================

The block is therefore not signed off. The sign-off command passes, and
the size check fails against the specification's 31,000 cells.
