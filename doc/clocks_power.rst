..
   ===========================================================================
   clocks_power.rst
   Damietta-EQ clock trees and supply feed points
   ===========================================================================

======================================
Damietta-EQ clock trees and supply
======================================

1. Clock trees
==============

Each clock enters on its own pin on the south edge and drives one buffer
tree. The ``clk`` tree reaches every register of the core, the clock gates
and the clock pins of all eight SRAMs, which are sinks of the tree like any
register and get no latency of their own. The ``aclk`` tree reaches the
registers of the AXI4-Lite block. Every net of both trees drives at most 8
loads, since the kit's Liberty limits the fanout of every net, clock nets
included. The leaf clusters hold at most 8 sinks within 100 um, and the
leaves aim at a slew of 150 ps at the clock pins, so that they fill up to
the fanout limit rather than stop at the tree builder's own slew aim of
84 ps. The tree builder keeps the skew under 150 ps so that it spends no
skew on data paths and the port registers stay at the mean arrival.

The ``aclk`` tree is much smaller than the ``clk`` tree and comes out about
1 ns earlier. Because the two clocks are timed as synchronous, delay cells
are put at the root of the ``aclk`` tree, one at a time, until its mean
insertion delay is within 50 ps of that of ``clk``. The integration notes
ask for the two trees to be within 100 ps.

The tree builder times the trees on placement estimates. On extracted wires
the ``clk`` tree comes out about 0.1 ns wider than that, late at the gated
branches along channel C and early at the east edge, while the ``aclk``
tree barely moves. The ECO stage on the routed design therefore repairs the
``clk`` tree on extracted wires first, with the layout tool's routed tree
repair, which reroutes and extracts what it changes and keeps a round only
where the skew falls. It then measures both trees again and adds delay
cells at the ``aclk`` pin until the means are within 50 ps, before its
setup and hold repair.

The trees of the release layout (run 2026-12-23-record-eco-clock, after the
ECO stage) are listed below, timed on extracted wires at the slow corner
with the derates of the constraints.

=========  ======  ======  ========  ========  =========  ========  =========
Clock      Sinks   Levels  Buffers   Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
=========  ======  ======  ========  ========  =========  ========  =========
clk        7,613   8       1,852     1.510     1.610      1.757     0.247
aclk       265     7       45        1.581     1.587      1.593     0.012
=========  ======  ======  ========  ========  =========  ========  =========

The mean insertion delay of ``aclk`` is 24 ps earlier than that of ``clk``.
The skew of ``clk`` is 0.247 ns by this report and 0.211 ns by sign-off's
clocks check, against the tree builder's aim of 0.15 ns. The routed repair
took it from 0.275 ns, moved every arrival about 0.23 ns later, and stopped
when a second round gained nothing (run 2026-12-23-closure-eco-clock). The
skew is now set at the early end by the sequencer's burst records and the
correlator's taps near the middle of the die (from 1.510 ns), and at the
late end by the sample writer's registers in channel A beside u_smem1 and
at the west end of channel B (up to 1.757 ns), the sinks farthest from the
clock pin on the south edge. The gated branches of channel C, which set the
late end before the repair, now arrive between 1.568 and 1.719 ns. 7,148 of
the 7,613 sinks arrive within 75 ps of the mean. In the frozen layout the
skew was 0.42 ns, set by RLS gain registers that the placer had spread into
channel B and the west gutter, far from their clock gate. The gutter south
of channel B now holds no cells (floorplan document, section 2).

The registers that take or drive the ports of each interface are listed
below with their spread about the mean arrival of their clock. Sign-off
holds them within the larger of 2% of the period and 300 ps.

==========  ======  =========  ========  ========  ================
Interface   Clock   Registers  Min (ns)  Max (ns)  Off mean (ns)
==========  ======  =========  ========  ========  ================
Sample      clk     151        1.659     1.737     0.127
Decision    clk     79         1.558     1.646     0.052
Control     aclk    91         1.581     1.593     0.007
==========  ======  =========  ========  ========  ================

``flow/clock_report.tcl`` measures these figures, and ``make clocks`` fails
when a clock net drives more than 8 loads, when the two trees differ by more
than 100 ps, or when a port register lies more than 300 ps off its mean.

2. Control port trees
=====================

``scan_en`` drives 7,878 loads, the scan enables of the scan cells and the
clock gates. It gets a tree of ``sg13g2_buf_4`` of fanout 8 (4 levels, 1,127
buffers) after scan stitching, built by splitting the loads in two along
their wider spread until each group fits one buffer. ``test_mode`` drives 4 loads and
needs no tree. Both ports are static in every mode, so their trees are not
balanced.

3. Hold margins
===============

Hold is repaired after the clock tree and again on the global routes, at
both corners, with a margin of 0.1 ns. The SRAM data and address inputs
need up to 1.4 ns of hold at the slow corner and lose part of their margin
on routed wires, so during these repairs the SRAM clock pins carry 0.1 ns
more hold uncertainty than the constraints give. The ECO stage repairs hold
once more on extracted wires with a margin of 0.05 ns. After it the layout
meets hold by 0.299 ns at the slow corner and 0.091 ns at the fast corner
in the flow's timing, with 714 hold delay cells and 469 hold buffers (run
2026-12-23-record-eco-clock, 954 hold cells in the frozen layout).

The SRAM clock pins are not scheduled early on purpose. In the layout of
release 1.1, 621 of the 1,183 hold cells stand in front of SRAM inputs.
A lead of 1.0 ns at the SRAM clock pins, built by the tree builder from a
latency on those pins, removed 580 of them and raised the read paths'
slack from 0.92 to 1.87 ns (run 2026-12-23-sram-clock-lead). The SRAMs are
among the latest sinks of the tree, so the builder made the lead by
delaying the registers, with 13 levels instead of 8. Register skew rose
from 0.247 to 0.348 ns, the add-compare-select recursion became the worst
setup path at +0.149 ns against +0.336 ns in the flow's timing, and the
layout saved only 171 cells. The lead is therefore not taken. A spine of
their own from the ``clk`` pin, which leaves the register tree as it is,
took the hold cells to 436 and passed sign-off at +0.542 ns, but the timing
models of that layout were up to 5.7 ps more optimistic than its flat
timing, because the spine hung on the pin's own net. It is not taken
either (run 2026-12-24-sram-clock-spine).

4. Supply feed points
=====================

The block is fed from the chip's TopMetal2 straps, which run east to west
with one VDD and one VSS strap in each 150 um, and join the block's
TopMetal1 straps at every crossing. Their place on the chip is not known
yet, so the VDD straps are taken at 37.5 um and the VSS straps at 112.5 um
into each 150 um, counted from the block's south edge. Each crossing with a
TopMetal1 strap of the same net is a feed point of static IR-drop analysis.

The feed points of the routed layout are listed below.

=======  ================  ================  ===========
Net      TopMetal1 straps  TopMetal2 straps  Feed points
=======  ================  ================  ===========
VDD      58                9                 515
VSS      58                9                 522
=======  ================  ================  ===========

``scripts/power_sources.py`` reads the TopMetal1 straps from the routed DEF
and writes the ``[power]`` entries of the sign-off configuration to
``build/flow/final/power_sources.toml`` (``make finish``).
