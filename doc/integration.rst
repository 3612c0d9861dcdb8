..
   ===========================================================================
   integration.rst
   Notes for chip integration of the equalizer macro
   ===========================================================================

==================================
Damietta-EQ chip integration notes
==================================

1. Views
========

The macro is delivered as the views below. ``make finish`` builds the GDS,
the routed database, its netlist and the parasitics in ``build/flow/final``
from one routed database. The abstract and the timing views are not built
yet.

===================  =====================================================
View                 Use
===================  =====================================================
GDS                  Layout, with the SRAM layouts merged
Netlist              Routed gate-level netlist with scan
SPEF                 Parasitics of the routed block, slow and fast corners
SDC                  Constraints of the ``func`` and ``shift`` modes
LEF                  Abstract for the chip's placement (not yet built)
Liberty              Timing views at three corners (not yet built)
===================  =====================================================

2. Clocks and resets
====================

``clk`` (117.5 MHz) and ``aclk`` (58.75 MHz) must come from one source, with
the rising edges of ``aclk`` on every second rising edge of ``clk``. At the
macro pins the two may differ by at most 100 ps, since the block times hold
between them with 150 ps of uncertainty. The insertion delays of the two
trees inside the block are balanced to within 100 ps of each other, and the
chip's clock tree must deliver both clocks with the same latency to the
pins.

``rst_n`` and ``aresetn`` are synchronized inside the block, on assertion
and release. Each must be held low for the minimum length given in the
specification, section 11.2, with its clock running.

3. Power
========

The block's supply pins are its TopMetal1 straps, which run north to south.
TopMetal2 is left to the chip. The chip's TopMetal2 straps are expected to
run east to west over the block, one VDD and one VSS strap in each pitch of
150 um, and to connect to the block's TopMetal1 straps at every crossing.
Sign-off holds the block's static IR drop, fed at those crossings, within
3% of the supply. The chip's own grid drops in series with the block's, so
the chip budget must leave room for the block's measured figure, which the
README gives.

4. Placement
============

The macro must not be rotated by 90 degrees, since the SRAM column and the
pin edges follow its data flow. Samples enter on the west edge, decisions
leave on the east edge, and the AXI4-Lite port, clocks, resets and scan
ports are on the south edge. The sample front end sits across the die, so
its registers must meet the 3.8 ns input and output budgets of the
specification's interface.
