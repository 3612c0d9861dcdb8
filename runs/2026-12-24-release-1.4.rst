..
   ===========================================================================
   2026-12-24-release-1.4.rst
   Release run of commit 59e1a2e
   ===========================================================================

====================================
Run 2026-12-24-release-1.4
====================================

1. Run
======

Commit ``59e1a2e`` was cloned afresh beside the locked limits, with
``build`` a link to an empty folder, and ``make release
RELEASE_RUN=2026-12-24-release-1.4 THREADS=8`` ran at eight threads (four
for the views). It took 15 minutes to the hand-off folder.

2. Sign-off and project checks
==============================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 80 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS damietta_eq: 31 passed; not applicable: frozen, rebuilt, levels
   build/flow/views/checks/netlist_capture_slow.txt
   setup_slack_ns       23.8218
   hold_slack_ns        0.3071
   build/flow/views/checks/netlist_capture_fast.txt
   setup_slack_ns       27.5328
   hold_slack_ns        0.0942

Each of the 11 planted faults failed the project check or test that it
aims at, and every figure lay within 2% of run
2026-12-24-record-tie-sizing. All nine project checks passed, so the
hand-off was built without the open-items path. The routed DEF has the
checksum of the record run.

3. Views
========

Every read-back report ended with 0 faults. The Liberty slack lay within
+3.5 and -5.1 ps of the flat slack at the ports, against bounds of +5 and
-20 ps, the minimum periods within 0.1 ps, and the netlist with parasitics
within 4.2 ps of sign-off's slack at every mode and corner. The hand-off
folder holds 19 files and its manifest.

4. Open
=======

The pending list holds no row, so the release is signed off. Global
routing's first route leaves one track, which the repair on global routes
reroutes before detailed routing starts, and the ECO stage's incremental
route after its first sizing pass ends eight tracks over, which its
detailed routing closes. Neither is read by sign-off.
