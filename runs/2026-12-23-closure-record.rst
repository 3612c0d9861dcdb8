..
   ===========================================================================
   2026-12-23-closure-record.rst
   Clean rebuild and whole sign-off of the closure layout
   ===========================================================================

==================================
Run 2026-12-23-closure-record
==================================

1. Run
======

Commit ``39579f0`` was cloned afresh with an empty build folder. The first
attempt, ``make release``, rebuilt synthesis and the layout to GDS at eight
threads and ran every project check, but sign-off refused the run at once,
because the release bars and ``--record`` may not share one run.

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release target now runs sign-off with ``--release`` alone. ``make
signoff SIGNOFF_FLAGS=--record`` then ran on the same build, which it did
not rebuild, and wrote ``runs/signoff.csv``. The whole sign-off took 45
minutes, DRC most of it.

2. Result
=========

.. code-block:: text

   FAIL  gatesim      21 of 24 items passed, 780 s
     fail final/test=workload: ... scan_out bits 0x0100 stood at 1 through the run in functional mode
     fail final/test=levels: ...
     fail final/test=backpressure: ...
   PASS  drc          3 of 3 items passed, 2720 s
   SIGNOFF FAIL damietta_eq (not signed off): 28 passed; failed: gatesim;
     not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, and so did every project check of ``make
signoff`` (check-flow, check-floorplan, check-routed, placed-size, clocks,
equivalence, the reset simulations and the scan shift simulation). The 11
faults of the project's checks were planted in a run of the fault group
alone (``--only faults`` on a copy of the configuration without the release
marks), and each was caught.

=============================  ==============  ==============
Figure                         Frozen          Closure
=============================  ==============  ==============
Setup slack, slow              +0.115 ns       +0.116 ns
Hold slack, fast               +0.097 ns       +0.095 ns
IR drop VDD, VSS               0.044, 0.026%   0.023, 0.017%
Power at the workload          44.7 mW         41.4 mW
Cell area                      959,658 um2     936,410 um2
Routed wire length             4.34 m          4.07 m
DRC, LVS                       pass            pass
=============================  ==============  ==============

3. Gate-level failure
=====================

The bench expected each ``scan_out`` bit that starts at 1 to change during
a functional run, to find an output tied high. The interface specifies no
value for ``scan_out`` in functional mode, and after scan insertion each bit
is the last register of its chain. Chain 8 of the closure layout ends on
``u_correlator.tsc_q[5]``, a training-code bit that holds 1 through the
workload, levels and backpressure runs. The design does what its
specification states, and the check had no sound basis, since at RTL the
scan outputs are tied to 0 and it could only ever fire on a netlist. The
bench no longer makes it (commit ``df25faf``), the interface states that
``scan_out`` carries no function in functional mode, and the scan shift
simulation of the routed netlist checks every chain. Sign-off's gate-level
simulation alone, with the changed bench on the same build (``--only
gatesim``), then passed all 24 items in 386 s. A whole sign-off after the
change has not been run.
