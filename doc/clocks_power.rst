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

Each clock enters on its own pin on the south edge. The ``clk`` pin drives
one buffer tree that reaches every register of the core and the clock
gates, and a spine of its own to the clock pins of the eight SRAMs, which
clocks them ahead of the registers (section 1.1). The ``aclk`` tree reaches
the registers of the AXI4-Lite block. Every net of the trees and the spine
drives at most 8 loads, since the kit's Liberty limits the fanout of every
net, clock nets included. The leaf clusters hold at most 8 sinks within
100 um, and the leaves aim at a slew of 150 ps at the clock pins, so that
they fill up to the fanout limit rather than stop at the tree builder's own
slew aim of 84 ps. The tree builder keeps the skew under 150 ps so that it
spends no skew on data paths and the port registers stay at the mean
arrival.

The ``aclk`` tree is much smaller than the ``clk`` tree and comes out about
1 ns earlier. Because the two clocks are timed as synchronous, delay cells
are put at the root of the ``aclk`` tree, one at a time, until its mean
insertion delay is within 50 ps of that of ``clk``. The integration notes
ask for the two trees to be within 100 ps.

The tree builder times the trees on placement estimates, and routed wires
move them. Routed clock nets carry from 0.7 to over twice the capacitance
of their estimate, the long trunks through the crowded channels the most,
so the routed ``clk`` tree comes out 0.04 to 0.18 ns wider than built, by
an amount that no estimate foretells (run 2026-12-24-clock-sizing). The ECO
stage on the routed design therefore sizes the tree on extracted wires
(``flow/clock_skew.tcl``). It takes the 60 latest and 60 earliest
registers, tries every buffer and inverter above them that feeds fewer
than an eighth of the registers one size up and one size down, and keeps
the size that most lowers the squared arrival outside 60 ps of the mean.
After its rounds it routes the changed nets again and extracts, and it
does so in up to three passes, because new routes of the resized buffers'
nets move their delay again. The stage then measures both trees and adds
delay cells at the ``aclk`` pin until the means are within 50 ps, before
its setup and hold repair.

The trees of the layout after the ECO stage (run
2026-12-24-record-tie-sizing) are listed below, timed on extracted wires at
the slow corner with the derates of the constraints. The ``clk`` row counts
the registers alone, and its levels and buffers include the SRAM spine.
The buffers column counts every buffer, inverter, delay cell and clock gate
below the pin, so it holds more than the size check's class of clock tree
buffers (1,801), which leaves the clock gates out.

=========  ======  ======  ========  ========  =========  ========  =========
Clock      Sinks   Levels  Buffers   Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
=========  ======  ======  ========  ========  =========  ========  =========
clk        7,605   9       1,844     1.633     1.704      1.771     0.139
aclk       265     7       46        1.673     1.681      1.689     0.016
=========  ======  ======  ========  ========  =========  ========  =========

The mean insertion delay of ``aclk`` is 23 ps earlier than that of ``clk``.
The skew of ``clk`` is 0.139 ns by this report and 0.135 ns by
sign-off's clocks check, within the tree builder's aim of 0.15 ns. The
sizing passes took it from 0.278 ns as routed. Its late end is tap
registers below one clock gate of the tap file (up to 1.771 ns), and its
early end is branch-metric error registers (from 1.633 ns). At both ends
no single size step of a buffer above them lowers the arrival outside the
window in sum, or one would take the slew at its registers past 150 ps.
With the SRAM clock
pins on the tree, the skew was 0.247 ns, since those pins were among its
latest sinks (run 2026-12-23-record-eco-clock). In the frozen layout it was
0.42 ns, set by RLS gain registers that the placer had spread into channel
B and the west gutter, far from their clock gate. The gutter south of
channel B now holds no cells (floorplan document, section 2).

1.1 SRAM clock spine
--------------------

The SRAM inputs need up to 1.38 ns of hold at the slow corner, against
about 0.38 ns of clock-to-output from the registers that drive them, so the
SRAM clock pins are clocked ahead of the registers. They leave ``clk``
while the tree is built, and ``flow/sram_clock.tcl`` then builds a spine
from a buffer 10 um north of the ``clk`` pin: a trunk north at the pin's x,
tapped at the height of each channel, and a branch from each tap to the two
SRAM clock pins that face that channel. The spine has 15 ``sg13g2_buf_16``
buffers, the first beside the pin and the others at 400 um spacing, five
stages to channel A, and is held as built by later repairs. The buffer
beside the pin keeps the pin's own net short. A timing model of the block
gives the pin its whole load as one capacitance, and with the spine on the
pin's net the models came out up to 5.7 ps more optimistic than the flat
timing (run 2026-12-24-sram-clock-spine). The SRAM clock pins of the layout
are listed below.

