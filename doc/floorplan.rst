..
   ===========================================================================
   floorplan.rst
   Damietta-EQ floorplan and layout flow
   ===========================================================================

==============================
Damietta-EQ floorplan
==============================

1. Outline
==========

The block is a rectangle whose die is 1.25 times as wide as it is high. Its
size follows from a starting utilization of 56%, taken as the standard cell
area of the synthesized netlist, with every flip-flop counted as its scan
twin, over the core area less the macro area. The floorplan stage measures
the netlist, derives the outline and writes both to
``build/flow/reports/floorplan.txt``. Once the RTL is frozen, the measured
core width and height are written into ``flow/settings.tcl`` and the
outline no longer follows the netlist.

With a cell area *A*\ :sub:`cells`, a macro area *A*\ :sub:`macros` and
margins *m*\ :sub:`x` and *m*\ :sub:`y` between core and die, the core height
*h* solves

.. math::

   h \left(1.25\,h + 2.5\,m_y - 2\,m_x\right) = \frac{A_{cells}}{0.56} + A_{macros}

and the core width is *w* = 1.25 (*h* + 2 *m*\ :sub:`y`) - 2 *m*\ :sub:`x`.
The height is rounded to whole rows (3.78 um) and the width to whole sites
(0.48 um). The margins are 11.52 um (24 sites) at the sides and 11.34 um
(3 rows) at the top and bottom, so the core starts on the row and site grid.
No power ring is drawn, since the supply pins are the TopMetal1 straps.

The macro area is fixed by the eight SRAMs and is listed below.

====================================  =====  ==================  ===========
Macro                                 Count  Size (um)           Area (um2)
====================================  =====  ==================  ===========
RM_IHPSG13_1P_512x64_c2_bm_bist       4      784.48 x 191.34     600,409
RM_IHPSG13_1P_256x64_c2_bm_bist       2      784.48 x 118.78     186,361
RM_IHPSG13_1P_256x16_c2_bm_bist       2      236.80 x 118.78     56,254
Total                                 8                          843,025
====================================  =====  ==================  ===========

The plan's estimate of 0.68 mm2 of cells gives a core of about
1,605 x 1,284 um. The outline was frozen with the RTL at commit
``c0461e4`` from the measurement below (run 2026-12-23-rtl-freeze).

=================================  ==================
Figure                             Frozen value
=================================  ==================
Cell area with scan                859,118 um2
Core less macros                   1,530,602 um2
Starting utilization               56.1%
Core                               1,725.12 x 1,375.92 um
Die                                1,748.16 x 1,398.60 um
Die area                           2,444,977 um2
Width to height                    1.2499
=================================  ==================

2. Macros
=========

The six wide SRAMs form one column on the west side, because two of them do
not fit side by side in the core width. Every signal pin of these macros
lies on the edge at y = 0, which faces south in R0 and north in MX. The
macros are paired so that the pin edges of each pair face a shared channel,
and they are never turned by 90 degrees. The column is stacked from the
south core edge upward, each macro on the next row boundary.

The column is listed below from south to north, with positions measured
from the lower left corner of the core.

================  ==========  ======  ========  ==========  ===================
Instance          Macro       Orient  x (um)    y (um)      Space above (um)
================  ==========  ======  ========  ==========  ===================
u_mmem1.u_macro   256x64      MX      60.00     0.00        130.70, channel C
u_mmem0.u_macro   256x64      R0      60.00     249.48      5.96
u_smem3.u_macro   512x64      MX      60.00     374.22      111.06, channel B
u_smem2.u_macro   512x64      R0      60.00     676.62      5.22
u_smem1.u_macro   512x64      MX      60.00     873.18      111.06, channel A
u_smem0.u_macro   512x64      R0      60.00     1,175.58    9.00 to the core edge
================  ==========  ======  ========  ==========  ===================

The column is 1,366.92 um high and fills the core height, keeping the 5 um
halo at its north end. The macro stage stops with an
error when the core is lower. The west gutter of 60 um between the
core edge and the column carries the sample bus from the west pins to
channels A and B. The column ends 849.48 um from the west core edge, halo
included, and the logic area lies east of it. The gutter and channels A,
B and C were widened from 40, 55, 55 and 100 um after the trial layout
overflowed global routing most at the west end of channel A, where the
sample bus enters (run 2026-12-23-rls-timing). Channels A and B were then
widened from 73.26 to 111.06 um, which takes up the 84.60 um once left
north of u_smem0, because the frozen layout still overflowed along their
whole length (run 2026-12-23-closure-routing).

The gutter holds cells at 30% density at most north of channel B, which
leaves room for the port buffers and input registers of the sample bus and
keeps most of its tracks for the bus. South of channel B it holds no cells.
Cells placed there in the frozen layout were RLS logic, whose nets could
reach the logic area only through channels B and C, and they made the
gutter and channel B the most crowded areas after the channels were
widened.

