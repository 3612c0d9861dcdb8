..
   ===========================================================================
   release.rst
   Damietta-EQ release notes
   ===========================================================================

==============================
Damietta-EQ release notes
==============================

1. Release 2.2
==============

Release 2.2 of ``damietta_eq`` is commit ``4aa26d2``, built by run
2026-12-25-release-2.2. The run cloned that commit afresh beside the locked
limits, with ``build`` a link to an empty folder, and ran ``make release
RELEASE_RUN=2026-12-25-release-2.2``. It rebuilt the frozen layout of
release 1.5, the ECO 1 layout of release 1.6 and the revision 2 layout of
release 2.1, applied the completion mend to the last as an ECO stage,
signed each off under its own configuration with the release bars and
every project check, and built and read back a hand-off folder for each.
The run took 84 minutes.

Revision 2 now sets ``BURST_DONE`` and the carrier's ``CARRIER_DONE`` bit
of one completion on the same ``aclk`` edge, so that a reset beside a
burst's last word sets both bits or neither (interface specification,
section 3.5). Before, the two bits crossed from ``clk`` by two paths about
two cycles apart, and a reset in that gap set one of them alone (run
2026-12-25-completion-mend). The older layouts keep their RTL and carry the
fault as listed below. Software that waits on ``BURST_DONE`` alone can
miss a completion on each of them.

===========================  ===============================================
Layout                       Completion beside a reset
===========================  ===============================================
Frozen layout (releases 1.5  A burst whose last word is taken up to one
and earlier)                 ``clk`` cycle before ``rst_n`` falls sets no
                             ``BURST_DONE``, so its completion is lost.
                             This is read from the RTL, whose path is
                             ECO 1's, and was not simulated.
ECO 1 layout (releases 1.6   ``IRQ_STATUS`` can show ``CARRIER_DONE``
to 2.2)                      without ``BURST_DONE`` when ``rst_n`` falls
                             from one cycle before to one cycle after the
                             last word, and ``BURST_DONE`` without
                             ``CARRIER_DONE`` when the last word is taken 3
                             to 5 cycles after ``aresetn`` rises.
Revision 2 of releases 2.0   As the ECO 1 layout.
and 2.1
Revision 2 of release 2.2    Both bits or neither.
===========================  ===============================================

The results of the run are listed below.

=====================================  ============================  ==========================  ==========================
Item                                   Revision 2                    ECO 1 layout                Frozen layout
=====================================  ============================  ==========================  ==========================
Sign-off with the release bars         SIGNOFF PASS, 31 checks       SIGNOFF PASS, 32 checks     SIGNOFF PASS, 31 checks
Frozen table and goals                 ports, pins, pin order and    as release 1.6              not applicable
                                       outline kept; cell area
                                       898,736 um2 (at most
                                       951,016); power 32.759 mW
                                       (at most 33.1)
Faults of the project's checks         not applicable (none listed)  1 of 1 caught               14 of 14 caught
Figures against the record             17 of 17 within 2% of run     17 of 17 within 2% of run   17 of 17 within 2% of run
                                       2026-12-25-record-2.2         2026-12-25-record-2.2       2026-12-25-record-2.2
Project checks                         All 12 passed                 All 11 passed               All 11 passed
Routed DEF                             ``858cc478...``, from the     ``e106eaf8...``             ``e9bcb026...``
                                       layout ``e3ee319a...``
Hand-off folder                        23 files in                   23 files in                 23 files in
                                       ``damietta_eq-rev2``          ``damietta_eq-eco1``        ``damietta_eq``
Sealed read-back of the hand-off       0 faults, outputs within      0 faults                    0 faults
                                       0.05 ps of sign-off
Setup slack, slow corner               +0.317 ns                     +0.719 ns                   +0.719 ns
Hold slack, fast and slow corners      +0.089 ns, +0.279 ns          +0.096 ns, +0.313 ns        +0.095 ns, +0.311 ns
Power at the workload                  32.76 mW                      41.81 mW                    41.76 mW
Pending list                           No row                        No row                      No row
=====================================  ============================  ==========================  ==========================

2. Changes in release 2.2
=========================

The changes are listed below. The frozen RTL, testbench, constraints and
flow results of releases 1.5 and 1.6 are unchanged, and the two layouts
rebuild with their routed DEF checksums.

==================  ======================================================  ================================
Area                Change                                                  Run
==================  ======================================================  ================================
RTL                 Revision 2: ``BURST_DONE`` set from the carriers'       2026-12-25-completion-mend
                    completion events, ``done_seen_q`` removed
                    (``rev2/completion.patch``)
Layout              Revision 2: the routed layout of release 2.1 with the   2026-12-25-completion-mend
                    mend as an ECO stage, 64 cells added, 13 removed,
                    none moved, 106 nets rerouted
