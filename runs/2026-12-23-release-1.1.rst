..
   ===========================================================================
   2026-12-23-release-1.1.rst
   Release run of commit 211fb51
   ===========================================================================

====================================
Run 2026-12-23-release-1.1
====================================

1. Run
======

Commit ``211fb51`` was cloned afresh, with ``build`` a link to an empty
folder, and ``make release RELEASE_RUN=2026-12-23-release-1.1`` ran at eight
threads (four for the views). It took 31 minutes to the hand-off folder.

2. Sign-off and project checks
==============================

.. code-block:: text

   PASS  faults       11 of 11 items passed, 180 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS damietta_eq: 31 passed; not applicable: frozen, rebuilt, levels
   build/flow/views/checks/netlist_capture_slow.txt
   setup_slack_ns       24.7033
   hold_slack_ns        0.2624
   build/flow/views/checks/netlist_capture_fast.txt
   setup_slack_ns       27.9224
   hold_slack_ns        0.0901
   handoff: 19 files in build/handoff/damietta_eq, run 2026-12-23-release-1.1

Each of the 11 planted faults failed the project check or test that it
aims at, and every figure lay within 2% of run 2026-12-23-record-eco-clock.
All nine project checks passed, the capture-mode timing among them, so the
hand-off was built without the open-items path. The routed DEF has the
checksum of the record run.

3. Views
========

Every read-back report ended with 0 faults. The Liberty slack lay within
+3.2 and -4.4 ps of the flat slack at the ports, against bounds of +5 and
-20 ps, and the netlist with parasitics within 0.6 ps of sign-off's slack
at every mode and corner. The fast views give their own periods (``clk``
3.226 ns at the fast corner against 8.012 ns at the slow one), so no view
took the delays of another corner.

4. Open
=======

Global routing ends one track over the capacity held back, and the
global-route-overflow row stays in the pending list. Sign-off does not read
that row, so its release bars passed with it open. The ``clk`` skew is
0.211 ns by sign-off, above the tree builder's aim of 0.15 ns.
