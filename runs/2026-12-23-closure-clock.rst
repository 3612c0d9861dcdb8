..
   ===========================================================================
   2026-12-23-closure-clock.rst
   Clock tree size and skew on extracted wires
   ===========================================================================

================================
Run 2026-12-23-closure-clock
================================

1. Tree size
============

The ``clk`` tree of the frozen layout had 2,298 buffers from the tree
builder (2,383 after the routed repairs) for 7,613 sinks in 11 levels. A
tree of fanout 8 needs about 1,100. The tree builder's log gave the cause.
Where the rows had room, its leaves aimed at a slew of 83.6 ps at the
registers, with at most 8 pins each, and it built 1,837 leaf buffers. The
leaves by the number of sinks they drive are listed below.

==============  ====  ====  ====  ====  ====  ====  ====  ====
Sinks a leaf    1     2     3     4     5     6     7     8
==============  ====  ====  ====  ====  ====  ====  ====  ====
Frozen layout   123   371   271   248   220   284   125   158
Aim of 150 ps   49    65    100   176   158   193   198   387
==============  ====  ====  ====  ====  ====  ====  ====  ====

The leaves were bound by the builder's own slew aim, not by the fanout
limit, and drove 4.1 sinks on average. A wider cluster diameter (60 to
100 um) alone moved the leaves only from 1,837 to 1,750. With the leaves
aiming at 150 ps, the leaf buffers fell to 1,348 and most drive 8 sinks.
The log lines are kept with the tool layer (``tools/logs``, under this
run's name).

The rest of the tree above 1,100 comes from the 85 clock gates, each of
which starts a branch of its own that is filled separately, and from the
inverter pairs that the builder now uses in the upper levels.

2. Skew
=======

On extracted wires the frozen ``clk`` tree spread over 0.419 ns. Its
latest sinks were the ``k_q`` gain registers of the RLS engine, behind
their clock gate, which the placer had spread into channel B and the west
gutter (1.85 to 1.87 ns against a mean of 1.51 ns in the run with 150 ps
leaves). With the gutter closed south of channel B (routing record of this
day) those registers stand beside their gate, and the skew fell to 0.230 ns.
Nearly all sinks (7,511 of 7,613) now arrive within 1.40 to 1.55 ns. The
ends of the spread are set by the SRAM clock pins of u_smem3 and u_smem2
(1.352 ns, early) and by the matrix write and entry registers at the mouth
of channel C (1.58 ns, late).

=========  ======  ======  =======  ========  =========  ========  =========
Layout     Sinks   Levels  Buffers  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
=========  ======  ======  =======  ========  =========  ========  =========
Frozen     7,613   11      2,383    1.765     1.929      2.183     0.419
Closure    7,613   7       1,854    1.352     1.473      1.582     0.230
=========  ======  ======  =======  ========  =========  ========  =========

The figures are from the clock report of the ECO stage on the flow's own
extraction at the slow corner. ``aclk`` stays within 100 ps of ``clk``
(0.027 ns) and the port registers of each interface within 0.07 ns of
their mean.

3. Hold cells into the SRAMs
============================

The routed repairs placed 658 hold cells, against 954 in the frozen
layout. The SRAM clock pins now come about 0.12 ns before the mean arrival,
which helps both their read paths and their input hold. Scheduling the
SRAM clock pins still earlier as useful skew was not tried in this run,
because every layout change needs a whole sign-off and the release run was
due.
