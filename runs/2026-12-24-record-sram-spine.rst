..
   ===========================================================================
   2026-12-24-record-sram-spine.rst
   Clean rebuild and sign-off with the SRAM clock spine
   ===========================================================================

======================================
Run 2026-12-24-record-sram-spine
======================================

1. Run
======

Commit ``c06f12f``, which clocks the SRAMs from a spine of their own (run
2026-12-24-sram-clock-spine), was cloned afresh with ``build`` a link to an
empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt synthesis
and the layout to GDS, ran the whole sign-off and all nine project checks,
and wrote sign-off's figures to ``runs/signoff.csv``. It took 26 minutes at
eight threads.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 192 s
   PASS  drc          3 of 3 items passed, 1370 s
   SIGNOFF PASS damietta_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone stood outside the folder that holds the locked limits, so
sign-off found no lock to compare and did not run that check. The routed
DEF has the checksum of the exploratory build of run
2026-12-24-sram-clock-spine.

2. Result
=========

The figures before and after are listed below. The first column is the
record run of release 1.1 (run 2026-12-23-record-eco-clock).

=============================  =================  =================
Figure                         Release 1.1        SRAM spine
=============================  =================  =================
Setup slack, slow corner       +0.425 ns          +0.542 ns
Hold slack, slow / fast        +0.262 / +0.090    +0.317 / +0.091
Shift mode, setup / hold       +24.704 / +0.090   +24.533 / +0.091
Capture mode, setup / hold     +24.703 / +0.090   +24.535 / +0.092
``clk`` skew, clocks check     0.211 ns           0.232 ns
Port skew                      0.104 ns           0.057 ns
``aclk`` against ``clk``       24 ps earlier      62 ps earlier
IR drop, VDD / VSS             0.078% / 0.083%    0.066% / 0.061%
Power at the workload          41.6 mW            42.0 mW
Cell area                      943,073 um2        935,623 um2
Routed cells                   55,718             55,246
=============================  =================  =================

All nine project checks passed on the same layout, the clock report with
its new window on the SRAM leads among them. Equivalence, the four-state
reset simulation and the scan shift simulation through all 16 chains
passed as before. The ``clk`` skew by sign-off rose by 21 ps, while the
flow's clock report gives the register tree the same skew as before
(0.248 ns against 0.247 ns). The power grew by 0.4 mW, mostly in the
spine's 14 strong buffers.

3. Not checked
==============

The lock check did not run in this clone. The release run that followed,
in a clone beside the locked limits, passed sign-off with the release bars,
but the read-back of its hand-off views failed, and the spine was reverted
(run 2026-12-24-sram-clock-spine, section 5). ``runs/signoff.csv`` holds
the figures of release 1.1 again.
