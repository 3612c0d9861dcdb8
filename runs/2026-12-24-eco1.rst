..
   ===========================================================================
   2026-12-24-eco1.rst
   Run record: ECO 1, completion bit per carrier
   ===========================================================================

===============================================
Run 2026-12-24-eco1: completion bit per carrier
===============================================

1. Change
=========

ECO 1 gives ``IRQ_STATUS`` a completion bit and ``CTRL`` an interrupt
enable for each carrier, and moves the ID to revision 0x01 (interface
specification, section 2 and section 3.5). The traceback toggles one level
per carrier when the last word of that carrier's burst is taken, and the
control registers detect each toggle as the existing completion count is
detected. The RTL and testbench changes are the patches
``eco/rtl.patch`` and ``eco/bench.patch``, which ``make`` applies to a copy
in ``build/eco1/source``. The frozen RTL, testbench, constraints and flow
scripts are unchanged, and ``make signoff`` still rebuilds and signs off
the release 1.5 layout under ``signoff/damietta_eq.toml``.

The patched copy is synthesized with the frozen settings.
``scripts/eco_cones.py`` then compares the frozen and the patched netlists
by function, since the whole-design synthesis restructures logic far from
the change (the cell mix moved by up to 230 cells of one kind). Both
netlists are evaluated on 65,536 biased random vectors at every register,
macro and port, and an input pin whose value differs is changed. The
comparison found seven changed register inputs, 16 new registers and 205
gates in their cones. Six inputs are those of the patch (``irq_q``,
``rdata_q[0]`` for the ID and ``rdata_q[8]`` to ``rdata_q[11]``). The
seventh, ``u_taps.request_half_q[1]``, reads ``half_q`` of the RLS engine
with a two-bit index into three entries, and each synthesis chose its own
value for the unused index. Its cone of 10 gates is taken over so that the
ECO netlist equals the patched synthesis, which sign-off's equivalence
check compares it with.

2. Estimate
===========

The estimate below was derived from the cone report before the layout
stage ran on the final cones. Each bound of the configuration's goals is
about twice it.

==================  ====================================================  ========  =====
Figure              Derivation                                            Estimate  Goal
==================  ====================================================  ========  =====
Cells added         205 cone gates, 16 registers, one clock leaf per      235       460
                    8 new registers of a clock (3), a tie cell for
                    each register without reset (4), a buffer for each
                    changed input whose net is full (7)
Cells moved         Every start cell is locked while the new cells are    0         0
                    legalized
Nets rerouted       Nets with a changed pin: 221 outputs of new cells,    550       1100
                    114 nets that the cones read, 7 old inputs, about
                    80 clock, reset, scan enable and scan data joins,
                    420 in all, and a third more for neighbours that
                    detailed routing moves (a first trial of the stage
                    opened 402 nets, and sign-off counted 614 rerouted)
==================  ====================================================  ========  =====

3. Stage
========

``eco/layout.tcl`` opens the signed-off routed database and changes it in
place. The changed inputs leave their old cones, and gates left without a
load are removed back through their inputs. The new registers are the
scan twins of their synthesized cells. Each new gate is placed at the mean
place of the cells of its own unit that it connects to, repeated so that
chains of new gates settle, and the new cells are legalized with every
start cell locked. A new input on a net that fans out through a buffer
tree takes the tree's nearest net with room. Cells that the RTL
instantiates by name, such as the test-mode bypass of the core reset, are
found in the layout and not copied, which would have put a second bypass
multiplexer into the control registers.

The clock pin of a new register joins the nearest leaf of its clock within
40 um that has room under the fanout limit of 8, and the reset pin the
nearest net of a sibling register. Most leaves are full, so registers
without a leaf in reach get leaf buffers of the neighbouring leaf's cell on
the branch net above it, which keeps them at the leaves' depth. The scan
enable joins the nearest leaf of its tree with room, and each new register
is stitched into its own clock's chain after the nearest scan register. The
12 ``aclk`` registers join chain 15 (265 to 277 cells), and the four
``clk`` registers of the traceback chain 9 (507 to 511). No new register is
left off a chain.

