..
   ===========================================================================
   2026-12-25-rev2-attempt2.rst
   Revision 2: second attempt at the power goal
   ===========================================================================

================================
Run 2026-12-25-rev2-attempt2
================================

1. Cause
========

The first layout of revision 2 drew 33.186 mW at the workload against the
goal of 33.1 mW (run 2026-12-24-record-2.0). The estimate before the change
(run 2026-12-24-rev2-estimate) had counted 24 gates, and three of them, on
the sample writer's input and skid registers and on the AXI write data,
had been left out of the layout. Gated, their branches put the sample port
registers 0.39 to 0.60 ns off the ``clk`` mean, against the 0.30 ns that
the clock report allows (run 2026-12-24-rev2, section 2).

The layout of those three gates was taken again (run G below). The sample
writer's registers lie in two groups, beside the two pairs of sample SRAMs
at 600 to 670 um and 1,100 to 1,160 um. One gate drove both through a
``sg13g2_buf_16`` and some 470 um of wire, so the far group was clocked
0.33 to 0.50 ns after the mean once routed. The same happened to the
write-data group of the first attempt in a later placement (run I), whose
far registers came 0.5 ns late and held the whole tree later, which then
left the matrix SRAM clock pins 1.25 ns ahead of the registers, over the
1.2 ns allowed.

2. Change
=========

The second attempt makes three changes.

* **Gate copies.** Before the clock tree is built, a gate whose registers
  lie in groups 200 um or more apart gets a copy for each further group,
  placed at its centre and fed from the same clock, enable and test enable
  (``flow/gate_copies.tcl``, revision 2 only). The report
  ``reports/gate_copies.txt`` lists them.
* **Gates.** The three port-register groups are gated again, and five
  groups that the first rule had left out as narrower than 16 bits are
  gated, each under one shared enable of its block (section 3). The RTL
  patch holds 29 gates.
* **Clock cells.** The tree builder kept revision 2's tree to buffers
  unasked, and is now given inverters as well. The frozen and ECO 1
  layouts keep their trees, and their routed DEF checksums
  (``e9bcb026...``, ``e106eaf8...``) are unchanged.

Gating any further group changed the flat synthesis enough that it took
another value for the RLS engine's tap half bit at schedule age 3, which
the RTL leaves undefined (``half_q`` has three entries). The revision's
netlist then no longer equalled ECO 1's register by register at
``u_taps.request_half_q``, although the schedule never issues a tap request
of that age (``make schedule-age-proof``). Two other forms of the proof
ended with no answer: the ECO 1 RTL against the revision's netlist (no
relation between the registers after 30 minutes), and the two netlists
from reset (search budget used up at 549 s). The patch therefore gives the
half bit at age 3 the value of ECO 1's netlist, ``half_q[2]``. Of the
three candidates, only that one left the two netlists equal at those
registers on 65,536 random vectors, and the netlists are then proved equal
register by register with the gates taken as enables.

3. Estimate before the change
=============================

The saving of each new group was estimated on the first attempt's layout
by the method of run 2026-12-24-rev2-estimate (``make power-breakdown
POWER_LAYOUT=rev2``), with the load rates of the shared enables measured
on the workload. It is listed below beside what the layout of run O gave, the
power of the group's registers and their leaf cells before less after, in
mW.

===================  ====  ======  ========  =====
Group                Bits  Enable  Estimate  Gave
===================  ====  ======  ========  =====
writer.input         74    0.0129  0.364     0.191
writer.skid          74    0.0000  0.378     0.216
axi.write_data       30    0.0003  0.087     0.060
seq.count            16    0.0003  0.082     0.089
seq.schedule         20    0.0320  0.098     0.099
writer.slot          12    0.0002  0.059     0.062
trace.read           14    0.0108  0.070     0.078
corr.read            11    0.0056  0.056     0.060
Total                              1.194     0.855
===================  ====  ======  ========  =====

The estimate gave 31.99 mW. The goal stays at 33.1 mW, the estimate made
before the first change (run 2026-12-24-rev2-estimate). The port groups
gave about half of their estimate, because their data pins follow the
sample port in every cycle and keep 0.36 mW behind the closed gates.

4. Layout runs
==============

