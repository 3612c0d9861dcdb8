..
   ===========================================================================
   2026-12-23-signoff-second.rst
   Second sign-off pass after the netlist and reset fixes
   ===========================================================================

=================================
Run 2026-12-23-signoff-second
=================================

1. Run
======

This run rebuilt the layout from commit ``994699f`` (``make finish``, eight
threads, 4.3 minutes) with the reset bypass as a kit multiplexer, the
scan-enable buffers renamed, the capture registers at the SRAM read pins and
the repair on extracted wires. It then ran the checks that had failed or not
run in run 2026-12-23-signoff-first (``--only rtl, structure, crossings,
equiv, gatesim, power, ir, parasitics, slack, electrical, clocks``, 14
minutes). The other checks were not run again on this layout.

2. Before and after
===================

The checks of both runs are compared below.

============  ============================  ============================
Check         First run                     This run
============  ============================  ============================
equiv         could not read the netlist    pass
gatesim       could not read the netlist    pass, 20 of 20
power         could not read the netlist    pass, 41.8 mW
ir            could not read the netlist    pass, 0.027% (0.32 mV)
parasitics    921 nets without parasitics   pass
electrical    31 slew and 23 cap misses     pass, 19 of 19
clocks        pass                          pass
slack         setup -3.511 ns, recovery     setup -0.388 ns on 236
              -0.648 ns                     endpoints, recovery met
structure     could not read the netlist    2 items, listed below
crossings     could not read the netlist    1 item, listed below
rtl           could not read the netlist    the RTL read fails
============  ============================  ============================

3. Open items
=============

The worst setup path runs from the RLS schedule register into the matrix
row sums.

::

   fail setup/func/slow_1p08V_125C: -0.38845 ns (at least 0),
   u_rls.control_q[0][13]$_SDFF_PP0_/Q to
   u_rls.g_antenna[0].u_datapath.pi_q[1][5]$_DFF_P_/D;
   236 of 15639 endpoints miss, by 45.73 ns in all

The decoded operand selects are to leave the schedule generator one cycle
earlier.

The crossing check found that the first stage of each reset synchronizer
also feeds the port ready flops, through the early reset.

::

   fail synchroniser/rst_n: ... stage 1 of 2 (u_rst_core.stage_q) must feed
   one flip-flop of its own clock and nothing else, and feeds
   u_rst_core.sync_q, u_sample_writer.ready_q

A third stage is to give the ready flops their own tap. The structure check
listed the constant AXI4-Lite responses and the unread address and data
bits, which the specification defines, and these are now allowed with their
reasons. The RTL read stops on ``$mem_v2`` cells that the RTL front end
leaves for variable indexes of unpacked arrays.

4. Figures
==========

The main figures of this layout are listed below.

==========================  ===================
Figure                      Value
==========================  ===================
Placed cells                56,816
Setup slack, slow           -0.388 ns
Hold slack                  0.080 ns
Clock latency, skew         1.860 ns, 0.459 ns
Port skew                   0.234 ns
Power                       41.8 mW
Static IR drop              0.027%
==========================  ===================