Testbench           Revision 2: completion bits beside each reset alone,    2026-12-25-completion-mend
                    in the ``resets`` run (``rev2/bench.patch``)
Checks              Revision 2's netlist proved equal to the netlist of     2026-12-25-completion-mend
                    ECO 1's RTL with the mend, register by register with
                    the gates as enables; the placed-netlist proof of its
                    ECO layout takes gate copies
CI                  Lock, design, bench, mutant and coverage checks under   2026-12-25-completion-mend
                    revision 2's configuration, 18.4 minutes in all
Documents           ``STATUS`` kept through ``aresetn``, register access    no run
                    order, back-pressure, partial bursts, training start
                    and the timeslot figure stated
==================  ======================================================  ================================

3. Open items in release 2.2
============================

The items below are open in release 2.2. The pending list is empty.

- The completion cases of revision 2's bench run at one seed on carriers 1
  and 2. They judge no ``irq`` around their resets and do not take both
  resets together.
- In revision 2's unit bench of the control registers, ``LAMBDA`` and
  ``TSC`` are reset only on the falling edge of the synchronized reset, as
  their clock gate holds their clock. With the reset low from time 0 a
  two-state simulation reads them as 0, so that bench starts the reset high.
- The placed-netlist equivalence of revision 2 reads the ECO's routed
  netlist, with copies of a clock gate accepted, since the ECO layout has no
  placed stage of its own.
- The items of release 2.1 below stay open.

4. Release 2.1
==============

Release 2.1 of ``damietta_eq`` is commit ``b8096ec``, built by run
2026-12-25-release-2.1. The run cloned that commit afresh beside the locked
limits, with ``build`` a link to an empty folder, and ran ``make release
RELEASE_RUN=2026-12-25-release-2.1``. It rebuilt the frozen layout of
release 1.5 and the ECO 1 layout of release 1.6, laid out revision 2 from
its own synthesis, signed each off under its own configuration with the
release bars and every project check, and built and read back a hand-off
folder for each. The run took 53 minutes.

Revision 2 is signed off in this release. Its second layout gates 29
register groups of the ECO 1 design, copies a gate beside each far group
of its registers and draws 32.76 mW at the workload against the goal of
33.1 mW (run 2026-12-25-rev2-attempt2). Its function, pins, pin order and
outline are those of ECO 1 (specification, section 13). Each hand-off
folder now holds one SDC for each mode and corner (integration notes,
section 1.5). An earlier run of the release, of commit ``4619afd``, was
stopped after the frozen layout's sign-off failed on one planted fault,
whose expected text the clean check printed too, since make echoes the
check's failure message with its recipe. Commit ``b8096ec`` tells that
fault by the proof's status. The results of the run are listed below.

=====================================  ============================  ==========================  ==========================
Item                                   Revision 2                    ECO 1 layout                Frozen layout
=====================================  ============================  ==========================  ==========================
Sign-off with the release bars         SIGNOFF PASS, 31 checks       SIGNOFF PASS, 32 checks     SIGNOFF PASS, 31 checks
Frozen table and goals                 ports, pins, pin order and    as release 1.6              not applicable
                                       outline kept; cell area
                                       898,362 um2 (at most
                                       951,016); power 32.761 mW
                                       (at most 33.1)
Faults of the project's checks         not applicable (none listed)  1 of 1 caught               14 of 14 caught
Figures against the record             17 of 17 within 2% of run     17 of 17 within 2% of run   17 of 17 within 2% of run
                                       2026-12-25-record-2.1         2026-12-25-record-2.1       2026-12-25-record-2.1
Project checks                         All 12 passed                 All 11 passed               All 11 passed
Routed DEF                             ``e3ee319a...``               ``e106eaf8...``             ``e9bcb026...``
Hand-off folder                        23 files in                   23 files in                 23 files in
                                       ``damietta_eq-rev2``          ``damietta_eq-eco1``        ``damietta_eq``
Sealed read-back of the hand-off       0 faults, outputs within      0 faults                    0 faults
                                       0.05 ps of sign-off
Setup slack, slow corner               +0.317 ns                     +0.719 ns                   +0.719 ns
Hold slack, fast and slow corners      +0.089 ns, +0.277 ns          +0.096 ns, +0.313 ns        +0.095 ns, +0.311 ns
Power at the workload                  32.76 mW                      41.81 mW                    41.76 mW
Pending list                           No row                        No row                      No row
=====================================  ============================  ==========================  ==========================

5. Changes in release 2.1
=========================

The changes are listed below. The frozen RTL, testbench, constraints and
flow results of releases 1.5 and 1.6 are unchanged, and the two layouts
rebuild with their routed DEF checksums.

