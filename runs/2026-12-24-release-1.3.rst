..
   ===========================================================================
   2026-12-24-release-1.3.rst
   Release run of commit f3109a0
   ===========================================================================

====================================
Run 2026-12-24-release-1.3
====================================

1. Run
======

Commit ``f3109a0`` was cloned afresh beside the locked limits, with
``build`` a link to an empty folder, and ``make release
RELEASE_RUN=2026-12-24-release-1.3 THREADS=8`` ran at eight threads (four
for the views). It took 16 minutes to the hand-off folder.

2. Sign-off and project checks
==============================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 97 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS damietta_eq: 31 passed; not applicable: frozen, rebuilt, levels
   build/flow/views/checks/netlist_capture_slow.txt
   setup_slack_ns       24.6402
   hold_slack_ns        0.3059
   build/flow/views/checks/netlist_capture_fast.txt
   setup_slack_ns       27.8788
   hold_slack_ns        0.0946

Each of the 11 planted faults failed the project check or test that it
aims at, and every figure lay within 2% of run
2026-12-24-record-spine-retake. All nine project checks passed, so the
hand-off was built without the open-items path. The routed DEF has the
checksum of the record run.

3. Views
========

Every read-back report ended with 0 faults. The Liberty slack lay within
+2.8 and -7.1 ps of the flat slack at the ports, against bounds of +5 and
-20 ps, the minimum periods within 2.2 ps, and the netlist with parasitics
within 4.3 ps of sign-off's slack at every mode and corner. The hand-off
folder holds 19 files and its manifest.

4. Open
=======

Global routing ends one track over the capacity held back, and one after
the repair on global routes, and the global-route-overflow row stays in the
pending list. Sign-off does not read that row, so its release bars passed
with it open. The ``clk`` skew is 0.178 ns by sign-off, above the tree
builder's aim of 0.15 ns.
