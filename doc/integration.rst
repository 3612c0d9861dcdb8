..
   ===========================================================================
   integration.rst
   Damietta-EQ datasheet for chip integration
   ===========================================================================

====================================
Damietta-EQ chip integration notes
====================================

Damietta-EQ is one flat hard macro, ``damietta_eq``, in IHP SG13G2. Each
instance equalizes the normal bursts of four carriers received on two
antennas, and the chip holds two instances for eight carriers. The macro is
clocked by ``clk`` at 117.5 MHz and by ``aclk`` at 58.75 MHz. Samples enter
on its west edge and decisions leave on its east edge, and the AXI4-Lite
control port, the clocks, the resets and the scan ports are on its south
edge.

The figures of this document come from run 2026-12-24-release-1.4, the
clean rebuild of commit ``59e1a2e`` that was released as 1.4 (release
notes, section 10), from its whole sign-off with the release bars, from the
flow reports and the routed DEF of that layout, and from the read-back of
the hand-off views that the same run built. Releases 1.5 and 1.6 (release
notes, sections 7 and 4) build the same routed DEF, and their sign-off
figures equal those of release 1.4. Release 1.6 also hands off the ECO 1
layout, which section 1.6 describes, and release 2.0 the revision 2 layout
of section 1.7.

1. Hand-off views
=================

1.1 Contents
------------

``make handoff`` gathers the views below into ``build/handoff/damietta_eq``.
Every view describes the routed layout that sign-off judged.

=======  =========================================  ===============================================
Folder   File                                       Contents
=======  =========================================  ===============================================
gds      ``damietta_eq.gds``                        Layout with the cell and SRAM layouts merged,
                                                    the file that sign-off's DRC and LVS read
lef      ``damietta_eq.lef``                        Abstract for the chip's floorplan and routing
lib      ``damietta_eq_func_{slow,typ,fast}.lib``   Timing models of the functional mode
lib      ``damietta_eq_shift_{slow,fast}.lib``      Timing models of the scan shift mode
netlist  ``damietta_eq.v``                          Routed gate-level netlist with scan
netlist  ``damietta_eq_pg.v``                       The same netlist with supply pins
spef     ``damietta_eq_slow_1p08V_125C.spef``       Parasitics that sign-off times at the slow and
         ``damietta_eq_fast_1p32V_m40C.spef``       fast corners
sdc      ``damietta_eq_func_{slow,typ,fast}.sdc``   Constraints of the functional mode at each
                                                    corner, which need no other file (section 1.5)
sdc      ``damietta_eq_shift_{slow,typ,fast}.sdc``  Constraints of the scan shift mode at each
                                                    corner
reports  ``timing.txt``, ``ir_drop.txt``,           Excerpts of sign-off's report, the clock report
         ``power.txt``, ``drc_lvs.txt``,            of the routed layout and the read-back results
         ``clocks.txt``, ``readback.txt``
(top)    ``MANIFEST.tsv``                           Size, SHA-256 checksum, commit and run of every
                                                    file
=======  =========================================  ===============================================

The manifest gives two commits. The GDS, the parasitics and the sign-off
excerpts carry the commit of the layout and its sign-off, and the views
carry the commit that wrote them.

The timing models are one Liberty cell, ``damietta_eq``, in a library of
each mode and corner. Each was written in a session of its own with only
that corner's libraries loaded, from the routed DEF and sign-off's
extraction. Its corners are listed below.

======  ==============  =============  ==============================
Corner  Standard cells  SRAMs          Parasitics
======  ==============  =============  ==============================
slow    1.08 V, 125 C   1.08 V, 125 C  Extraction, capacitance x 1.12
typ     1.20 V, 25 C    1.20 V, 25 C   Extraction, capacitance x 1.00
fast    1.32 V, -40 C   1.32 V, -55 C  Extraction, capacitance x 0.88
======  ==============  =============  ==============================

The arcs of each model are listed below.

============================  =========================================================
Arc                           Pins
============================  =========================================================
Clock to output, rising edge  Every output except ``s_axi_bresp`` and ``s_axi_rresp``,
                              which are constant
Setup and hold, rising edge   Every input except the resets, ``scan_en``, ``test_mode``
                              and the ten unread AXI4-Lite bits
Setup only                    ``rst_n`` and ``aresetn`` (section 6)
Clock tree path, min and max  ``clk`` and ``aclk``
Minimum period, pulse width   ``clk`` and ``aclk``
============================  =========================================================

Arcs count from the clock pins and include the block's insertion delay.
The setup and hold checks include the block's own 5% early and late
derates, while the clock-to-output and clock-tree arcs carry none, so the
chip's derates apply to them once. Each output has two clock-to-output arcs,
of which the one with an ``sdf_cond`` holds the early delays, so a timer
takes the smaller for hold and the larger for setup. The SDC's driving cell
was left off the clock pins while the models were written, since a model can
count it into every arc from a clock pin and make hold at the chip look
better.

The SDC files hold the constraints that sign-off reads, resolved on the
signed-off layout so that they stand alone (section 1.5). At the chip the
port budgets give way to the chip's own paths, while the clocks, the case
analysis of each mode and the reset exceptions carry over.

