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
measured. The figures come from release 1.4, commit `59e1a2e`, rebuilt from a
fresh clone by `make release` (run 2026-12-24-release-1.4). Release 1.5,
commit `a464c13` (run 2026-12-24-release-1.5), counts the global-route
overflow in the flow and moves the layout tool's own options into the tool
layer. It builds the same routed layout (the same DEF checksum), and its
sign-off and the record run before it (run 2026-12-24-record-hooks, commit
`e87b0d3`, `runs/signoff.csv`) gave the same figures. Commits after
`a464c13` add documents and records only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slow corner | 8.51 ns, setup slack >= 0 | +0.719 ns | sign-off, slack |
| Control clock `aclk` | 17.02 ns | met | sign-off, slack |
| Hold, slow and fast corners | >= 0 | +0.311 ns slow, +0.095 ns fast | sign-off, slack |
| Scan shift mode, 40 ns | setup and hold >= 0 | +24.895 ns setup, +0.095 ns hold | sign-off, slack |
| Scan capture mode, 40 ns | setup and hold >= 0 | +23.822 ns setup, +0.094 ns hold | `make capture-timing` |
| Uncertainty, derates, port budgets | as specified | sdc, constrained and exceptions pass | sign-off |
| Clock trees | `aclk` within 100 ps of `clk` | 27 ps before `clk` by sign-off (23 ps by the clock report); `clk` skew 0.135 ns by sign-off (0.139 ns over the registers by the clock report), within the tree builder's aim of 0.15 ns; SRAM clock pins 0.41 to 1.07 ns ahead of the registers on their own spine | sign-off, clocks; `make clocks` |
| Step time | <= 64 cycles | 64 cycles | bench, workload |
| Timeslot | <= 47,000 cycles (400 us) | 32,124 cycles | bench, workload |
| Static IR drop | <= 3% per rail | 0.053% on VDD, 0.051% on VSS | sign-off, ir |
| Signal layers | Metal1 to Metal5 | routing passes, no violation | sign-off, routing |
| Outline | 1.25:1 at 56% starting utilization, fixed at RTL freeze | 1,748.16 x 1,398.60 um die (1.2499), 56.1% | floorplan stage |
| Scripted register placement | >= 98% at their sites | 1,876 of 1,876 bits at their sites in the routed database | `make check-routed` |
| No path from an input to an output | none | none in either mode | `make check-flow` |
| DRC and LVS | no marker | both pass | sign-off |
| Size | about 31,000 cells (estimate); corrected plan 52,270 placed and 54,755 routed, within 10% | 51,887 placed (-0.7%), 53,728 routed (-1.9%), 46,106 synthesized, `RLS_MULTS` = 4 | `make placed-size` |
| Global routing | no overflow before detailed routing | none after the repair on global routes, which detailed routing starts from; the first route leaves 1 track (32,132 in the frozen layout, 727 in the closure layout) | flow, 11_global_route, which stops on any gcell over capacity after the repair |
| Mutants | 85% of all, 70% in control logic | 30 of 30, 18 of 20; both survivors proved equivalent (104 with `scan_en` low) | sign-off, mutants; `make mutant-proofs` |
| Power at the workload | none set | 41.8 mW | sign-off, power |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks, 11 of 11 faults caught | `make release` |

The requirement's 31,000 cells is an estimate. The specification's size
section accounts for every cell by unit and by layout class and corrects
the planned size (run 2026-12-23-size), and the size check holds the layout
to it. The design is one flat level, so sign-off's timing is the flat
timing of the block.

## Status

The block is signed off at release 1.5, commit `a464c13`. Sign-off gives
SIGNOFF PASS on one clean rebuild of that commit, with the outline goal in
and the release bars, and every project check passes on the same layout:
the floorplan, register-column and routed checks, the size check against
the corrected plan, the clock report, capture-mode timing, equivalence of
the RTL, synthesized and placed netlists, the four-state reset simulation
and the scan shift simulation through all 16 chains. `signoff/pending`
holds no row. The hand-off views were built and read back in the same run
(release notes and chip integration notes).

