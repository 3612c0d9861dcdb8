# Damietta-EQ

Damietta-EQ is the equalizer macro of a GSM-R base-station baseband chip. It
equalizes the normal bursts of four carriers received on two antennas with a
16-state MLSE, whose five-tap channel of each antenna is tracked through the
burst by a decision-directed RLS update. It is one flat IHP SG13G2 block,
`damietta_eq`, clocked at 117.5 MHz with an AXI4-Lite control port at
58.75 MHz, and holds eight SRAMs.

![Layout of damietta_eq](doc/layout.png)

## Targets and results

The table gives each target of the specification against the figure
measured. The figures come from the clean rebuild of commit `39579f0`
in a fresh clone and its whole sign-off with `--record` (run
2026-12-23-closure-record, figures in `runs/signoff.csv`). Commits since
then change the bench and the documents, not the layout's inputs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slow corner | 8.51 ns, setup slack >= 0 | +0.116 ns | sign-off, slack |
| Control clock `aclk` | 17.02 ns | met | sign-off, slack |
| Hold, slow and fast corners | >= 0 | +0.313 ns slow, +0.095 ns fast | sign-off, slack |
| Scan shift mode, 40 ns | setup and hold >= 0 | +23.927 ns setup, +0.095 ns hold | sign-off, slack |
| Uncertainty, derates, port budgets | as specified | sdc, constrained and exceptions pass | sign-off |
| Clock trees | `aclk` within 100 ps of `clk` | 27 ps; `clk` skew 0.230 ns, 1,854 buffers | `make clocks` |
| Step time | <= 64 cycles | 64 cycles | bench, workload |
| Timeslot | <= 47,000 cycles (400 us) | 32,124 cycles | bench, workload |
| Static IR drop | <= 3% per rail | 0.023% on VDD, 0.017% on VSS | sign-off, ir |
| Signal layers | Metal1 to Metal5 | routing passes, no violation | sign-off, routing |
| Outline | 1.25:1 at 56% starting utilization, fixed at RTL freeze | 1,748.16 x 1,398.60 um die (1.2499), 56.1% | floorplan stage |
| Scripted register placement | >= 98% at their sites | 1,876 of 1,876 bits at their sites in the routed database | `make check-routed` |
| No path from an input to an output | none | none in either mode | `make check-flow` |
| DRC and LVS | no marker | both pass | sign-off |
| Size | about 31,000 cells (estimate); corrected plan 53,413 placed and 56,764 routed, within 10% | 52,948 placed (-0.9%), 55,333 routed (-2.5%), 46,106 synthesized, `RLS_MULTS` = 4 | `make placed-size` |
| Global routing | no overflow before detailed routing | 727 tracks over the capacity held back (32,132 in the frozen layout) | flow, 11_global_route |
| Power at the workload | none set | 41.4 mW | sign-off, power |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, gate-level simulation fails on a bench check that the bench no longer makes (commit `df25faf`); gatesim alone then passes 24 of 24 | `make signoff` |

The requirement's 31,000 cells is an estimate. The specification's size
section accounts for every cell by unit and by layout class and corrects
the planned size (run 2026-12-23-size), and the size check holds the layout
to it. The design is one flat level, so sign-off's timing is the flat
timing of the block.

## Status

The design is not signed off. The clean rebuild of commit `39579f0` gave
SIGNOFF FAIL: 28 checks passed (DRC, LVS, slack, IR, equivalence, mutants
and coverage included), and gate-level simulation of the routed netlist
failed three of its twelve runs on one bench check. That check expected
every scan output to change during a functional run, which the interface
never specified, and one chain of the new layout ends on a training-code
register that holds 1 through those runs. The bench no longer makes the
check (commit `df25faf`), and the interface now states that `scan_out`
carries no function in functional mode. Sign-off's gate-level simulation
alone (`--only gatesim`) then passed all 24 items on the same rebuild, but
a whole sign-off after that change has not been run. Every project check passed on the same rebuild: the
floorplan, register-column and routed checks, the size check against the
corrected plan, the clock report, equivalence of the RTL, synthesized and
placed netlists, the four-state reset simulation and the scan shift
simulation through all 16 chains. The faults of the project's checks are
registered for the release run, and all 11 were caught in a run of the
fault group alone on that rebuild.

Release 1.0 has not been built. `make release` rebuilds from a fresh clone,
runs sign-off with the release bars against the committed record, and then
builds the hand-off folder. It will fail while the global-route overflow
stays open, because the release bars allow no open item.

The RTL is frozen at commit `c0461e4`, and the outline in the table is
written into the layout settings. Any later RTL change needs a reason from
a report, a review or a failing test.

The items still open:

- Global routing ends 727 tracks over the capacity held back per layer, all
  on Metal2 and Metal4 at the tap columns and where the sample bus enters
  channel B (`global-route-overflow` in `signoff/pending`). Five changes
  were tried after the three that brought it down from 32,132, and none
  brought it lower (floorplan document, section 9). Detailed routing and
  the ECO stage end with no violation.
- Sign-off's mutant run catches 30 of 30 mutants over all modules and 18 of
  20 in control logic (run 2026-12-23-mutants). Both survivors are
  equivalent mutants by reasoning: the traceback's write-buffer register
  without its reset changes no output, and the correlator's `train_shift`
  loaded outside its FINISH state changes no output while `scan_en` is low.
  Neither was proved by a tool (the proofs ran out of time undecided). The
  clock-gate test-enable mutant is set aside by sign-off, since it shows
  only with `scan_en` high; the scan shift simulation of the routed netlist
  and the wrapper's unit bench test it.
- The SRAM clock pins are not scheduled early as useful skew. They arrive
  about 0.12 ns before the mean, and 658 hold cells remain.

## Build and test

The test command, which CI runs, is

    make ci

It checks the generated schedule against its generator, runs the sign-off
command's lock, design, bench, mutant and coverage checks, takes the design through
placement with the floorplan and constraint checks, proves the placed netlist
equal to the RTL and runs early sign-off on the placed design. `make signoff`
rebuilds the layout to GDS and runs the whole sign-off and the project's own
checks. Other targets are `make bench`, `make unit-tests`, `make model-tests`,
`make place`, `make route`, `make eco` (the scripted ECO stage on the routed
design) and `make gds`. After a whole sign-off, `make views` writes the
abstract, netlists and timing views of the signed-off layout,
`make check-views` reads them back, and
`make handoff HANDOFF_RUN=... LAYOUT_COMMIT=...` gathers them with the GDS,
parasitics, constraints and report excerpts into `build/handoff/damietta_eq`
(chip integration notes, section 1).

The project needs the `signoff` command, which is the sign-off of this
design: only a `SIGNOFF PASS` from it is signed off. Synthesis, layout,
simulation and equivalence run through the tool layer in `tools/`, whose
README gives the tools, their versions and the step each one runs. The
open tools used beside them are Verilator, OpenROAD, KLayout and Python 3.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Function, arithmetic, schedule, memories, clocks, resets, size |
| `doc/interface.rst` | Ports, registers and ordering rules |
| `doc/floorplan.rst` | Outline, macro column, pins, power grid, register columns |
| `doc/clocks_power.rst` | Clock trees, control port trees, hold margins, supply feed points |
| `doc/integration.rst` | Notes for chip integration |
| `doc/design_review.rst` | Review findings and their cover |
| `runs/` | Run table and records of the runs that decided something |