1.2 Building the folder
-----------------------

The views and the folder are built by the targets below, in this order.

================================================  ================================================
Command                                           Result
================================================  ================================================
``make views``                                    Views in ``build/flow/views``
``make check-views``                              Read-back reports in ``build/flow/views/checks``
``make handoff HANDOFF_RUN=run LAYOUT_COMMIT=c``  Folder ``build/handoff/damietta_eq``, then its
                                                  sealed read-back in
                                                  ``build/handoff/damietta_eq_readback``
================================================  ================================================

Make runs the sessions one at a time, each at four threads, unless it is
given ``-j``. Sign-off must have run on the layout first. The views read the routed DEF
in ``build/flow/final`` and the extraction in
``build/signoff/damietta_eq/parasitics``, and follow the checksums of both.
The hand-off stops unless sign-off's report says PASS with no check left out,
unless the DEF and the GDS are the ones whose checksums that report lists,
unless every SDC file names in its header the constraint file of those
checksums, that DEF and the corner of its own name, and unless every
read-back passed. A folder whose
sealed read-back fails is moved to ``build/handoff/damietta_eq.rejected``
and the target fails. A release with an item
still open in the pending list is the one exception: given that list, the
hand-off goes ahead when every failing check fails on an item that names
an open row, and the manifest and every report excerpt then say that the
block is not signed off and list the open items. The run and the layout's
commit cannot be read from the build, so both are given on the command line.

1.3 Read-back
-------------

Each view is read back once by the kind of tool that the chip team reads
it with, as listed below.

========================  ======================================  ===========================================
View                      Read by                                 Held to
========================  ======================================  ===========================================
GDS                       KLayout                                 One top cell of the die's size, a label on
                                                                  every pin of the abstract inside its shape,
                                                                  the SRAM layouts merged, nothing on
                                                                  TopMetal2
Abstract                  A fresh database with the technology    Die size and origin of the routed DEF, the
                          LEF                                     shape, layer, direction and edge of every
                                                                  pin, the supply straps, obstructions over
                                                                  the whole die on Metal1 to TopMetal1 and
                                                                  none on TopMetal2
Netlist with supply pins  A script                                The instances and signal wiring of the
                                                                  netlist without them, and every instance
                                                                  on both supplies
Netlist and parasitics    The timer, under the SDC of each mode,  Every loaded net annotated, worst setup and
                          one corner a session                    hold slack within 10 ps of sign-off's
Liberty                   The timer, as one instance in a top of  Setup and hold slack of every port and the
                          the same ports, with the cell library   minimum period of each clock, against the
                          for the SDC's driving cell              flat timing of the netlist and parasitics
========================  ======================================  ===========================================

The Liberty and the flat timing are compared with the port budgets counted
from the clock pins, in both sessions, because a model has no registers from
which to take the mean clock arrival. A Liberty slack may exceed the flat
slack by at most 5 ps and may fall short of it by at most 20 ps, and the
same bounds hold for the minimum periods. The two sessions share the timer,
the constraints, the driver and the load, so the model can differ only by
interpolation in its tables and by the one path that it keeps for each port.
An optimistic model hides a miss at the chip, so its bound is a tenth of the
50 ps hold uncertainty of the constraints and about a twentieth of the
smallest port hold slack, which is 94 ps at the fast corner in the
read-back of the netlist and parasitics of run 2026-12-24-release-1.4
(section 7). A pessimistic model only costs the chip
margin, and 20 ps is 0.25% of the ``clk`` period. The netlist is held to
10 ps of sign-off, which times the same netlist and parasitics with another
timer.

The resets are left out of the comparison and only reported. Their
constraint is a maximum delay that ignores the clock latency, which a
Liberty setup check cannot express, so their model slack exceeds the flat
slack by the insertion delay. In the views of run 2026-12-24-release-1.4
this was 1.51 ns at the slow corner and 0.64 ns at the fast corner.

The read-back results of the views of run 2026-12-24-release-1.4 are
listed below, as Liberty slack less flat slack over 480 port checks of each
mode and corner.

============  ====================  =====================  ============  =====================
Mode, corner  Lowest (ps)           Highest (ps)           Periods (ps)  Netlist against
                                                                         sign-off (ps)
============  ====================  =====================  ============  =====================
func, slow    -5.1 ``scan_out``     +3.5 ``scan_in``       0.0           -0.8 setup, -4.2 hold
func, typ     -4.0 ``scan_out``     +2.9 ``scan_in``       0.0 to +0.1   0.0 setup, -1.7 hold
func, fast    -3.3 ``smp_ready``    +2.3 ``scan_in``       0.0 to +0.1   +0.3 setup, -1.2 hold
shift, slow   -5.1 ``scan_out``     +3.5 ``scan_in``       0.0           +1.0 setup, -4.2 hold
shift, fast   -3.3 ``smp_ready``    +2.3 ``scan_in``       0.0           +0.4 setup, -1.2 hold
============  ====================  =====================  ============  =====================

