..
   ===========================================================================
   specification.rst
   Damietta-EQ block specification
   ===========================================================================

==========================================
Damietta-EQ equalizer block specification
==========================================

1. Design
=========

Damietta-EQ equalizes the GSM-R normal bursts of four carriers received on
two antennas. Each burst is split at its midamble into two halves, and each
half is equalized outward from the midamble by a 16-state maximum-likelihood
sequence estimator (MLSE). The five-tap complex channel of each antenna is
tracked through the half by a decision-directed, exponentially weighted
recursive least-squares (RLS) update driven by tentative decisions. One
instance serves four carriers, and the chip holds two instances.

The block is one flat macro named ``damietta_eq`` in IHP SG13G2, clocked at
117.5 MHz (8.51 ns) with an AXI4-Lite control port at 58.75 MHz. It holds
about 31,000 placed standard cells and eight single-port SRAMs.

1.1 Data flow
-------------

Samples enter on the west edge, one word per symbol holding both antennas,
and are derotated and written into the burst slot of their carrier. A
complete burst is queued. The training correlator estimates each half's
initial taps, initial inverse-correlation matrix and metric scale from the
midamble. The equalizer then runs the burst's two halves as two interleaved
contexts in 64-cycle frames. Each frame computes 32 branch metrics, one
add-compare-select (ACS) step and a tentative decision, and starts the RLS
update that this decision drives. When both halves end, traceback reads the
survivor memory and sends four packed 32-bit decision words out of the east
edge.

2. Burst format and conventions
===============================

2.1 Symbols
-----------

A symbol value of +1 is carried as bit 0 and a value of -1 as bit 1. The
burst symbols are numbered 0 to 147 in order of arrival. Their use is given
below.

=============  ==========  ==============================
Symbols        Count       Use
=============  ==========  ==============================
0 to 2         3           Tail, known bit 0
3 to 59        57          Data
60             1           Stealing flag
61 to 86       26          Training sequence
87             1           Stealing flag
88 to 144      57          Data
145 to 147     3           Tail, known bit 0
=============  ==========  ==============================

Symbol ``a(n)`` is the burst symbol ``n`` as +1 or -1, and ``y(n)`` is the
derotated complex sample of that symbol on one antenna.

2.2 Halves and contexts
-----------------------

Half A (``dec_half`` = 0) covers symbols 60 down to 0 and half B
(``dec_half`` = 1) covers symbols 87 up to 147. Each half takes 61 steps,
``s`` = 0 to 60. Within a half the symbols ``b(s)``, samples ``x(s)`` and
taps ``g(k)`` are in processing order, as given below.

======  =================  =================  ====================
Half    Symbol b(s)        Sample x(s)        Taps g(k)
======  =================  =================  ====================
A       a(60 - s)          y(64 - s)          h(4 - k)
B       a(87 + s)          y(87 + s)          h(k)
======  =================  =================  ====================

With these definitions both halves obey the same channel model,
``x(s) = sum over k of g(k) b(s - k)``, for k = 0 to 4. The decision bit of
``b(s)`` is ``d(s)``. For ``s`` < 0 the symbols are training symbols and
their bits are known. In half A, ``d(-j)`` is training bit ``j - 1``; in half
B, ``d(-j)`` is training bit ``26 - j``, for j = 1 to 6. The samples that the
RLS update needs extend the table to ``s`` = -2.

2.3 Fixed-point conventions
---------------------------

All data are two's-complement integers. A format Qm.f has ``m`` integer bits
and ``f`` fraction bits after the sign bit. Two operations are used
throughout.

- ``rnd(v, f)`` = ``(v + 2^(f-1)) >> f``, an arithmetic shift, so that
  halves round up. ``rnd(v, 0)`` = ``v``.
- ``satN(v)`` clamps ``v`` to the range of an N-bit signed integer.

Every product is formed exactly, then rounded once by ``rnd`` and saturated
once to its destination width. Sums are formed exactly and saturated once
where a width is given.

The formats of the stored quantities are listed below.

=======================  ======  ========  ==============================
Quantity                 Width   Format    Note
=======================  ======  ========  ==============================
Sample component         16      integer   Derotated I or Q
Tap component g          18      Q15.2     Four times the sample scale
Matrix entry P           24      Q3.20
Gain k, pi, 1/gamma      24      Q3.20
Forgetting factor        16      unsigned  ``lambda = LAMBDA / 65536``
1/lambda                 24      Q3.20     Once per burst
gamma                    28      Q7.20
Branch error e8          8       integer   Scaled and saturated
Branch metric            17      unsigned
Path metric              20      unsigned  Modulo 2^20
=======================  ======  ========  ==============================

