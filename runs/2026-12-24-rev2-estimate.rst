..
   ===========================================================================
   2026-12-24-rev2-estimate.rst
   Workload power of ECO 1 and the clock-gating estimate
   ===========================================================================

==============================
Run 2026-12-24-rev2-estimate
==============================

1. Measurement
==============

The ECO 1 layout draws 41.81 mW at the workload (sign-off of run
2026-12-24-release-1.6, ``power_mw``). Its per-instance power
(``power/instances.tsv``) and the pin activity of the workload
(``activity/activity.tcl``) were read by ``scripts/power_breakdown.py``
against the routed netlist of that layout (``make power-breakdown``). The
script traces the clock network from the ``clk`` and ``aclk`` pins through
buffers and clock gates to every register and SRAM clock pin, and gives each
cell a unit by its name, or by the cells around it for repair buffers.

The load rates come from the testbench's workload run on the ECO 1 RTL, with
a monitor bound into each unit (``scripts/load_rates.py`` with the groups of
``tests/power/register_groups.txt``, 137,958 ``clk`` cycles). For each group
it counts the cycles in which any bit takes a new value, and the cycles in
which the group's load condition in the RTL is true. The script fails where
a register loads with its condition false in the previous cycle, and it was
seen to fail on a condition cut to one of its terms.

2. Power by unit
================

Power at the workload is listed below by unit and kind, in mW. The clock
network of a unit is the tree that ends at its registers, and the SRAM
clock spine is counted with the SRAMs that it clocks.

=================  =========  =====  =====  =====  =====
Unit               Registers  Clock  Logic  SRAMs  Total
=================  =========  =====  =====  =====  =====
u_rls              7.96       2.79   4.49   0      15.25
u_branch_metric    4.25       1.14   0.58   0      5.97
u_acs              2.85       1.06   0.53   0      4.44
u_correlator       2.14       0.68   0.30   0      3.12
u_sample_writer    2.01       0.71   0.23   0      2.95
u_sequencer        1.60       0.60   0.06   0      2.26
u_traceback        1.05       0.35   0.00   0      1.39
u_taps             0.90       0.18   0.20   0      1.29
u_axi_regs         0.68       0.26   0.02   0      0.96
Matrix SRAMs       0          0.12   0      2.99   3.11
Sample SRAMs       0          0.24   0      0.66   0.91
Survivor SRAMs     0          0.05   0      0.11   0.15
Reset syncs        0.03       0      0      0      0.03
Total              23.45      8.17   6.43   3.76   41.81
=================  =========  =====  =====  =====  =====

The internal power of the 7,886 registers was fitted against the toggle
rates of their clock, data, scan data and output pins. The clock pin takes
4.18 uW at 117.5 MHz, so 21.6 mW of the 23.45 mW of the registers is their
clock pins. The 85 clock gates of the RTL hold 3,699 registers. Weighted by
bits they are open in 8.5% of the ``clk`` cycles, their registers draw
4.00 mW and the trees below them 0.54 mW. The multiplier lanes' accumulator
and slice gates are open in 72% to 81% of the cycles, and the matrix,
gain and reciprocal gates in 1.6%.

3. Load rates
=============

The groups with a load condition of their own, and rates below one, are
listed below with their load rate and the rate of the condition, which is
the share of cycles in which a gate on that condition would be open
(``aclk`` cycles for the AXI groups).