Every check of that read-back passed. The GDS carried a label on all 262
pins, the abstract matched the DEF in all 260 signal pins and both supply
nets, every loaded net was annotated, and the netlist with supply pins
matched the other in all 107,985 instances of that layout.

1.4 Committed views
-------------------

No view is committed. Sign-off's rebuilt check holds a committed abstract or
Liberty to its rebuild where another level of the project reads it, as a top
reads a hardened block's views. This block is one flat level, sign-off times
it flat, and no level of this project reads its views, so they are written
from each signed-off layout and travel with its manifest.

1.5 Hand-off constraints
------------------------

Sign-off reads ``constraints/func.sdc`` and ``constraints/shift.sdc``. Each
sources sign-off's port-budget procedures by their absolute path and takes
the reference pin of every port budget from them, so neither can be read
where sign-off is not installed. The folder therefore holds one SDC for
each mode and corner that sign-off times, ``damietta_eq_func_slow.sdc`` to
``damietta_eq_shift_fast.sdc``, six in all. Each is generated from its
mode's constraint file by ``make views`` in a session of the sign-off timer
of its own, which reads the routed DEF, the Liberty of that corner alone
and sign-off's extraction of that corner, evaluates the constraint file as
sign-off does (``::clock_tree_built`` at 1) and writes its text again with
the changes below. Comments, order and every other line are kept.

=======================================  ===============================================
Constraint file                          Hand-off SDC
=======================================  ===============================================
Banner                                   Banner with the file's own name and corner, and
                                         a header that names the script, the constraint
                                         file, the DEF and the parasitics with their
                                         SHA-256 checksums, the corner and the
                                         reference pins
``source /opt/signoff/sdc.tcl``          Left out
``[at_mean_arrival clk]``,               ``[list -clock clk -reference_pin PIN]``,
``[at_mean_arrival aclk]``               the same for ``aclk``, with ``PIN`` as
                                         ``[get_pins {...}]``
``set_propagated_clock [all_clocks]``    ``set_propagated_clock [all_clocks]`` without
only when ``::clock_tree_built`` is 1    a condition, because the block is routed and a
                                         timer that does not set the variable would
                                         leave the clocks ideal
=======================================  ===============================================

Sign-off times one corner a session, and the procedures pick at each corner
the register clock pin whose arrival lies nearest that corner's mean clock
arrival. The generating session holds the same single corner, so each file
carries the pins that sign-off took at its corner. The pins of the three
layouts of run 2026-12-24-release-2.0 are listed below. Both modes take the
same pins, every pin is the one that sign-off's timing of the same mode and
corner names, and none lies more than 0.09 ps from its corner's mean.

==========  ======  ==================================================  ===========================================
Layout      Corner  clk                                                 aclk
==========  ======  ==================================================  ===========================================
Frozen      slow    ``u_taps.tap_q[104]$_DFF_P_/CLK``                   ``u_axi_regs.tsc_q[48]$_DFFE_PN0P_/CLK``
            typ     ``u_sequencer.frame_sample_lag[49]$_DFFE_PP_/CLK``  ``u_axi_regs.rdata_q[26]$_DFFE_PP_/CLK``
            fast    ``u_acs.other_metric_q[0][0]$_DFFE_PP_/CLK``        ``u_axi_regs.rdata_q[26]$_DFFE_PP_/CLK``
ECO 1       slow    ``u_rls.capture_q[77]$_DFF_P_/CLK``                 ``u_axi_regs.rdata_q[15]$_DFFE_PP_/CLK``
            typ     ``u_sample_writer.sample_data[183]$_DFF_P_/CLK``    ``u_axi_regs.w_data_q[12]$_DFFE_PP_/CLK``
            fast    ``u_acs.other_metric_q[11][14]$_DFFE_PP_/CLK``      ``u_axi_regs.tsc_q[17]$_DFFE_PN0P_/CLK``
Revision 2  slow    ``u_acs.other_metric_q[0][19]$_DFF_P_/CLK``         ``u_axi_regs.lambda_q[53]$_DFFE_PN0P_/CLK``
            typ     ``u_rls.capture_q[71]$_DFF_P_/CLK``                 ``u_axi_regs.tsc_q[99]$_DFFE_PN0P_/CLK``
            fast    ``u_taps.tap_q[602]$_DFF_P_/CLK``                   ``u_axi_regs.lambda_q[3]$_DFFE_PN0P_/CLK``
==========  ======  ==================================================  ===========================================

Releases 1.6 and 2.0 handed off one SDC per mode, generated with all three
corners in one session, where the procedures pick the one register whose
largest distance from the mean over the corners is least. In run
2026-12-24-release-2.0 that register lay within 0.31 ps of every mean on
the frozen and ECO 1 layouts. On revision 2 the ``aclk`` register lay
1.29 ps from the fast mean and 1.40 ps from the typical mean, so the
folder's outputs at the fast corner came up to 1.41 ps off sign-off's and
its sealed read-back rejected it.

The Liberty views read the constraint files themselves, not the hand-off
SDC. Each view is written with its own corner alone loaded, and its arcs
count from the clock pins (section 1.1), so it needs no reference pin of
the folder.

