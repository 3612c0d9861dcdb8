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
about 53,400 placed standard cells (56,800 after routing) and eight
single-port SRAMs.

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
carrier, starting at 0. A sample is stored at its symbol index in that slot.
Symbol 147 completes a burst whatever came before it. The slot is then
queued for equalization and the carrier's write slot toggles. Samples of one
carrier must arrive in symbol order within a burst, and samples of different
carriers may interleave freely. A symbol that is not sent keeps the slot's
older sample, and a burst may start again from symbol 0.

A slot is free again once the equalizer has read the last sample of its
burst. A sample whose carrier's write slot is not free is held with
``smp_ready`` low until the slot frees. The writer handles one sample a cycle
and holds at most one sample behind its input register, so a held sample
also stalls the samples of other carriers behind it.

4. Training correlator
======================

The correlator takes queued bursts in order, each as soon as the burst
before it is trained. With the correlator idle, a burst's training starts on
the fourth rising edge of ``clk`` after the transfer of its last sample, and
later when a memory read holds that sample's write (interface specification,
section 3.1). When it takes a burst the correlator snapshots the carrier's
``LAMBDA`` and ``TSC`` registers, and the whole burst uses that snapshot.
Training bit ``t`` is ``TSC[t]`` and belongs to symbol ``61 + t``, and
``c(t)`` = ``1 - 2 TSC[t]``.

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
After a pause the load runs 48 cycles before the first frame. A burst
trained after the load cycle of the last frame before it starts its load in
the second cycle after that frame ends, so its first frame starts 49 cycles
later than back to back. Training of a queued burst overlaps the
equalization of the one before it, and traceback of a burst overlaps the
next.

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
Timeslot of four interleaved bursts                32,124
Limit, 400 us at 117.5 MHz                         47,000
=================================================  ============

The timeslot figure counts from the cycle in which the last sample of the
timeslot's first complete burst is accepted to the cycle in which the last
decision word of the timeslot is taken.

10. Memories
============

All eight memories are IHP SG13G2 single-port SRAMs behind wrappers. Every
read data bus is captured by a register with no logic in front of it. The
BIST ports are tied off and ``A_DLY`` is tied high. The macros are listed
below.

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