The two survivor memories stand 20 um from the east core edge, around a
channel D of 55 um at mid-height that holds the traceback logic. u_svmem0
is placed in MX below the channel and u_svmem1 in R0 above it, so both pin
edges face the channel.

3. Halos and channels
=====================

Each pin edge keeps a halo of 10 um and every other edge 5 um. Macros that
stand back to back are 5 to 6 um apart and share that gap as their halo.
The flow's default halo of 40 um is never used, since it would fill
channels A and B. The rows are cut 5 um around every macro, and a hard
placement blockage widens the halo to 10 um along each pin edge.

The rows left in each channel are listed below.

=========  ===========  =========================  ====
Channel    Width (um)   Rows between pin halos     Use
=========  ===========  =========================  ====
A          111.06       24                         Sample capture and write registers
B          111.06       24                         Sample capture and write registers
C          130.70       29                         Matrix capture registers, RLS operand buses
D          55.10        9                          Traceback
=========  ===========  =========================  ====

4. Pins
=======

The ports are placed by interface on the edges below. The south edge under
the west column is closed to pins, because u_mmem1 stands on it.

==================================  ======  ================================  ========
Ports                               Edge    Span                              Layer
==================================  ======  ================================  ========
``smp_*`` (76)                      West    Channel B to the column's top     Metal3
``dec_*`` (39)                      East    Survivor memories and channel D   Metal3
``s_axi_*``, ``irq`` (107)          South   East of the column                Metal4
``clk``, ``aclk``, resets (4)       South   East of the column                Metal4
``scan_*``, ``test_mode`` (34)      South   East of the column                Metal4
==================================  ======  ================================  ========

Pins keep 20 um from the die corners and at least two tracks from each
other.

5. Power grid
=============

The grid is listed below. Signals use Metal2 to Metal5 and the cells'
Metal1 pins, and TopMetal2 is left to the chip.

==========  ==========  ==========  ==========  ==============================
Layer       Direction   Width (um)  Pitch (um)  Use
==========  ==========  ==========  ==========  ==============================
Metal1      East        0.44        Rows        Followpin rails
Metal5      East        1.20        30.24       Straps over the SRAMs only
TopMetal1   North       4.00        30          Straps and supply pins
==========  ==========  ==========  ==========  ==============================

The rails join the TopMetal1 straps through stacked vias at every crossing.
Each stack is two cuts wide on every layer. A stack as wide as the 4 um
strap, the grid generator's default, took about ten vertical tracks on
Metal2 and Metal4 at each strap, and with a strap every 15 um global routing
lost a quarter of both layers to them (run 2026-12-23-closure-grid). The
power at the workload (41 mW) spreads over about 10,500 stacks of each net,
about 3.3 uA a stack, and two Via1 cuts may carry 0.8 mA.

Over each SRAM, Metal5 straps cross the macro's Metal4 supply pins and join
the TopMetal1 straps of their own net. VDD! covers the 38.8 um band beside
the pin edge and VDDARRAY! the array, and both are connected to VDD. With a
pitch of 30.24 um and the VDD and VSS straps 15.12 um apart, every band is
crossed by straps of both nets, and every crossing gets its via. The
straps are drawn by the SRAM grid, which has a halo of 1 um, because a
5 um halo left the first rail beside three macros without a via. Outside
the SRAMs the Metal5 straps served no pin, and over channel A they took a
tenth of the horizontal tracks that the sample capture buses need, so the
logic area and the channels have none.

The feed points of the supply, where the chip's TopMetal2 straps cross the
TopMetal1 straps, are given in the clock and supply document, section 4.

6. Scan
=======

Every flip-flop is swapped for ``sg13g2_sdfrbpq_1`` after the pins are
placed and before the power grid is built, with its scan enable on
``scan_en``. After the first global placement the scan cells are stitched
into 16 chains by location. Chain 15 holds every register on ``aclk``. The
registers on ``clk`` are sorted from west to east into 15 strips of equal
count, and each chain runs north along the west half of its strip and back
south along the east half, so that both ends lie near the south edge. The
strips meet the scan ports in order of the ports' positions. The first stage
of a reset synchronizer, a register that samples ``rst_n`` or ``aresetn``,
is put just ahead of its second stage, so that no chain ends on it. The
scan outputs are tied low in the RTL; their tie cells are removed and the
last cell of each chain drives the port.

7. Register columns
===================

The registers of the RLS operand and accumulator buses, the taps, the
branch-metric accumulators and the path metrics are placed in bit-ordered
columns before global placement and fixed there. ``flow/register_columns.txt``
lists a netlist name pattern for each group, with an anchor, a column height
and a column pitch. The registers that a pattern matches fill columns in the
order of their names, each word from bit 0 upward, and a word that does not
fit whole starts a new column. The stage writes the site of every bit to
``build/flow/reports/register_columns.tsv``. A pattern that matches nothing
stops the stage, and so does a placement of under 98% of the matched bits.