``make handoff`` then reads the folder back sealed
(``make handoff-readback``). A mount namespace holds the folder read-only
at ``/tmp/handoff``, the installed tools, the kit and the flow platform,
and hides ``/opt/signoff``, ``/work``, ``/var/cache``, the home folder, the
checkout and the rest of ``/tmp``. There OpenSTA reads the kit's Liberty,
the folder's netlist, its parasitics of one corner and its SDC of one mode
at the same corner, with no variable of the flow set. The folder carries
the parasitics of the slow and fast corners only, so the typical files are
not read back from the folder. Every loaded net must be annotated, the worst
setup and hold slack must lie within 10 ps of sign-off's at the same mode
and corner, and the slack of every output within 1 ps of sign-off's. The
report is ``build/handoff/damietta_eq_readback/readback.txt``. The layout
tool's timer was not used for this, because under the same constraints it
put the slack of some outputs up to 0.12 ns below sign-off's.
``make sdc-readback`` runs the same sealed session on every SDC of
``build/flow/views`` with sign-off's extraction of its corner, the typical
corner included, without sign-off's report. With plain copies of the
constraint files in place of the generated SDC, this session stops at the
first line that sources the procedures.

The sealed read-back of the three layouts of run 2026-12-24-release-2.0,
with their folders built again from that run's layouts and sign-off by the
rules above, is listed below. The typical rows come from the sessions of
``make sdc-readback``, compared with sign-off's report by the same script
outside the target. Every session had every loaded net annotated, and
every read-back had 0 faults.

==========  ======  ==================  ==================  ========================
Layout      Corner  Setup against       Hold against        Outputs against sign-off
                    sign-off (ps)       sign-off (ps)       (ps), setup and hold
==========  ======  ==================  ==================  ========================
Frozen      slow    0.0                 0.0                 -0.05 to +0.05
            typ     0.0                 0.0                 -0.05 to +0.05
            fast    0.0                 0.0                 -0.05 to +0.05
ECO 1       slow    0.0                 0.0                 -0.05 to +0.05
            typ     0.0                 0.0                 -0.05 to +0.05
            fast    0.0                 0.0                 -0.05 to +0.05
Revision 2  slow    0.0                 0.0                 -0.05 to +0.05
            typ     0.0                 0.0                 -0.05 to +0.05
            fast    0.0 func, +0.1      0.0                 -0.05 to +0.05
                    shift
==========  ======  ==================  ==================  ========================

Each row holds both modes and 93 outputs of each. The read-back writes port
slack to 0.1 ps, so the output ranges are its rounding. The output slack
of revision 2 against sign-off's is listed below, with one SDC per mode as
run 2026-12-24-release-2.0 handed it off and with one SDC per mode and
corner.

============  ================  ==========================
Mode, corner  One SDC per mode  One SDC per mode and
              (ps)              corner (ps)
============  ================  ==========================
func, slow    -0.87 to +0.80    -0.05 to +0.05
func, fast    -1.29 to +1.41    -0.05 to +0.05
shift, slow   -0.87 to +0.80    -0.05 to +0.05
shift, fast   -1.29 to +1.41    -0.05 to +0.05
============  ================  ==========================

1.6 ECO 1 layout
----------------

Release 1.6 hands off two layouts of one outline. The ECO 1 layout adds a
completion bit and an interrupt enable for each carrier and reads revision
0x01 in its ID (interface specification, section 2). It is built by a
scripted stage on the routed database of release 1.5, and ``make release``
gathers it into ``build/handoff/damietta_eq-eco1`` by the rules above, with
the ECO's folders (``build/eco1/flow`` and
``build/signoff/damietta_eq-eco1``). The frozen layout, revision 0x00,
goes on into ``build/handoff/damietta_eq``.

Sign-off's frozen check holds the ECO layout to the ports, pin shapes, pin
order, outline, every start cell's place and the clock tree of release
1.5, so the two abstracts have the same pins and the same obstructions
outside the core. The ECO adds 227 cells and removes 65 in the control
registers and the traceback, and adds one leaf buffer to the ``aclk``
tree. Its sign-off slack is that of release 1.5 within 2 ps in functional
mode, and its ``aclk`` tree arrives 20 ps before ``clk`` at the slow corner
(27 ps in release 1.5). Each folder's
views and constraints are written from its own layout and its own
sign-off, so the two folders are not interchangeable.

1.7 Revision 2 layout
---------------------

The third layout, revision 2, gates the clocks of 29 register groups of
the ECO 1 design that load in few cycles, and sets ``BURST_DONE`` and the
carrier's ``CARRIER_DONE`` bit of one completion in the same ``aclk``
cycle (specification, section 13). Its ID (revision 0x01), pins, pin order
and outline are those of ECO 1, which sign-off's frozen check holds, so its
abstract has the same pins. Software sees one change: beside a reset, a
completion sets both of its bits or neither (interface specification,
section 3.5). The layout is that of release 2.1 with the completion change
as an ECO stage on its routed database, and ``make release`` gathers it
into ``build/handoff/damietta_eq-rev2`` from ``build/rev2/eco`` and
``build/signoff/damietta_eq-rev2``.

