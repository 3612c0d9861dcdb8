..
   ===========================================================================
   2026-12-23-rls-timing.rst
   Setup closure of the RLS selects and ECO stage
   ===========================================================================

==============================
Run 2026-12-23-rls-timing
==============================

1. Cause
========

Run 2026-12-23-signoff-second missed setup at the slow corner by 0.388 ns
on 236 endpoints, all of them the pi registers of the RLS datapath. The
flow's own timing of the same layout read -0.455 ns.

::

   -0.418  u_rls.regressor_q[*] -> u_rls.g_antenna[*].u_datapath.pi_q[*][*]  (120 endpoints)
   -0.388  u_rls.control_q[0][13] -> u_rls.g_antenna[0].u_datapath.pi_q[1][5]

The schedule word was decoded in front of the five-term pi sum. Its row
select drove 600 multiplexer pins through about 1.5 ns of buffers, the
``frame_start`` override of the word added a level, and the launch
registers were clocked 0.44 ns later than the gated pi registers. Behind it
stood the lane accumulator (-0.059 ns), ``frame_start`` into the branch
metrics (-0.052 ns) and the ACS path metrics (-0.032 ns).

2. Fix
======

The pi row terms and the gamma and eps selects are registered a cycle ahead
from the next cycle's control word, and the schedule generator checks that
every matrix entry is loaded two cycles before its row. The phase count is
set at the tap load, 48 cycles before the first frame, so no frame start
overrides the word, and an assertion checks that every frame starts at
phase 0. The branch metrics and the ACS take their own copies of
``frame_start``, the tap step and half select are registered locally, and
the lane's accumulator add is split in two halves. Bit-exactness and every
latency are kept (bench 10 of 10, step 64 cycles, timeslot 32,124 cycles).

The routed clock trees also left ``aclk`` 0.196 ns earlier than ``clk``,
against 0.10 ns, because the tree builder balances them on placement
estimates. The new ECO stage measures both trees on extracted wires and
adds delay cells at the ``aclk`` pin, then repairs setup and hold and routes
the touched nets again.

3. Before and after
===================

The figures below are the flow's own timing on extracted wires at the slow
corner, in the worktree trial (RTL only) and in the main build after the
channel change of commit ``e0b276b``.

=============================  ================  ================  ================
Figure                         Before            RTL fix           With ECO stage
=============================  ================  ================  ================
Synthesized cells (flops)      46,106 (7,532)    46,206 (7,868)    46,198 (7,868)
Placement WNS                  +0.140 ns         +0.751 ns         +0.526 ns
Routed WNS, TNS                -0.455, -79.3 ns  +0.123 ns, 0      +0.023 ns, 0
After the ECO stage            not run           not run           +0.008 ns, 0
Hold, slow and fast            +0.234, +0.078    +0.325, +0.059    +0.299, +0.085
clk mean - aclk mean           +0.196 ns         not measured      -0.055 ns
Router violations              0                 0                 0
=============================  ================  ================  ================

The worst path is now the one-cycle add-compare-select loop, which the
architecture fixes. Sign-off's timing of this layout follows in the whole
run that comes next. Global routing still ends over the adjusted capacity
(27,814 gcell overflows against 28,744 before the wider channels, tightest
area 134%), and detailed routing clears it.