3. Sample writer
================

3.1 Derotation
--------------

A sample word holds antenna 0 I in bits 15:0, antenna 0 Q in bits 31:16,
antenna 1 I in bits 47:32 and antenna 1 Q in bits 63:48. Each antenna's
sample of symbol ``n`` is multiplied by ``(-j)^n`` before it is stored. With
``n mod 4`` = 0, 1, 2 and 3 the stored (I, Q) is (I, Q), (Q, -I), (-I, -Q)
and (-Q, I). A negation of -32768 gives 32767.

3.2 Burst slots
---------------

Each carrier has a 512x64 sample memory that holds two burst slots. The word
address is ``{slot, symbol}``. The writer keeps a write slot for each
carrier, starting at 0. A sample is stored at its symbol index in that slot,
and the sample with symbol index 147 completes the burst. The slot is then
queued for equalization and the carrier's write slot toggles. Samples of one
carrier must arrive in symbol order; samples of different carriers may
interleave freely.

A slot is free again once the equalizer has read the last sample of its
burst. A sample whose carrier's write slot is not free is held with
``smp_ready`` low until the slot frees. The writer handles one sample a cycle
and holds at most one sample behind its input register, so a held sample
also stalls the samples of other carriers behind it.

4. Training correlator
======================

The correlator takes queued bursts in order, each in the cycle after it is
queued when the correlator is idle, and otherwise as soon as the burst
before it is trained. When it takes a burst it snapshots the carrier's ``LAMBDA`` and ``TSC`` registers, and the whole burst
uses that snapshot. Training bit ``t`` is ``TSC[t]`` and belongs to symbol
``61 + t``, and ``c(t)`` = ``1 - 2 TSC[t]``.

4.1 Initial taps
----------------

For each antenna and for tap ``k`` = 0 to 4, the correlation over the last 16
training symbols is ``C(k) = sum over t = 10 to 25 of y(61 + t) c(t - k)``,
for I and Q alike, and the tap is ``h(k) = sat18(rnd(C(k), 2))``. Half B
starts from ``g(k) = h(k)`` and half A from ``g(k) = h(4 - k)``.

4.2 Initial matrix
------------------

For each antenna the training residual is
``r(t) = 4 y(61 + t) - sum over k of h(k) c(t - k)`` for t = 10 to 25, and
its energy ``E`` is the sum of the squares of both components of every
``r(t)``. With ``L(v)`` the index of the leading one of ``v`` (0 where ``v``
is 0), ``q = min(max((L(E) >> 1) - 4, 1), 8)``. Both halves start from the
diagonal matrix ``P = 2^(20 - q) I``. Because ``q`` follows each antenna's
own residual energy, the two antennas' matrices differ whenever their noise
differs.

4.3 Forgetting factor
---------------------

The correlator also forms ``linv = recip(LAMBDA << 4)`` (section 7.2) for
the burst, so that the RLS lanes need not.

4.4 Metric scale
----------------

The burst's scale is ``shift = min(max((L(S) >> 1) - 6, 0), 15)``, where
``S`` is the sum of the squares of both components of ``y(61 + t)`` over
t = 10 to 25 and both antennas. One ``shift`` holds for both antennas and
both halves, so weak and strong bursts both reach the 8-bit error range.

5. Branch metrics
=================

At step ``s`` each hypothesis ``j`` (0 to 31) gives the bits
``d(s - k) = j[k]`` for k = 0 to 4. For each antenna the prediction is
``p(j) = sum over k of g(k) (1 - 2 j[k])``, and the error is
``err = 4 x(s) - p(j)`` for I and Q separately. The scaled error is
``e8 = sat8(rnd(err, shift))``. The branch metric is the sum of ``e8``
squared over I, Q and both antennas, at most 65,536.

6. Add-compare-select
=====================

6.1 Recursion
-------------

