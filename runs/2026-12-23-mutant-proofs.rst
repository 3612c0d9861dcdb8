..
   ===========================================================================
   2026-12-23-mutant-proofs.rst
   Proofs of the two surviving mutants
   ===========================================================================

================================
Run 2026-12-23-mutant-proofs
================================

1. Starting point
=================

Sign-off's mutant run leaves two survivors, mutant 98 (``write_buffer_q``
of the traceback without its reset) and mutant 104 (the load of
``train_shift`` in the correlator with ``state_q == FINISH`` inverted).
Run 2026-12-23-mutants gave the reasons why neither can change a port, but
the equivalence checker ended without an answer on both, after 14 to
25 minutes, and a reachability run on a miter of the two designs was
undecided after 900 s.

2. Method
=========

Each mutant changes one register. The proof adds a copy of that register,
with the mutant's own update, beside the design's register through a
``bind`` in the RTL, and asserts that the two hold the same value wherever
the design reads it. All other state is shared, so where the assertion
holds, the mutant and the design agree in every later state and at every
port. The jobs run on the RTL with the kit cells modelled in
``tests/formal/cells.sv``, both clocks free to toggle, ``scan_en`` and
``test_mode`` free, and a core reset at the start. The SRAMs are cut out,
so their read data are free inputs. ``make mutant-proofs`` runs both jobs
and passes only on a PASS status.

Mutant 104 is checked on the correlator alone. ``train_shift`` is read only
by the sequencer's burst records, and a record's clock gate opens only with
``train_done`` while ``scan_en`` is low, so the assertion compares the two
registers in the cycles of ``train_done``. A property-directed
reachability engine proves it without help.

Mutant 98 is checked on the whole block. The design reads
``write_buffer_q`` for a survivor write after a burst's first step, for the
end state of a half and for the ready flag behind it. A first run of the
same reachability engine, on job files that still held the faults named in
section 3, had not ended after 40 minutes. The job therefore
states, as lemmas, why no survivor or end pulse arrives between a core
reset and the first step of a burst (only a launched burst starts a frame,
its first frame carries half A and step 0, and the survivor pulse of that
frame comes 24 cycles after its start), and proves the claim and the
lemmas together by induction over 8 steps.

3. Results
==========

Both proofs pass, each in about 5 s, as listed below.

========  ==============================  ============================  ========
Mutant    Job                             Engine                        Result
========  ==============================  ============================  ========
98        Whole block, claim and 16       k-induction, depth 8          PASS
          lemmas
104       Correlator                      property-directed             PASS
                                          reachability
========  ==============================  ============================  ========

.. code-block:: text

   [mutant_98] summary: successful proof by k-induction.
   [mutant_98] DONE (PASS, rc=0)
   [mutant_104] summary: engine_0 (abc pdr) returned PASS
   [mutant_104] DONE (PASS, rc=0)

The checks were seen to fail on wrong inputs, each run on a copy in the
build area. Without the reset at the start, both jobs fail at once
(mutant 98 at step 1, mutant 104 with the engine's FAIL, although its trace
could not be converted). With the
mutant's register of mutant 98 loading the wrong buffer, the induction
fails on the lemma that ties the two registers together, and the job ends
without a PASS. A copy of mutant 104 whose register took the wrong shift
ran for 40 minutes without a verdict, since a difference there needs a
whole training, several hundred cycles deep.

Two faults of the first job files were found this way. The design's own
assertions, which Yosys keeps as ``$check`` cells, had entered the proof,
and the asynchronous resets had been turned into synchronous ones, which
lets a reset end without a clock edge having cleared the registers. Both
are removed in the committed jobs.

4. Result
=========

Mutant 98 is an equivalent mutant in every mode: the proof leaves
``scan_en`` and ``test_mode`` free. Mutant 104 is equivalent while
``scan_en`` is low, which covers the functional and the capture modes.
With ``scan_en`` high every burst record clocks in every cycle, and the
mutant can then show at ``frame_shift`` if the block runs on from shift
mode without a reset, as run 2026-12-23-mutants describes. The netlist has
no defined state after shift mode until both resets have acted, so no test
of the bench can hold the RTL to that behaviour.

5. Not checked
==============

The proofs cover the RTL, not the netlists. The sequencer's part of the
argument for mutant 104, that a record loads only with ``train_done`` while
``scan_en`` is low, is read from the RTL, where the record's clock gate
takes ``train_done`` and the carrier and slot match as its enable, and was
not proved by the tool. The models of the kit clock gate and multiplexer in
``tests/formal/cells.sv`` were written from the cells' function and were
not compared with the kit's Verilog models.
