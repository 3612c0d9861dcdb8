..
   ===========================================================================
   2026-12-24-record-hooks.rst
   Clean rebuild with the layout tool's options as hooks
   ===========================================================================

===============================
Run 2026-12-24-record-hooks
===============================

1. Run
======

The clock tree stage gave the tree builder two bounds that only the layout
tool has, and the route and ECO stages extracted with a rules command and
an option of its own. Those now stand in the tool layer as hooks, which a
stage sources where they exist, and the stages run stock OpenROAD commands
otherwise (``extract_parasitics -ext_model_file`` for the extraction, and
the tree builder without the two bounds). With the hooks the stages run
the same commands as before. The rebuild from the floorplan in the working
tree gave the routed DEF of release 1.4 (sha256 ``e9bcb026...``).

Commit ``e87b0d3`` was then cloned afresh beside the locked limits with
``build`` a link to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt synthesis and the layout to GDS, ran the
whole sign-off and all nine project checks, and wrote sign-off's figures to
``runs/signoff.csv``. It took 20 minutes at eight threads.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 95 s
   PASS  clocks       16 of 16 items passed, 150 s
   PASS  drc          3 of 3 items passed, 1054 s
   SIGNOFF PASS damietta_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Result
=========

The routed DEF has the checksum of release 1.4, and the 15 figures written
to ``runs/signoff.csv`` equal those of release 1.4. The figures that the
README gives are listed below against release 1.4.

=================================  =================  =================
Figure                             Release 1.4        This run
=================================  =================  =================
Setup slack, slow corner           +0.719 ns          +0.719 ns
Hold slack, slow / fast            +0.311 / +0.095    +0.311 / +0.095
Shift mode, setup / hold           +24.895 / +0.095   +24.895 / +0.095
``clk`` skew, clocks check         0.135 ns           0.135 ns
Port skew                          0.056 ns           0.056 ns
IR drop, VDD / VSS                 0.053% / 0.051%    0.053% / 0.051%
Power at the workload              41.8 mW            41.8 mW
Global route, first / after        1 track / none     1 / 0 gcells
the repair
=================================  =================  =================

All nine project checks passed on the same layout.

3. Not checked
==============

The stages were not run without the hooks, so the stock fallbacks (the
tree builder without the bounds, the extraction by its rules file) are
untried in this flow, and a tree built without the skew bound would differ.