One net, ``u_axi_regs.ar_address_q[0]``, went past the fanout limit with
the new loads. A buffer takes over its new loads and the old load nearest
to them. The nets of new and changed pins are opened and routed
incrementally, and the stage then repairs timing only where hold is under
the flow's ECO margin of 0.05 ns or setup under zero. Neither was, so the
repair round left the layout as routed.

4. Results
==========

The figures below come from run 2026-12-24-release-1.6 (clean rebuild of
commit ``ae11313`` with the release bars) and from the stage's reports. The
start is the routed database of release 1.5. The record run
2026-12-24-record-eco1 (commit ``39e1020``) gave the same slack within
0.4 ps before the fix of section 5, with 226 cells added and 612 nets
rerouted.

The ECO's own figures are listed below, with sign-off's count of rerouted
nets beside the stage's count of nets whose wires it opened.

=========================================  ====================  ============
Figure                                     ECO 1                 Goal
=========================================  ====================  ============
Cells added                                227                   at most 460
Cells removed                              65                    none set
Cells resized                              0                     none set
Cells moved                                0                     at most 0
Nets rerouted, sign-off                    630                   at most 1100
Nets opened and routed again, stage        406                   none set
Gcells over capacity, route of the change  0                     none set
Gcells over capacity, repair route         not run, no miss      none set
=========================================  ====================  ============

The 227 added cells are the 205 cone gates, the 16 registers, one clock
leaf buffer on ``aclk`` for eight of the new registers, one fanout buffer
and four tie cells. The other four ``aclk`` registers and the four ``clk``
registers joined existing leaves. The 65 removed cells are the old cones, 63 of them in the control
registers and two repair buffers on those paths. Sign-off's frozen check
finds no change of ports, pins, pin order, outline, placement or clock tree
beyond the listed names, and no listed name without a change.

Sign-off's slack at each mode and corner, before and after, is listed
below (ns).

===========  ===========  ===========  ===========  ===========
Mode         Corner       Setup,       Setup,       Hold, before
                          before       after        / after
===========  ===========  ===========  ===========  ===========
func         slow         +0.719       +0.719       +0.311 / +0.313
func         typical      +2.285       +2.285       +0.167 / +0.168
func         fast         +3.068       +3.068       +0.095 / +0.096
shift        slow         +23.821      +23.790      +0.311 / +0.313
shift        typical      +26.192      +26.174      +0.167 / +0.168
shift        fast         +27.532      +27.522      +0.095 / +0.096
===========  ===========  ===========  ===========  ===========

The other figures of sign-off before and after the ECO are listed below.

====================================  ===================  ===================
Figure                                Release 1.5          ECO 1
====================================  ===================  ===================
Placed cells                          53,729               53,891
``clk`` skew                          0.135 ns             0.135 ns
``aclk`` mean arrival, slow corner    27 ps before clk     20 ps before clk
Port-register skew, ``clk``, slow     56 ps                54 ps
Static IR drop, VDD                   0.053%               0.053%
Power at the workload                 41.76 mW             41.82 mW
Wire length                           4,047,742 um         4,062,204 um
Scan chain 9 and chain 15             507 and 265 cells    511 and 277 cells
Verdict                               SIGNOFF PASS         SIGNOFF PASS
====================================  ===================  ===================

