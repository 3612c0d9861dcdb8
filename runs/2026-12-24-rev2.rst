..
   ===========================================================================
   2026-12-24-rev2.rst
   Revision 2: register clock gating, layout and sign-off
   ===========================================================================

========================
Run 2026-12-24-rev2
========================

1. Change
=========

Revision 2 gates the clocks of the register groups that the estimate
before the change selected (run 2026-12-24-rev2-estimate), with the
``clock_gate`` wrapper and each group's own load condition as its enable
(specification, section 13). ``rev2/rtl.patch`` applies after ECO 1's
patches to a copy, ``make`` synthesizes the copy with the frozen settings
and lays it out with the main flow in ``build/rev2``. The RLS engine is not
touched, so the one-cycle add-compare-select and the 128-cycle loop bound
stand as they were, and every register keeps its name.

The revision's synthesized netlist is proved equal to ECO 1's register by
register, with each clock gate of the revision taken as the enable of its
registers (``make rev2-equiv-revision``), and each netlist equal to its own
RTL (``equiv``). All 12 bench runs pass on the revision, with 64 cycles a
step and 32,124 cycles a timeslot.

2. Layout
=========

The layout took four runs through global routing before the one that was
signed off, listed below. Each was judged at global routing, since the flow
takes about two minutes to the routed database.

====  =================================================  ==============  =========
Run   Layout                                             Global route    Setup at
                                                         (gcells over,   the tree
                                                         first/repair)   (ns)
====  =================================================  ==============  =========
A     24 gates, own pins                                 197 / 186       +0.793
B     A, channel B capped at 20% between its capture     70 / 70         +0.263
      rows
C     B, Metal2 and Metal3 holding back 15% and 8%,      2 / 1           +0.755
      none above, keep-outs at two corners
D     24 gates, ECO 1's pins, frozen settings            6 / 5           +0.960
E     21 gates, ECO 1's pins, shares of run C            1 / 3           not read
F     21 gates, ECO 1's pins, no share held back         0 / 0           +1.141
====  =================================================  ==============  =========

Run A placed the sample writer at channel A and filled channel B with RLS
logic, whose nets crowded the channel's mouth. Run C was taken through
sign-off with one gcell allowed over, and its frozen check found 247 of
the 260 pins moved: the pin stage had placed the revision's own pins. From run D on, the pin stage copies
every signal pin from ECO 1's routed DEF. With those pins the channel cap
made the mouth of channel C worse (719 gcells), so it was dropped, and with
the frozen layout's settings only five gcells were left, each one track
over.

Run D's clock report put the sample port registers 0.595 ns off the ``clk``
mean, against the 0.30 ns that it allows, because the gated branch of the
sample writer's input and skid registers ran from a gate beside the enable
logic to registers along the west pins. With the two gates at the median of
their registers it was still 0.393 ns. The two groups and the AXI write
data, all port registers, were therefore taken out of the patch, which left
21 gates and 1,652 bits.

The revision is routed globally against the layers' full tracks (run F).
The shares that the frozen layout holds back were measured on its own
routed layout (floorplan document, section 9), and with about half of them
the revision's route still ended one to three gcells over at the corners
of the channel mouths (runs C and E). With none held back it ends with no gcell over, and detailed
routing ends with no violation. Only the revision takes these settings
(``FLOW_LAYOUT=rev2``); the frozen and ECO 1 layouts rebuild with the
routed DEF checksums of release 1.6 (``e9bcb026...`` and ``e106eaf8...``).

3. Sign-off of the revision
===========================

Run 2026-12-24-record-2.0 rebuilt the three layouts from a fresh clone with
``make signoff SIGNOFF_FLAGS=--record``. It started at commit ``973c3d6``
and took the fix of ``b1b7ef5`` before the revision's level began, since a
CI run had shown that the revision's second make rebuilt ECO 1's netlist
from the revision's RTL for ``equiv-revision``. No layout file changed
between the two commits. The frozen and ECO 1 layouts gave SIGNOFF PASS
with the routed DEF checksums of release 1.6, and the revision gave the
line below.

::

    OPEN  goals        5 of 6 items passed, 0 s
            fail power_mw: 33.186 (at most 33.1)
    SIGNOFF OPEN damietta_eq-rev2 (not signed off): 29 passed; open: goals