The state after step ``s`` is ``sigma = d(s) + 2 d(s-1) + 4 d(s-2) + 8 d(s-3)``.
The path metrics are 20-bit and wrap modulo 2^20. Metric ``a`` is less than
``b`` when bit 19 of ``(a - b) mod 2^20`` is 1. For each new state ``sigma``
the candidates are ``c0 = M(sigma >> 1) + BM(sigma)`` and
``c1 = M((sigma >> 1) + 8) + BM(sigma + 16)``. The survivor bit is 1 when
``c1`` is less than ``c0``, and the new metric is the chosen candidate. A
tie keeps ``c0``. All 16 states are updated in one cycle.

Before step 0 the metric of the known training state
``d(-1) + 2 d(-2) + 4 d(-3) + 8 d(-4)`` is 0 and every other metric is
131,072 (2^17). The largest metric spread is below 2^19, so the modulo
comparison is exact.

6.2 Tentative decision
----------------------

After step ``s`` the best state is found by a tournament in index order.
States 2i and 2i+1 are compared first, then the winners of each pair of
neighbours, four levels in all. At each comparison the higher-index entry
wins only when its metric is less. The tentative decision ``dt(s - 2)`` is
bit 2 of the best state. For ``s - 2`` < 0, ``dt`` is the known training bit.

7. RLS update
=============

7.1 Order of operations
-----------------------

After the ACS of step ``s`` each antenna runs one update. The regressor is
``u(i) = 1 - 2 dt(s - 2 - i)`` for i = 0 to 4, the same on both antennas, and
the sample is that antenna's ``x(s - 2)``. All transposes are plain, with no
conjugate. The matrix is symmetric, and only its 15 entries with ``i <= j``
are stored.

1. ``pi(i) = sat24(sum over j of u(j) P(i, j))``.
2. ``gamma = max(sat28((LAMBDA << 4) + sum over i of u(i) pi(i)), 2^19)``.
3. ``r = recip(gamma)``, section 7.2.
4. ``k(i) = sat24(rnd(r pi(i), 20))``.
5. ``eps = 4 x(s - 2) - sum over i of u(i) g(i)``, for I and Q separately,
   with the taps before this update.
6. ``g(i) = sat18(g(i) + sat18(rnd(k(i) eps, 20)))``, for I and Q.
7. For each stored entry, ``t = sat24(P(i, j) - sat24(rnd(k(i) pi(j), 20)))``
   and ``P(i, j) = sat24(rnd(t linv, 20))``.

Here ``linv`` is the burst's value from section 4.3. The update takes 4
products for the reciprocal, 5 for the gain, 10 for the taps
and 30 for the matrix, 49 for each antenna and 98 for each step. The taps
written in step 6 are those used by the branch metrics of step ``s + 1`` of
the same context. No update follows step 60.

7.2 Reciprocal
--------------

The reciprocal of a positive Q7.20 value ``v`` of at least 2^19 is formed in
four dependent products.

1. ``e = L(v)``, so that ``e`` lies in 19 to 26.
2. ``m = v >> (e - 22)`` where ``e >= 22``, otherwise ``v << (22 - e)``, so
   that ``m`` lies in [2^22, 2^23), a Q1.22 mantissa.
3. The seed is ``x0 = floor(2^29 / (129 + 2 i))`` with ``i = m[21:16]``,
   from a table of 64 entries.
4. Two Newton steps each form ``t = sat24(rnd(m x, 22))``,
   ``f = sat24(2^23 - t)`` and ``x = sat24(rnd(x f, 22))``.
5. ``recip(v) = sat24(rnd(x2, e - 18))`` in Q3.20.

8. Traceback and output
=======================

8.1 End state
-------------

After step 60 the state holds ``d(60)`` to ``d(57)``. The tail bits
``d(58)`` to ``d(60)`` are known to be 0, so only states 0 and 8 are
consistent with the tail. Traceback starts from state 8 when its metric is
less than that of state 0, and from state 0 otherwise.

8.2 Traceback
-------------

For ``s`` from 60 down to 0, ``d(s)`` is bit 0 of the state, and the state
before it is ``(sigma >> 1) + 8 S(s, sigma)``, where ``S(s, sigma)`` is the
survivor bit stored at step ``s``.

8.3 Packing
-----------

Each half gives two 32-bit words in burst symbol order. Bit ``i`` of word
``w`` is the decision of burst symbol ``32 w + i`` in half A and of burst
symbol ``87 + 32 w + i`` in half B. Bits 29 to 31 of word 1 are 0. A burst's
words leave in the order half A word 0, half A word 1, half B word 0, half B
word 1, and bursts leave in the order in which they were equalized.

