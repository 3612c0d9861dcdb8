..
   ===========================================================================
   2026-12-23-handoff-views.rst
   Hand-off views of the frozen layout and their read-back
   ===========================================================================

===============================
Run 2026-12-23-handoff-views
===============================

1. Run
======

The routed layout and the whole sign-off of run 2026-12-23-rtl-freeze
(layout of commit ``7782169``, sign-off at ``aaa6968``, SIGNOFF PASS) were
copied into the build folder unchanged. At commit ``86471e9`` with the new
view targets not yet committed, ``make handoff
HANDOFF_RUN=2026-12-23-rtl-freeze LAYOUT_COMMIT=aaa6968`` then wrote the
views, read them back and gathered the folder. From an empty views folder
this took about a minute at four threads. Synthesis and layout were not run.

The views used to come from the flow's database and the flow's own
extraction, scaled for each corner, and nothing read them back. They now
come from the routed DEF and the extraction that sign-off times. The
differences are listed below.

===================  =================================  =========================================
View                 Before                             This run
===================  =================================  =========================================
Source               Flow database, flow extraction     Routed DEF, sign-off's extraction
Liberty              func at slow, typ and fast         func at slow, typ and fast, shift at slow
                                                        and fast
Netlists             None                               With and without supply pins
``clk`` min period,  8.462 ns                           8.398 ns
slow
Read-back            In the writing session, pins only  Fresh sessions, section 2
===================  =================================  =========================================

2. Read-back
============

Every read-back passed. The Liberty port slack lay within +2.8 ps and
-9.8 ps of the flat timing at every mode and corner, against bounds of +5
and -20 ps, and the minimum periods within 0.1 ps. The netlist and
parasitics gave sign-off's worst slack to within 3.4 ps.

::

   func, slow: 480 port checks compared, Liberty slack within +5.0 / -20.0 ps of flat;
   input   setup       -0.3  s_axi_awvalid         +2.8  smp_data[9]
   output  setup       -9.8  scan_out[0]           -0.6  s_axi_rdata[24]
   not compared:
     rst_n            setup  Liberty    7.3091 ns, flat    5.6368 ns

The first comparison failed on both resets, whose model slack was 1.7 ns
above the flat slack at the slow corner. Their constraint is a maximum delay
that ignores the clock latency, while the model holds them as setup checks
that count the insertion delay, so the resets are now reported and not
compared, and the integration notes ask the chip to constrain them as
asynchronous inputs.

OpenSTA read the fast functional view once, outside the flow, and gave the same
``dec_half`` slack as the read-back (3.723 ns setup, 0.971 ns hold).

3. Checks on bad inputs
=======================

Each check was run once on a damaged input, as listed below, and failed.

========================  =================================================  ==============================
Check                     Input                                              Result
========================  =================================================  ==============================
GDS                       ``clk`` label removed, a TopMetal2 box added       2 faults, exit 1
Abstract                  LEF with ``smp_valid`` moved 5 um in, one ``VSS``  3 faults, exit 1
                          strap dropped, a TopMetal2 obstruction
Netlist with supply pins  One cell's ``VSS`` connection removed              1 fault, exit 1
Netlist and parasitics    Typical extraction read at the slow corner         Setup 548.9 ps off sign-off
Netlist and parasitics    Extraction with one clock net left out             1 unannotated loaded net
Liberty, port arcs        Both clock-to-output arcs of ``dec_half`` 8 ps     Hold +9.2 ps over flat, exit 1
                          longer in the fast view
Liberty, port arcs        Slow view timed as the fast one                    480 faults
Liberty, minimum period   Fast view written with slow and fast loaded        Periods 8.398 and 5.427 ns
                                                                             against 3.307 and 2.352 ns
Hand-off                  GDS with one byte appended                         Refused, not sign-off's file
Hand-off                  No run name given                                  Refused
========================  =================================================  ==============================

The fast view written with two corners loaded kept every port arc of the
one-corner view and took only the slow minimum periods, so the minimum
period comparison was added to the read-back to catch it.

4. Not checked
==============

The netlist with supply pins was compared with the signal netlist by
script, and was not read by an LVS tool. The abstract was read into a fresh
database, but no chip floorplan was routed to its pins. The GDS was taken
by checksum as the file that sign-off's DRC and LVS passed and read back for
its outline, labels, SRAM layouts and free TopMetal2, but no DRC or LVS was
run on it again. Density and capture timing remain unchecked, as the
integration notes say.
