..
   ===========================================================================
   2026-12-23-route.rst
   Clock trees, routing and GDS of the first full layout
   ===========================================================================

=====================================
Run 2026-12-23-route
=====================================

1. Run
======

This run took the netlist of run 2026-12-23-place-timing (the top level that
joins the loop units outside the repository) from the floorplan to a routed
database, its GDS and the supply feed points, with eight threads. Four
layouts were routed, each after a fix to the one before. The last one is
summarized here and took about 7 minutes from the floorplan to the GDS.

==============================  ===========
Stage                           Wall time
==============================  ===========
Floorplan to power grid         5 s
Columns and global placement    40 s
Scan stitching and placement    44 s
Clock trees and repair          76 s
Global routing and repair       60 s
Detailed routing and repair     about 4 min
GDS stream                      18 s
==============================  ===========

2. SRAM reads
=============

The first routed layout met neither setup nor hold.

::

   -0.45 clk u_smem3.u_macro u_sample_writer.sample_data[242]$_DFF_P_
   -0.32 clk u_smem2.u_macro u_sample_writer.sample_data[165]$_DFF_P_
   -0.12 (hold) u_sample_writer.write_data_q[31]$_DFFE_PP_ u_smem0.u_macro

A read of the 512x64 SRAMs takes 6.75 ns at the slow corner, so with the
uncertainty and the register's setup under 1 ns is left for the wire, and the
placer had put the capture registers of the sample reads up to 800 um from
the read pins. The read pins of the 64-bit SRAMs lie 11.24 um apart along
the whole 784 um edge, so no register column can serve them. The register
stage now finds the capture register of every read pin through the two
inverters that synthesis puts in front of it and places it in front of its
pin, in the first two rows outside the pin-edge halo (416 registers, all
placed). The SRAM inputs also get 0.1 ns more hold margin during hold
repair, and setup and hold are repaired once more on the global routes.

3. Sign-off findings
====================

The second layout met timing. The sign-off run on it (``--only
slack,electrical,clocks``) passed slack and clocks and failed electrical.

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew81923/X 311.1 fF (at most 300)
   fail port_buffers: 187 ports meet logic with no buffer or pad between: aresetn, dec_carrier[0], ...

Every switching port now gets a buffer at its pin (``buffer_ports``, and by
hand for ``test_mode``, which the flow holds by case analysis), and the
design repair on global routes keeps 10% of the slew and capacitance limits
in hand. The third layout then had two slew faults on extracted wires, small
gates of the correlator that drove about 1.1 mm. A wire-length limit of
400 um in the design repair after placement cured them. The same limit in
the repair on global routes added 1,744 buffers and lost 1.1 ns
(``u_sequencer.new_burst_q`` to ``frame_sample``), so that repair has none.

4. Extraction as sign-off reads it
==================================

The sign-off run on the fourth layout failed setup by 0.42 ns
(``u_correlator.carrier_q`` to ``sample_q_q``) and slew on two correlator
nets, where the flow's own extraction had read +0.29 ns. Sign-off takes the
kit's via resistance (20 ohm a cut from Via1 to Via4, a tenth of that in
the platform's RC script) and scales the extracted capacitance by 1.12 at
the slow corner and 0.88 at the fast one. The flow now does the same in its
estimates and on its extraction, and the route stage runs the layout tool's
repair on extracted wires (three rounds, 0.35 ns of setup margin, since
that repair extracts at the nominal capacitance). A margin of 0.15 ns left
-0.13 ns.

5. Results
==========

The figures of the first and the last layout are listed below. Timing is
the flow's, on its extraction scaled as in sign-off, at both corners, and
the sign-off column is the run ``signoff run ... --only
slack,electrical,clocks`` on the last layout.

==============================  ================  ================  ================
Figure                          First layout      Last layout       Sign-off, last
==============================  ================  ================  ================
Placed cells                    56,168            55,981
Cell area                       not recorded      929,022 um2
Utilization                     not recorded      0.617
Setup WNS, slow corner          -0.446 ns         -0.124 ns         -0.002 ns
Setup TNS, slow corner          -3.09 ns          -0.18 ns          1 endpoint
Setup WNS, fast corner          +3.160 ns         +2.879 ns         +2.878 ns
Hold WNS, slow corner           -0.071 ns         +0.300 ns         +0.299 ns
Hold WNS, fast corner           -0.122 ns         +0.070 ns         +0.071 ns
Router violations               0                 0
Antenna violations              0                 0
clk insertion, mean             1.826 ns          1.615 ns          1.533 ns
clk skew                        0.473 ns          0.246 ns          0.227 ns
aclk insertion, mean            1.880 ns          1.621 ns          1.536 ns
clk mean - aclk mean            -0.054 ns         -0.005 ns         -0.003 ns
Port register skew                                0.097 ns          0.104 ns
Electrical (sign-off)                                               19 of 19 passed
Clocks (sign-off)                                                   16 of 16 passed
==============================  ================  ================  ================

The one path that misses is listed below, from the flow's report. The
correlator's read request reaches the enables of the sample writer's input
registers, which stand at the west pins, across the die.

::

   0.94    3.02 v max_length84438/X (sg13g2_buf_1)
   0.85    8.88 ^ u_sample_writer._2360_/X (sg13g2_buf_1)
           9.53 ^ u_sample_writer.input_carrier_q[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
  -0.12   slack (VIOLATED)

The tightest hold paths are the status bits from ``clk`` into ``aclk``
(0.07 ns at the fast corner, with the 0.15 ns of hold uncertainty between
the clocks).

6. Global routing
=================

With the capacity held back per layer (0.65, 0.50, 0.15 and 0.15 on Metal2
to Metal5), the global router reported 28,004 tracks over the adjusted
capacity on the placement of the first layout, and 5 tracks over the full
capacity of the layers. It named 4.5% of the die as over what the detailed
router can fill, at the mouths of channels A and C (806 to 835 um east,
1,008 um north) and in the west gutter. Milder adjustments left that share
the same, and setting them during placement as well moved it only to 3.6%
while the placement lost 2 ns of setup, so that was not kept. The overflow
by region is listed below (``scripts/congestion_map.py``). Two gcells
elsewhere make up the rest of the total.

==================  ======  ========  ==========
Region              Gcells  Overflow  Worst use
==================  ======  ========  ==========
Logic area          6,001   11,573    200%
Channel C           974     3,861     160%
West gutter         937     3,171     173%
Channel C pin edge  708     3,040     169%
Channel B pin edge  584     2,606     no room
Channel A pin edge  524     1,594     200%
Channels A and B    331     1,255     167%
Channel mouths      227     690       200%
Over the SRAMs      147     212       200%
==================  ======  ========  ==========

The detailed router closed every layout with no violation in 5 iterations,
in under a minute. Routing was therefore started with this overflow, which
is against the capacity held back and not against the tracks.

7. Not checked
==============

The GDS was streamed and holds the kit's SRAM layouts, but DRC and LVS were
not run. Static IR drop, power, equivalence of the routed netlist and the
scan shift simulation were not run. The layout rests on a top level that is
not in the repository, so every figure must be taken again on the committed
top level.
