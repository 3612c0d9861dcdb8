..
   ===========================================================================
   2026-12-23-place-timing.rst
   Setup repair at placement and control port trees
   ===========================================================================

=====================================
Run 2026-12-23-place-timing
=====================================

1. Run
======

This run took the same netlist as run 2026-12-22-place-units (46,442
synthesized cells, the top level that joins the loop units outside the
repository) through placement with setup repair, at the slow and the fast
corner, with eight threads. The placement stage took 58 seconds, of which
setup repair took 18.

2. Cause
========

The first placement ran design repair only. The worst paths started at the
RLS schedule registers (``u_rls.control_q``) and ended at the ``pi_q``
registers of each antenna, through minimum-size cells that drove long wires.

::

   0.11    0.70    0.82    2.14 ^ u_rls._24366_/Y (sg13g2_inv_1)
   0.11    1.04    0.91    5.44 v u_rls._28946_/Y (sg13g2_a21oi_1)
   0.11    1.48    1.54    6.98 ^ u_rls._28948_/Y (sg13g2_a22oi_1)
                          -3.35   slack (VIOLATED)

The design repair also strung the 7,540 loads of ``scan_en`` into a chain of
about 20 buffers, and a first try of setup repair on an unlegalized
placement lost what it gained when the legalizer moved cells by up to
207 um (slack -6.41 ns after legalization, against -2.63 ns before it).

3. Fix
======

The placement stage now builds a buffer tree of fanout 8 on ``scan_en`` (4
levels, 1,078 buffers) and on ``test_mode`` when it needs one (5 loads, none
built), legalizes after design repair, runs setup repair on the legal
placement and legalizes again. The RLS paths then meet by 0.17 ns. The worst
path is now an SRAM read.

::

   u_smem2.u_macro/A_DOUT[20] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.75    6.75
   rebuffer75706/X (sg13g2_buf_1)                          0.15    0.71    7.46
   u_sample_writer.sample_data[148]$_DFF_P_/D (sg13g2_sdfrbpq_2)   0.14    7.60
                                                                   0.09   slack (MET)

The capture register of that read bit stands about 800 um from the macro
pin, so the read leaves under 0.1 ns for the wire.

4. Results
==========

The figures before and after are listed below, with ideal clocks, 5% derates
and the specification's uncertainty.

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
Placed cells                    52,358           53,442
Cell area                       886,374 um2      899,298 um2
Utilization                     0.589            0.598
Setup WNS, slow corner          -3.353 ns        +0.091 ns
Setup TNS, slow corner          -1,221.9 ns      0
Setup WNS, fast corner          not run          +3.288 ns
Hold WNS, slow corner           -0.682 ns        -0.681 ns
Hold WNS, fast corner           not run          -0.283 ns
``scan_en`` buffer levels       about 20         4
==============================  ===============  ===============

The hold misses are on the SRAM data inputs (``u_mmem0.u_macro/A_DIN``) with
ideal clocks. Hold is repaired after the clock tree.

5. Not checked
==============

The setup repair rebuilt 1,303 cones of logic, so the equivalence check of
the placed netlist will take longer. It was not run.