Each run below was laid out from synthesis with the main flow, eight
threads, ECO 1's pins and outline, and judged at the flow's clock report.
Power is sign-off's ``power_mw`` at the workload, from a sign-off run of the
power check alone.

====  ===============================================  ============  ==========  =======
Run   Layout                                           Clock report  Setup (ns)  Power
====  ===============================================  ============  ==========  =======
G     24 gates, first attempt's flow                   port 0.50     not read    not run
H     G, tree builder's own gate cloning               as G          not read    not run
I     29 gates with the RLS regressor                  lead 1.25     +0.226      not run
J     26 gates (five new groups)                       lead 1.25     +0.489      not run
K     J with gate copies                               no fault      +0.095      33.677
L     K with inverters                                 no fault      +0.055      33.296
M     29 gates with gate copies                        lead 1.35     +0.018      not run
N     L with the half bit pinned                       no fault      +0.020      33.055
O     M with inverters and the half bit pinned         no fault      +0.195      32.761
====  ===============================================  ============  ==========  =======

Runs I and J failed the equivalence with ECO 1 at the tap half bit. The
tree builder's own option to copy clock gates made no change to run G.
With buffers alone run K's clock cells drew 5.84 mW, and with inverters
run L's drew 5.60 mW, against 5.28 mW in the first attempt, whose tree had
taken inverters unasked. Run O is the second attempt.

5. Sign-off of run O
====================

A whole sign-off of run O under ``damietta_eq-rev2`` passed 28 checks. Its
goals failed only on the pending row of the power goal, which nothing
failed under any more and which was then removed, and its record on the
figures that the first attempt had recorded. The record run
2026-12-25-record-2.1 then rebuilt the three layouts from a fresh clone of
commit ``700f563`` and gave SIGNOFF PASS for each, with the same figures as
run O: 32.761 mW, 898,362 um2 of cells and 42,823 synthesized cells. The
layout holds 136 clock gates, the 114 of the RTL and 22 copies, and every
project check passed. Sign-off's timing of the revision is listed below,
in ns.

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   slow    +0.317   +0.277
func   typ     +2.939   +0.156
func   fast    +3.539   +0.089
shift  slow    +22.228  +0.277
shift  typ     +25.227  +0.156
shift  fast    +26.947  +0.089
=====  ======  =======  ======

Capture-mode timing gives +22.228 ns setup and +0.275 ns hold at the slow
corner and +26.947 ns and +0.089 ns at the fast one, and ``scan_en``
reaches all 8,022 enables with +24.532 ns of setup and at least +0.103 ns
of hold. Sign-off gives the ``clk`` tree a skew of 0.155 ns and a mean
latency of 1.632 ns at the slow corner, with ``aclk`` 15 ps later, and
port registers within 65 ps of the mean. The static IR drop is 0.056%.
Mutants on the revision's RTL gave 30 of 30 and 18 of 20 in control logic.
The two survivors are the traceback's unreset write buffer and the
correlator's inverted FINISH compare, as on ECO 1, and neither lies on a
gate's enable.

The gating checks were timed by hand in an OpenSTA session on run O's
signed-off database, slow parasitics and functional constraints, at the
``GATE`` pin of every gate. The worst are listed below in ns. The sample
writer's input gate takes ``accept``, which follows ``smp_valid`` from its
port and its 3.8 ns input budget, so its enable arrives latest.

=====================================================  =======
Gate                                                   Slack
=====================================================  =======
``u_sample_writer.u_input_gate``                       +0.721
``u_sample_writer.u_input_gate``, copy                 +0.815
``u_sample_writer.u_skid_gate``, copy                  +1.133
``u_sample_writer.u_skid_gate``                        +1.183
``u_sample_writer.u_slot_gate``                        +1.486
``u_correlator.u_read_gate``, copy                     +1.824
=====================================================  =======

No enable therefore needs to be registered a cycle earlier.

6. Not checked
==============

The estimate covers the new groups' registers and leaf cells, not the
gate copies, the enable logic or the data-pin power of the gated
registers. The gating slack is from a session run by hand, not from a
project check. The RLS regressor and history (18 bits under one enable) were
gated only in run I and not tried again once the half bit was pinned.