What the chip sees change is listed below, from run 2026-12-25-record-2.2
and ECO 1's run 2026-12-24-release-1.6.

=================================  ==========  ==========
Figure                             ECO 1       Revision 2
=================================  ==========  ==========
Power at the workload (mW)         41.81       32.76
Clock network (mW)                 8.17        6.18
``clk`` latency, slow corner (ns)  1.619       1.632
``clk`` latency, typ corner (ns)   1.032       1.014
``clk`` latency, fast corner (ns)  0.698       0.662
``aclk`` against ``clk`` (ps)      20 before   15 after
``clk`` skew (ns)                  0.135       0.155
Setup slack, slow corner (ns)      +0.719      +0.317
Hold slack, fast corner (ns)       +0.096      +0.089
Static IR drop (%)                 0.053       0.056
=================================  ==========  ==========

The latencies are sign-off's mean clock arrival at the registers. The port
budgets count from each tree's mean arrival, so the Liberty views of the
revision carry its own insertion delay in every arc, and the chip must time
against the folder of the layout that it places. The sample writer's port
registers and the AXI write data are gated, each group with a gate copy
beside its registers, and the port registers lie within 65 ps of the mean
at every corner.

2. Placement
============

The macro is a rectangle of 1,748.16 x 1,398.60 um with its origin at the
lower left corner. It may be placed in the four orientations below, which
move its pin groups as shown.

=================  =======  =========  ================================
Orientation (DEF)  Samples  Decisions  Control, clocks, resets and scan
=================  =======  =========  ================================
R0 (N)             West     East       South
MY (FN)            East     West       South
MX (FS)            West     East       North
R180 (S)           East     West       North
=================  =======  =========  ================================

The macro must never be turned by 90 degrees. Its TopMetal1 supply straps
run north to south and are fed where the chip's TopMetal2 straps cross them
from east to west (section 4). Turned, the two sets would run side by side
and no feed point would remain.

The two instances share no signal and no timing path, so their placement
follows the chip's data flow. The budgets of section 7 leave the chip 3.8 ns
on the sample paths and 3.4 ns on the decision paths, so the sample front
end and the decision receiver belong near the edges that face them. One
arrangement that serves a single front end places the pair side by side,
the west instance in MY and the east one in R0, so that both sample edges
face one channel between them and both control edges face south.

3. Pins, layers and keep-out
============================

3.1 Pins
--------

Every signal pin is a rectangle 0.20 um wide along the die edge and 0.72 um
deep, flush with the edge, and carries the antenna gate and metal areas of
the block's side. The pins of each edge in R0 in the routed layout of run
2026-12-24-release-1.4 are listed below, with the span of their centres
along the edge.

=====  ===================================================  ====  ======  ====================  ==========
Edge   Ports                                                Pins  Layer   Span (um)             Pitch (um)
=====  ===================================================  ====  ======  ====================  ==========
West   ``smp_*``                                            76    Metal3  y 598.50 to 1,124.34  0.84 least
East   ``dec_*``                                            39    Metal3  y 812.70 to 847.98    0.84 least
South  ``s_axi_*``, ``irq``, ``clk``, ``aclk``, ``rst_n``,  145   Metal4  x 886.56 to 1,727.52  0.96 least
       ``aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
=====  ===================================================  ====  ======  ====================  ==========

The west pins are held to the part of the edge from the top of u_smem3
(y = 576.90 um) to the top of u_smem0 (y = 1,378.26 um), which is channel B
and the edge north of it, so that no sample pin stands south of channel B.
The clock pins lie at x = 1,138.08 um (``clk``) and 1,603.68 um (``aclk``)
on the south edge. The supply pins are described in section 4.

3.2 Layers and keep-out
-----------------------

The use of each metal layer is listed below.

=========  =================================  =============================  ==============================
Layer      Block                              Abstract                       Chip over the block
=========  =================================  =============================  ==============================
Metal1     Rails and cell pins                Obstructed over the whole die  Nothing
Metal2     Signals                            Obstructed over the whole die  Nothing
Metal3     Signals, west and east pins        Obstructed over the whole die  Nothing, wires end at the pins
Metal4     Signals, south pins                Obstructed over the whole die  Nothing, wires end at the pins
Metal5     Signals, straps over the SRAMs     Obstructed over the whole die  Nothing
TopMetal1  Supply straps, which are the pins  Pins, obstructed elsewhere     TopVia2 onto the straps only
TopMetal2  Not used                           Free                           Supply straps and signals
=========  =================================  =============================  ==============================

The chip must place no shape of Metal1 to TopMetal1, and no via below
TopVia2, inside the outline. It needs no halo for the design rules at the
block's edge, because the block keeps its cells 11.34 um (south and north)
and 11.52 um (west and east) inside the outline and its TopMetal1 straps at
least 10.71 um inside. The chip's cells and wires may therefore abut the
outline.

Where the chip's wires turn along a pin edge instead of meeting the pins
head on, they need a channel. Its width on one routing layer is the pin
count times the track pitch of that layer (0.42 um on Metal3, 0.48 um on
Metal4), as listed below. Two routing layers halve it.