9. Frame schedule and throughput
================================

9.1 Frames
----------

The equalizer runs a fixed frame of 64 cycles. Frames alternate between
half A and half B of one burst, so each context advances one step every 128
cycles. In its frame a context reads its samples ``x(s)`` and ``x(s - 2)``,
computes the branch metrics and the ACS step, and yields ``dt(s - 2)``. The
RLS update that this decision drives runs through the rest of the frame and
the next one.

Two loops close through the RLS lanes. The tap loop runs from the start of
a context's frame to the first tap read of the same context's next frame,
and must close within 128 cycles. The matrix loop runs from the start of the
frame through the write-back of the matrix to the prefetch that reads it for
the next update, 9 cycles into the context's next frame, so it must close
within 137 cycles. The schedule of each lane count is a static table that
the schedule generator writes and checks, each matrix read after its write
included. The frame events and the closing cycle of each loop are listed
below for the lane counts, as the generator reports them.

================================  ========  ========  ========
Event, cycles from frame start    4 lanes   5 lanes   6 lanes
================================  ========  ========  ========
Branch metrics read the taps      1 to 20   1 to 20   1 to 20
Tentative decision                28        28        28
Tap loop closes (limit 128)       83        83        80
Matrix loop closes (limit 137)    126       117       119
================================  ========  ========  ========

With four lanes, lanes 0 and 1 serve antenna 0 and lanes 2 and 3 antenna 1,
each antenna issuing at most one pass a cycle. The two antennas share one
reciprocal unit, used in different cycles.

9.2 Burst sequence
------------------

A burst runs 122 frames, from half A step 0 to half B step 60. The RLS
update after step 60 of a half is not run, since no step uses its result,
which leaves the lanes and the matrix memories free in the burst's last
frame. The initial taps of the next burst are loaded into the tap file in
that frame, 16 cycles after it starts, and the next burst's first frame
follows 48 cycles later. Bursts therefore run back to back, one frame every
64 cycles, while trained bursts are queued and a survivor memory is free.
After a pause the load runs 48 cycles before the first frame. Training of a
queued burst overlaps the equalization of the one before it, and traceback
of a burst overlaps the next.

9.3 Throughput
--------------

The throughput figures below hold at any lane count from 4 to 6. The step
figure is the interval between the last decision words of two bursts that
run back to back, divided by 122.

=================================================  ============
Figure                                             Cycles
=================================================  ============
Frame, one symbol step of one context              64
Symbol step of one context                         128
Burst, back to back                                7,808
Timeslot of four bursts, training to last word     about 32,100
Limit, 400 us at 117.5 MHz                         47,000
=================================================  ============

The timeslot figure counts from the cycle in which the last sample of the
timeslot's first complete burst is accepted to the cycle in which the last
decision word of the timeslot is taken.

10. Memories
============

All eight memories are IHP SG13G2 single-port SRAMs behind wrappers. Every
read data bus is captured by a register with no logic in front of it. The
BIST ports are tied off and ``A_DLY`` is tied high.

===================================  =====  =================================
Macro                                Count  Contents
===================================  =====  =================================
RM_IHPSG13_1P_512x64_c2_bm_bist      4      Two burst slots of one carrier
RM_IHPSG13_1P_256x64_c2_bm_bist      2      Matrices and taps of one antenna
RM_IHPSG13_1P_256x16_c2_bm_bist      2      Survivor bits, ping-pong
===================================  =====  =================================

10.1 Matrix memory map
----------------------

Each antenna's matrix memory holds 16 contexts of 16 words. The context
number is ``{carrier, slot, half}``, so the word address is
``{carrier, slot, half, word}``. The matrix entries are stored in the order
(0,0), (0,1), (0,2), (0,3), (0,4), (1,1), (1,2), (1,3), (1,4), (2,2), (2,3),
(2,4), (3,3), (3,4), (4,4), two to a word in bits 23:0 and 47:24, so that
words 0 to 7 hold entries 0 to 14. Words 8 to 11 hold the ten tap components
g(0) I, g(0) Q, g(1) I and so on to g(4) Q, three to a word in bits 17:0,
35:18 and 53:36. Words 12 to 15 are unused.

10.2 Survivor memory
--------------------