==================  =================  ==============  ===================
SRAMs               Channel            Arrival (ns)    Lead on the mean
==================  =================  ==============  ===================
u_mmem0, u_mmem1    C                  0.633           1.07 ns
u_smem2, u_smem3    B                  0.884           0.82 ns
u_svmem0, u_svmem1  D                  1.011           0.69 ns
u_smem0, u_smem1    A                  1.296           0.41 ns
==================  =================  ==============  ===================

The lead follows the distance from the ``clk`` pin, so the sample memories
of channel A get the least.

The registers that take or drive the ports of each interface are listed
below with their spread about the mean arrival of their clock. Sign-off
holds them within the larger of 2% of the period and 300 ps.

==========  ======  =========  ========  ========  ================
Interface   Clock   Registers  Min (ns)  Max (ns)  Off mean (ns)
==========  ======  =========  ========  ========  ================
Sample      clk     151        1.656     1.753     0.049
Decision    clk     79         1.647     1.742     0.058
Control     aclk    91         1.679     1.689     0.008
==========  ======  =========  ========  ========  ================

``flow/clock_report.tcl`` measures these figures, and ``make clocks`` fails
when a clock net drives more than 8 loads, when the two trees differ by more
than 100 ps, when a port register lies more than 300 ps off its mean, or
when an SRAM clock pin arrives after the registers' mean or leads it by
more than 1.2 ns. An SRAM pin must not lag, so that its read paths keep the
time of the plan, and a lead beyond the largest hold that its inputs need
would only take setup time from them.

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
need up to 1.4 ns of hold at the slow corner, less the lead of their clock
pins (section 1.1), and lose part of their margin on routed wires, so
during these repairs the SRAM clock pins carry 0.1 ns more hold uncertainty
than the constraints give. The ECO stage repairs hold once more on
extracted wires with a margin of 0.05 ns. After it the layout meets hold
by 0.322 ns at the slow corner and 0.098 ns at the fast corner in the
flow's timing, with 124 hold delay cells and 514 hold buffers (run
2026-12-24-record-tie-sizing). The ECO stage adds 92 of them after the
``clk`` tree is sized. Release 1.3 held 444 hold cells, release 1.1 held
1,183, and the frozen layout 954.

Of the hold cells, 64 stand in front of SRAM inputs, against 621 when
the SRAM clock pins sat on the register tree. A lead built by the tree
builder from a latency on the SRAM pins removed as many, but the builder
made it by delaying every register, with 13 levels instead of 8, which
cost 0.19 ns of setup slack (run 2026-12-23-sram-clock-lead). The spine of
section 1.1 leaves the register tree to the registers.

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

5. Clock gating in revision 2
=============================

Revision 2 adds 29 clock gates to the 85 of ECO 1, on register groups that
load in few cycles (specification, section 13). Each is an
``sg13g2_slgcp_1`` between the ``clk`` or ``aclk`` tree and its registers,
and the tree builder builds a subtree of its own under each gate. A gated
register's clock therefore passes the gate and the subtree's levels below
it, as the registers of the tap file already do (section 1). The test enable
of every gate is ``scan_en``, which holds the gates open during shift, so
the ``scan_en`` tree of section 2 takes the gates as further loads.

Before the tree is built, a gate whose registers lie in groups 200 um or
more apart, two leaf spans, gets a copy for each further group, placed at
the group's centre and fed from the same clock, enable and test enable
(``flow/gate_copies.tcl``). The sample writer's registers sit beside both
pairs of sample SRAMs, 450 um apart. With one gate, its subtree ran from one
group to the other, the far registers came 0.33 to 0.50 ns after the mean
once routed, and the port budgets, which count from the mean, would not
have held. With the copies the sample port registers lie within 0.05 ns of
the mean, and the gates of the sample port registers stay in the revision
(run 2026-12-25-rev2-attempt2). The revision's tree is built from inverters
as well as buffers. Its tree builder kept it to buffers unasked, which cost
0.38 mW, while the frozen and ECO 1 trees stay as released.

The groups were chosen from the power of the ECO 1 layout by unit and
register group and from the load rate of each group (run
2026-12-24-rev2-estimate). The 24 gates of the estimate were to save
8.72 mW and take the power at the workload from 41.81 mW to 33.10 mW, and
the power goal of the revision's sign-off is 33.1 mW. The first layout left
out the three gates on port registers and drew 33.186 mW (run
2026-12-24-record-2.0). The second selection adds them again with the gate
copies, and five narrower groups under shared enables, for an estimated
1.19 mW more (run 2026-12-25-rev2-attempt2). The estimate counts the clock
pins of the gated registers and their leaf buffers, less the gates' own
power. It leaves out the subtrees below the gates, the copies and the
logic of the enables.

The clock trees, power by unit and group, and hold of the revision's layout
are given in the run records of the revision.
