..
   ===========================================================================
   2026-12-25-completion-mend.rst
   Revision 2: completion bits beside a reset, mend and ECO
   ===========================================================================

================================
Run 2026-12-25-completion-mend
================================

1. Fault
========

A burst's completion sets ``BURST_DONE`` and its carrier's
``CARRIER_DONE`` bit in ``IRQ_STATUS``. In the ECO 1 RTL, which revision 2
of release 2.1 took unchanged, the two bits crossed from ``clk`` to
``aclk`` by two paths. ``CARRIER_DONE`` came from the carrier's toggle in
the traceback, which flips on the edge of the last word's transfer.
``BURST_DONE`` came from bit 0 of the completed count, which the sequencer
counts two edges later and copies into its status every second edge. The
control registers set it from ``core_status[8]`` against ``done_seen_q``,
masked by the core reset. A core reset that took effect in that gap
cleared the count before the control side had seen it change, so
``BURST_DONE`` was lost while ``CARRIER_DONE`` was set: ``IRQ_STATUS``
read 0x00000400 after carrier 2's last word with ``rst_n`` falling one
cycle later. Beside the end of ``aresetn`` the seen registers absorbed the
carrier toggle during the reset, and the count change arrived after it, so
``BURST_DONE`` was set alone (0x00000001 for carrier 1). The frozen RTL's
``BURST_DONE`` has the same loss beside a core reset.

2. Mend
=======

``rev2/completion.patch`` sets ``BURST_DONE`` from the OR of the four
carriers' completion events, the same events that set ``CARRIER_DONE``, and
removes ``done_seen_q``. Both bits of a completion are then set on the same
``aclk`` edge, or neither is. The count is unchanged, since it belongs to
the core and ``rst_n`` clears it. The patch applies to ECO 1's RTL before
the clock gates of ``rev2/rtl.patch``.

The revision's bench patch (``rev2/bench.patch``) adds the cases to the
``resets`` run, which is the only run that lowers each reset alone, so the
bench keeps its twelve runs. Carrier 2's last word is taken with ``rst_n``
falling from one cycle before to two cycles after the transfer, on both
phases of ``aclk``, and carrier 1's last word is taken 2 to 6 cycles after
``aresetn`` rises. On the revision without the mend the run failed with
seven errors, for example::

  ERROR 1245812.519 ns cycle 146377 completion: carrier 2 ended on an aclk edge, rst_n falling at offset 0: IRQ_STATUS is 0x00000400, expected 0x00000401
  ERROR 1782822.575 ns cycle 209473 completion: carrier 1 ended 3 cycles after aresetn rose: IRQ_STATUS is 0x00000001, expected 0x00000201 or 0
  BENCH FAIL 7 errors, first at completion: carrier 2 ended on an aclk edge, rst_n falling at offset -1: ...

With the mend every core-reset point reads 0x00000401, and the AXI-reset
points read 0 up to 5 cycles after the rise and 0x00000201 at 6, the edge
on which the control domain leaves reset. The same held with
``RLS_MULTS`` set to 6 in a copy of the bench. The whole bench of the
revision passed under sign-off (16 of 16 items). The revision's copy of the
control registers' unit bench takes ``BURST_DONE`` from the carrier toggles
and passes 950 checks, and failed with 23 errors on the RTL without the
mend.

3. Equivalence with ECO 1
=========================

The revision's netlist was proved equal register by register to ECO 1's,
with the clock gates as load enables. The mend changes the ``BURST_DONE``
set term and removes a register, so that proof now has as its golden the
synthesized netlist of ECO 1's RTL with ``completion.patch`` alone
(``build/rev2/mended``). It passed, with every gate as an enable. Against
ECO 1's own netlist the same job ends with no answer at the removed
register, as it must::

  diagnosis: registers without partner (none found): golden u_axi_regs.done_seen_q$_DFF_P_
  Verdict: INCONCLUSIVE (exit 2): unmatched-registers ...

4. New layout
=============

The mended RTL was first laid out anew by the main flow at eight threads.
The synthesis of the whole design changed with the patch (42,806 cells
against 42,831, with 29,371 instance names different), so the placement
and the clock tree changed too. The layout drew 33.297 mW against the goal
of 33.1 mW. Against the layout of release 2.1 (32.761 mW), the clock tree
drew 0.30 mW more with 235 fewer buffers, its upper levels 1.42 mW against
0.97 mW, and the repair buffers 0.44 mW more, while the registers drew
0.06 mW less. The runs of the second attempt had spread from 32.76 to
33.68 mW in the same way (run 2026-12-25-rev2-attempt2, section 4), so a
further new layout was not tried.

5. ECO on the routed layout
===========================

The revision's layout is therefore the routed layout of release 2.1, which
``make`` builds again from ``rev2/rtl.patch`` alone with the same DEF
checksum (``e3ee319a...``), and the mend is an ECO stage on it
(``make rev2-eco-layout``). The cone finder compares the layout's netlist
with the revision's own synthesis on 65,536 random vectors at every
register input, and found two changed inputs (``irq_status_q`` and
``irq_q``) and one removed register. The ECO script of ECO 1 takes removed
registers now: the next scan input of the chain takes the removed
register's scan input net, and its nets are routed again. ECO 1's layout
keeps its DEF checksum (``e106eaf8...``). The stage gave the figures below.

==========================  =========
Figure                      ECO stage
==========================  =========
Cells added                 64
Cells removed               13
Cells moved or resized      0
Nets rerouted               106
Gcells over capacity        0
Router violations           0
Setup, slow corner (flow)   +0.195 ns before and after
Hold, fast corner (flow)    +0.091 ns before and after
``aclk`` chain              277 to 276 cells
==========================  =========

The project's placed-netlist equivalence reads the ECO's routed netlist,
which holds the 22 gate copies, so the revision's checks take a job that
accepts copies of a clock gate. Run by hand, it paired 7,999 registers with
22 copies and compared 25,958 points. A job of the RTL against the routed
netlist ended with no answer after 12 minutes.

A sign-off of the ECO layout under ``damietta_eq-rev2`` gave SIGNOFF PASS
(31 checks) with the figures of release 2.1 within 1 ps: setup +0.317 ns,
hold +0.089 ns fast and +0.279 ns slow, 32.759 mW against the goal of
33.1 mW, 898,736 um2 of cells, 51,113 placed cells and 42,798 synthesized
ones. Every project check passed but the placed-netlist equivalence, which
then passed with the job above. That sign-off ran before the bench patch.

6. Not checked
==============

The new cases run at one seed and on carriers 1 and 2 alone, and ``irq``
is not judged around their resets. Both resets together are not among
them. Their points at 2 and 6 cycles after ``aresetn`` rises rest on the
synchronizer's timing in RTL simulation, which has no metastability. In the
revision's unit bench the control reset must start high: ``LAMBDA`` and
``TSC`` are loaded only through their clock gate and reset on the falling
edge of the synchronized reset, so in two-state simulation with the reset
low from time 0 they read 0. The top-level bench writes them before use.
