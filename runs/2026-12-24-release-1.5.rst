..
   ===========================================================================
   2026-12-24-release-1.5.rst
   Release run of commit a464c13
   ===========================================================================

====================================
Run 2026-12-24-release-1.5
====================================

1. Run
======

Commit ``a464c13`` was cloned afresh beside the locked limits, with
``build`` a link to an empty folder, and ``make release
RELEASE_RUN=2026-12-24-release-1.5 THREADS=8`` ran at eight threads (four
for the views). It took 13 minutes to the hand-off folder.

2. Sign-off and project checks
==============================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 66 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS damietta_eq: 31 passed; not applicable: frozen, rebuilt, levels
   build/flow/views/checks/netlist_capture_slow.txt
   setup_slack_ns       23.8218
   hold_slack_ns        0.3071

The three planted-fault patches now open with a ruled banner, and the
faults check applied them and caught all 11 faults. All nine project checks
passed. The hand-off folder holds 19 files, listed in its manifest with
the run and the layout's commit.

3. Result
=========

The routed DEF has the checksum of release 1.4 (``e9bcb026...``), and the
read-back of the views wrote the same five comparison reports as release
1.4, byte for byte, with 0 faults in all eight reports. The sign-off
figures equal those of release 1.4 and of the record run of ``e87b0d3``
(run 2026-12-24-record-hooks): setup +0.719 ns, hold +0.095 ns fast and
+0.311 ns slow, ``clk`` skew 0.135 ns, port skew 0.056 ns, IR drop 0.053%
and 0.051%, 41.8 mW.

4. Not checked
==============

The release was not taken through the kit's density deck, and the GDS holds
no fill, as in release 1.4 (run 2026-12-23-density).