===================  =====  ====  =========  =========
Group                Clock  Bits  Load rate  Condition
===================  =====  ====  =========  =========
acs.path_metric      clk    320   0.0212     0.0212
acs.other_metric     clk    320   0.0106     0.0106
acs.survivor         clk    16    0.0061     0.0106
writer.input         clk    74    0.0129     0.0129
writer.skid          clk    74    0.0000     0.0000
writer.write         clk    76    0.0129     0.0129
seq.lag              clk    64    0.0106     0.0106
seq.frame            clk    144   0.0106     0.0106
seq.burst            clk    56    0.0000     0.0001
seq.queue            clk    24    0.0001     0.0001
corr.operand_a       clk    24    0.0115     0.0115
corr.operand_b       clk    24    0.0358     0.0404
corr.energy          clk    48    0.0138     0.0190
corr.signal_energy   clk    48    0.0139     0.0168
corr.sample          clk    32    0.0056     0.0056
corr.residual        clk    44    0.0139     0.0139
corr.newton_x        clk    24    0.0003     0.0003
corr.newton_f        clk    24    0.0002     0.0002
corr.linv            clk    24    0.0000     0.0001
corr.init            clk    73    0.0038     0.0042
trace.decisions      clk    61    0.0106     0.0106
trace.skid           clk    38    0.0000     0.0000
axi.config           aclk   168   0.0001     0.0003
axi.write_data       aclk   30    0.0001     0.0003
trace.dec_data       clk    32    0.0003     0.0003
axi.rdata            aclk   32    0.0015     0.0019
seq.core_status      clk    16    0.0002     0.5000
===================  =====  ====  =========  =========

The forgetting factors and training codes (``axi.config``) are written from
their next values in every cycle, and those values differ from the register
only in a cycle of ``write_go``, which is taken as their condition.

The largest registers load in every cycle: the branch-metric chain (544
bits, new values in 38% of the cycles), its errors and scaled errors (232),
the matrix and sample capture registers (128 and 256), the row terms (240),
the lane products (144) and the schedule word (118). A gate on them would
change what they hold between loads, which the revision must not, so they
stay ungated.

4. Selection and estimate
=========================

A group is gated where one gate holds at least 16 bits and its condition is
true in at most 25% of the cycles. Registers that drive an output port
(``dec_data`` and ``s_axi_rdata`` with their fields) stay on the free tree,
since their clock-to-output counts against the port budgets. The status
word (16 bits at 50%), the matrix addresses (8 bits an antenna) and the AXI
addresses (10 bits) fall outside the rule.

The saving of a group is the clock-pin power of its registers and the power
of the leaf buffers that clock them, shared by register, over the cycles in
which its gate stays closed, less the gate's own 1.96 uW. The estimate for
each selected group is listed below in mW.

===================  =========  =====  ======
Group                Registers  Leaf   Saving
===================  =========  =====  ======
acs.path_metric      1.334      0.333  1.576
acs.other_metric     1.312      0.346  1.594
acs.survivor         0.062      0.017  0.075
writer.input         0.291      0.080  0.362
writer.skid          0.309      0.079  0.373
writer.write         0.301      0.084  0.374
seq.lag              0.250      0.074  0.317
seq.frame            0.564      0.160  0.711
seq.burst            0.259      0.064  0.293
seq.queue            0.107      0.026  0.121
corr.operand_a       0.099      0.025  0.119
corr.operand_b       0.122      0.028  0.121
corr.energy          0.220      0.057  0.247
corr.signal_energy   0.216      0.056  0.246
corr.sample          0.132      0.038  0.163
corr.residual        0.178      0.048  0.217
corr.newton_x        0.113      0.026  0.123
corr.newton_f        0.117      0.027  0.125
corr.linv            0.113      0.028  0.126
corr.init            0.343      0.087  0.384
trace.decisions      0.248      0.070  0.307
trace.skid           0.191      0.046  0.203
axi.config           0.426      0.110  0.459
axi.write_data       0.068      0.020  0.079
Total                                   8.717
===================  =========  =====  ======

The 24 gates are estimated to save 8.72 mW, which gives 33.10 mW at the
workload. That is below the 36.5 mW asked of the revision, so the power
goal of its sign-off configuration is tightened to 33.1 mW before its
layout runs.

5. Not covered
==============

The estimate counts only the leaf buffers of each group's registers. The
buffers above them, a new tree below each gate and the logic of the
enables are not estimated, and neither are the enable multiplexers that the
gates make redundant. The layout places and clocks the registers anew, so
hold and repair buffers will differ too. The rates are those of the
workload run alone.