=====  ====  =====================  ============
Edge   Pins  Wires along the edge   Channel (um)
=====  ====  =====================  ============
West   76    Metal4, 0.48 um pitch  36.5
East   39    Metal4, 0.48 um pitch  18.7
South  145   Metal3, 0.42 um pitch  60.9
=====  ====  =====================  ============

The GDS holds no fill. The kit's density rules, run alone on the GDS of
release 1.0 (run 2026-12-23-density), an earlier layout of the same
floorplan and grid, find Activ and Metal1 to Metal5 below
their minimum global density of 35%, lowest on Metal5 (9.45%) and Metal2
(20.84%). The abstract bars the chip's fill from the die on Metal1 to
TopMetal1, so the chip's fill of the merged GDS and its density check must
cover the block's area (section 9).

4. Supply
=========

4.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, listed
below. The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD``
and ``VSS!`` to ``VSS`` inside the block.

===  =========  ======  ==========  ==========  =================  =================
Net  Layer      Straps  Width (um)  Pitch (um)  Centres, x (um)    Extent, y (um)
===  =========  ======  ==========  ==========  =================  =================
VDD  TopMetal1  58      4.00        30.00       36.52 to 1,723.68  11.12 to 1,387.48
VSS  TopMetal1  58      4.00        30.00       21.52 to 1,731.52  10.71 to 1,387.89
===  =========  ======  ==========  ==========  =================  =================

The last ``VDD`` strap, at x = 1,723.68 um, is drawn in two pieces 2.00 um
wide, y = 543.69 to 681.03 um and 717.57 to 854.91 um, between the
survivor memories and the east core edge.

4.2 Feed points
---------------

The chip's TopMetal2 straps run east to west over the block, one ``VDD``
and one ``VSS`` strap in each pitch of 150 um, and join every TopMetal1
strap of their own net that they cross through TopVia2. Their place on the
chip is not known yet, so the IR-drop figure assumes the positions below,
counted from the block's own south edge, which is the north edge of an
instance in MX or R180.

===  ============================  ===========  ===========
Net  Position in each 150 um (um)  Straps over  Feed points
                                   the block
===  ============================  ===========  ===========
VDD  37.5                          9            515
VSS  112.5                         9            522
===  ============================  ===========  ===========

``scripts/power_sources.py`` derives the feed points from the routed DEF
and writes them to ``signoff/power_sources.toml``, which sign-off reads.
Other positions or another pitch move the feed points, and the drop must
then be computed again.

4.3 Static IR drop and power
----------------------------

The static drop of run 2026-12-24-release-1.4 at the workload's power,
with ideal supplies at the feed points, is listed below.

===  =========  ========  =========  ================
Net  Drop (mV)  Drop (%)  Limit (%)  Worst point (um)
===  =========  ========  =========  ================
VDD  0.640      0.053     3          913.88, 498.51
VSS  0.608      0.051     3          1,624.74, 344.28
===  =========  ========  =========  ================

The block's share of the chip's static IR-drop budget is its sign-off limit
of 3% a rail. The drop of the chip's grid from its supply pads to the feed
points adds to the block's own, so the chip's grid must hold the chip
budget less that share.

The power of one instance in run 2026-12-24-release-1.4, on the
testbench's workload at the typical corner (1.20 V, 25 C), is listed below.
The workload runs three timeslots on four carriers at the highest Doppler
shift, each timeslot's samples arriving while the one before is equalized,
with AXI4-Lite reads in the background, for 1.174 ms with ``clk`` at
8.51 ns and ``aclk`` at 17.02 ns.

=============  ==========
Part           Power (mW)
=============  ==========
Total          41.76
Internal       30.56
Switching      11.19
Leakage        0.01
Clock network  8.15
Registers      23.42
Logic          6.42
SRAMs          3.76
=============  ==========

One instance thus draws 34.8 mA from 1.20 V, and the two instances 83.5 mW.

5. Clocks
=========

The two clocks are listed below. They must come from one source, and the
rising edges of ``aclk`` must coincide with every second rising edge of
``clk``.

=====  =========  ========  ===============================
Clock  Frequency  Period    Source
=====  =========  ========  ===============================
clk    117.5 MHz  8.51 ns   Chip clock
aclk   58.75 MHz  17.02 ns  ``clk``'s source divided by two
=====  =========  ========  ===============================

Paths between the two clocks are synchronous and timed. At the block pins
the two clocks may differ by at most 100 ps, because the block times hold
between them with 150 ps of uncertainty, of which 100 ps is left for the
pins. In scan shift mode both pins are driven at 25 MHz (40 ns) with aligned
edges.

The mean insertion delays of the two trees in run 2026-12-24-release-1.4
are listed below. The mean is sign-off's mean clock arrival at the
registers, midway between early and late.

======  =============  ==============
Corner  clk mean (ns)  aclk mean (ns)
======  =============  ==============
slow    1.619          1.592
typ     1.032          0.998
fast    0.698          0.672
======  =============  ==============