==================  ======================================================  ================================
Area                Change                                                  Run
==================  ======================================================  ================================
Registers           Revision 2: the sample writer's input and skid          2026-12-25-rev2-attempt2
                    registers and the AXI write data gated again, and
                    five shared-enable groups gated, 29 gates in all
RTL                 Revision 2: the tap half bit at schedule age 3,         2026-12-25-rev2-attempt2
                    which never issues, takes ECO 1's netlist value
Layout              Revision 2: a gate copy for each group of a gate's      2026-12-25-rev2-attempt2
                    registers 200 um or more from the rest; inverters
                    in its clock tree
Hand-off            One SDC for each mode and corner, each with             2026-12-25-release-2.1
                    sign-off's reference pins of that corner
Checks              Planted faults of the schedule age proof, the           2026-12-25-release-2.1
                    capture cycles, ``scan_en`` timing and the tightened
                    ``irq`` bound
==================  ======================================================  ================================

6. Open items in release 2.1
============================

The items below are open in release 2.1. The pending list is empty.

- The same-cycle completion of two carriers is reached only in the control
  registers' unit bench, which sign-off does not run.
- The gating slack of revision 2 (+0.721 ns at worst) is from a session run
  by hand, not from a project check.
- The fault of ``scan_en`` timing reads the router's extraction, since a
  fault's copy of the checkout holds no parasitics of sign-off.
- The RLS engine's regressor and history stay ungated (run
  2026-12-25-rev2-attempt2, section 2).
- The items of release 1.5 below stay open for every layout.

7. Release 2.0
==============

Release 2.0 of ``damietta_eq`` is commit ``141bbc8``, built by run
2026-12-24-release-2.0. The run cloned that commit afresh beside the locked
limits, with ``build`` a link to an empty folder, and ran ``make release
RELEASE_RUN=2026-12-24-release-2.0``. It rebuilt the frozen layout of
release 1.5 and the ECO 1 layout of release 1.6, and laid out revision 2
from its own synthesis, signed each off under its own configuration with
the release bars and every project check, and built and read back a
hand-off folder for each. The run took 47 minutes.

Revision 2 gates the clocks of 21 register groups of the ECO 1 design and
changes nothing that software or the chip's pins see (specification,
section 13). It is not signed off, and it has no hand-off folder. Its power
goal, the estimate made before the change, stays open in the pending list,
which the release bars do not accept. Its folder was built with that item
open, after two faults of the hand-off script that the run met were fixed
(commits ``dc0754d`` and ``aad3933``, from the same run's sign-off), and
its sealed read-back then found the output slack of four AXI4-Lite ports
at the fast corner 1.29 to 1.41 ps off sign-off's, against 1 ps, so the
folder was moved to ``damietta_eq-rev2.rejected``. Its Liberty views read
back with no fault. The results of the run are listed below.

=====================================  ============================  ==========================  ==========================
Item                                   Revision 2                    ECO 1 layout                Frozen layout
=====================================  ============================  ==========================  ==========================
Sign-off with the release bars         SIGNOFF FAIL, 30 of 31 pass,  SIGNOFF PASS, 31 checks     SIGNOFF PASS, 31 checks
                                       goals fail on power
Frozen table and goals                 ports, pins, pin order and    as release 1.6              not applicable
                                       outline kept; cell area
                                       898,959 um2 (at most
                                       951,016); power 33.186 mW
                                       (at most 33.1)
Faults of the project's checks         not applicable (none listed)  not applicable (none        11 of 11 caught
                                                                     listed)
Figures against the record             17 of 17 within 2% of run     17 of 17 within 2% of run   17 of 17 within 2% of run
                                       2026-12-24-record-2.0         2026-12-24-record-2.0       2026-12-24-record-2.0
Project checks                         All 12 passed                 All 11 passed               All 11 passed
Hand-off folder                        21 files, moved to the        20 files in                 20 files in
                                       rejected folder               ``damietta_eq-eco1``        ``damietta_eq``
View read-back                         All 8 reports, 0 faults       All 8 reports, 0 faults     All 8 reports, 0 faults
Sealed read-back of the hand-off       4 faults, 1.29 to 1.41 ps     0 faults                    0 faults
                                       off sign-off (at most 1)
Setup slack, slow corner               +0.573 ns                     +0.719 ns                   +0.719 ns
Hold slack, fast and slow corners      +0.103 ns, +0.298 ns          +0.096 ns, +0.313 ns        +0.095 ns, +0.311 ns
Power at the workload                  33.19 mW                      41.81 mW                    41.8 mW
Pending list                           Power goal of revision 2      No row                      No row
=====================================  ============================  ==========================  ==========================

8. Changes in release 2.0
=========================

The changes are listed below. The frozen RTL, testbench, constraints and
flow results of releases 1.5 and 1.6 are unchanged, and the two layouts
rebuild with their routed DEF checksums.

