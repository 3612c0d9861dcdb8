..
   ===========================================================================
   2026-12-24-clock-sizing.rst
   Sizing of the routed clk tree in the ECO stage
   ===========================================================================

============================
Run 2026-12-24-clock-sizing
============================

1. Starting point
=================

The tree builder leaves ``clk`` at 0.14 to 0.15 ns of skew on placement
estimates in every layout of this session, and the routed tree came out at
0.18 to 0.32 ns by the clock report. Release 1.3 stood at the low end of
that range (0.182 ns, 0.178 ns by sign-off). The layout with shared tie
cells (run 2026-12-24-tie-sharing) built a tree of 0.138 ns on estimates
that routed to 0.278 ns, so the routed skew of a layout could not be
foretold from its tree.

The tool's routed tree repair, sourced as a hook by the ECO stage, could
not act on it. It counts the SRAM clock pins, which lead the registers on
purpose, as skew (1,081 ps on that layout), and it undid every round. Run
with the SRAM pins off their spine it measured 255.5 ps and undid its round
at 261.5 ps, and run on the estimates of global routing it measured
227.5 ps and undid its round at 220.1 ps, since the round widened the skew
between the two clocks.

2. Cause
========

The routed database of the shared-tie layout was timed twice, once on its
extraction and once on the placement estimate, and every clock net's wire
capacitance was read at the slow corner in both.

.. code-block:: text

   clock nets with over 5 fF estimated   1,745
   extracted / estimated wire cap        median 1.04, 10th pct 0.85, 90th pct 1.37, all nets 1.13
   register clock arrival, extracted     mean +0.007 ns, 1st pct -0.052 ns, 99th pct +0.095 ns
     minus estimated

Short leaf nets extract at about 0.7 of their estimate, and the long
trunks up to 2.4 times (``clknet_0_u_rls__00071_``, 92.6 against 38.1 fF),
although their routed length is only 1.1 to 1.5 times their half
perimeter. The latest registers lay under the clock gate of one matrix
entry, whose subtree spans channel C from x = 429 to 894 um. Along their
path two ``sg13g2_buf_2`` trunk buffers drove 1.5 times their estimated
load and ran 47 and 27 ps late, and the ``sg13g2_buf_8`` below the gate
30 ps. The error is per net and depends on where the router ran it, so no
change to the estimates or to the tree builder can take it out.

3. Runs
=======

Each run rebuilt the layout from the stage that it changed, at four to
eight threads. Skews are the clock report's on the ECO stage's extraction.

==================================================  ===========  ===========  =====
Change                                              Release 1.3  Shared ties  Kept
                                                    layout       layout
==================================================  ===========  ===========  =====
None                                                0.182 ns     0.278 ns
Clock trunks routed on Metal4 and Metal5, and       0.227 ns     0.317 ns     no
estimated with those layers
Tree built of ``sg13g2_buf_4`` and larger           0.241 ns     0.230 ns     no
Leaf drivers sized one step per round, unchecked                 0.454 ns     no
Leaf drivers sized, each step kept only where its                0.263 ns     no
registers come nearer the mean
Buffers above both ends sized on extracted wires,   0.132 ns     0.139 ns     yes
three passes with routing and extraction between
==================================================  ===========  ===========  =====

Sizing the leaf drivers alone failed because the late registers' delay
sat in the trunk buffers above them, and a larger leaf loads its trunk
more. A smaller driver on a heavy leaf overshot by up to 0.2 ns, which the
unchecked run shows.

The stage that was kept (``flow/clock_skew.tcl``) takes the 60 latest and
60 earliest registers, collects every buffer and inverter above them that
feeds fewer than an eighth of the registers, tries each one size up and
one size down, and keeps the size that most lowers the sum of the squared
arrival outside 60 ps of the mean. Rounds repeat until none is kept. On
the third layout named below, one pass on the routed database predicted
0.148 ns, but routing the 154 resized buffers' nets again gave 0.195 ns,
because their new routes differ from the old. Each pass therefore ends
with routing and extraction, and the next sizes on the new wires. The
passes on the shared-tie layout are listed below.

.. code-block:: text

   pass 0 round  0  mean 1.675  min 1.545  max 1.823  skew 0.278 ns
   pass 0  buffers resized 143
   pass 1 round  0  mean 1.692  min 1.614  max 1.800  skew 0.187 ns
   pass 1  buffers resized 94
   pass 2 round  0  mean 1.700  min 1.626  max 1.779  skew 0.153 ns
   pass 2  buffers resized 39
   routed  mean 1.704  min 1.633  max 1.771  skew 0.139 ns

The first version of the stage kept any size that lowered the cost. It
reached 0.139 ns as well, but smaller leaf drivers took the slew at 570
register clock pins past 150 ps at the slow corner (0.287 ns at most), and
sign-off's clocks check failed the first record run on 24 pins over
150 ps at the typical corner (172 ps at ``u_sequencer.frame_known[5]``).
A size is now kept only where the slew at the registers below the buffer
stays within the tree builder's leaf slew of 150 ps, or within what it was
if that was more. The slew at the slow corner is then 0.163 ns at most,
as in release 1.3 (0.165 ns). The passes above are those of that version.

A third layout, with the TopMetal1 straps offset from the column's edge and
global routing without slack weights (run 2026-12-24-overflow-trials), went
from 0.271 to 0.147 ns the same way. Before the sizing existed,
non-default rules on every trunk level (0.222 ns) and estimates from the
extraction rules at the tree stage (0.241 ns) were tried on that layout,
and were not kept.

4. Result
=========

The stage is taken (commits ``d06c24b`` and ``4a6c646``), and the tool's
repair hook is no longer sourced (commit ``e282162``). On the release 1.3
layout the first version took the skew from 0.182 to 0.132 ns and setup
slack from +0.232 to +0.203 ns, with hold unchanged. On the shared-tie
layout the version with the slew bound gives 0.139 ns and +0.663 ns by the
flow, and 0.135 ns by sign-off's clocks check. The clean rebuild of both
changes is run 2026-12-24-record-tie-sizing.

5. Not checked
==============

The sizing judges the late arrival and the slew at the slow corner only. The fast
corner's skew follows it but is not bounded by it. It sizes buffers and
inverters of the ``clk`` tree alone, since the kit has one clock gate, and
never the ``aclk`` tree or the SRAM spine.
