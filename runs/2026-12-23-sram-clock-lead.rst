..
   ===========================================================================
   2026-12-23-sram-clock-lead.rst
   SRAM clock pins scheduled ahead of the registers
   ===========================================================================

==================================
Run 2026-12-23-sram-clock-lead
==================================

1. Starting point
=================

The layout of release 1.1 (commit ``211fb51``, rebuilt at ``55e8655`` with
the same routed DEF) holds 1,183 hold cells. Walking back from every SRAM
data, address and control input through the chain of hold cells in front
of it finds 621 of them, on 305 of the SRAM inputs. The SRAM clock pins
sit on the ``clk`` tree like any register, at 1.68 ns against a register
mean of 1.61 ns. Timed at the slow corner on the routed extraction, the
paths around the SRAMs have the slack below.

.. code-block:: text

   read path    u_smem1.u_macro/A_DOUT[63] -> u_sample_writer.sample_data[127]   +0.921 ns
   input setup  u_smem2.u_macro/A_ADDR[5]                                      +2.65 ns
   input hold   u_smem3.u_macro/A_DIN[49]                                      +0.38 ns

The SRAM inputs need up to 1.38 ns of hold at the slow corner (``A_ADDR``),
and the registers that drive them give about 0.38 ns of clock-to-output,
so a lead of 1.0 ns at the SRAM clock pins should make most of those hold
cells unnecessary. The input paths can give that time, and the read paths
would gain it.

2. Change tried
===============

The clock tree stage set a latency of -1.0 ns on the eight SRAM clock pins
and had the tree builder build that latency into the tree as skew and
then remove it. The clock report kept the SRAM pins apart
from the registers' skew and mean. The layout was rebuilt from the clock
tree stage to the ECO stage at eight threads, in a scratch work tree.
A lead of 0.6 ns was built at the clock tree stage only, to see the trend.

3. Results
==========

The figures at the clock tree stage, on estimated wires, are listed below.

==========================  ==========  ==========  ==========
Figure                      No lead     0.6 ns      1.0 ns
==========================  ==========  ==========  ==========
Hold buffers inserted       602         332         205
Tree levels                 8           11          13
Tree buffers                1,852       1,991       2,011
Mean insertion delay        1.388 ns    1.698 ns    2.199 ns
Setup slack, slow corner    +0.957 ns   +1.131 ns   +1.034 ns
Cells                       54,884      54,680      54,518
==========================  ==========  ==========  ==========

The SRAM clock pins are far from the root of the tree, at the macro pin
edges, and already among its latest sinks. The tree builder therefore
gives the lead mostly by delaying every register, not by clocking the SRAMs
earlier. The insertion delay grows with the lead, and the tree gets
deeper.

The routed layout after the ECO stage compares with the release layout
as follows. The timing is the flow's own, on its extraction.

=====================================  ===============  ===============
Figure                                 Release layout   Lead of 1.0 ns
=====================================  ===============  ===============
Setup slack, slow corner               +0.336 ns        +0.149 ns
Hold slack, slow / fast corner         +0.299 / +0.091  +0.334 / +0.105
Hold cells                             1,183            702
Hold cells in front of SRAM inputs     621              41
``clk`` register skew                  0.247 ns         0.348 ns
``clk`` levels and buffers             8, 1,852         13, 2,011
``clk`` mean insertion delay           1.610 ns         2.245 ns
SRAM clock pins ahead of that mean     -0.07 ns         1.099 ns
Worst read path                        +0.921 ns        +1.870 ns
Worst SRAM input, setup / hold         +2.65 / +0.38    +2.44 / +0.49
Routed cells                           55,718           55,547
Cell area                              943,073 um2      945,974 um2
Global routing, first / after repair   1 / 2 tracks     0 / 2 tracks
=====================================  ===============  ===============

The lead works as intended at the SRAMs. It removes 580 of the 621 hold
cells in front of them and doubles the read paths' slack. The deeper tree
costs more than that gains elsewhere. The worst setup path moves from the
sample inputs to the add-compare-select recursion, whose path metric
registers now see 0.22 ns of skew between launch and capture.

.. code-block:: text

                         2.25    2.25   clock network delay (propagated)
                 0.12    0.00    2.25 ^ u_acs.path_metric_q[5][0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    1    0.03    0.51    0.51    9.85 ^ u_acs._13935_/Y (sg13g2_o21ai_1)
                         2.03   10.54   clock network delay (propagated)
                        -0.25   10.29   clock uncertainty
                         0.17   10.47   clock reconvergence pessimism
                                 0.15   slack (MET)

4. Result
=========

The lead is not taken. It trades 0.19 ns of the block's setup slack and
0.10 ns of register skew for 171 fewer cells, because the tree builder
delays the registers to make it. The read paths do not bind, so the gain
in their slack does not carry to the block. The settings stay as in
release 1.1, and the SRAM clock pins remain on the tree without a lead.

A lead built by clocking the SRAMs earlier, with a branch of its own from
the root to each macro pin edge, would avoid delaying the registers. That
was not built or timed.

5. Not checked
==============

The layout with the lead was not taken through sign-off, and its routed
DRC, antennas and equivalence were not checked beyond the flow's own
reports. The 0.6 ns lead was not routed.
