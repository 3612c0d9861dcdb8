..
   ===========================================================================
   2026-12-24-channel-c-mouth.rst
   Traffic through the mouth of channel C
   ===========================================================================

===============================
Run 2026-12-24-channel-c-mouth
===============================

1. Starting point
=================

Global routing of release 1.1 ends one track over the capacity held back,
on Metal3 in the gcell from (849.6, 259.2) to (856.8, 266.4) um, which the
south-east corner of u_mmem0 cuts (run 2026-12-23-closure-last-track).
That record found the count to move between 0 and 3 with sub-micron
shifts of the SRAM column. This run asks why the edge is full at all.

2. Traffic
==========

The guides of the release layout's global route were read at the column's
east edge (x = 856.8 um). Every horizontal guide that crosses it between
y = 129.6 and 266.4 um, the 19 gcell rows from the mouth of channel C to
the corner, was counted by layer and traced to its pins in the database of
the clock tree stage.

.. code-block:: text

   row (um)  Metal3  Metal5        row (um)  Metal3  Metal5
   129.6       11      15          201.6       12      13
   144.0        9      11          230.4       12      15
   172.8       11      13          244.8       14      15
   187.2       10      12          252.0       13      14
                                   259.2        2      14

451 nets cross the edge there, 9 to 14 a row on Metal3 and 11 to 15 on
Metal5, against about 14 and 16 tracks of adjusted capacity a row. In the
corner row the macro leaves Metal3 about one track. By driver the largest
groups are listed below.

=======================================================  ======
Driver                                                   Nets
=======================================================  ======
Matrix write data registers, east of the mouth, to the       79
SRAM inputs in the channel
Matrix read capture registers in the channel, to the         54
RLS lanes
Other RLS logic and registers on either side                123
Repair buffers and repeaters on either side                 166
Clock, ``scan_en`` and tie nets                              28
A read data pin of u_mmem1                                    1
=======================================================  ======

The write data registers take their inputs from the lanes, so a register
east of the mouth puts one net through it where a register in the channel
would put its whole input cone. The captures stand at the SRAM outputs, as
the specification asks. The mouth is therefore near capacity over its
whole height by the data flow of the plan, and the last track moves with
any change that moves one net in it.

3. Runs
=======

The changes below were made for reasons of their own in this session and
were taken through global routing, each from the placement of the release
layout.

=====================================================  ================  ==========
Change                                                 Overflow, first   Corner
                                                       / after repair
=====================================================  ================  ==========
Release 1.1                                            1 / 2             yes
Clock gates moved to the median of their registers     1 / 1             yes
One root buffer per channel, trees built under each    not routed
Shares held back measured again (Metal2 15%,           1 / 1             yes
Metal3 22%)
SRAM clock spine from a buffer beside the pin          1 / 1             yes
=====================================================  ================  ==========

Moving the clock gates before the tree was tried because the tree followed
gates that the placer had left up to 700 um from their registers, across
the column. It took a clock net off the corner, but another net took its
track, and the routed ``clk`` skew rose from 0.247 to 0.277 ns with setup
at +0.245 ns, so it was not taken. A root buffer per channel under
``clock_tree_synthesis -clk_nets`` gave trees that the tree builder did not
balance against each other (1.514 ns of skew at the clock tree stage), and
was dropped there. The shares measured on the release layout by the method
of the floorplan document, section 9, left the corner as it was.

4. Result
=========

No change of this run is taken for the overflow. The row stays in the
pending list at one track, with the cause now stated as the traffic of the
channel's mouth, and the floorplan document, section 9, says so.

5. Not checked
==============

The counts are those of global routing, not of detailed routing, whose
wires were not counted by row. A floorplan with the write data registers
or the captures elsewhere was not tried, since the RTL and the plan put
them where they stand.