8. Flow
=======

The layout flow is a sequence of OpenROAD Tcl stages. Each stage opens the
database of the one before, and writes its own database and DEF under
``build/flow``. The stages are listed below.

==================  ====================  =================================================
Database            Script                Work
==================  ====================  =================================================
1_floorplan         floorplan.tcl         Frozen outline, rows, tracks
2_macros            macros.tcl            SRAM placement, halos, row cutting
3_pins              pins.tcl              Pins by interface and edge
4_scan              scan.tcl              Scan flip-flop swap
5_pdn               pdn.tcl               Power grid
6_columns           columns.tcl           Register columns
7_global_place      global_place.tcl      First global placement
8_scan_chains       scan_chains.tcl       Scan stitching by location
9_place             place.tcl             Incremental placement, control port trees,
                                          design and setup repair, legalization
10_cts              cts.tcl               Clock trees, aclk balance, setup and hold repair
11_global_route     global_route.tcl      Global routing, antenna diodes, fill cells
12_route            route.tcl             Detailed routing, repair on extracted wires
13_eco              eco.tcl               aclk balance, setup and hold repair on
                                          extracted wires, routing of the touched nets,
                                          final database, DEF, netlist and parasitics
                                          in ``build/flow/final``
==================  ====================  =================================================

Every stage from 1_floorplan on reads the slow and the fast corner. Setup is
repaired at the slow corner and hold at both. Estimates and extraction take
the kit's via resistances (20 ohm a cut from Via1 to Via4), and the routed
design is timed with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, as sign-off reads it. The repair on extracted wires
runs where the layout tool has one (``tools/``), with 0.35 ns of setup
margin, since the tool extracts at the nominal capacitance.

``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make
route`` and ``make eco`` build up to the netlist, 5_pdn, 9_place, 10_cts,
12_route and 13_eco. ``make gds`` streams the final DEF with the cell and SRAM layouts of the kit,
``make finish`` adds a small picture and the supply feed points, and ``make
clocks`` checks the clock trees of the routed design. ``make ci-flow`` also
runs ``flow/check.tcl`` in both modes and ``scripts/check_floorplan.py``,
and fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal or turned macro, an unconnected supply pin, a pin on the wrong
edge, a halo with cells in it, a broken or mixed scan chain, or register
columns under 98% at their sites, and reports every path from an input to
an output (none may exist). ``make check-routed`` counts the register
columns in the routed database as well, and ``make placed-size`` counts the
placed and routed cells by unit and layout class against the planned size
of the specification. ``make congestion`` runs a global route on
the placed design for an overflow estimate, and ``make picture`` draws it.
Each stage is keyed on the checksums of its inputs, so an unchanged stage is
not run again in a fresh checkout. The thread count is set by ``THREADS``
(8 by default).

Stages after the clock tree set ``::clock_tree_built`` before they read the
SDC, so that the clocks are propagated and the port budgets count from the
tree's mean arrival.

9. Global routing
=================

Global routing holds back a share of each layer for what it does not model,
mostly the pin access of the cells and the detours of detailed routing.
The shares are taken from the routed frozen layout (run
2026-12-23-rtl-freeze). For each layer the wire that detailed routing laid
was compared with the wire that global routing had planned, both against
the layer's whole track length, as listed below.

=======  ===========  ===========  ============  ==============  ========
Layer    Tracks (mm)  Routed (mm)  Planned (mm)  Routed beyond   Held back
                                                 the plan
=======  ===========  ===========  ============  ==============  ========
Metal2   2,340        908          573           14.3%           30%
Metal3   3,586        1,452        1,180         7.6%            15%
Metal4   2,336        1,054        1,338         below the plan  5%
Metal5   4,586        818          1,208         below the plan  5%
=======  ===========  ===========  ============  ==============  ========

The share held back is about twice the layer's average, because pin access
is about twice as dense in the logic area as over the whole core. Metal4
and Metal5 carried less wire than planned and keep 5% for the vias of the
layers below. The shares of 65%, 50%, 15% and 15% used before came from
the router's run time on other designs and left global routing 32,132
overflows over capacity that detailed routing then used.

