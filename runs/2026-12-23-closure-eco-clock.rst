..
   ===========================================================================
   2026-12-23-closure-eco-clock.rst
   clk skew from estimated to routed wires
   ===========================================================================

======================================
Run 2026-12-23-closure-eco-clock
======================================

1. Starting point
=================

On the release layout (run 2026-12-23-release-1.0) the tree builder left
``clk`` with 0.168 ns of skew on estimated wires, by the clock report, and
routing widened it to 0.275 ns (0.251 ns by sign-off's clocks check). The
builder's bound is 0.15 ns.

2. Cause
========

The routed database was timed twice, once on its extraction and once on
the placement estimate, and the arrivals were compared sink by sink. The
estimate misses the extraction by -74 to +76 ps between the 1st and 99th
percentiles, and the routed ends are those that the estimate misses most.

=========================================  =====  =========  ==========  ==========
Sinks                                      Pins   Estimate   Extracted   Extracted
                                                  mean       mean        extreme
=========================================  =====  =========  ==========  ==========
Matrix write data, channel C (late end)    128    1.404 ns   1.458 ns    1.529 ns
Matrix entries, channel C                  720    1.401 ns   1.409 ns    1.525 ns
Sequencer status, east edge (early end)    24     1.355 ns   1.300 ns    1.254 ns
=========================================  =====  =========  ==========  ==========

The late sinks lie below clock gates. The gate of antenna 0's
``matrix_wdata_q`` is placed at x = 722 um, and its 64 registers stand at
the write pins of u_mmem0 from x = 257 to 842 um, so three levels with nets
of 325 and 630 um on Metal5 follow the gate. The gate's own input arrives
at 0.80 ns, early in the tree, and the branch still ends last. The early
sinks are the sequencer's status registers at the east edge, fed by long
Metal4 trunks that extract faster than their estimate.

3. Runs
=======

Each run restarted from the stage that it changed, at eight threads. The
skew columns give the clock report's figure (late arrivals with derates
at every clock pin, SRAMs included) and, where sign-off was run, its
clocks check.

====  ================================================  ===============  ============  ==============
Run   Change                                            Skew, report     Sign-off      Kept
====  ================================================  ===============  ============  ==============
0     Release layout                                    0.275 ns         0.251 ns      
1     Extraction rules for the estimates of the clock    0.291 ns         not run       no
      tree stage
2     Tree repaired on routed wires in the ECO stage    0.247 ns         0.211 ns      yes
====  ================================================  ===============  ============  ==============

Run 1 gave the estimates the extraction rules, which narrowed the
estimate's miss between the 1st and 99th percentiles from 150 to 94 ps.
The builder then balanced the tree to 163 ps instead of 129 ps on its own
measure, and the routed skew grew to 0.291 ns, so the change was not kept.
Global routing still ended one track over (run
2026-12-23-closure-last-track).

Run 2 repairs the routed tree on extracted wires before the ECO stage's
timing repair. By the repair's own measure the routed ``clk`` skew was
244.9 ps (``aclk`` 12.8 ps). Its first round took it to 216.1 ps, with
438.0 ps of setup and 79.7 ps of hold slack, and was kept, and its second
round, at 216.2 ps, was undone. The log lines are kept with the tool layer
(``tools/logs``, under this run's name).

The repair was also tried on the release's routed database with the
rounds judged by skew alone (the round was undone, 0.275 ns stayed) and
with no useful skew (the same result as run 2). Both were dropped.

4. Result
=========

The figures before and after run 2 are listed below, from the flow's own
reports at the slow corner and from sign-off's slack, clocks and
electrical checks, which were run on it alone (``--only``, SIGNOFF
PARTIAL, all three passed).

==================================  ==============  ==============
Figure                              Release layout  Run 2
==================================  ==============  ==============
``clk`` skew, clock report          0.275 ns        0.247 ns
``clk`` skew, sign-off              0.251 ns        0.211 ns
``clk`` insertion, mean             1.381 ns        1.610 ns
``aclk`` from ``clk``               19 ps           24 ps
Sample interface, off the mean      0.037 ns        0.127 ns
Port skew, sign-off                 0.099 ns        0.104 ns
Setup slack, sign-off               +0.353 ns       +0.425 ns
Hold slack, sign-off, fast          +0.095 ns       +0.090 ns
Routed cells                        55,656          55,718
Global-route overflow (tracks)      1               1
==================================  ==============  ==============

The repair spreads its work over the whole tree and adds about 0.23 ns to
every arrival, which the constraints follow, since the port budgets count
from the tree's mean arrival. The sample registers moved 0.127 ns from the
mean, within sign-off's bound of 3% of the period.

5. Left open
============

The routed skew stays above the builder's 0.15 ns. It is set by the gated
branches in channel C, where one clock gate serves registers spread over
the width of an SRAM, and by the sequencer's registers at the east edge. A
gate per group of nearby registers would shorten those branches, but that
is an RTL change, and no report or failing test asks for it.