==================  ======================================================  ================================
Area                Change                                                  Run
==================  ======================================================  ================================
Registers           Revision 2: 21 clock gates on register groups that      2026-12-24-rev2-estimate,
                    load seldom, chosen from the measured load rates        2026-12-24-rev2
Layout              Revision 2 laid out by the main flow with ECO 1's       2026-12-24-rev2
                    pins, routed globally against the layers' full tracks
Checks              Capture cycles in the scan simulation, ``scan_en``      2026-12-24-record-2.0
                    timing to every enable, the schedule age proof, and
                    the revision's equivalence with ECO 1
Testbench           The locked testbench of release 1.6, with the model     2026-12-24-record-2.0
                    at revision 0x01 and ``irq`` bounded as specified,
                    as patches after the locked one
==================  ======================================================  ================================

9. Open items in release 2.0
============================

The items below are open in release 2.0.

- The power goal of revision 2: 33.186 mW against 33.1 mW, after one
  attempt (run 2026-12-24-rev2, section 4). It is the only row of the
  pending list.
- The same-cycle completion of two carriers is reached only in the control
  registers' unit bench, which sign-off does not run.
- Revision 2's hand-off: its sealed read-back puts the output slack of
  ``s_axi_rdata`` and ``s_axi_rvalid`` at the fast corner 1.29 to 1.41 ps
  off sign-off's, over the 1 ps allowed for the reference pins that the
  hand-off SDC writes out, so the revision has no accepted folder.
- The faults of the new checks were run by hand and are not planted faults
  of the release.
- The items of release 1.5 below stay open for every layout.

10. Release 1.6
===============

Release 1.6 of ``damietta_eq`` is commit ``ae11313``, built by run
2026-12-24-release-1.6. The run cloned that commit afresh beside the locked
limits, with ``build`` a link to an empty folder, and ran ``make release
RELEASE_RUN=2026-12-24-release-1.6``. It rebuilt the frozen layout of
release 1.5 and signed it off under ``signoff/damietta_eq.toml``, then
applied ECO 1 to that layout's routed database and signed the result off
under ``signoff/damietta_eq_eco1.toml``, each with the release bars and
every project check, and built and read back a hand-off folder for each
layout. The run took 29 minutes. An earlier run of that name, at commit
``7e455d6``, stopped at the ECO layout's view read-back (run
2026-12-24-eco1, section 5).

The ECO 1 layout is the one for new designs. It reads revision 0x01 in its
ID and has the completion bits and enables of each carrier (interface
specification, section 2). The frozen layout reads revision 0x00. The
results of the run are listed below.

=====================================  ==========================  ==========================
Item                                   ECO 1 layout                Frozen layout
=====================================  ==========================  ==========================
Sign-off with the release bars         SIGNOFF PASS, 31 checks      SIGNOFF PASS, 31 checks
Frozen table and goals                 pass: no change of ports,   not applicable
                                       pins, outline, placement
                                       or clock tree beyond the
                                       listed cells; 227 cells
                                       added, 0 moved, 630 nets
                                       rerouted
Faults of the project's checks         not applicable (none        11 of 11 caught
                                       listed)
Figures against the record             17 of 17 within 2% of run   17 of 17 within 2% of run
                                       2026-12-24-record-eco1      2026-12-24-record-eco1
Project checks                         All 9 passed                All 9 passed
Hand-off folder                        19 files in                 19 files in
                                       ``damietta_eq-eco1``        ``damietta_eq``
View read-back                         All 8 reports, 0 faults     All 8 reports, 0 faults
Sealed read-back of the hand-off       0 faults, worst slack       0 faults, worst slack
                                       within 0.4 ps of sign-off   within 0.3 ps of sign-off
Setup slack, slow corner               +0.719 ns                   +0.719 ns
Hold slack, fast and slow corners      +0.096 ns, +0.313 ns        +0.095 ns, +0.311 ns
Pending list                           No row                      No row
=====================================  ==========================  ==========================

11. Changes in release 1.6
==========================

The changes are listed below. The frozen RTL, testbench, constraints and
flow scripts are those of release 1.5.

==================  ======================================================  ================================
Area                Change                                                  Run
==================  ======================================================  ================================
Registers           ECO 1: ``IRQ_STATUS`` and ``CTRL`` bits 11:8, a          2026-12-24-eco1
                    completion bit and an interrupt enable for each
                    carrier, and ID revision 0x01, as patches in ``eco/``
Layout              ECO 1 as a scripted stage on the signed-off routed      2026-12-24-eco1
                    database, with its own sign-off configuration,
                    frozen table and goals
Hand-off            Each mode's SDC stands alone, with the port budgets'    2026-12-24-release-1.6
                    reference pins written out, and is read back in a
                    session that reaches no file outside the folder
