..
   ===========================================================================
   2026-12-23-signoff-first.rst
   First whole sign-off of the committed top level
   ===========================================================================

=================================
Run 2026-12-23-signoff-first
=================================

1. Run
======

This run took the committed RTL at commit ``53d7bb2`` through the whole flow
(``make finish``, eight threads, 7.5 minutes) and then through the whole
sign-off (``signoff run signoff/damietta_eq.toml -j 6``, 47 minutes). It is
the first run of every check on the real top level. The verdict was
``SIGNOFF FAIL``, with 19 checks passed.

2. Results
==========

The checks are grouped below by outcome.

==========  ================================================================
Outcome     Checks
==========  ================================================================
Passed      lock, design, size, bench, coverage, mutants, grid, antenna,
            placement, corners, exceptions, clocks, constrained, sdc,
            macros, routing, lvs, drc, goals
Could not   rtl, structure, crossings, equiv, power, ir, gatesim (final
run         netlist)
Failed      parasitics, electrical, slack, record
==========  ================================================================

DRC passed with no marker (47 minutes of the run, density not checked) and
LVS passed with the SRAMs as black boxes.

3. Causes
=========

Every check that could not run stopped while reading the final netlist.

::

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
   name was already created

The scan-enable tree gave each buffer and its output net one name. The same
clash left 921 nets without parasitics. The buffers now take the name
``scan_en_buffer_L_I``.

The recovery miss (-0.648 ns, 4 endpoints) ran from ``rst_n`` straight into
the core reset tree in functional mode. Synthesis had merged the test-mode
bypass of the reset synchronizer into the synchronized reset, so that
``rst_n`` and the synchronized reset met in one ``a21oi`` gate that case
analysis on ``test_mode`` could not cut. The bypass is now a kit ``mux2``
cell that synthesis keeps.

The setup miss (-3.51 ns, 365 endpoints) and the electrical misses (SRAM
``A_DIN`` slew up to 3.08 ns, 566.8 fF on one matrix entry register) came
from a layout whose capture and write registers stood far from the SRAM
pins. The placement of those registers in front of their pins, and the
repair on extracted wires, followed in the next flow commit.

4. Figures
==========

The main figures of this run are listed below.

==========================  ===================
Figure                      Value
==========================  ===================
Synthesized cells           46,136
Placed cells                56,879
Utilization (with macros)   76.0%
Die                         1,739.04 x 1,391.04 um
Setup slack, slow           -3.511 ns
Hold slack, fast            0.016 ns
step_cycles                 64
slot_cycles                 32,124
==========================  ===================
