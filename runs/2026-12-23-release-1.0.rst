..
   ===========================================================================
   2026-12-23-release-1.0.rst
   Release run of commit 58c65fa
   ===========================================================================

====================================
Run 2026-12-23-release-1.0
====================================

1. Run
======

Commit ``58c65fa`` was cloned afresh, with ``build`` a link to an empty
folder, and ``make release RELEASE_RUN=2026-12-23-release-1.0`` ran at eight
threads (four for the views). It took 33 minutes to the hand-off folder.

2. Sign-off and project checks
==============================

.. code-block:: text

   PASS  faults       11 of 11 items passed, 198 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS damietta_eq: 31 passed; not applicable: frozen, rebuilt, levels
   pass supply layers Metal1 Metal5 TopMetal1 (via fill on Metal3 Metal5)
   45 passed, 0 failed
   handoff: 19 files in build/handoff/damietta_eq, run 2026-12-23-release-1.0

Each of the 11 planted faults failed the project check or test that it
aims at, and every figure lay within 2% of run 2026-12-23-release-record.
All eight project checks passed, so the hand-off was built without the
open-items path. The sign-off figures equal those of the record run, whose
routed DEF has the same checksum.

3. Views
========

Every read-back report ended with 0 faults. The Liberty slack lay within
+2.7 and -4.1 ps of the flat slack at the ports, against bounds of +5 and
-20 ps, and the netlist with parasitics within 0.2 ps of sign-off's slack
at every mode and corner. The fast views give their own clock-to-output
and period (``clk`` 3.227 ns at the fast corner against 8.026 ns at the
slow one), so no view took the delays of another corner.

4. Open
=======

Global routing ends one track over the capacity held back, and the
global-route-overflow row stays in the pending list. Sign-off does not read
that row, so its release bars passed with it open.