Every project check passed on the ECO layout: the flow checks of both
modes, the floorplan and routed register-column checks (1,876 of 1,876 bits
at their sites), the size check (53,890 cells, within 10% of the plan),
the clock report, capture-mode timing (+23.791 ns setup, +0.308 ns hold at
the slow corner, +27.523 ns and +0.095 ns at the fast corner), equivalence
of the patched RTL with its netlist and of that netlist with the ECO
layout's, the four-state reset simulation and the scan shift simulation
through all 16 chains. In the record run itself the check loop rebuilt the
frozen stages inside the ECO's folder, because make passes no ``-o`` to a
sub-make, and five checks failed on the result. The checks now take the
ECO layout through an inherited variable (commit ``612b9ec``), and were
run again on the ECO layout rebuilt at that commit, whose routed DEF has
the checksum that sign-off judged.

Sign-off's mutant run on the patched RTL caught 30 of 30 over all modules
and 18 of 20 in control logic. Its survivors are mutants 98 and 104 of the
frozen design, and none of its draws fell in the new logic.

5. Trials not taken
===================

A repair of the whole design after the change (``repair_design`` with
footprint-matched sizing) worked from estimated wires on the routed
database. It inserted 2,290 buffers on 1,738 nets and resized 247 cells,
moved 834 start cells, and left 213 gcells over capacity in the
incremental route. The stage now buffers only the nets that the change
takes past the fanout limit.

Hold repair with the ECO margin padded 15 ends that passed, with 11 buffers
and one resized delay cell, on paths that the change does not touch. The
stage now runs the repair only on a miss.

The first release run of 1.6, at commit ``7e455d6``, failed the ECO
layout's view read-back. The Liberty view's setup arc of ``s_axi_rready``
lay 136 ps below flat timing (7.4685 ns against 7.6047 ns, where 20 ps is
allowed). One input of the read-valid logic in the new cones had been
taken from the net of the output port ``s_axi_rvalid``, behind its output
buffer, because the comparison treated every port as a cone input. The
new gate then loaded the port's net, and the timing model's arc through it
did not follow the flat path. Output ports are now read at their driver
register (commit ``ae11313``). The view's read-back then had no fault,
sign-off's hold slack moved by 0.4 ps, and the stage added 227 cells and
opened 406 nets.

In the first version of the stage the clock, reset and scan joins were
chosen before legalization, which moved the new flops of the traceback up
to 165 um from their first places. The joins are now chosen from the legal
places. The flops still move that far, since the rows beside the
traceback have no gap of 35 sites, and their paths meet timing with the
margins of section 4.

6. Not checked
==============

The cone comparison rests on random vectors. A changed input that it
missed would leave the old cone in place, and would then fail sign-off's
equivalence check of the ECO netlist with the patched synthesis, and the
project's proof of the placed netlist. Both passed.

The hand-off read-back was seen to fail on the plain copy of the
constraints (run by hand with ``tests/faults/handoff_sdc_copied.patch``).
It is not a planted fault of sign-off, because a fault copy holds no
parasitics of its own run for the views to stamp.

The testbench's completion runs were also held against twelve broken
copies of the patched RTL. A copy that drops a clear of one bit whenever
another carrier completes in the same cycle passed the first version of
the top-level bench, which swept a clear only against a completion of the
same bit, and was caught only by the control registers' unit bench, which
sign-off does not run. Commit ``62e58f2`` adds to the
control run a sweep of a clear of carrier 0's bit against carrier 1's
completion, which fails on that copy at the shared cycle ("IRQ_STATUS is
0x00000301, expected 0x00000201") and passes on the patched RTL. That
commit is part of release 1.6. A clear of
``BURST_DONE`` beside another bit's set is not swept. At the ports the last words of two carriers came no closer than 69
``clk`` cycles, so the exact same-cycle completion of two carriers is also
tested only in the unit bench. A copy with two more ``aclk`` stages on the
carrier bits passes, as the specified latency allows.

The testbench bounds ``irq`` one ``aclk`` cycle later than the
specification, which has it change on the edge of its bits. The reference
model is still at revision 0x00, and the testbench extends it with the
new fields, so the model's own register test still expects the old ID.

No second mutant draw was run to place mutants in the new logic.
