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
summarized here and took about 5 minutes from the floorplan to the GDS.

==============================  ===========
Stage                           Wall time
==============================  ===========
Floorplan to power grid         5 s
Columns and global placement    40 s
Scan stitching and placement    44 s
Clock trees and repair          76 s
Global routing and repair       60 s
Detailed routing and files      55 s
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

4. Results
==========

The figures of the first and the last layout are listed below. Timing is
the layout tool's, on its own extraction, at both corners.

==============================  ================  ================
Figure                          First layout      Last layout
==============================  ================  ================
Placed cells                    56,168            56,330
Cell area                       not recorded      934,124 um2
Utilization                     not recorded      0.621
Setup WNS, slow corner          -0.446 ns         +0.219 ns
Setup TNS, slow corner          -3.09 ns          0
Setup WNS, fast corner          +3.160 ns         +2.945 ns
Hold WNS, slow corner           -0.071 ns         +0.300 ns
Hold WNS, fast corner           -0.122 ns         +0.054 ns
Router violations               0                 0
Antenna violations              0                 0
clk insertion, mean             1.826 ns          1.714 ns
clk skew                        0.473 ns          0.285 ns
aclk insertion, mean            1.880 ns          1.771 ns
clk mean - aclk mean            -0.054 ns         -0.057 ns
==============================  ================  ================

The worst setup paths of the last layout are listed below.

::

   0.22 clk u_rls.control_q[0][11]$_SDFF_PP0_ u_rls.g_antenna[0].u_datapath.gamma_q[28]$_DFF_P_
   0.28 clk u_rls.g_antenna[0].u_datapath.g_lane[0].u_lane.b_operand_q[13]$_DFF_P_ ...product_q[28]$_DFF_P_
   0.28 clk u_sequencer.new_burst_q$_DFFE_PN0P_ u_sequencer.frame_sample[34]$_DFFE_PP_
   0.29 clk u_correlator.carrier_q[1]$_DFF_P_ u_correlator.sample_q_q[13]$_DFFE_PP_

The tightest hold paths are the status bits from ``clk`` into ``aclk``
(0.054 ns at the fast corner, with the 0.15 ns of hold uncertainty between
the clocks).

5. Global routing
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

6. Not checked
==============

The GDS was streamed and holds the kit's SRAM layouts, but DRC and LVS were
not run. Static IR drop, power, equivalence of the routed netlist and the
scan shift simulation were not run. The layout rests on a top level that is
not in the repository, so every figure must be taken again on the committed
top level.
