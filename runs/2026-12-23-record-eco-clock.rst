..
   ===========================================================================
   2026-12-23-record-eco-clock.rst
   Clean rebuild and sign-off with the routed clock repair
   ===========================================================================

======================================
Run 2026-12-23-record-eco-clock
======================================

1. Run
======

Commit ``a4e8a38``, which adds the routed clock tree repair to the ECO stage
(run 2026-12-23-closure-eco-clock), was cloned afresh with ``build`` a
link to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt
synthesis and the layout to GDS, ran the whole sign-off and every project
check, and wrote sign-off's figures to ``runs/signoff.csv``. It took 47
minutes at eight threads.

.. code-block:: text

   SIGNOFF PASS damietta_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All eight project checks passed on the same layout. The routed DEF has the
checksum of the exploratory build of run 2026-12-23-closure-eco-clock.

The capture-mode check that followed in the next commit was then run on
this build, with its own timing of the netlist view and sign-off's
extraction. Its worst slacks equal those of shift mode at both corners,
because the binding paths do not pass through scan enable. It was seen to
fail on reports with a negative hold slack, with no hold line, and with
unannotated nets.

2. Result
=========

The figures before and after are listed below. The first column is the
record run of the release layout (run 2026-12-23-release-record).

=====================================  ================  ================
Figure                                 Release record    This run
=====================================  ================  ================
Setup slack, slow corner               +0.353 ns         +0.425 ns
Hold slack, fast corner                +0.095 ns         +0.090 ns
Hold slack, slow corner                +0.280 ns         +0.262 ns
Shift-mode setup, slow corner          +24.928 ns        +24.704 ns
Capture-mode setup, hold               not run           +24.703 ns, +0.090 ns
``clk`` skew, sign-off                 0.251 ns          0.211 ns
``clk`` skew, clock report             0.275 ns          0.247 ns
``clk`` insertion, sign-off mean       1.313 ns          1.533 ns
Port skew, sign-off                    0.099 ns          0.104 ns
Static IR drop, VDD and VSS            0.078%, 0.083%    0.078%, 0.083%
Power at the workload                  41.5 mW           41.6 mW
Cell area                              942,024 um2       943,073 um2
Routed cells                           55,656            55,718
Hold repair cells, routed              1,123             1,183
Routed wire length                     4.107 m           4.110 m
Global-route overflow (tracks)         1                 1
=====================================  ================  ================

3. Left open
============

Global routing still ends one track over the capacity held back, which the
ECO stage cannot change (run 2026-12-23-closure-last-track). The ``clk``
skew stays above the builder's 0.15 ns.
