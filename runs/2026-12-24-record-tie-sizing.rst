..
   ===========================================================================
   2026-12-24-record-tie-sizing.rst
   Clean rebuild with shared tie cells and the sized clk tree
   ===========================================================================

===================================
Run 2026-12-24-record-tie-sizing
===================================

1. Run
======

Commit ``4a6c646``, which shares the SRAM tie cells (run
2026-12-24-tie-sharing) and sizes the routed ``clk`` tree in the ECO stage
(run 2026-12-24-clock-sizing), was cloned afresh beside the locked limits
with ``build`` a link to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt synthesis and the layout to GDS, ran the
whole sign-off and all nine project checks, and wrote sign-off's figures to
``runs/signoff.csv``. It took 23 minutes at eight threads.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 94 s
   PASS  clocks       16 of 16 items passed, 182 s
   PASS  drc          3 of 3 items passed, 1170 s
   SIGNOFF PASS damietta_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The routed DEF has the checksum of the build in the working tree.

Two earlier clean rebuilds failed. The first, of commit ``bbe680e``, gave
each shared tie cell and its net one name, which a Verilog module cannot
hold, so sign-off's rtl, structure, crossings and equivalence checks could
not read the routed netlist (``Failed to detect width for identifier
\u_mmem0_tie_low_9``). The run was stopped there, and commit ``940ff36``
named the nets apart. The second, of that commit, failed sign-off's clocks
check on the slew at 24 register clock pins (172 ps at the typical corner
against 150 ps), which the first version of the tree sizing had caused.
Commit ``4a6c646`` bounds the slew, and sign-off's clocks, slack and
electrical checks passed on it in the working tree (``--only``, SIGNOFF
PARTIAL) before this run.

2. Result
=========

The figures before and after are listed below. The first column is the
record run of release 1.3 (run 2026-12-24-record-spine-retake).

=================================  =================  =================
Figure                             Release 1.3        This run
=================================  =================  =================
Setup slack, slow corner           +0.234 ns          +0.719 ns
Hold slack, slow / fast            +0.310 / +0.095    +0.311 / +0.095
Shift mode, setup / hold           +24.640 / +0.095   +24.895 / +0.095
Capture mode, setup / hold         +24.640 / +0.095   +23.822 / +0.094
``clk`` skew, clocks check         0.178 ns           0.135 ns
Clock slew at registers, typical   below 150 ps       107 ps
Port skew                          0.076 ns           0.056 ns
``aclk`` against ``clk``           36 ps later        27 ps earlier
IR drop, VDD / VSS                 0.065% / 0.061%    0.053% / 0.051%
Power at the workload              41.5 mW            41.8 mW
Cell area                          932,299 um2        930,090 um2
Wire length                        3.974 m            4.048 m
Placed / routed cells              53,084 / 55,055    51,887 / 53,728
Hold cells                         444                638
Global route, first / after        1 / 1 track        1 track / none
the repair
=================================  =================  =================

All nine project checks passed on the same layout. The size check holds
the placed and routed counts to the plan of the specification's size
section (-2.9% and -5.3% from the plan of that commit). Equivalence of the
synthesized and placed netlists, the four-state reset simulation and the
scan shift simulation through all 16 chains passed as before.

Global routing's first route leaves one track on the vertical layers at
the column's east edge (856.8, 496.8 um), and the incremental route after
the repair on global routes ends with none, so detailed routing starts
from routes without overflow. In the ECO stage the incremental global
route of the first sizing pass, over the 326 nets that the pass and the
legalizer changed, ends eight tracks over, and the later passes none. The
ECO stage's detailed routing ends with no violation, and sign-off's DRC
passes.

3. Not checked
==============

The views for chip integration were not built in this run. The release
run that follows builds and reads them back.