Global routing must end with no overflow before detailed routing starts.
The stage routes once, repairs slew, load, setup and hold on the routes'
parasitics, and routes the changed nets again, rerouting the nets around
any overflow. Since the SRAM tie cells are shared (run
2026-12-24-tie-sharing), the first route leaves one track and the
incremental route after the repair ends with none, so detailed routing
starts from routes without overflow. The ECO stage routes the nets that
it changes the same way, and the incremental route of its first sizing pass
of the ``clk`` tree ends eight tracks over (run
2026-12-24-record-tie-sizing), which its detailed routing closes with no
violation. ``make congestion-map`` sorts the
overflowing gcells of the congestion report of the first route by
floorplan region and draws them, and ``doc/congestion.png`` is its picture
of release 1.4 (run 2026-12-24-release-1.4), with the one gcell over at the
column's east edge beside u_smem3. The first-route overflow of the layouts
that led there is listed below.

==================================  ==========  ====================================
Layout                              Overflow    Most crowded
==================================  ==========  ====================================
Frozen layout                       32,132      Channels A and B, west gutter, logic
Shares derived, channels widened,   1,717       Mouths of channels A and B, gutter
gutter at 30%
West pins from channel B north,     1,326       Channel B and gutter (RLS nets)
clock leaves at 150 ps
Gutter south of channel B closed    727         Tap columns, gutter at channel B
Rail stacks two cuts wide           21          East end of channel A
Metal5 straps over the SRAMs only   1           Column's east edge
SRAM clock spine                    1           Column's east edge
SRAM tie cells shared               1, none     Column's east edge
                                    after the
                                    repair
==================================  ==========  ====================================

Up to the 727 tracks the overflow lay on the vertical layers, at the tap
columns, where the rail stacks under every TopMetal1 strap had taken a
quarter of Metal2 and Metal4. With stacks two cuts wide it moved to the
horizontal layers at the east end of channel A, where the sample capture
buses leave the channel under the Metal5 straps, and with those straps
kept to the SRAMs one track is left. It lies on Metal3 in the gcell across
the south-east corner of u_mmem0, and the repair on the global routes
left two, both at the column's east edge, until the SRAM clock spine,
after which it leaves one. Four changes made it worse
and were not kept: a density limit of 40% in channels A and B (24,671,
since the placement could no longer reach its target density), a wider
pitch of the tap columns (1,611), the routing shares given to the placer
as well (1,674), and a strip of 15 um at 50% density beside the column's
east edge (256, since the cells it turned away crowded the mouth of
channel B). Detailed routing ends with no violation.

The last track lies in a gcell that the corner of u_mmem0 covers by 69%,
whose east edge global routing counts at its full 17 tracks, although the
macro leaves Metal3 only one track of adjusted capacity there. All 50 rounds
of global routing leave it, and moving the macro column by one or two
sites without placing the cells again turns it into 0 to 2 tracks at
nearby edges, so the count sits at the resolution of global routing there
(run 2026-12-23-closure-last-track). No shift was taken, since none has a
reason of its own. The shares measured again on the release layout would
lower Metal2's to 15% and raise Metal3's to 22%, so they give no ground for
more Metal3 capacity and stay as derived above.

The corner lies at the top of the mouth of channel C, where every net
between the channel and the logic east of the column crosses the column's
east edge. In the global routes of release 1.1, 451 nets cross that edge
over the 19 gcell rows of the mouth, 9 to 14 a row on Metal3 and 11 to 15
on Metal5, against about 14 and 16 tracks of adjusted capacity. The largest
groups are the matrix write data from their registers east of the mouth to
the SRAM inputs (79 nets) and the matrix read captures in the channel to
the RLS lanes (54). The mouth is thus near its capacity over its whole
height, and the last track moves with any change of the layout that moves
one net there. The SRAM clock spine, clock gates moved to their registers
and the shares measured again (Metal2 15%, Metal3 22%) each left one track
at the same corner (run 2026-12-24-channel-c-mouth).

With the SRAM tie cells shared, the first route's track moved to the
vertical layers in the gcell from (856.8, 496.8) to (864.0, 504.0) um
beside u_smem3, which holds a TopMetal1 strap and its rail stacks, and the
repair's incremental route took it away. TopMetal1 straps counted from the
column's edge freed that gcell but brought the track back to the corner of
u_mmem0, one after the repair as well. Rail stacks one cut wide ended the
first route with none, but the repair's buffers at the decision pins took
the gutter beside u_svmem1 three tracks over. Decision pins in front of
channel D moved the global placement so far that the mouth of channel B
overflowed over 48 gcells (run 2026-12-24-overflow-trials). None was
taken. The channel mouths stay near their capacity, and a change that
moves the placement can move the first route's last track to another
edge of the column.

The global routing stage counts the gcells over capacity after its first
route and after the repair's incremental route, from the congestion
markers that the router leaves in the database, and writes both to its
report. It stops before detailed routing if the second count is not zero.
The ECO stage writes the count of each of its incremental routes. Its first
``clk`` sizing pass leaves eight gcells over in the logic east of the
column, which the stage's detailed routing clears in its first iteration,
and its later routes leave none (run 2026-12-24-overflow-count).