Global routing now ends with no overflow before detailed routing starts.
Its first route leaves one track on the vertical layers at the SRAM
column's east edge (856.8, 496.8 um), and the repair on global routes, whose
incremental route reroutes the nets around it, ends with none (floorplan
document, section 9). That came with the SRAM tie cells shared, up to eight
pins to a cell, which took the tie cells from 2,301 to 1,150 (run
2026-12-24-tie-sharing). The ECO stage sizes the routed `clk` tree on
extracted wires, which took its skew by the clock report from 0.278 ns as
routed to 0.139 ns, 0.135 ns by sign-off (run 2026-12-24-clock-sizing,
clock document, section 1).

The RTL is frozen at commit `c0461e4`, and the outline in the table is
written into the layout settings. Any later RTL change needs a reason from
a report, a review or a failing test.

The items still open, none of them a sign-off check:

- The first global route leaves one track, which the repair's incremental
  route clears, and the ECO stage's incremental global route after its
  first sizing pass leaves eight gcells over, which the ECO stage's detailed
  routing closes with no violation. Trials against the first route's track
  are recorded in run 2026-12-24-overflow-trials, and against the ECO
  stage's in run 2026-12-24-overflow-count.
- Sign-off's mutant run catches 30 of 30 mutants over all modules and 18 of
  20 in control logic. Both survivors are equivalent mutants, proved on the
  RTL by `make mutant-proofs` (run 2026-12-23-mutant-proofs, reasons in run
  2026-12-23-mutants). Mutant 98, the traceback's write-buffer register
  without its reset, is equivalent in every mode. Mutant 104, the
  correlator's `train_shift` loaded outside its FINISH state, is equivalent
  while `scan_en` is low (the sequencer's part of that argument is read
  from the RTL, not proved); with `scan_en` high it can reach `frame_shift`
  if the block runs on from shift mode without a reset, where the netlist
  has no defined state. The clock-gate test-enable mutant is set aside by
  sign-off, since it shows only with `scan_en` high. The scan shift
  simulation of the routed netlist shifts through every gated flip-flop and
  the wrapper's unit bench checks its test enable, but neither was run with
  this mutant applied.
- The GDS holds no fill. The kit's density rules find Activ and Metal1 to
  Metal5 below their minimum (run 2026-12-23-density), so the chip's fill
  must cover the block's area (integration notes, section 3).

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
`make check-views` reads them back, `make capture-timing` times the scan
capture mode on them, `make mutant-proofs` proves the two surviving mutants
of sign-off's mutant run equivalent on the RTL, and
`make handoff HANDOFF_RUN=... LAYOUT_COMMIT=...` gathers them with the GDS,
parasitics, constraints and report excerpts into `build/handoff/damietta_eq`
and times that folder in a namespace that sees nothing else of the project,
reporting beside it in `build/handoff/damietta_eq_readback` (chip
integration notes, sections 1.2 and 1.5). `make release RELEASE_RUN=...` does all
of it from a fresh clone with the release bars, after a record run
(`make signoff SIGNOFF_FLAGS=--record`).

The project needs the `signoff` command, which is the sign-off of this
design: only a `SIGNOFF PASS` from it is signed off. Synthesis, layout,
simulation and equivalence run through the tool layer in `tools/`, whose
README gives the tools, their versions and the step each one runs. The
open tools used beside them are Verilator, OpenROAD with OpenSTA, KLayout
and Python 3.

## Documents

| Document | File | Contents |
|---|---|---|
| Block specification | `doc/specification.rst` | Function, arithmetic, schedule, memories, clocks, resets, size |
| Interface specification | `doc/interface.rst` | Ports, registers and ordering rules |
| Floorplan | `doc/floorplan.rst` | Outline, macro column, pins, power grid, register columns |
| Clock trees and supply | `doc/clocks_power.rst` | Clock trees, control port trees, hold margins, supply feed points |
| Chip integration notes | `doc/integration.rst` | Notes for chip integration |
| Release notes | `doc/release.rst` | Release notes |
| Design review | `doc/design_review.rst` | Review findings and their cover |
| Runs | `runs/` | Run table and records of the runs that decided something |
