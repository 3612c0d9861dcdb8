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

The macro is delivered as the views below, all taken from one routed
database. The ECO stage after detailed routing writes the netlist and the
parasitics, ``make finish`` streams the GDS, and ``make views`` writes the abstract, the timing
views and the constraints. Every view lies in ``build/flow/final``.

=======  ====================================  ============  ===============================================
View     File                                  Target        Contents
=======  ====================================  ============  ===============================================
GDS      ``damietta_eq.gds``                   finish        Layout, with the SRAM layouts merged
Netlist  ``damietta_eq.v``                     eco           Routed gate-level netlist with scan
SPEF     ``damietta_eq_{slow,typ,fast}.spef``  eco, views    Parasitics of the routed block at each corner
LEF      ``damietta_eq.lef``                   views         Abstract for the chip's placement and routing
Liberty  ``damietta_eq_{slow,typ,fast}.lib``   views         Timing model at each corner
SDC      ``damietta_eq_{func,shift}.sdc``      views         Constraints of the ``func`` and ``shift`` modes
=======  ====================================  ============  ===============================================

1.1 Abstract
------------

The abstract is written by ``write_abstract_lef`` from the routed database.
It holds the signal pins on Metal3 and Metal4 at the die edge, with their
antenna data, and the supply pins ``VDD`` and ``VSS`` as the TopMetal1
straps of the block's power grid. Metal1 to TopMetal1 are obstructed over
the whole die, so the chip routes no signal across the block and joins its
supplies from TopMetal2 (section 3).

1.2 Timing views
----------------

Each timing view is one Liberty cell, ``damietta_eq``, written by
``write_timing_model`` from the routed database with the extracted
parasitics of its corner. Every corner runs in a session of its own with
only that corner's Liberty loaded, because with a second corner loaded the
fast view can take the slow corner's delays and periods, which hides hold
misses at the chip. The corners are listed below, with the capacitance of
each against the extraction.

====================  ===================  ===================  =========================  ===========
Library               Standard cells       SRAMs                Parasitics                 Capacitance
====================  ===================  ===================  =========================  ===========
``damietta_eq_slow``  slow, 1.08 V, 125 C  slow, 1.08 V, 125 C  ``damietta_eq_slow.spef``  1.12
``damietta_eq_typ``   typ, 1.20 V, 25 C    typ, 1.20 V, 25 C    ``damietta_eq_typ.spef``   1.00
``damietta_eq_fast``  fast, 1.32 V, -40 C  fast, 1.32 V, -55 C  ``damietta_eq_fast.spef``  0.88
====================  ===================  ===================  =========================  ===========

The parasitics come from one extraction with the platform's rules
(``damietta_eq.spef``), and each corner's copy scales its capacitance by
the factor in the table, as sign-off does. The ECO stage writes the slow
and fast copies, and ``make views`` writes the typical copy when it is
missing or older than the extraction.

The views are characterised under the functional constraints with the clock
trees built, so the clocks are propagated and the port budgets count from
the mean clock arrival at the block's registers. The constraints' driving
cell (``sg13g2_buf_4``) is left off ``clk`` and ``aclk``, since a timing
model can count it into every arc from a clock pin (about 25 ps) and make
hold at the chip look better. The delay and check arcs are tables over the
transitions at their pins, so no transition is set on the clock pins.

The arcs of each view are listed below.

==============================  =======================================================
Arc                             Pins
==============================  =======================================================
Clock to output, rising edge    Every output except ``s_axi_bresp`` and ``s_axi_rresp``
Setup and hold, rising edge     Every timed input except the resets
Setup only                      ``rst_n`` and ``aresetn``
Clock tree path, min and max    ``clk`` and ``aclk``
Minimum period and pulse width  ``clk`` and ``aclk``
==============================  =======================================================

Arcs count from the clock pins and include the block's insertion delay,
which the clock tree path arcs give, so the chip's clock tree is balanced to
the block by those delays. Clock-to-output and clock tree arcs carry no
derate, so the chip's derates apply to them once. The setup and hold checks
include the block's own 5% early and late derates but no clock
uncertainty, which is left to the chip. The minimum period includes both.

1.3 Constraints
---------------

The SDC views are copies of the ``func`` and ``shift`` constraints that
sign-off reads, not an SDC written from the routed design. They source
sign-off's port budget procedures (``/opt/signoff/sdc.tcl``), which pick the
reference pin of each budget at each corner from the built clock tree, and
they propagate the clocks when ``::clock_tree_built`` is 1, as it must be
for the routed block. A written SDC would fix one corner's reference pins
and lose the reason given with each exception.

1.4 Not included
----------------

The following are not part of the views:

- timing of the scan shift mode, since the timing views hold ``scan_en``
  and ``test_mode`` at 0 as the ``func`` constraints do (``scan_in`` and
  ``scan_out`` keep their functional arcs, and the shift SDC covers shift);
- arcs of ``scan_en``, ``test_mode``, the ten unread AXI4-Lite input bits
  and the constant response outputs;
- power and noise data in the Liberty.

The views of the layout frozen with the RTL give ``clk`` a minimum period
of 8.462 ns in the slow view, within the 8.51 ns period (run
2026-12-23-rtl-freeze).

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
