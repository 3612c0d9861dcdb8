..
   ===========================================================================
   2026-12-24-overflow-trials.rst
   Trials against the last global-route track
   ===========================================================================

===============================
Run 2026-12-24-overflow-trials
===============================

1. Starting point
=================

Release 1.3 ends its first global route one track over at the corner of
u_mmem0, the top row of the mouth of channel C, and one after the repair
on global routes (run 2026-12-24-channel-c-mouth). With the SRAM tie cells
shared (run 2026-12-24-tie-sharing) the first route's track moved to the
vertical layers at the column's east edge, in the gcell from (856.8, 496.8)
to (864.0, 504.0) um, and the repair's incremental route ended with none.
The trials below each followed a cause read from the routes, and each was
taken through the whole flow unless the table says otherwise.

2. Causes and trials
====================

The gcell at (856.8, 496.8) um holds a TopMetal1 strap, whose rail stacks
take vertical tracks at every row. The straps stand every 15 um from the
core edge, and the one at x = 861.5 um falls in the first gcells east of
the column, where the traffic of the channel mouths leaves the column and
runs along it. Trial A counted the straps from the column's edge instead,
so that one stands over the macros' last microns.

At the corner of u_mmem0 the two-dimensional route fits the edge (16 of 17
tracks), and the track over is one of layer assignment. Two nets were put
on Metal3, which the macro leaves one track of there, while Metal5 kept two
of its 16 tracks free. Global routing weighs nets by their slack when it
chooses layers. Trial B routed without slack weights
(``-critical_nets_percentage 0``).

Each rail stack is two cuts wide, and the power at the workload needs
about 3.3 uA a stack, against about 0.4 mA that one Via1 cut carries.
Trial C made the stacks one cut wide, which gave global routing 2.5% more
capacity on Metal2 and Metal4 and 0.8% on Metal5.

The decision pins stood at y = 812.7 to 848.0 um, in front of u_svmem1,
while the traceback logic lies in channel D below it, so their nets ran
down the 20 um gutter beside the macro. Trial D placed them in front of
channel D. Trial E gave global routing Metal1 as well, which the detailed
router already uses.

=====  ===========================================  ===========  ============  =======  ========
Trial  Change (layout)                              First route  After repair  Setup    clk skew
                                                    (tracks)     (tracks)      (ns)     (ns)
=====  ===========================================  ===========  ============  =======  ========
-      Shared ties, clk tree sized                  1            none          +0.669   0.139
A      Straps counted from the column's edge        1 (corner)   1             +0.267   0.146
B      A and routing without slack weights          none         none          +0.031   0.147
C      Rail stacks one cut wide                     none         3             +0.423   0.132
D      Decision pins in front of channel D          52           48            +0.017   0.206
C, D   Both                                         139          130           +0.487   0.180
E      Metal1 in global routing, 50% held back      2            not run
E      Metal1 in global routing, 90% held back      4            not run
=====  ===========================================  ===========  ============  =======  ========

Trial A freed the gcell at the column's edge, and the first route's track
returned to the corner of u_mmem0. Trial B ended both routes with no
overflow, but routing without slack weights cost the setup slack nearly
all its margin, and the same option on
the release 1.3 layout and on the shared-tie layout alone left one track
each. Trial C ended its first route clean, but the repair's buffers at the
decision pins took the gutter beside u_svmem1 three tracks over. Trial D
changed the global placement so far that the mouth of channel B overflowed
over 48 gcells, which shows that the mouths stay near their capacity and
that a change of the pin places moves the whole placement. With Metal1 in
global routing the Metal1 capacity, which the cells' own shapes take up,
itself overflowed.

3. Result
=========

None of the trials is taken. The layout with shared tie cells and the
sized ``clk`` tree stays, whose repair on global routes ends with no
overflow, so detailed routing starts from routes with none. Its first
route leaves one track at the column's east edge.

4. Not checked
==============

Trials A, B, C and D were not signed off. Trial B's setup slack was read
in the flow's timing only. The shares held back for Metal1 in trial E were
set for the trial and not derived by the floorplan document's
method, since the first route already overflowed on Metal1 at both.
