..
   ===========================================================================
   2026-12-23-mutants.rst
   Mutation survivors of the frozen RTL
   ===========================================================================

============================
Run 2026-12-23-mutants
============================

1. Run
======

Sign-off's bench and mutant checks ran on commit ``86471e9`` with the
command below, once before this work and once after it, each in its own
output folder in the build area.

::

   signoff run signoff/damietta_eq.toml --only bench,mutants --out build/signoff_mut -j 4

Each run took about 7 minutes (bench 155 s, mutants 419 s and 433 s). The
twelve bench runs also pass under ``tests/bench/run.sh``, with 20.9 s of CPU
time together. The mutant run left the three mutants below uncaught.

======  =======  ==============================================  ==========
Number  Draw     Mutant                                          Verdict
======  =======  ==============================================  ==========
18      all      Test enable of the clock gate of ``pi[1]`` in   set aside
                 antenna 1's RLS datapath stuck at 0
98      control  ``u_traceback.write_buffer_q`` is never reset   survived
104     control  ``state_q == FINISH`` inverted in the load of   survived
                 ``u_correlator.train_shift``
======  =======  ==============================================  ==========

Mutant 18 is not counted as a survivor. Sign-off sets it aside by its rule
for test pins that ``[[inserted]]`` holds at 0, and draws another.

2. What the mutants change
==========================

2.1 Traceback write buffer without reset (98)
---------------------------------------------

``write_buffer_q`` is read in three places: the buffer of a survivor write
that is not a burst's first, the buffer marked ready one cycle after the
end state of half B, and the buffer whose end-state bit is stored. Each
needs a pulse of the ACS (``survivor_valid`` or ``end_valid``). The ACS
pulse register, the frame counter of the branch metrics and the sequencer's
frame control are cleared by the core reset, so the first pulse after any
core reset is the survivor of half A, step 0 of a newly launched burst. That
survivor is the burst's first step, which loads ``write_buffer_q`` without
reading it. The survivor memory pins do not change either, because a write
also needs ``sv_write_valid_q``, which the reset clears.

None of these registers sits behind a clock gate, and every core unit takes
the same reset, so neither ``scan_en`` nor ``test_mode`` changes this.
Before the first reset the two designs are identical. The mutant is an
equivalent mutant, and no test can catch it.

2.2 Correlator metric shift loaded outside FINISH (104)
-------------------------------------------------------

``train_shift`` is read only by the sequencer's burst records. With
``scan_en`` low a record loads only in the cycle of ``train_done``, which
follows the single FINISH cycle. FINISH follows WRITE, which DRAIN enters
only with the correlator's multiplier idle, and no product starts in WRITE
or FINISH. ``signal_energy_q`` therefore holds from the first WRITE cycle
on, the mutant loads the same ``shift_level`` in every WRITE cycle that the
design loads in FINISH, and both hold one value at ``train_done``. The
mutant's loads in the other states are never read with ``scan_en`` low.

With ``scan_en`` high every record is clocked in every cycle and takes the
correlator's current outputs. The mutant then shows at ``frame_shift`` when
``scan_en`` rises while one burst is trained and waiting, the next burst
trains, and the block runs on without a reset. In the netlist, shift mode
overwrites every flip-flop with chain data, so the block has no defined
behaviour after shift mode until both resets have acted, and the bench
resets both domains after shift mode for that reason. The mutant is
equivalent in functional mode and under that use of shift mode.

2.3 Clock-gate test enable (18)
-------------------------------

With ``scan_en`` low the mutated pin is 0 in both designs. With ``scan_en``
high, ``pi[1]`` of antenna 1 stops loading in every cycle. The RTL has no
scan chain (``scan_out`` is tied to 0), so the change reaches a port only
through a later RLS result, when ``scan_en`` rose during a live update and
no reset followed. Where the chains exist, the scan shift simulation shifts
through all 16 chains of the routed netlist and so through every gated
flip-flop, and the unit bench of the clock-gate wrapper checks the test
enable of the wrapper itself.

3. Proof attempts
=================

The mutants were applied to scratch copies of the RTL in the build area.
The equivalence checker compared each mutant, as a reference, with the
synthesized netlist of the unchanged RTL, from a reset of both domains.
Two smaller blocks were also tried, each with every net that leaves it as
an output and every net that enters it as a free input: the sequencer,
branch metrics, ACS and traceback for mutant 98, and the correlator and
sequencer for mutant 104. The results are listed below.

======================================  ===============  ===================================
Claim                                   Inputs held      Result
======================================  ===============  ===================================
Unchanged RTL against its netlist       none             equivalent, 19 s
Mutant 98 against the netlist           none             no answer, 22 min
Mutant 104 against the netlist          ``scan_en`` = 0  no answer, 25 min
Smaller blocks, unchanged RTL           as for mutants   equivalent, 7 s and 3 s
Mutant 98, smaller block                none             no answer, 14 min
Mutant 104, smaller block               ``scan_en`` = 0  no answer, 14 min
Mutant 104, smaller block               none             differs at ``frame_shift``, 45 s
======================================  ===============  ===================================

The checker ended without a proof for either mutant, because each needs
an invariant over the state machines (for mutant 98, that no ACS pulse can
come before a burst's first step). A reachability
proof by ABC on a miter of the two smaller blocks, started from zeros,
was undecided after 900 s for both mutants. Its first runs reported a
difference for mutant 98 after 50 cycles, which came from a clock-gate model
whose latch was left unprocessed in that miter. A replay of that run on both
blocks in the simulator showed no difference. No proof closed, so no
proof job was added to the project, and sections 2.1 and 2.2 give the
reasons.

4. Bench
========

No check was added to the bench. The outputs that the interface specifies
during and after a reset (``smp_ready``, ``dec_valid``, the AXI4-Lite
ready signals and the first-cycle transfers) are already checked by the
reset and crossing runs, and none of them depends on ``write_buffer_q``. A
shift-mode check of a gated register can't be judged at the RTL's ports,
since the RTL has no chain. In the netlists the outputs carry chain data
during shift mode and the state is lost after it, so a check of what a
register holds after shift mode would judge behaviour that only the RTL has,
and would fail in sign-off's netlist simulation.

5. Figures
==========

The mutant check's figures before and after are listed below.

=========================  ======================  ======================
Figure                     Before                  After
=========================  ======================  ======================
All modules                30 of 30, 1 set aside   30 of 30, 1 set aside
Control logic              18 of 20                18 of 20
Survivors                  98, 104                 98, 104
Bench items                16 of 16                16 of 16
=========================  ======================  ======================

Both checks pass their bars (85% and 70%). Mutants 98 and 104 remain as
survivors. Mutant 98 is an equivalent mutant. Mutant 104 is equivalent
while ``scan_en`` is low and changes ``frame_shift`` only after a use of
shift mode with no reset after it. Neither equivalence was proved by a
tool.
