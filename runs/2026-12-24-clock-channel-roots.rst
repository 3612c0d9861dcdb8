..
   ===========================================================================
   2026-12-24-clock-channel-roots.rst
   Channel roots and routing rules for the clk tree
   ===========================================================================

===================================
Run 2026-12-24-clock-channel-roots
===================================

1. Starting point
=================

The routed ``clk`` skew of release 1.1 is 0.247 ns by the clock report
(0.211 ns by sign-off), against the tree builder's aim of 0.15 ns. Its late
end, 1.633 to 1.757 ns, is the subtree under ``clkbuf_3_4_0_clk``.

2. Cause
========

The tree builder groups sinks by distance and does not see the SRAM
column, so it hangs sinks of one channel on buffers in another, through
wires that must run round the column's east end. ``clkbuf_2_1_0_clk`` in
channel A drives ``clkbuf_3_4_0_clk`` in channel B, which drives six
buffers in channel B and ``clkbuf_5_36__f_clk`` back in channel A. The
estimates take both nets straight across the column.

======================  =================  ================  =============
Net                     Estimate           Routed            Routed length
======================  =================  ================  =============
``clknet_2_1_0_clk``    0.141 pF           0.183 pF          1,406 um
``clknet_3_4_0_clk``    0.156 pF           0.209 pF          1,544 um
======================  =================  ================  =============

That stage alone comes out 0.111 ns slower routed than estimated. A second
cause was found on the extraction of the first run below. Trunk nets
without a non-default rule, below the clock gates and the channel roots,
extract at 0.152 to 0.171 pF/mm against 0.105 to 0.121 pF/mm estimated,
up to 1.5 times the estimate in the channels. Nets with the rule extract at
0.135 to 0.145 pF/mm.

3. Runs
=======

Each run was taken from the clock tree stage of release 1.1 through the ECO
stage, at four threads. A channel root is one buffer at the east end of a
channel, found from the placed macros, that takes the channel's registers
and SRAM clock pins before the tree is built.

==============================  =========  =====================  ======  ===============  ======  ============
Change                          Skew,      Routed min / mean /    Setup   Hold slow /      Cells   Overflow,
                                tree       max / skew (ns)        (ns)    fast (ns)                first / after
                                stage                                                              repair
==============================  =========  =====================  ======  ===============  ======  ============
Release 1.1                     0.168      1.510 / 1.610 /        0.336   0.299 / 0.091    55,718  1 / 2
                                           1.757 / 0.247
Channel roots, clock gates      0.204      1.557 / 1.687 /        0.301   0.320 / 0.097    55,355  1 / 1
included                                   1.797 / 0.240
Channel roots, registers and    0.162      1.238 / 1.339 /        0.598   0.301 / 0.098    55,251  1 / 1
SRAM pins                                  1.491 / 0.253
Same, with the rule on every    0.141      1.242 / 1.340 /        0.520   0.311 / 0.098    55,325  4 / 3
trunk level                                1.457 / 0.215
Same, with the extraction       0.221      1.582 / 1.697 /        0.539   0.298 / 0.090    55,250  5 / 2
rules in the tree stage                    1.815 / 0.233
The rule on every trunk level   0.168      1.259 / 1.376 /        0.282   0.311 / 0.094    55,750  7 / 7
alone                                      1.505 / 0.247
==============================  =========  =====================  ======  ===============  ======  ============

Only the two changes together lowered the routed skew, to 0.215 ns, and
that layout ends global routing four tracks over. The clock gates must
stay off the channel roots, because the tree builder moves them to their
registers, which may lie outside the channel.

4. Result
=========

Neither change is taken. The best variant gained 0.032 ns of skew, one run
each, for three more tracks of overflow. The SRAM clock spine of run
2026-12-24-sram-spine-retake took the register skew to 0.182 ns by the
clock report with no more overflow, since the SRAM pins had been among the
latest sinks of the tree.

5. Not checked
==============

No variant went through sign-off. The runs were not repeated with a second
placement, so part of the 0.032 ns may be run-to-run spread. Why the tree
stage's estimates price the channel trunks lower than those east of the
column was not examined further.