The SRAM clock pins are clocked from the ``clk`` pin by a spine of their
own, ahead of the registers. Each must lead the mean clock arrival of the
registers by 0 to 1.2 ns at the slow corner, so that its read paths keep
at least the time of a common tree and its inputs need less hold. The
clock document gives the spine and its leads.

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
     - Returns every register but ``STATUS`` to its reset value and drops
       any AXI4-Lite transfer in progress. ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` are low during reset.

Each synchronizer is a chain of three flip-flops, and its first flip-flop
feeds only the second. The domain reset comes from the third. The port ready
flops load from the second, one cycle ahead of the domain reset, so that
they fall as the reset takes effect and rise in the first cycle after it.
A reset takes effect three cycles of its clock after the pin falls and ends
three cycles after the pin rises, so the domain is held in reset for as many
cycles as the pin is low.

A burst whose training starts while the AXI4-Lite domain is in reset takes
the reset values of the registers. During a core reset the control
registers keep their values, and ``STATUS`` is cleared.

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
lanes, from 4 to 6. Each lane is a signed multiplier array of 24 by 13 bits
(the low pass takes its 12 bits unsigned) with an accumulator that holds
bits 47:12 of the exact sum, and three pipeline stages. It forms one 24x24
product in two passes. A step needs 196 passes, so the lanes are busy for
``ceil(196 / RLS_MULTS)`` cycles of each 64-cycle frame.

``RLS_MULTS`` is 4, the fewest lanes that keep the 64-cycle step (three
lanes need 66 cycles), so the lane count can only add cells.

The requirement estimated the block at about 31,000 placed cells. The
measured design places 53,413 cells and holds 56,764 after routing, and
the sections below account for every one of them. The planned size of
section 12.5 replaces the estimate. It is corrected to the accounted size,
with no margin added and no function removed.

12.1 Expected size
------------------

The expected size of each unit is counted from its arithmetic at the
widths of the RTL. The kit has no full-adder cell and no flip-flop without a
reset pin, and synthesis maps for the 8.51 ns clock, so the costs below are
taken per bit.

=========================================  ==============
Item                                       Cells per bit
=========================================  ==============
Register bit                               1
Partial product of a multiplier array      4
Adder, subtractor or accumulator bit       4
Comparator or saturation-detect bit        3
Select input beyond the first              1
=========================================  ==============

A select counts each source beyond the first for every bit, including the
hold path of a register that loads without a clock gate, a conditional
inversion and a saturation limit. A constant table (the reciprocal seed,
the schedule words) counts about four selects for each output bit. The
inventory of each unit is listed below, with the expected cells rounded to
the nearest hundred.

================  ==========  ========  ======  =======  =======  ========
Unit              Registers   Products  Adders  Compare  Selects  Expected
================  ==========  ========  ======  =======  =======  ========
u_rls                  3,059     1,248     619      104    5,267    16,100
u_acs                    689         0     640      640    1,590     6,800
u_correlator             704       216     299      277    2,099     5,700
u_branch_metric          809       288     359      112    1,485     5,200
u_sequencer              829         0      68       20    1,214     2,400
u_sample_writer          500         0      64       64      623     1,600
u_taps                   771         0      76        8      504     1,600
u_axi_regs               262         0       0       64      722     1,200
u_traceback              241         0       6        0      317       600
Total                  7,864     1,752   2,131    1,289   13,821    41,200
================  ==========  ========  ======  =======  =======  ========

The largest items of the four units that exceed their first budget are
listed below.

- ``u_rls``. Four lane arrays of 24 by 13 bits (1,248 partial products)
  and their carry-select accumulators (220 adder bits). For each antenna the
  five-term pi sum of 27 bits, the 29-bit gamma sum, the 21-bit error sum
  and the 26-bit write-back subtraction. The 5-to-1 selects of the pi row
  terms (960 select inputs), the 10-to-1 and 12-to-1 operand buses (960),
  the 10-to-1 tap select of the error (324) and the schedule words, two
  tables of 64 words of 53 bits. The shared reciprocal adds its 8-to-1
  normalization, the 64-entry seed table and the rounding shifter.
- ``u_acs``. Thirty-two 20-bit candidate adders (640 adder bits), sixteen
  20-bit modulo comparisons for the survivors and fifteen for the best-state
  tournament (640 compare bits), and 640 metric registers for the two
  interleaved contexts with their three-way load selects.
- ``u_correlator``. The 24 by 9 multiplier, the shared 48-bit accumulator
  of the two energies, the 21-bit tap and 22-bit residual adders with their
  rounding and saturation, two 48-bit leading-one searches, the 4-to-1
  read-word select (192 select inputs) and the selects of the matrix and
  tap words (about 440).
- ``u_sequencer``. Eight burst records of 56 bits (448 registers), their
  8-to-1 select (392 select inputs) and the two 4-to-1 selects of the
  64-bit frame samples with their staging registers.

12.2 Synthesized and placed size by unit
----------------------------------------

Each unit's expected, synthesized, placed and routed cells are listed
below beside the budget of the first plan. The placed and routed figures
count the synthesized cells of the unit that remain in the layout of run
2026-12-23-rtl-freeze. Repair in the layout takes out buffers and rebuilds
cones of logic, so these figures fall below the synthesized ones. The
cells that the layout adds are counted apart in section 12.3, the tie
cells named after their loads among them.

=====================  ========  ========  ===========  ========  ========
Unit                   Budget    Expected  Synthesized  Placed    Routed
=====================  ========  ========  ===========  ========  ========
u_rls                     8,300    16,100       18,168    17,520    16,791
u_acs                     3,900     6,800        7,935     7,739     7,109
u_correlator              1,500     5,700        5,537     5,388     5,193
u_branch_metric           8,500     5,200        5,082     4,954     4,699
u_sequencer                 800     2,400        2,625     2,502     2,413
u_sample_writer           1,000     1,600        2,012     1,950     1,932
u_taps                    1,800     1,600        1,731     1,701     1,652
u_axi_regs                1,400     1,200        1,212     1,187     1,158
u_traceback               1,300       600          936       920       888
Top level, resets           500        10          868        84        75
Layout cells              3,200                            9,468    14,854
Total                    32,200    41,200       46,106    53,413    56,764
=====================  ========  ========  ===========  ========  ========

The arithmetic accounts for 41,200 of the 45,238 synthesized cells of the
nine units. Most of the remainder is the 2,244 buffers that synthesis adds
for fanout, and the inverters of its subtractions and inverted selects. The
first budget of ``u_branch_metric`` was kept after that unit was rebuilt
around eight error units, and the budgets of ``u_rls``, ``u_acs``,
``u_correlator`` and ``u_sequencer`` held about half of their arithmetic.

The synthesized netlist of each of those four units is broken down below
by the registers that each structure ends in. A logic cell belongs to a
structure when every path from it ends at that structure's registers or
clock gates. The report of ``make size-by-unit`` lists each register
structure and each set of shared cells, and the table below gathers them
into groups. The write-back logic that seven structures share is counted
with the write-back, and the other shared cells with the group that they
feed first or under Other.

==================  ==============================================  =========  ======
Unit                Structure                                       Registers  Logic
==================  ==============================================  =========  ======
u_rls               Multiplier arrays of the four lanes                   156   5,505
u_rls               pi row sums (``pi_q``, ``pi_old_q``)                  346   1,487
u_rls               pi row term selects (``row_term_q``)                  240   1,354
u_rls               Error and gamma sums                                  146   1,301
u_rls               Operand buses and lane operands                       200   1,147
u_rls               Reciprocal and seed table                             152     980
u_rls               Lane accumulators                                     148     919
u_rls               Write-back, gains and results                         446     825
u_rls               Matrix entry registers (``entry_q``)                  736      29
u_rls               Schedule words (``control_q``)                        105     473
u_rls               Matrix port (capture, write data, address)            276     411
u_rls               Other control                                         179     607
u_acs               Adders and comparators of the recursion                 0   3,257
u_acs               Path metrics and their load selects                   320   1,621
u_acs               Metrics of the idle context                           320     714
u_acs               Best-state tournament                                  15     691
u_acs               Other control and shared selects                       34     963
u_correlator        24x9 multiplier and its operands                       81   1,190
u_correlator        Energy accumulators and leading ones                  104     992
u_correlator        Matrix and tap words                                   72     499
u_correlator        Tap banks                                             210     455
u_correlator        Residuals                                              44     428
u_correlator        Reciprocal of LAMBDA                                   72     375
u_correlator        Other control, snapshot and read port                 123     892
u_sequencer         Burst records                                         456      13
u_sequencer         Frame sample selects                                  192     773
u_sequencer         Frame fields from the records                          62     473
u_sequencer         Queue and pointers                                     48     137
u_sequencer         Other control and status                               79     392
==================  ==============================================  =========  ======

The same four units are listed below by cell type. Adders show as XOR and
XNOR gates with their carry logic among the and-or-invert gates.

================  =====  =====  =====  ======  ========  ======  =========  =======
Unit              Flops  Gates  XOR    AOI     NAND/NOR  AND/OR  Inverters  Buffers
================  =====  =====  =====  ======  ========  ======  =========  =======
u_rls             3,059     71  1,699   6,115     3,941     585      1,885      810
u_acs               689      0    718   2,900     1,766     111      1,410      339
u_correlator        704      2    381   1,911     1,441     175        590      332
u_sequencer         829      8     26   1,039       232      33        233      224
================  =====  =====  =====  ======  ========  ======  =========  =======

The multiplier arrays alone hold 5,505 cells of ``u_rls``, two thirds of
its first budget. The 1,410 inverters of ``u_acs`` are the inverted
operands of its 31 modulo comparisons.

12.3 Layout cells
-----------------

The cells that the layout adds are classed by the instance names that the
flow's steps and the repairs give them, and tie cells by their master.
Their count and area are listed below, from run 2026-12-23-rtl-freeze.

==============================  ===========================  ======  ======  ==========
Class                           Added by                     Placed  Routed  Routed um2
==============================  ===========================  ======  ======  ==========
Clock tree buffers              Clock tree stage                  0   2,342      31,284
aclk delay cells                Clock tree and ECO stages         0       5          58
Hold repair cells               Hold repair                       3     954      10,997
Setup repair cells              Setup repair                  2,283   5,030      43,092
Slew, load and fanout buffers   Design repair                 2,651   2,375      19,267
Wire-length repeaters           Design repair                   859     476       3,745
Port buffers                    Placement stage                 243     243       2,174
scan_en and test_mode trees     Placement stage               1,127   1,127       8,533
Tie cells                       Design repair                 2,302   2,302      16,707
Unclassified                                                      0       0           0
Total                                                         9,468  14,854     135,857
==============================  ===========================  ======  ======  ==========

Setup repair replaces cones of synthesized logic (``remap`` cells) as well
as adding buffers, and the synthesized cells that it and the design repair
take out are 2,161 after placement and 4,196 after routing. Of the tie
cells, 1,362 tie the BIST, mask and ``A_DLY`` pins of the SRAMs and 940 tie
the reset pins of registers that have no reset, about eight registers to a
cell. Hold repair also turned 51 port buffers and 41 slew buffers into
delay cells, which are counted in their own classes.

12.4 Area findings
------------------

The accounting found the structures below, which the specification does
not need. The layout work has since taken up the first three, as the text
below the table says. The last two stay, since the RTL is frozen.

================================================  ======  ============================
Finding                                           Cells   Stage
================================================  ======  ============================
One tie cell for each tied SRAM pin               1,362   Design repair at placement
Clock tree buffers beyond a fanout-8 tree         1,200   Clock tree stage
Hold delay cells in front of SRAM inputs            369   Hold repair
Inverter pairs between SRAM reads and captures      768   Synthesis, removed in layout
Upper 11 bits of the correlator signal energy        45   RTL
================================================  ======  ============================

The figures are those of run 2026-12-23-rtl-freeze. Placement now shares
the tie cells of the SRAM pins, up to eight pins of one polarity along 50 um
of pin edge to a cell, which took the 1,362 cells to 212 and the tie cells
of the layout from 2,301 to 1,150 (run 2026-12-24-tie-sharing). The ``clk``
tree held 2,342 buffers for 7,878 sinks, where a tree of fanout 8 needs
about 1,130. With the SRAM pins on a spine of their own and the tree sized
on routed wires it holds 1,801 buffers, the 15 of the spine included. Useful skew at
the SRAM clock pins can take the place of the hold cells, and the SRAM
clock spine now does (run 2026-12-24-sram-spine-retake). Section
10 allows no logic in front of a read capture register, and the layout
already takes out the inverter pairs, so they add to the synthesized count
only. The signal energy ``S`` is a sum of 64 squares of 16-bit values and
fits 37 bits, while its register, its clear and hold selects and its
leading-one search are 48 bits wide.

12.5 Planned size
-----------------

The planned size is listed below. The placed and the routed cell count of
the layout must each lie within 10% of its total. The unit rows count the
synthesized cells of each unit that remain in the layout, and the class
rows the cells that the layout adds (section 12.3). Fill, antenna and tap
cells and the SRAMs are not counted. The figures are those of the run named
in each row, and a row is taken anew from a later run when the layout work
moves it, since the clock tree and the hold cells are expected to shrink.

=============================  ========  ========  ============================
Row                            Placed    Routed    Run
=============================  ========  ========  ============================
u_rls                            17,520    16,791  2026-12-23-rtl-freeze
u_acs                             7,739     7,109  2026-12-23-rtl-freeze
u_correlator                      5,388     5,193  2026-12-23-rtl-freeze
u_branch_metric                   4,954     4,699  2026-12-23-rtl-freeze
u_sequencer                       2,502     2,413  2026-12-23-rtl-freeze
u_sample_writer                   1,950     1,932  2026-12-23-rtl-freeze
u_taps                            1,701     1,652  2026-12-23-rtl-freeze
u_axi_regs                        1,187     1,158  2026-12-23-rtl-freeze
u_traceback                         920       888  2026-12-23-rtl-freeze
u_rst_*                              10        10  2026-12-23-rtl-freeze
top level                            74        65  2026-12-23-rtl-freeze
Clock tree buffers                    0     1,801  2026-12-24-record-tie-sizing
aclk delay cells                      0         5  2026-12-23-rtl-freeze
Hold repair cells                    12       638  2026-12-24-record-tie-sizing
Setup repair cells                2,283     5,030  2026-12-23-rtl-freeze
Slew, load and fanout buffers     2,651     2,375  2026-12-23-rtl-freeze
Wire-length repeaters               859       476  2026-12-23-rtl-freeze
Port buffers                        243       243  2026-12-23-rtl-freeze
scan_en and test_mode trees       1,127     1,127  2026-12-23-rtl-freeze
Tie cells                         1,150     1,150  2026-12-24-record-tie-sizing
Unclassified                          0         0  2026-12-23-rtl-freeze
Total                            52,270    54,755
=============================  ========  ========  ============================

12.6 Planned size of ECO 1
--------------------------

The ECO 1 layout is held to the planned size listed below, in the same
rows and within the same 10% as section 12.5. Its placed and routed
databases are one and the same. The unit rows count the cells of the
patched copy's synthesized netlist that the layout holds under their
names, so the cells that the ECO stage kept from the frozen layout under
other names are counted as unclassified.

=============================  ========  ========  ============================
Row                              Placed    Routed  Run
=============================  ========  ========  ============================
u_rls                            16,933    16,933  2026-12-24-release-1.6
u_acs                             7,140     7,140  2026-12-24-release-1.6
u_correlator                      5,133     5,133  2026-12-24-release-1.6
u_branch_metric                   4,656     4,656  2026-12-24-release-1.6
u_sequencer                       2,501     2,501  2026-12-24-release-1.6
u_sample_writer                   1,807     1,807  2026-12-24-release-1.6
u_taps                            1,658     1,658  2026-12-24-release-1.6
u_axi_regs                        1,072     1,072  2026-12-24-release-1.6
u_traceback                         868       868  2026-12-24-release-1.6
u_rst_*                              10        10  2026-12-24-release-1.6
top level                            63        63  2026-12-24-release-1.6
Clock tree buffers                1,801     1,801  2026-12-24-release-1.6
aclk delay cells                      4         4  2026-12-24-release-1.6
Hold repair cells                   638       638  2026-12-24-release-1.6
Setup repair cells                3,798     3,798  2026-12-24-release-1.6
Slew, load and fanout buffers     2,186     2,186  2026-12-24-release-1.6
Wire-length repeaters               436       436  2026-12-24-release-1.6
Port buffers                        243       243  2026-12-24-release-1.6
scan_en and test_mode trees       1,081     1,081  2026-12-24-release-1.6
Tie cells                         1,158     1,158  2026-12-24-release-1.6
Unclassified                        704       704  2026-12-24-release-1.6
Total                            53,890    53,890
=============================  ========  ========  ============================

12.7 Planned size of revision 2
-------------------------------

Revision 2 is laid out anew from its own synthesis, and is held to the
planned size listed below in the same rows and within the same 10%. Its
clock gates count with their units. The enable multiplexers that the gates
replace are gone from the units' logic, so the add-compare-select, the
correlator and the sequencer are smaller than in section 12.5, and the
tree under the gates adds clock buffers.

=============================  ========  ========  ============================
Row                              Placed    Routed  Run
=============================  ========  ========  ============================
u_rls                            17,419    16,973  2026-12-24-record-2.0
u_acs                             6,076     5,998  2026-12-24-record-2.0
u_correlator                      4,711     4,612  2026-12-24-record-2.0
u_branch_metric                   4,926     4,868  2026-12-24-record-2.0
u_sequencer                       2,121     2,114  2026-12-24-record-2.0
u_sample_writer                   1,871     1,844  2026-12-24-record-2.0
u_taps                            1,673     1,656  2026-12-24-record-2.0
u_axi_regs                        1,248     1,221  2026-12-24-record-2.0
u_traceback                         835       823  2026-12-24-record-2.0
u_rst_*                              10        10  2026-12-24-record-2.0
top level                            48        42  2026-12-24-record-2.0
Clock tree buffers                    0     1,931  2026-12-24-record-2.0
aclk delay cells                      0         2  2026-12-24-record-2.0
Hold repair cells                    10       606  2026-12-24-record-2.0
Setup repair cells                2,467     3,333  2026-12-24-record-2.0
Slew, load and fanout buffers     2,281     2,052  2026-12-24-record-2.0
Wire-length repeaters               669       396  2026-12-24-record-2.0
Port buffers                        243       243  2026-12-24-record-2.0
scan_en and test_mode trees         949       949  2026-12-24-record-2.0
Tie cells                         1,152     1,152  2026-12-24-record-2.0
Unclassified                          0         0  2026-12-24-record-2.0
Total                            48,709    50,825
=============================  ========  ========  ============================

13. Revision 2
==============

Revision 2 lowers the power of the ECO 1 design by gating the clocks of 29
register groups that load in few cycles. Each gate is the ``clock_gate``
wrapper of the kit's ``sg13g2_slgcp_1``, with its test enable driven from
``scan_en`` like the gates before it (section 11.3). The enable of each
gate is the load condition that its registers already had, or for
registers of one block with several conditions, their union. The registers
keep their names and take the same values in the same cycles, and the ID
register still reads revision 0x01 (interface specification, section 2).

The revision also sets ``BURST_DONE`` from the carriers' completion
toggles, the events that set ``CARRIER_DONE``, so that both bits of a
completion cross from ``clk`` to ``aclk`` in one ``aclk`` cycle and a reset
can't set one of them alone (interface specification, section 3.5). The
``aclk`` register that followed bit 8 of the completed count is removed.
The count itself is unchanged. Sections 3 to 11 hold for the revision
otherwise.

The groups were chosen from the load rates of the workload on ECO 1 (run
2026-12-24-rev2-estimate). A group is gated when one gate holds at least 16
bits and its condition is true in at most 25% of the cycles of its clock.
The second selection (run 2026-12-25-rev2-attempt2) adds the groups of 8
bits or more that share one enable within a block. The RLS engine's
regressor and history meet that rule and are left ungated.

The layout copies a gate for each group of its registers that lies 200 um
or more from the rest, so that the sample writer's input, skid and write
registers, which sit beside both pairs of sample SRAMs, each have a gate at
hand (clock document, section 5). Without the copies the sample port
registers came 0.39 to 0.60 ns off the ``clk`` mean, against the 0.30 ns
that the clock report allows.

The revision's layout is the main flow's routed layout of the RTL with the
clock gates alone, and the completion change is an ECO stage on that
database. The stage takes over the changed input cones of ``irq_status_q``
and ``irq_q``, removes the old cones and the removed register, which leaves
its scan chain, and moves no cell of the start.

13.1 Clock gates
----------------

The gates are listed below in the order of the data flow. Each gate's
instance lies in its unit (``u_acs.u_path_metric_gate``, for example), and
the bits are those of the synthesized netlist. Where the RTL names a term of
a load condition, the enable is given by that name.

.. list-table::
   :header-rows: 1
   :widths: 14 20 34 26 6

   * - Unit
     - Gate
     - Registers
     - Enable
     - Bits
   * - u_sample_writer
     - u_input_gate
     - ``input_data_q``, ``input_carrier_q``, ``input_symbol_q``
     - ``input_free && (skid_valid_q || accept)``
     - 74
   * - u_sample_writer
     - u_skid_gate
     - ``skid_data_q``, ``skid_carrier_q``, ``skid_symbol_q``
     - ``!input_free && accept``
     - 74
   * - u_sample_writer
     - u_write_gate
     - ``write_data_q``, ``write_address_q``, ``write_carrier_q``,
       ``write_last_q``
     - ``advance``
     - 76
   * - u_sample_writer
     - u_slot_gate
     - ``slot_busy_q``, ``write_slot_q``
     - ``(advance && input_last) || release_valid``
     - 12
   * - u_correlator
     - u_read_gate
     - ``corr_read_carrier``, ``corr_read_address``
     - ``enter_read``
     - 11
   * - u_correlator
     - u_operand_a_gate
     - ``mult_a_q``
     - ``mult_start``
     - 24
   * - u_correlator
     - u_operand_b_gate
     - ``mult_b_q``
     - ``mult_start || mult_run_q``
     - 24
   * - u_correlator
     - u_energy_gate
     - ``energy_q``
     - ``energy_clear || (partial_valid_q && !partial_target_q)``
     - 48
   * - u_correlator
     - u_signal_energy_gate
     - ``signal_energy_q``
     - ``train_take || (partial_valid_q && partial_target_q)``
     - 48
   * - u_correlator
     - u_sample_gate
     - ``sample_i_q``, ``sample_q_q``
     - ``(state_q == READ) && (count_q == 4'd2)``
     - 32
   * - u_correlator
     - u_residual_gate
     - ``residual_i_q``, ``residual_q_q``
     - ``(state_q == RESID) && (count_q <= 4'd4)``
     - 44
   * - u_correlator
     - u_newton_x_gate
     - ``newton_x_q``
     - ``seed_load || (newton_step && recip_step_q[0])``
     - 24
   * - u_correlator
     - u_newton_f_gate
     - ``newton_f_q``
     - ``newton_step && !recip_step_q[0]``
     - 24
   * - u_correlator
     - u_linv_gate
     - ``linv_q``
     - ``newton_step && (recip_step_q == 2'd3)``
     - 24
   * - u_correlator
     - u_init_gate
     - ``init_antenna``, ``init_address``, ``init_data``
     - ``init_load``
     - 73
   * - u_sequencer
     - u_queue_gate
     - ``queue_q``
     - ``burst_complete``
     - 24
   * - u_sequencer
     - u_schedule_gate
     - ``load_carrier``, ``load_slot``, ``next_carrier_q``,
       ``next_slot_q``, ``seq_read_carrier``, ``seq_read_address``,
       ``release_carrier``, ``release_slot``
     - ``launch || (cycle_q == 6'd59) || (cycle_q == 6'd60) ||
       (cycle_q == 6'd61)``
     - 20
   * - u_sequencer
     - u_count_gate
     - ``queued_q``, ``done_count_q``
     - ``burst_complete || launch || burst_done``
     - 16
   * - u_sequencer
     - u_lag_gate
     - ``lag_stage_q``
     - ``cycle_q == 6'd62``
     - 64
   * - u_sequencer
     - u_frame_gate
     - ``frame_half``, ``frame_step``, ``frame_carrier``, ``frame_slot``,
       ``frame_sample``, ``frame_sample_lag``, ``frame_known``
     - ``frame_load_q``
     - 144
   * - u_sequencer
     - u_burst_gate
     - ``frame_shift``, ``frame_lambda``, ``frame_linv``, ``known_a_q``,
       ``known_b_q``
     - ``frame_load_q && new_burst_q``
     - 56
   * - u_acs
     - u_path_metric_gate
     - ``path_metric_q``
     - ``frame_start || metric_valid``
     - 320
   * - u_acs
     - u_other_metric_gate
     - ``other_metric_q``
     - ``frame_start``
     - 320
   * - u_acs
     - u_survivor_gate
     - ``survivor_q``
     - ``metric_valid``
     - 16
   * - u_traceback
     - u_decisions_gate
     - ``decisions_q``
     - ``flight_q[1] && !trace_restart``
     - 61
   * - u_traceback
     - u_read_gate
     - ``read_address_q``, ``read_step_q``
     - ``trace_restart || (trace_state_q == TRACE_READ)``
     - 14
   * - u_traceback
     - u_skid_gate
     - ``skid_data_q``, ``skid_carrier_q``, ``skid_half_q``,
       ``skid_word_q``, ``skid_last_q``
     - ``!output_free && push``
     - 38
   * - u_axi_regs
     - u_config_gate
     - ``lambda_q``, ``tsc_q``
     - ``write_go``
     - 168
   * - u_axi_regs
     - u_write_data_gate
     - ``w_data_q``, ``w_strobe_q``
     - ``w_accept``
     - 30

The gates hold 1,903 register bits, 198 of them on ``aclk`` behind the two
gates of ``u_axi_regs`` and the rest on ``clk``. With the 85 gates of ECO 1
the RTL has 114 clock gates, and the layout adds the copies that its report
lists.

13.2 Timing
-----------

A gated register loads in exactly the cycles in which it loaded before, and
its clock is held in the cycles in which it held its value through a select.
The add-compare-select still updates all 16 states in one cycle (section
6.1). The path-metric registers take the same candidates, and only their
clock changes, gated on ``frame_start || metric_valid``.

The revision gates no RLS register. The RTL of the RLS engine changes in
one place: the half bit of a tap request, read from ``half_q`` (three
entries) by the schedule word's two-bit age, takes ``half_q[2]`` at age 3,
where the RTL left it undefined. The schedule never issues a tap request
of that age (``make schedule-age-proof``), and ``half_q[2]`` is the value
that ECO 1's synthesized netlist gives there. The schedule, the closing
cycles of section 9.1 and the tap loop bound of 128 cycles therefore stay
as they are.

In shift mode ``scan_en`` opens every gate, so the chains shift as before.
In a capture cycle each gate follows its enable, and a register behind a
closed gate keeps its value.

13.3 Equivalence with ECO 1
---------------------------

The completion change is a patch of its own, applied to ECO 1's RTL before
the clock gates. The equivalence checker proves the synthesized netlist of
the revision equal, register by register in functional mode, to the
synthesized netlist of ECO 1's RTL with that patch alone, with each clock
gate of the revision taken as the load enable of the registers behind it.
Each netlist is also proved equal to its own RTL, so the RTL of the
revision equals ECO 1's with the completion change wherever ECO 1's RTL
defines a value. The same proof against ECO 1's own netlist ends without an
answer, at the removed register.

Without the value given to the half bit at age 3, the second selection's
synthesis chose another one there, and the netlists differed at
``u_taps.request_half_q`` in states that never issue a tap request.
