..
   ===========================================================================
   2026-12-22-place-units.rst
   First placement of the RTL units
   ===========================================================================

=====================================
Run 2026-12-22-place-units
=====================================

1. Run
======

This run took the RTL units through synthesis, floorplan, scan swap, power
grid, register columns, scan stitching and placement at the slow corner with
four threads. The committed top level did not yet instantiate
``tap_file``, ``branch_metric``, ``acs`` and ``rls_engine`` at the time, so
the run used a top level that joins them to the existing signals by name and
is not part of the repository. Its figures must be taken again on the
committed top level. The whole flow took 2 minutes, of which synthesis
took about 40 seconds and global placement 32 seconds.

2. Outline
==========

The floorplan stage derived the outline below from the synthesized netlist.

==============================  ===============
Figure                          Value
==============================  ===============
Synthesized cells               46,442
Flip-flops, all with scan twin  7,532
Cell area with scan             841,368 um2
Macro area                      843,025 um2
Core                            1,716.00 x 1,368.36 um
Die                             1,739.04 x 1,391.04 um
Outline ratio                   1.2502
Starting utilization            0.5590
==============================  ===============

The core is higher than the 1,236 um that the SRAM column needs, with
132 um left north of u_smem0.

3. Placement
============

The placed design is summarized below.

==============================  ===============
Figure                          Value
==============================  ===============
Placed cells                    52,358
Cell area                       886,374 um2
Utilization after repair        0.589
Setup WNS                       -3.353 ns
Setup TNS                       -1,221.9 ns
Hold WNS                        -0.682 ns
Register-column bits            1,924 matched, 1,924 at their sites
Scan chains                     15 of 484 to 486 cells on clk, 264 cells on aclk
Global-route estimate           23,588 tracks over the adjusted capacity on 13,098 gcell edges, none over the full capacity
==============================  ===============

The cells by unit are listed below. Cells that the layout added (repair
buffers and ties) carry no unit name.

====================  ======  ============
Unit                  Cells   Area (um2)
====================  ======  ============
u_rls                 18,897  331,422
u_acs                 8,023   110,811
u_correlator          5,651   90,677
u_branch_metric       5,055   90,597
u_sequencer           2,624   68,483
u_sample_writer       2,132   45,683
u_taps                1,828   58,228
u_axi_regs            1,225   24,714
u_traceback           1,033   22,150
SRAM wrappers         1,362   9,885
Reset synchronizers   6       269
Top level             855     4,872
Layout                3,667   28,586
====================  ======  ============

The SRAM wrappers hold only the tie cells of the BIST and mask pins.

4. Timing
=========

The flow runs no setup repair before the clock tree, so the slack above is
that of design repair alone, with ideal clocks. The worst paths start at the
RLS schedule registers (``u_rls.control_q``) and end at the ``pi_q``
registers of each antenna. Along them minimum-size cells drive long or
heavily loaded nets.

::

   0.82    2.14 ^ u_rls._24366_/Y (sg13g2_inv_1)
   0.81    2.95 v u_rls._24372_/Y (sg13g2_inv_1)
   1.54    6.98 ^ u_rls._28948_/Y (sg13g2_a22oi_1)
  -3.35   slack (VIOLATED)

The delay sits in cell sizes and fanout, not in logic depth, which points
at timing repair after the clock tree rather than at the floorplan. Ten
endpoints in the report's first groups miss setup.

5. Checks
=========

``make ci-flow`` passed. ``flow/check.tcl`` found no fault in either mode,
and ``scripts/check_floorplan.py`` passed all 44 checks. Both checks were
then run on bad inputs and failed as they should, as shown below.

=====================================================  ==============================================
Bad input                                              Result
=====================================================  ==============================================
DEF with ``smp_data[0]`` moved to the south edge       FAIL pin sides (1 wrong: smp_data[0] on south)
SDC without the ``dec_*`` output delays and with a     constraint matches nothing: get_ports
query of a port that does not exist                    no_such_port, and 38 unconstrained endpoints
=====================================================  ==============================================

The scan-chain check found a real fault in an earlier run, where the chains
were paired with scan ports sorted separately by position, so that
``scan_in[0]`` fed the chain that ended on ``scan_out[10]``. The stitching
now closes every chain on the scan output of its own index.

6. Not checked
==============

Routing, the clock tree, hold repair, the fast corner, static IR drop and
sign-off timing were not run. The placement's slack is the slow corner only.
