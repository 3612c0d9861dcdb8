..
   ===========================================================================
   2026-12-23-release-record.rst
   Clean rebuild and whole sign-off that records the figures
   ===========================================================================

====================================
Run 2026-12-23-release-record
====================================

1. Run
======

Commit ``444a35e`` was cloned afresh, with ``build`` a link to an empty
folder, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt synthesis,
the layout to GDS, the whole sign-off and the project's checks, at eight
threads. The layout is that of run 2026-12-23-closure-grid (run 2), and
its routed DEF has the same checksum.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS damietta_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pass drop/VDD | 0.078417 % (at most 3), 0.941 mV at clkbuf_2_0__f_clk (867.12, 454.107)
   pass drop/VSS | 0.083333 % (at most 3), 1 mV at clkbuf_2_0__f_clk (867.12, 456.99)
   pass all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   pass control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The figures went to ``runs/signoff.csv``. Against the closure record (run
2026-12-23-closure-record) they moved as listed below.

===========================  ================  ================
Figure                       Closure record    This run
===========================  ================  ================
Setup slack, slow corner     +0.116 ns         +0.353 ns
Hold slack, fast corner      +0.095 ns         +0.095 ns
Hold slack, slow corner      +0.313 ns         +0.280 ns
Shift mode setup, slow       +23.927 ns        +24.928 ns
Static IR drop VDD, VSS      0.023%, 0.017%    0.078%, 0.083%
Power at the workload        41.4 mW           41.5 mW
Cell area                    936,414 um2       942,024 um2
Routed wire length           4.07 m            4.11 m
Placed, routed cells         52,948, 55,333    53,084, 55,656
Gate-level simulation        21 of 24          24 of 24
Verdict                      SIGNOFF FAIL      SIGNOFF PASS
===========================  ================  ================

The drop rose because the logic area no longer has Metal5 straps, and each
rail reaches TopMetal1 through stacks of two cuts. Its largest value lies
at a clock buffer beside the column's east edge.

3. Project checks
=================

Six of the eight project checks passed: the constraint checks of both
modes, the size check (53,084 placed and 55,656 routed, -0.6% and -2.0%
from the plan), the clock report, equivalence of the RTL, synthesized and
placed netlists, the four-state reset simulation and the scan shift
simulation of all 16 chains. The floorplan check and the routed check
failed on one line each.

.. code-block:: text

   FAIL supply layers Metal1 Metal3 Metal5 TopMetal1
   44 passed, 1 failed

The grid generator puts a fill patch (``SHAPE DRCFILL``) on Metal3 between
the cut enclosures of the middle vias of every two-cut rail stack, and the
check counted it as supply wiring. The check now counts such fill apart
from straps and rails (commit after ``444a35e``). Run on the same build, it
passed 45 of 45 items on the placed DEF and 47 of 47 with the routed DEF,
and with one fill patch turned into a Metal3 stripe it failed the supply
layer line.

4. Open
=======

Global routing still ends one track over the capacity held back, so the
global-route-overflow row stays in the pending list, and a release run
with the release bars will not give SIGNOFF PASS while it stands.