==================  ======================================================  ================================

12. Open items in release 1.6
=============================

The items below are open in release 1.6. None is a sign-off check or a row
of the pending list.

- The same-cycle completion of two carriers is reached only in the control
  registers' unit bench, which sign-off does not run (run 2026-12-24-eco1,
  section 6).
- The reference model is at revision 0x00, and the testbench extends it
  with the fields of revision 0x01.
- The items of release 1.5 below stay open for both layouts.

13. Release 1.5
===============

Release 1.5 of ``damietta_eq`` is commit ``a464c13``, built by run
2026-12-24-release-1.5. The run cloned that commit afresh beside the locked
limits, with ``build`` a link to an empty folder, and ran ``make release
RELEASE_RUN=2026-12-24-release-1.5``. It rebuilt synthesis and the layout
to GDS, ran the whole sign-off with the release bars and every project
check, and then built the hand-off views, read them back and gathered them
into ``build/handoff/damietta_eq`` (19 files, listed in its manifest
with their checksums, the layout's commit and the run). The run took
13 minutes.

The routed layout is that of release 1.4 (its routed DEF has the same
checksum), so the figures of release 1.4 hold for it. The results of the
run are listed below.

=====================================  ===========================================
Item                                   Result
=====================================  ===========================================
Sign-off with the release bars         SIGNOFF PASS, 31 checks passed, 3 not
                                       applicable (frozen, rebuilt, levels)
Faults of the project's checks         11 of 11 caught
Figures against the record             17 of 17 within 2% of run
                                       2026-12-24-record-hooks
Project checks                         All 9 passed, capture-mode timing among
                                       them
View read-back                         All 8 reports with 0 faults, the same
                                       reports as release 1.4
Setup slack, slow corner               +0.719 ns
Hold slack, fast and slow corners      +0.095 ns, +0.311 ns
``clk`` skew, sign-off                 0.135 ns
Global-route overflow                  1 gcell in the first route, none after
                                       the repair, both counted by the stage
Pending list                           No row
=====================================  ===========================================

14. Changes in release 1.5
==========================

The RTL, the floorplan and the routed layout are those of release 1.4. The
changes are listed below.

==================  ======================================================  ================================
Area                Change                                                  Run
==================  ======================================================  ================================
Global routing      The stage counts the gcells over capacity after its     2026-12-24-overflow-count
                    first route and after the repair, writes both to its
                    report and stops before detailed routing on any after
                    the repair; the ECO stage writes the count of each of
                    its incremental routes
Tool layer          The tree builder's own bounds and the extraction for    2026-12-24-record-hooks
                    timing are hooks; the stages run stock commands where
                    a hook is missing
Run records         Log lines of the layout tool are kept with the tool     2026-12-24-overflow-count
                    layer, and the records give their figures in prose
==================  ======================================================  ================================

15. Open items in release 1.5
=============================

The items below are open in release 1.5. None is a sign-off check or a row
of the pending list.

- Global routing's first route leaves one gcell over capacity at the SRAM
  column's east edge, which the repair on global routes reroutes, and the
  ECO stage's first sizing pass leaves eight, which its detailed routing
  closes with no violation (floorplan document, section 9, runs
  2026-12-24-overflow-trials and 2026-12-24-overflow-count).
- Mutant 104 is proved equivalent only while ``scan_en`` is low (run
  2026-12-23-mutant-proofs).
- The GDS holds no fill, and the kit's density minimums on Activ and Metal1
  to Metal5 are left to the chip's fill (run 2026-12-23-density).

16. Release 1.4
===============

Release 1.4 of ``damietta_eq`` is commit ``59e1a2e``, built by run
2026-12-24-release-1.4. The run cloned that commit afresh beside the locked
limits, with ``build`` a link to an empty folder, and ran ``make release
RELEASE_RUN=2026-12-24-release-1.4``. It rebuilt synthesis and the layout
to GDS, ran the whole sign-off with the release bars and every project
check, and then built the hand-off views, read them back and gathered them
into ``build/handoff/damietta_eq`` (19 files, listed in its manifest
with their checksums, the layout's commit and the run). The run took
15 minutes.

The results of the run are listed below.

=====================================  ===========================================
Item                                   Result
=====================================  ===========================================
Sign-off with the release bars         SIGNOFF PASS, 31 checks passed, 3 not
                                       applicable (frozen, rebuilt, levels)
Faults of the project's checks         11 of 11 caught
Figures against the record             17 of 17 within 2% of run
                                       2026-12-24-record-tie-sizing
Project checks                         All 9 passed, capture-mode timing among
                                       them
View read-back                         All 8 reports with 0 faults
Setup slack, slow corner               +0.719 ns
Hold slack, fast and slow corners      +0.095 ns, +0.311 ns
Capture mode, setup and hold           +23.822 ns, +0.094 ns
``clk`` skew, sign-off                 0.135 ns
``aclk`` against ``clk``, sign-off     27 ps earlier
Static IR drop, VDD and VSS            0.053%, 0.051% (limit 3%)
Power at the workload                  41.8 mW
Placed and routed cells                51,887 and 53,728
Hold cells                             638
Global-route overflow                  1 track in the first route, none after
                                       the repair
Pending list                           No row
=====================================  ===========================================

The figures of the README and of the integration notes come from this run
and from the record run before it (run 2026-12-24-record-tie-sizing),
whose routed DEF has the same checksum. This is the first release with no
row in the pending list, so the block is signed off at this commit.

17. Changes in release 1.4
==========================

The RTL and the floorplan are those of release 1.3. The changes are
listed below.

==================  ======================================================  ================================
Area                Change                                                  Run
==================  ======================================================  ================================
Placement           The tied SRAM pins share tie cells, up to eight pins    2026-12-24-tie-sharing
                    of one polarity along 50 um of pin edge to a cell: tie
                    cells 2,301 to 1,150, routed cells 55,055 to 53,728;
                    global routing's repair now ends with no overflow
ECO stage           The routed ``clk`` tree is sized on extracted wires in  2026-12-24-clock-sizing
                    three passes, with routing and extraction between and
                    the slew at the registers held to 150 ps: ``clk`` skew
                    by sign-off 0.178 to 0.135 ns
Tool layer          The routed tree repair hook is dropped, since it        2026-12-24-clock-sizing
                    counted the SRAM lead as skew and kept no round
Specification       The planned size takes its clock tree, hold and tie     2026-12-24-record-tie-sizing
                    rows from the record run: 52,270 placed and 54,755
                    routed
==================  ======================================================  ================================

18. Open items in release 1.4
=============================

The items below are open in release 1.4. None is a sign-off check or a row
of the pending list.

- Global routing's first route leaves one track on the vertical layers at
  the SRAM column's east edge, which the repair on global routes reroutes,
  and the ECO stage's incremental route after its first sizing pass ends
  eight tracks over, which the ECO stage's detailed routing closes with no
  violation (floorplan document, section 9, run
  2026-12-24-overflow-trials).
- Mutant 104 is proved equivalent only while ``scan_en`` is low (run
  2026-12-23-mutant-proofs).
- The GDS holds no fill, and the kit's density minimums on Activ and Metal1
  to Metal5 are left to the chip's fill (run 2026-12-23-density).

19. Release 1.3
===============

Release 1.3 of ``damietta_eq`` is commit ``f3109a0``, built by run
2026-12-24-release-1.3. The run cloned that commit afresh beside the locked
limits, with ``build`` a link to an empty folder, and ran ``make release
RELEASE_RUN=2026-12-24-release-1.3``. It rebuilt synthesis and the layout
to GDS, ran the whole sign-off with the release bars and every project
check, and then built the hand-off views, read them back and gathered them
into ``build/handoff/damietta_eq`` (19 files, listed in its manifest
with their checksums, the layout's commit and the run). The run took
16 minutes.

The results of the run are listed below.

=====================================  ===========================================
Item                                   Result
=====================================  ===========================================
Sign-off with the release bars         SIGNOFF PASS, 31 checks passed, 3 not
                                       applicable (frozen, rebuilt, levels)
Faults of the project's checks         11 of 11 caught
Figures against the record             17 of 17 within 2% of run
                                       2026-12-24-record-spine-retake
Project checks                         All 9 passed, capture-mode timing among
                                       them
View read-back                         All 8 reports with 0 faults
Setup slack, slow corner               +0.234 ns
Hold slack, fast and slow corners      +0.095 ns, +0.310 ns
Capture mode, setup and hold           +24.640 ns, +0.095 ns
``clk`` skew, sign-off                 0.178 ns
``aclk`` against ``clk``, sign-off     36 ps later
Static IR drop, VDD and VSS            0.065%, 0.061% (limit 3%)
Power at the workload                  41.5 mW
Placed and routed cells                53,084 and 55,055
Hold cells                             444
Global-route overflow                  1 track, 1 after the repair (open,
                                       section 12)
=====================================  ===========================================

The figures of the README and of the integration notes come from this run
and from the record run before it (run 2026-12-24-record-spine-retake),
whose routed DEF has the same checksum. The release number 1.2 was given to
run 2026-12-24-release-1.2, which was not released (section 19).

20. Changes in release 1.3
==========================

The RTL, the floorplan and the placement are those of release 1.1. The
changes are listed below.

==================  ======================================================  ================================
Area                Change                                                  Run
==================  ======================================================  ================================
Clock tree          The SRAM clock pins leave the register tree and are     2026-12-24-sram-spine-retake
                    clocked by a spine of their own from a buffer beside
                    the ``clk`` pin, 0.23 to 0.90 ns ahead of the
                    registers: hold cells 1,183 to 444, ``clk`` skew by
                    sign-off 0.211 to 0.178 ns, setup slack +0.425 to
                    +0.234 ns
ECO stage           Both trees are measured on the corners' extraction      2026-12-24-sram-spine-retake
                    after the routed tree repair, before the ``aclk``
                    balance
Clock report        The SRAM clock pins are reported apart, and each must   2026-12-24-sram-clock-spine
                    lead the registers' mean by 0 to 1.2 ns
==================  ======================================================  ================================

21. Open items in release 1.3
=============================

The items below are open in release 1.3.

- Global routing ends one track over the capacity that it holds back per
  layer, and one after the repair on global routes, on Metal3 in the gcell
  that the corner of u_mmem0 cuts, at the top of the mouth of channel C,
  which 451 nets cross near the capacity of every row (run
  2026-12-24-channel-c-mouth). The row stays in the pending list, so the
  block is not signed off against the project's own bar, although sign-off
  passes and detailed routing ends with no violation (floorplan document,
  section 9).
- The ``clk`` skew stays above the tree builder's aim of 0.15 ns (clock
  document, section 1, run 2026-12-24-clock-channel-roots).
- Mutant 104 is proved equivalent only while ``scan_en`` is low (run
  2026-12-23-mutant-proofs).
- The GDS holds no fill, and the kit's density minimums on Activ and Metal1
  to Metal5 are left to the chip's fill (run 2026-12-23-density).

22. Release 1.1
===============

Release 1.1 of ``damietta_eq`` is commit ``211fb51``, built by run
2026-12-23-release-1.1. The run cloned that commit afresh, with ``build`` a
link to an empty folder, and ran ``make release
RELEASE_RUN=2026-12-23-release-1.1``. It rebuilt synthesis and the layout to
GDS, ran the whole sign-off with the release bars and every project check,
and then built the hand-off views, read them back and gathered them into
``build/handoff/damietta_eq`` (19 files, listed in its manifest with their
checksums, the layout's commit and the run). The run took 31 minutes.

The results of the run are listed below.

=====================================  ===========================================
Item                                   Result
=====================================  ===========================================
Sign-off with the release bars         SIGNOFF PASS, 31 checks passed, 3 not
                                       applicable (frozen, rebuilt, levels)
Faults of the project's checks         11 of 11 caught
Figures against the record             17 of 17 within 2% of run
                                       2026-12-23-record-eco-clock
Project checks                         All 9 passed, capture-mode timing among
                                       them
View read-back                         All 8 reports with 0 faults
Setup slack, slow corner               +0.425 ns
Hold slack, fast and slow corners      +0.090 ns, +0.262 ns
Capture mode, setup and hold           +24.703 ns, +0.090 ns
``clk`` skew, sign-off                 0.211 ns
Static IR drop, VDD and VSS            0.078%, 0.083% (limit 3%)
Power at the workload                  41.6 mW
Placed and routed cells                53,084 and 55,718
Global-route overflow                  1 track (open, section 24)
=====================================  ===========================================

The figures of release 1.1 came from this run and from the record run
before it (run 2026-12-23-record-eco-clock), whose routed DEF had the same
checksum.

A later release run, of commit ``131453d`` with the SRAM clock spine (run
2026-12-24-release-1.2), passed sign-off with the release bars and every
project check, but the read-back of its timing views failed, so it was not
released and the spine was reverted (run 2026-12-24-sram-clock-spine). The
spine returned in release 1.3, from a buffer beside the ``clk`` pin
(section 19).

23. Changes in release 1.1
==========================

The RTL, the floorplan and the placement are those of release 1.0. The
changes are listed below.

==================  ======================================================  ================================
Area                Change                                                  Run
==================  ======================================================  ================================
ECO stage           The routed ``clk`` tree is repaired on extracted        2026-12-23-closure-eco-clock
                    wires before the timing repair: skew by sign-off
                    0.251 to 0.211 ns, setup slack +0.353 to +0.425 ns,
                    insertion delay 0.22 ns longer
Project checks      Capture mode timed on the netlist view and sign-off's   2026-12-23-record-eco-clock
                    extraction at the slow and fast corners
Density             The kit's density rules run on the GDS of release       2026-12-23-density
                    1.0, fill left to the chip
==================  ======================================================  ================================

24. Open items in release 1.1
=============================

The items below were open in release 1.1.

- Global routing ends one track over the capacity that it holds back per
  layer, on Metal3 in the gcell that the corner of u_mmem0 cuts, and two
  after the repair on global routes. The count sits at the resolution of
  global routing there (run 2026-12-23-closure-last-track). The row stays in
  the pending list, so the block is not signed off against the project's own
  bar, although sign-off passes and detailed routing ends with no violation
  (floorplan document, section 9).
- The ``clk`` skew stays above the tree builder's aim of 0.15 ns (clock
  document, section 1).
- The SRAM clock pins are not scheduled early (clock document, section 3).
- The two control-logic mutants that survive are equivalent by reasoning
  only, since their proofs ended undecided (run 2026-12-23-mutants).
- The GDS holds no fill, and the kit's density minimums on Activ and Metal1
  to Metal5 are left to the chip's fill (run 2026-12-23-density).

25. Release 1.0
===============

Release 1.0 of ``damietta_eq`` is commit ``58c65fa``, built by run
2026-12-23-release-1.0. The run cloned that commit afresh, with ``build`` a
link to an empty folder, and ran ``make release
RELEASE_RUN=2026-12-23-release-1.0``. It rebuilt synthesis and the layout to
GDS, ran the whole sign-off with the release bars and every project check,
and then built the hand-off views, read them back and gathered them into
``build/handoff/damietta_eq`` (19 files, listed in its manifest with their
checksums, the layout's commit and the run).

The results of the run are listed below.

=====================================  ===========================================
Item                                   Result
=====================================  ===========================================
Sign-off with the release bars         SIGNOFF PASS, 31 checks passed, 3 not
                                       applicable (frozen, rebuilt, levels)
Faults of the project's checks         11 of 11 caught
Figures against the record             17 of 17 within 2% of run
                                       2026-12-23-release-record
Project checks                         All 8 passed
View read-back                         All 8 reports with 0 faults
Setup slack, slow corner               +0.353 ns
Hold slack, fast and slow corners      +0.095 ns, +0.280 ns
Static IR drop, VDD and VSS            0.078%, 0.083% (limit 3%)
Power at the workload                  41.5 mW
Placed and routed cells                53,084 and 55,656
Global-route overflow                  1 track (open, section 24)
=====================================  ===========================================

The figures of release 1.0 came from this run and from the record run
before it, whose routed DEF had the same checksum.

26. Changes up to release 1.0
=============================

The RTL was frozen at commit ``c0461e4`` and the frozen layout first passed
sign-off at commit ``aaa6968`` (run 2026-12-23-rtl-freeze), on a build
that rebuilt nothing, with the size check failing and global routing
32,132 tracks over capacity. The RTL has not changed since the freeze. The
changes up to the release are listed below.

============================  ====================================================  ==================================
Area                          Change                                                Run
============================  ====================================================  ==================================
Floorplan                     Channels A and B widened from 73.26 to 111.06 um,     2026-12-23-closure-routing
                              the SRAM column filling the core height, the west
                              gutter closed to cells south of channel B and held
                              to 30% north of it, the west pins from channel B
                              north
Global routing                Layer shares derived from the routed layout (30%,     2026-12-23-closure-routing
                              15%, 5%, 5% in place of 65%, 50%, 15%, 15%)
Power grid                    Rail stacks two cuts wide, Metal5 straps over the     2026-12-23-closure-grid
                              SRAMs only
Clock tree                    Leaf clusters of 100 um aiming at 150 ps, 1,852       2026-12-23-closure-clock
                              ``clk`` buffers in place of 2,383
Testbench                     No check that the scan outputs change in the          2026-12-23-closure-record
                              functional mode, which the interface never
                              specified
Size                          Cells accounted by unit and by layout class, the      2026-12-23-size
                              planned size corrected in the specification, and
                              a check that holds the layout to it within 10%
Hand-off                      Views, their read-back and the hand-off folder,       2026-12-23-handoff-views
                              each timing view written in a session of its own
Release                       Faults of the project's checks planted by the         2026-12-23-release-1.0
                              release run; the floorplan check counts the grid's
                              via fill apart from its straps
============================  ====================================================  ==================================

27. Open items in release 1.0
=============================

The items below were open in release 1.0.

- Global routing ends one track over the capacity that it holds back per
  layer, on Metal3 at the column's east edge beside u_mmem0, and two after
  the repair on global routes. The row stays in the pending list, so the
  block is not signed off against the project's own bar, although sign-off
  passes and detailed routing ends with no violation (floorplan document,
  section 9).
- The SRAM clock pins are not scheduled early. It would save part of the
  371 hold cells on SRAM inputs but no setup slack on a binding path (clock
  document, section 3).
- The two control-logic mutants that survive are equivalent by reasoning
  only, since their proofs ended undecided (run 2026-12-23-mutants).
- Capture-mode timing has not been run, and metal density has not been
  checked.
- The hand-off's path for a release with open items was seen to refuse a
  report whose failing check names no open row, and was not needed by this
  run, whose sign-off passed.