The flow's clock report of the same layout, timed on extracted wires at the
slow corner with the derates of the constraints, puts the ``clk`` registers
between 1.633 and 1.771 ns, with a mean of 1.704 ns and a skew of 0.139 ns,
and the ``aclk`` sinks between 1.673 and 1.689 ns, with a mean of 1.681 ns.
In that report the mean of ``aclk`` is 0.023 ns earlier than that of
``clk``. Sign-off's clocks check gives the ``clk`` tree a skew of
0.135 ns. The eight SRAM clock pins are clocked by a spine of their own,
0.633 to 1.296 ns, so they lead the registers by 0.41 to 1.07 ns (clock
document, section 1.1).

The minimum and maximum clock-tree paths of the Liberty models at a clock
pin transition of 0 ns are listed below, from the views of run
2026-12-24-release-1.4. The minimum of ``clk`` is that of the SRAM clock
pins on their spine.

======  ============  ============
Corner  clk (ns)      aclk (ns)
======  ============  ============
slow    0.520..1.605  1.557..1.574
typ     0.336..1.035  0.979..0.988
fast    0.236..0.724  0.660..0.667
======  ============  ============

The chip must deliver both clocks to the pins with the same latency, within
the 100 ps above. Its registers that meet the block's ports see the block's
insertion delay through the Liberty arcs, which include it. In run
2026-12-24-release-1.4 the ``clk`` tree has 7,605 register sinks and 9
levels, and 1,844 buffers, inverters, delay cells and clock gates below its
pin, the SRAM spine's 15 buffers included, and the
``aclk`` tree 265 sinks, 46 buffers and 7 levels. No clock net drives more
than 8 loads, and the clock pin transition at the registers is at most
107.4 ps at the typical corner.

The minimum periods of the Liberty models of run 2026-12-24-release-1.4
are listed below. They lie within 0.1 ps of those of the flat register
paths of the same views (section 1.3).

======  ========  =========
Corner  clk (ns)  aclk (ns)
======  ========  =========
slow    7.792     5.456
typ     4.823     3.482
fast    3.244     2.353
======  ========  =========

6. Resets
=========

Each reset is synchronized to its own clock on assertion and on release, so
every register of a domain enters and leaves reset on one edge of that
domain's clock. The resets are listed below.

=======  =====  =================  ===================================================
Reset    Clock  Minimum length     Effect of this reset alone
=======  =====  =================  ===================================================
rst_n    clk    8 ``clk`` cycles   Clears the core: burst slots, queue, contexts,
                                   traceback and output. Queued and partial bursts
                                   and unsent decision words are lost. ``smp_ready``
                                   and ``dec_valid`` are low during reset. The control
                                   registers keep their values, and ``STATUS`` is
                                   cleared.
aresetn  aclk   4 ``aclk`` cycles  Returns every register but ``STATUS`` to its reset
                                   value and drops any AXI4-Lite transfer in progress.
                                   The ready outputs of the port are low during reset.
                                   A burst whose training starts meanwhile takes the
                                   reset values of the registers.
=======  =====  =================  ===================================================

At power-up both resets are held low for at least their minimum lengths
with both clocks running, and may then be released in either order. Either
reset may be asserted alone at any time. A reset takes effect three cycles
of its clock after the pin falls and ends three cycles after the pin rises,
so the domain is held in reset for as many cycles as the pin is low. In the
first cycle after a reset ends, the ports behind it accept transfers.

Both pins are asynchronous to the block. Each enters a three-stage
synchronizer, and the path from the pin to it is bounded by one period of
its clock (8.51 ns and 17.02 ns), ignoring the clock latency. The Liberty
models hold each reset as a setup check against its clock, which counts the
insertion delay in the pin's favour (section 1.3), so the chip should
constrain the resets as asynchronous inputs instead. With ``test_mode`` at
1 the pins bypass the synchronizers, so that the tester controls the resets.

7. Port timing
==============

The port budgets of the functional mode are listed below. A budget is the
time that the chip takes outside the block, counted from the mean clock
arrival at the block's registers (section 5), not from the clock pins.

====================  =====  ================  =================
Ports                 Clock  Input delay (ns)  Output delay (ns)
                             max, min          max, min
====================  =====  ================  =================
``smp_*``             clk    3.80, 0           3.80, 0
``dec_*``             clk    3.40, 0           3.40, 0
``s_axi_*``, ``irq``  aclk   8.50, 0           8.50, 0
``rst_n``             clk    2.13, 0
``aresetn``           aclk   4.26, 0
``scan_in[14:0]``,    clk    2.13, 0           2.13, 0
``scan_out[14:0]``
``scan_in[15]``,      aclk   4.26, 0           4.26, 0
``scan_out[15]``
====================  =====  ================  =================

In scan shift mode every port has 10 ns (a quarter of 40 ns) each way.
Every input is taken as driven by ``sg13g2_buf_4`` and every output as loaded
with 10 fF, in both modes, and no net may drive more than 8 loads. No path
runs from an input to an output in either mode.

