..
   ===========================================================================
   2026-12-23-size.rst
   Size accounting, corrected plan and release faults
   ===========================================================================

=========================
Run 2026-12-23-size
=========================

1. Run
======

This run accounted for the cells of the frozen design and corrected the
planned size. It read the synthesized netlist and the placed and routed DEF
of run 2026-12-23-rtl-freeze (RTL of commit ``c0461e4``, layout of commit
``7782169``) and ran no synthesis and no layout stage. ``make size-by-unit``
breaks the synthesized netlist down by unit, cell type and structure in
4 s, and ``make placed-size`` counts the placed and routed DEF by unit and
layout class against the plan in 2 s.

2. Cause
========

The first plan gave 32,200 cells, against 53,413 placed and 56,764 routed.
Counted from the arithmetic at the RTL's widths, the nine units need about
41,200 cells, and synthesis gives 45,238. The budgets of ``u_rls``,
``u_acs``, ``u_correlator`` and ``u_sequencer`` held about half of their
arithmetic. The four lane arrays of ``u_rls`` alone hold 5,505 cells, and the
32 candidate adders and 31 modulo comparisons of ``u_acs`` hold 3,257.

::

   unit               cells        um2    flops    gates      xor      aoi nand/nor
   u_rls              18168     296186     3059       71     1699     6115     3941
   u_acs               7935     100688      689        0      718     2900     1766
   g_antenna[*].u_datapath.g_lane[*].u_lane.product_q[*]        144    5499      59612
   path_metric_q[*][*] + survivor_q[*]                            0    3257      32102

The layout adds 9,468 cells at placement and 14,854 after routing. The
earlier count of 7,166 and 12,552 left out 2,302 tie cells that the design
repair names after a load inside a unit, so the units carried them. The
design repair and setup repair also take out 2,161 synthesized cells by
placement and 4,196 by the end of the ECO stage.

3. Fix
======

The size section of the specification now derives each unit's expected
size, lists the structures of the four large units and the layout cells by
class, and gives the corrected plan as a table of units and layout classes.
The size check reads that table, tells the layout's cells from the
synthesized ones by name, and holds the placed and the routed total within
10% of the plan. The figures before and after are listed below.

==============================  ======================  ======================
Figure                          Before                  After
==============================  ======================  ======================
Planned placed cells            31,000 (limit)          53,413 (plan, 10%)
Planned routed cells            31,000 (limit)          56,764 (plan, 10%)
Layout cells, placed            7,166                   9,468, tie cells added
Layout cells, routed            12,552                  14,854
``u_rls`` placed                17,900 with its ties    17,520 synthesized cells
``make placed-size``            fails                   passes, +0.0% and +0.0%
==============================  ======================  ======================

The accounting found the structures below, which the specification does
not need. None was changed.

================================================  ======
Finding                                           Cells
================================================  ======
One tie cell for each tied SRAM pin                1,362
Clock tree buffers beyond a fanout-8 tree          1,200
Hold delay cells in front of SRAM inputs             369
Inverter pairs between SRAM reads and captures       768
Upper 11 bits of the correlator signal energy         45
================================================  ======

The inverter pairs are in the synthesized netlist only, since the layout
takes them out again.

4. Bad inputs
=============

The size check was seen to fail on the inputs below. The first was a real
slip in the first draft of the plan table, which gave 242 port buffers
where the layout has 243 (``test_mode_input`` among them).

==========================================  ==================================================================
Input                                       Result
==========================================  ==================================================================
Plan rows that do not add up to the total   FAIL plan rows add up to 53412 placed and 56763 routed
Placed DEF with every ``u_rls`` cell twice  FAIL 71,313 cells in the placed DEF lie +33.5% from the plan's 53,413
Routed DEF cut at 5 MB                      FAIL routed DEF: ... has no complete COMPONENTS section
Plan document without the section           FAIL plan: README.md has no section 'Planned size'
==========================================  ==================================================================

The 17,518 copied cells are reported as unclassified and counted in the
total. The unit breakdown fails on a missing netlist and on a master that
the LEF lacks.

5. Release faults
=================

Each project check now has a fault of its own in the sign-off
configuration, marked for the release run. The sign-off command refuses
``--only`` together with ``--release``, so the fault group was run from a
copy of the configuration without the release marks, with ``signoff run
... --only faults -j 4 --out build/signoff_faults``, in 165 s. It caught 9
of the 11 faults.

=================================  ==============================  ===============================================
Fault                              Check                           Result
=================================  ==============================  ===============================================
schedule_read_before_write         Schedule generator              caught, read before its write
check_flow_unconstrained_outputs   ``make check-flow``             caught, 38 unconstrained ``dec_*`` endpoints
check_floorplan_pin_side           ``make check-floorplan``        not run, fails without the fault
check_routed_columns_moved         ``make check-routed``           not run, fails without the fault
placed_size_over_plan              ``make placed-size``            caught, +33.5% placed
clocks_without_trees               ``make clocks``                 caught, clk tree drives 3999 loads from clk
equiv_synth_register_tied          ``make equiv-synth``            caught, equivalence failed with exit 1
equiv_place_register_tied          ``make equiv-place``            caught, equivalence failed with exit 1
reset_sim_rtl_outputs_unreset      ``make reset-sim-rtl``          caught, dec_carrier unknown after reset
reset_sim_place_carrier_unreset    ``make reset-sim-place``        caught, dec_carrier unknown after reset
scan_sim_scan_enable_cut           ``make scan-sim``               caught, chain 9 shifts x
=================================  ==============================  ===============================================

The floorplan and routed-column checks read the floorplan and scan-swap DEF
for the starting utilization, which the layout copy used here does not
hold, so they fail on the clean copy too. Their faults were checked by
calling the check's own functions on the damaged DEF, which gave ``FAIL pin
sides (1 wrong: smp_data[0] on south)`` and ``FAIL register columns in
routed DEF: 1556 of 1876 bits at their sites (82.94%)``. A first try of the
placed reset fault cut the reset of ``dec_valid``, which the bench drives to
a known value within reset, and was not caught. It now cuts the reset of
``dec_carrier[0]``.

6. Not checked
==============

No release run of the sign-off command was made, and the two floorplan
faults were not run through it on a clean copy. The expected sizes are
estimates from per-bit costs. The findings of section 3 were not acted on,
and the layout-class rows of the plan hold the figures of run
2026-12-23-rtl-freeze until the clock tree and hold work gives new ones.
