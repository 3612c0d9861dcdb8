# Damietta-EQ

Damietta-EQ is the equalizer macro of a GSM-R base-station baseband chip. It
equalizes the normal bursts of four carriers received on two antennas with a
16-state MLSE, whose five-tap channel of each antenna is tracked through the
burst by a decision-directed RLS update. It is one flat IHP SG13G2 block,
`damietta_eq`, clocked at 117.5 MHz with an AXI4-Lite control port at
58.75 MHz, and holds eight SRAMs. Release 1.6 adds, as ECO 1 on the
signed-off layout of release 1.5, a completion bit and an interrupt enable
for each carrier, and reads revision 0x01 in its ID (interface
specification, section 2).

![Layout of damietta_eq](doc/layout.png)

## Targets and results

The table gives each target of the specification against the figures of
the ECO 1 layout, released as release 1.6, and beside them those of the
frozen layout of release 1.5, which is still built and signed off. The ECO
figures come from release 1.6, commit `ae11313`, rebuilt from a fresh clone
by `make release` (run 2026-12-24-release-1.6), and are held there to the
record run 2026-12-24-record-eco1 (commit `39e1020`, `runs/signoff.csv`). Commits after
`ae11313` add documents, records and one comment of the ECO's sign-off
configuration. The frozen figures come from
release 1.4, commit `59e1a2e` (run 2026-12-24-release-1.4), whose routed
layout releases 1.5 and 1.6 build again with the same DEF checksum and the
same sign-off figures.

| Target | Limit | ECO 1 layout (release 1.6) | Frozen layout (release 1.5) | Run |
|---|---|---|---|---|
| Core clock `clk`, slow corner | 8.51 ns, setup slack >= 0 | +0.719 ns | +0.719 ns | sign-off, slack |
| Control clock `aclk` | 17.02 ns | met | met | sign-off, slack |
| Hold, slow and fast corners | >= 0 | +0.313 ns slow, +0.096 ns fast | +0.311 ns slow, +0.095 ns fast | sign-off, slack |
| Scan shift mode, 40 ns | setup, recovery and hold >= 0 | +23.790 ns, +0.096 ns hold | +23.821 ns, +0.095 ns hold | sign-off, slack |
| Scan capture mode, 40 ns | setup and hold >= 0 | +23.791 ns setup, +0.095 ns hold | +23.822 ns setup, +0.094 ns hold | `make capture-timing` |
| Uncertainty, derates, port budgets | as specified | sdc, constrained and exceptions pass | the same | sign-off |
| Clock trees | `aclk` within 100 ps of `clk` | 20 ps before `clk`; `clk` skew 0.135 ns | 27 ps before `clk` (23 ps by the clock report); `clk` skew 0.135 ns (0.139 ns by the clock report); SRAM clock pins 0.41 to 1.07 ns ahead of the registers on their own spine | sign-off, clocks; `make clocks` |
| Step time | <= 64 cycles | 64 cycles | 64 cycles | bench, workload |
| Timeslot | <= 47,000 cycles (400 us) | 32,124 cycles | 32,124 cycles | bench, workload |
| Static IR drop | <= 3% per rail | 0.053% on VDD, 0.051% on VSS | 0.053%, 0.051% | sign-off, ir |
| Signal layers | Metal1 to Metal5 | routing passes | routing passes | sign-off, routing |
| Outline | 1.25:1 at 56% starting utilization, fixed at RTL freeze | unchanged (frozen check) | 1,748.16 x 1,398.60 um die (1.2499), 56.1% | sign-off, frozen; floorplan stage |
| Scripted register placement | >= 98% at their sites | 1,876 of 1,876 | 1,876 of 1,876 | `make check-routed` |
| No path from an input to an output | none | none | none | `make check-flow` |
| DRC and LVS | no marker | both pass | both pass | sign-off |
| Size | corrected plan 52,270 placed and 54,755 routed, within 10% | 53,890 (+3.1% placed, -1.6% routed), 46,088 synthesized | 51,887 placed (-0.7%), 53,728 routed (-1.9%), 46,106 synthesized, `RLS_MULTS` = 4 | `make placed-size` |
| ECO goals | about twice the run record's estimates | 227 cells added (at most 460), 0 moved (at most 0), 630 nets rerouted (at most 1,100), 65 cells removed | | sign-off, frozen and goals |
| Global routing | no overflow before detailed routing | 0 gcells in the ECO's incremental route | none after the repair on global routes; the first route leaves 1 | ECO stage; flow, 11_global_route |
| Mutants | 85% of all, 70% in control logic | 30 of 30, 18 of 20 on the patched RTL | 30 of 30, 18 of 20; both survivors proved equivalent (104 with `scan_en` low) | sign-off, mutants; `make mutant-proofs` |
| Power at the workload | none set | 41.8 mW | 41.8 mW | sign-off, power |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under `damietta_eq-eco1` with the release bars, 31 checks with the frozen table and goals | SIGNOFF PASS under `damietta_eq` with the release bars, 31 checks, 11 of 11 faults | `make signoff`, `make release` |

The requirement's 31,000 cells is an estimate. The specification's size
section accounts for every cell by unit and by layout class and corrects
the planned size (run 2026-12-23-size), and the size check holds the layout
to it. The design is one flat level, so sign-off's timing is the flat
timing of the block.

## Status

The block is signed off at release 1.6, commit `ae11313`, in two layouts.
One clean rebuild of that commit gives SIGNOFF PASS with the release bars
for the frozen layout under `signoff/damietta_eq.toml` and for the ECO 1
layout under `signoff/damietta_eq_eco1.toml` (`damietta_eq-eco1`), whose
`[frozen]` table holds the ports, pins, pin order, outline, placement and
clock tree of the release 1.5 routed database and whose goals bound the
cells added and moved and the nets rerouted. Every project check passes
on each layout: the flow, floorplan, register-column and routed checks,
the size check against the corrected plan, the clock report, capture-mode
timing, equivalence of the RTL, synthesized and placed netlists, the
four-state reset simulation and the scan shift simulation through all 16
chains. `signoff/pending` holds no row. Each layout's hand-off folder was
built and read back in the same run, its constraints in a sealed session
that reaches no file outside the folder (release notes and chip
integration notes, section 1.5).

ECO 1 is a scripted stage on the signed-off routed database (`eco/`, run
2026-12-24-eco1). The RTL and testbench changes are patches that `make`
applies to a copy, the copy is synthesized with the frozen settings, the
changed registers' cones are found by function and brought in, and only the
new cells are placed, joined to the clock, reset and scan trees, stitched
into the chains and routed incrementally. The frozen RTL, testbench,
constraints and flow scripts are unchanged, and `make` still rebuilds the
release 1.5 layout with the same routed DEF.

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

- The exact same-cycle completion of two carriers is reached only in the
  control registers' unit bench, which sign-off does not run, since at the
  ports the last words of two bursts came no closer than 69 `clk` cycles
  (run 2026-12-24-eco1, section 6).
- The reference model is still at revision 0x00, which the testbench
  extends with the ECO's fields.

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
rebuilds both layouts to GDS, the frozen one and ECO 1 on its routed
database, and runs the whole sign-off and the project's own checks on each.
`make eco-layout` builds the ECO layout alone in `build/eco1`, and
`make eco-TARGET` runs any target below on it (`make eco-handoff`, for
example, builds `build/handoff/damietta_eq-eco1`). Other targets are `make bench`, `make unit-tests`, `make model-tests`,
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
of it for both layouts from a fresh clone with the release bars, after a
record run (`make signoff SIGNOFF_FLAGS=--record`).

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