Each survivor memory holds one burst. The word address is ``{half, step}``
with a 7-bit step field, and bit ``sigma`` of a word is ``S(s, sigma)``.

11. Clocks, resets and modes
============================

11.1 Clocks
-----------

The two clocks are listed below.

=======  ==========  =========  =============================================
Clock    Frequency   Period     Source
=======  ==========  =========  =============================================
clk      117.5 MHz   8.51 ns    Core
aclk     58.75 MHz   17.02 ns   Divided outside from the source of ``clk``
=======  ==========  =========  =============================================

The rising edges of ``aclk`` coincide with every second rising edge of
``clk`` at the block pins, within 100 ps. Paths between the clocks are
synchronous and timed by static timing analysis, with no synchronizer.
Because the pins may differ by 100 ps, hold between the two clocks is timed
with 150 ps of uncertainty. Every signal from ``clk`` to ``aclk`` is a level
held for at least two ``clk`` cycles, and every event from ``aclk`` to
``clk`` is a level or a toggle that the core detects once.

11.2 Resets
-----------

Each reset port is synchronized to its own clock on assertion and on
release, so that every register of a domain enters and leaves reset on one
edge of that domain's clock and the other domain sees only timed changes.
The resets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Reset
     - Clock
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Clears the core: burst slots, queue, contexts, traceback and output.
       Queued and partial bursts and unsent decision words are lost.
       ``smp_ready`` and ``dec_valid`` are low during reset.
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles
     - Returns every register to its reset value and drops any AXI4-Lite
       transfer in progress. ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` are low during reset.

Each synchronizer is a chain of three flip-flops, and its first flip-flop
feeds only the second. The domain reset comes from the third. The port ready
flops load from the second, one cycle ahead of the domain reset, so that
they fall as the reset takes effect and rise in the first cycle after it.
A reset takes effect three cycles of its clock after the pin falls and ends
three cycles after the pin rises, so the domain is held in reset for as many
cycles as the pin is low.

A burst whose training starts while the AXI4-Lite domain is in reset takes
the reset values of the registers. During a core reset the control
registers keep their values, and the status reads as after a core reset.

11.3 Modes
----------

The block has two modes. In functional mode (``func``) ``scan_en`` and
``test_mode`` are 0. In scan shift mode (``shift``) both are 1, and ``clk``
and ``aclk`` are both driven at 25 MHz (40 ns). Full scan uses 16 chains of
about 400 flip-flops, none mixing clocks, one of them on ``aclk``. Clock
gates are the kit's gate with a test enable driven from ``scan_en``.

12. Size
========

The size parameter ``RLS_MULTS`` is the number of shared RLS multiplier
lanes, from 4 to 6. Each lane is a signed 24x12 multiplier array with a
48-bit accumulator and three pipeline stages, and forms one 24x24 product in
two passes. A step needs 196 passes, so the lanes are busy for
``ceil(196 / RLS_MULTS)`` cycles of each 64-cycle frame.

``RLS_MULTS`` is 4, the fewest lanes that keep the 64-cycle step (three
lanes need 66 cycles), so the lane count can only add cells.

12.1 Placed size
----------------

The cells of the layout frozen with the RTL (run 2026-12-23-rtl-freeze) are
listed below by unit, with the plan's budget. Placed cells are those of the
placed database, and routed cells those after the clock trees, repair and
the ECO stage, fill, tap and antenna cells excluded.

===================  ========  ========  ========
Unit                 Budget    Placed    Routed
===================  ========  ========  ========
u_rls                8,300     17,900    17,171
u_acs                3,900     7,824     7,194
u_correlator         1,500     5,476     5,281
u_branch_metric      8,500     5,054     4,799
u_sequencer          800       2,600     2,511
u_sample_writer      1,000     2,010     1,992
u_taps               1,800     1,797     1,748
u_axi_regs           1,400     1,197     1,168
u_traceback          1,300     942       910
Wrappers, top level  500       1,447     1,438
Layout cells         3,200     7,166     12,552
Total                32,200    53,413    56,764
===================  ========  ========  ========

The RLS engine, the add-compare-select and the correlator hold most of the
excess. Every one of their registers serves the specified arithmetic at its
stated widths, so the planned size is corrected to the measured 56,800
cells, and no function is removed to reach the requirement's 31,000. The
requirement's figure stays an open item of the block.