Every project check passed on the revision: the floorplan, routed and size
checks, the clock report with no fault, capture timing, ``scan_en`` timing
to 7,992 of 7,992 enables, equivalence of its RTL and netlists and of ECO
1's netlist with its gates as enables, the reset simulations, the scan
simulation with 63,088 captured bits compared and the schedule age proof.
Sign-off's timing of the revision at each mode and corner is listed below,
in ns.

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   slow    +0.573   +0.298
func   typ     +2.431   +0.174
func   fast    +3.177   +0.103
shift  slow    +22.192  +0.298
shift  typ     +25.174  +0.174
shift  fast    +26.890  +0.103
=====  ======  =======  ======

Capture-mode timing gives +22.192 ns setup and +0.298 ns hold at the slow
corner, +26.890 ns and +0.102 ns at the fast one, and ``scan_en`` reaches
every enable with +24.919 ns of setup and +0.190 ns of hold. The worst
gating check of the revision's gates, timed by OpenSTA on the routed
netlist and sign-off's slow parasitics, is +2.365 ns at
``u_correlator.u_init_gate`` (enable at 5.55 ns against 7.92 ns), followed
by the two RLS write-data gates of ECO 1 (+3.62 and +3.73 ns),
``u_correlator.u_newton_x_gate`` (+3.73 ns) and ``u_traceback.u_skid_gate``
(+3.83 ns). No enable therefore needs to be registered a cycle earlier.

Sign-off gives the ``clk`` tree a skew of 0.133 ns and a latency of
1.500 ns at the slow corner, with ``aclk`` 48 ps earlier, and port
registers within 57 ps of the mean. The flow's clock report puts the
``clk`` registers between 1.511 and 1.648 ns over 10 levels and 1,992
cells, and ``aclk``'s between 1.519 and 1.544 ns. The static IR drop is
0.059%, and the placed layout holds 50,825 cells of 898,959 um2 (ECO 1:
53,890 and 932,369 um2).

4. Power before and after
=========================

Power at the workload is listed below by kind, in mW, from sign-off of
ECO 1 in run 2026-12-24-release-1.6 and of the revision in run
2026-12-24-record-2.0.

=============  =====  ==========
Part           ECO 1  Revision 2
=============  =====  ==========
Registers      23.46  17.09
Clock network  8.17   5.94
Logic          6.43   6.39
SRAMs          3.76   3.76
Total          41.81  33.19
=============  =====  ==========

By unit the revision takes the add-compare-select from 4.44 to 1.05 mW,
the correlator from 3.12 to 1.10 mW, the sequencer from 2.26 to 0.68 mW,
the traceback from 1.39 to 0.87 mW and the control registers from 0.96 to
0.43 mW. The RLS engine falls from 15.25 to 14.73 mW through its clock
network alone, and the branch metrics rise from 5.97 to 6.10 mW. The
estimate of each group beside what it gave, registers and their leaf
buffers before and after, is listed below in mW.

===================  ========  =====
Group                Estimate  Gave
===================  ========  =====
acs.path_metric      1.576     1.466
acs.other_metric     1.594     1.615
acs.survivor         0.075     0.076
writer.input         0.362     not gated
writer.skid          0.373     not gated
writer.write         0.374     0.375
seq.lag              0.317     0.315
seq.frame            0.711     0.703
seq.burst            0.293     0.322
seq.queue            0.121     0.131
corr.operand_a       0.119     0.120
corr.operand_b       0.121     0.141
corr.energy          0.247     0.269
corr.signal_energy   0.246     0.265
corr.sample          0.163     0.167
corr.residual        0.217     0.162
corr.newton_x        0.123     0.139
corr.newton_f        0.125     0.144
corr.linv            0.126     0.141
corr.init            0.384     0.424
trace.decisions      0.307     0.311
trace.skid           0.203     0.236
axi.config           0.459     0.536
axi.write_data       0.079     not gated
Total                8.717     8.058
===================  ========  =====

The 21 gates gave 8.06 mW against the 7.90 mW that the estimate gave them,
and the whole block fell by 8.63 mW. The three groups left ungated as port
registers took 0.81 mW of the estimate with them, so the power goal of
33.1 mW, the estimate of all 24 gates, is missed by 0.086 mW. It stands in
``signoff/pending`` as the first attempt. The path metrics keep 0.20 mW behind their gate, the
power of their data pins, which toggle with every candidate.

5. Not checked
==============

The gating slack is from an OpenSTA session run by hand on the revision's
routed netlist, not from a project check. No second attempt at the power
goal was made. Mutants on the revision's RTL passed sign-off (30 of 30,
18 of 20 in control logic); no drawn mutant fell on a gate's enable, and
the survivors are the traceback's unreset write buffer and the
correlator's inverted FINISH compare, as on ECO 1. The layout picture is
``doc/layout.png``.