The worst slack of sign-off in run 2026-12-24-release-1.4 is listed
below by mode and corner, for the setup and hold checks at the registers
and memories and for the paths that end at an output port. In both modes
the worst hold path starts at an input port, ``s_axi_wstrb[3]``, at every
corner. The worst output paths end at ``scan_out[0]`` for setup at the
slow corner and in the shift mode, at ``smp_ready`` for setup at the
typical and fast corners of the functional mode, and at ``s_axi_rdata[29]``
for hold.

============  ==========  =========  ===============  ==============
Mode, corner  Setup (ns)  Hold (ns)  Outputs, setup   Outputs, hold
                                     (ns)             (ns)
============  ==========  =========  ===============  ==============
func, slow    0.719       0.311      3.274            0.440
func, typ     2.285       0.167      3.871            0.253
func, fast    3.068       0.095      4.080            0.148
shift, slow   24.895      0.311      26.891           0.440
shift, typ    26.858      0.167      28.071           0.253
shift, fast   27.960      0.095      28.743           0.148
============  ==========  =========  ===============  ==============

In the functional mode the recovery and removal checks at the registers
that the reset synchronizers clear have at least 3.436 ns and 0.331 ns of
slack.

The worst port slack of each interface under these budgets is listed
below. It comes from the read-back of the netlist and parasitics of run
2026-12-24-release-1.4.

=========  =========  ================  ===============
Interface  Direction  Setup, slow (ns)  Hold, fast (ns)
=========  =========  ================  ===============
Sample     in         0.892             0.115
Sample     out        3.422             0.226
Decision   in         2.283             0.227
Decision   out        3.930             0.133
Control    in         6.051             0.094
Control    out        7.146             0.136
Reset      in         4.202
Scan       in         3.989             0.125
Scan       out        3.188             0.120
=========  =========  ================  ===============

The chip times its side with the Liberty models, whose arcs count from the
clock pins, so its own paths need not follow these budgets.

8. Scan and test
================

Every flip-flop of the block is a scan flip-flop (``sg13g2_sdfrbpq_1``),
7,870 in all, stitched into 16 chains that never mix clocks, so no lockup
latch is needed. Each chain runs from ``scan_in[n]`` to ``scan_out[n]``,
which its last cell drives. The chains of run 2026-12-24-release-1.4
are listed below.

=======  =====  ==================  =================
Chains   Clock  Flip-flops a chain  Flip-flops in all
=======  =====  ==================  =================
0 to 14  clk    506 to 508          7,605
15       aclk   265                 265
=======  =====  ==================  =================

The test controls are listed below.

=========  ==========  ===================================================
Port       Shift mode  Function
=========  ==========  ===================================================
scan_en    1           Selects the scan data inputs and enables the clock
                       gates. It drives 7,878 pins through its own tree of
                       1,127 buffers in 4 levels.
test_mode  1           Routes the reset pins around the synchronizers.
                       It is 1 in every scan mode.
=========  ==========  ===================================================

Shift runs with ``scan_en`` and ``test_mode`` at 1 throughout and both clocks
at 25 MHz, and the shift models give its arcs at the slow and fast corners.
Both controls are static in each signed-off mode, so the models hold no arcs
for them and the chip's test constraints must hold them by case analysis.
Capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is not a mode of
sign-off. The project's own check times it on the netlist view and
sign-off's extraction (section 9).

The BIST ports of the eight SRAMs are tied off inside the block and
``A_DLY`` is tied high, so the memories have no test access at the block's
pins.

9. Estimates and open items
===========================

The figures that rest on an estimate or a model, and what was not checked,
are listed below.

============================  ==============================================================
Item                          Basis
============================  ==============================================================
Power                         Estimate. Activity of a simulation without cell delays, so
                              glitch power is left out, at the typical corner only.
Static IR drop                Estimate. Assumed TopMetal2 strap positions of the chip, ideal
                              supplies at the feed points, no dynamic drop.
Slow and fast parasitics      One extraction with nominal rules, its capacitance scaled by
                              1.12 and 0.88.
Liberty models                Abstract models of the flat timing, within +3.5 and -5.1 ps of
                              it at the ports in the read-back of run 2026-12-24-release-1.4.
                              Reset arcs count the insertion delay.
SRAMs                         The kit's layouts and Liberty views, black boxes in DRC and
                              LVS.
Metal density                 Measured without fill (run 2026-12-23-density), below the
                              kit's minimum on Activ and Metal1 to Metal5. Fill is left
                              to the chip.
Capture timing                Timed by the project's own check on the netlist view and
                              sign-off's extraction, not by sign-off: setup +23.822 ns,
                              hold +0.094 ns (run 2026-12-24-release-1.4).
Channel widths (section 3.2)  Planning figures, not measured on a chip layout.
============================  ==============================================================

The sign-off of run 2026-12-24-release-1.4 with the release bars ended in
SIGNOFF PASS, with 31 checks passed (the faults of the project's checks and
the record of run 2026-12-24-record-tie-sizing among them) and three not
applicable. Every project check of that layout passed, the size check and
the capture-mode timing among them, with 51,887 placed cells and 53,728
routed cells against the 52,270 and 54,755 planned in the specification
(section 12.5). No item of the project's pending list is open. Global
routing ends with no overflow after its repair, before detailed routing
starts (floorplan document, section 9).
