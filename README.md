# Damietta-EQ

Damietta-EQ is the equalizer macro of a GSM-R base-station baseband chip. It
equalizes the normal bursts of four carriers received on two antennas with a
16-state MLSE, whose five-tap channel of each antenna is tracked through the
burst by a decision-directed RLS update. It is one flat IHP SG13G2 block,
`damietta_eq`, clocked at 117.5 MHz with an AXI4-Lite control port at
58.75 MHz, and holds eight SRAMs. Three layouts are built from this
checkout: the frozen layout of release 1.5; ECO 1 on its routed database
(release 1.6), which adds a completion bit and an interrupt enable for each
carrier and reads revision 0x01 in its ID; and revision 2, which gates the
clocks of 29 register groups of the ECO 1 design that load seldom and sets
both completion bits of a burst together. Revision 2 is laid out anew with
ECO 1's pins and outline (release 2.1), and its completion change is an ECO
on that routed layout (release 2.2). The picture shows revision 2.

![Layout of damietta_eq, revision 2](doc/layout.png)

## Targets and results

The table gives each target of the specification against the figures of
the three layouts. The revision 2 figures come from the record run
2026-12-25-record-2.2 (commit `650a567`, `runs/signoff.csv`), the ECO 1
figures from release 1.6, commit `ae11313` (run 2026-12-24-release-1.6),
and the frozen figures from release 1.4, commit `59e1a2e` (run
2026-12-24-release-1.4), whose routed layout every later release builds
again with the same DEF checksum. The record run rebuilt the frozen and
ECO 1 layouts with the routed DEF checksums of release 1.6.

| Target | Limit | Revision 2 (release 2.2) | ECO 1 layout (release 1.6) | Frozen layout (release 1.5) | Run |
|---|---|---|---|---|---|
| Core clock `clk`, slow corner | 8.51 ns, setup slack >= 0 | +0.317 ns | +0.719 ns | +0.719 ns | sign-off, slack |
| Control clock `aclk` | 17.02 ns | met | met | met | sign-off, slack |
| Hold, slow and fast corners | >= 0 | +0.279 ns slow, +0.089 ns fast | +0.313 ns slow, +0.096 ns fast | +0.311 ns slow, +0.095 ns fast | sign-off, slack |
| Scan shift mode, 40 ns | setup, recovery and hold >= 0 | +22.228 ns, +0.089 ns hold | +23.790 ns, +0.096 ns hold | +23.821 ns, +0.095 ns hold | sign-off, slack |
| Scan capture mode, 40 ns | setup and hold >= 0 | +22.228 ns setup, +0.089 ns hold | +23.791 ns setup, +0.095 ns hold | +23.822 ns setup, +0.094 ns hold | `make capture-timing` |
| `scan_en` to every enable, 40 ns | setup and hold >= 0 | 8,021 of 8,021, +24.532 ns, +0.103 ns hold | 7,971 of 7,971, +24.964 ns, +0.198 ns hold | 7,955 of 7,955, +24.964 ns, +0.197 ns hold | `make scan-enable-timing`, runs 2026-12-24-record-2.0 and 2026-12-25-record-2.2 |
| Uncertainty, derates, port budgets | as specified | sdc, constrained and exceptions pass | the same | the same | sign-off |
| Clock trees | `aclk` within 100 ps of `clk` | 15 ps after `clk`; `clk` skew 0.155 ns, latency 1.632 ns; 136 clock gates, 22 of them copies | 20 ps before `clk`; `clk` skew 0.135 ns | 27 ps before `clk`; `clk` skew 0.135 ns; SRAM clock pins 0.41 to 1.07 ns ahead on their own spine | sign-off, clocks; `make clocks` |
| Step time | <= 64 cycles | 64 cycles | 64 cycles | 64 cycles | bench, workload |
| Timeslot | <= 47,000 cycles (400 us) | 32,124 cycles | 32,124 cycles | 32,124 cycles | bench, workload |
| Static IR drop | <= 3% per rail | 0.056% | 0.053% on VDD, 0.051% on VSS | 0.053%, 0.051% | sign-off, ir |
| Signal layers | Metal1 to Metal5 | routing passes | routing passes | routing passes | sign-off, routing |
| Outline | 1.25:1 at 56% starting utilization, fixed at RTL freeze | unchanged, pins and pin order of ECO 1 (frozen check) | unchanged (frozen check) | 1,748.16 x 1,398.60 um die (1.2499), 56.1% | sign-off, frozen; floorplan stage |
| Scripted register placement | >= 98% at their sites | 1,876 of 1,876 | 1,876 of 1,876 | 1,876 of 1,876 | `make check-routed` |
| No path from an input to an output | none | none | none | none | `make check-flow` |
| DRC and LVS | no marker | both pass | both pass | both pass | sign-off |
| Size | each layout's own planned size, within 10% | 51,113 placed and routed (ECO layout), 42,798 synthesized | 53,890, 46,088 synthesized | 51,887 placed, 53,728 routed, 46,106 synthesized, `RLS_MULTS` = 4 | `make placed-size` |
| Power at the workload | revision 2: at most 33.1 mW, the estimate before the change | 32.759 mW | 41.8 mW | 41.8 mW | sign-off, power and goals |
| Cell area | revision 2: at most 2% over ECO 1's 932,369 um2 | 898,736 um2 | 932,369 um2 | | sign-off, goals |
| ECO goals | about twice the run record's estimates | completion ECO: 64 cells added, 13 removed, 0 moved, 106 nets rerouted (no goal set) | 227 cells added (at most 460), 0 moved, 630 nets rerouted (at most 1,100) | | sign-off, frozen and goals |
| Global routing | no overflow before detailed routing | none in the layout, 0 gcells in the completion ECO's incremental route | 0 gcells in the ECO's incremental route | none after the repair; the first route leaves 1 | flow, 11_global_route |
| Mutants | 85% of all, 70% in control logic | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20; both survivors proved equivalent | sign-off, mutants; `make mutant-proofs` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under `damietta_eq-rev2` with its `[frozen]` table and goals, with the release bars (release 2.2) | SIGNOFF PASS under `damietta_eq-eco1` with the release bars, 1 of 1 fault | SIGNOFF PASS under `damietta_eq` with the release bars, 14 of 14 faults | `make signoff`, `make release` |

The requirement's 31,000 cells is an estimate. The specification's size
section accounts for every cell by unit and by layout class and gives each
layout its planned size, and the size check holds each layout to its own.
The design is one flat level, so sign-off's timing is the flat timing of
the block.

## Status

All three layouts are signed off. The record run 2026-12-25-record-2.2
(commit `650a567`) rebuilt them from a fresh clone and gave SIGNOFF PASS
for the frozen layout under `signoff/damietta_eq.toml`, for the ECO 1
layout under `signoff/damietta_eq_eco1.toml`, both with the routed DEF
checksums of release 1.6, and for revision 2 under
`signoff/damietta_eq_rev2.toml` (`damietta_eq-rev2`, with a `[frozen]`
table that holds ECO 1's ports, pins, pin order and outline, and its power
and cell-area goals). The revision draws 32.759 mW at the workload
against its goal of 33.1 mW, the estimate made before the RTL change (run
2026-12-24-rev2-estimate). The pending list is empty. Every project check
passes on each layout: the flow, floorplan, register-column and routed
checks, the size check, the clock report, capture-mode timing, `scan_en`
timing to every enable, equivalence of the RTL, synthesized and placed
netlists, the four-state reset simulation, the scan simulation through all
16 chains with capture cycles, the schedule age proof, and for revision 2
the equivalence of its netlist with that of ECO 1's RTL with the completion
change, each gate taken as the enable of its registers.

Revision 2 sets both completion bits of a burst, `BURST_DONE` and the
carrier's `CARRIER_DONE` bit, on one `aclk` edge. Its layout is the routed
layout of release 2.1 with that change as an ECO stage (64 cells added, 13
removed, none moved).

The testbench of release 1.6 is locked with the limits (`tb/`,
`model/eq_model_pkg.sv`, `tests/cases/reciprocal_seed.txt` and
`eco/bench.patch`), and `signoff lock` compares them. The ECO 1 and
revision 2 benches apply two further patches after the locked one:
`eco/model.patch` brings a copy of the model to revision 0x01, and
`eco/bench_spec.patch` bounds `irq` as the interface specification states.
Revision 2's bench then applies `rev2/bench.patch`.

ECO 1 is a scripted stage on the signed-off routed database (`eco/`, run
2026-12-24-eco1). Revision 2 is three patches in `rev2/` that apply after
ECO 1's: the completion change, the clock gates and the bench. Its layout
is the main flow's layout of ECO 1's RTL with the clock gates alone, with
the settings that it alone needs behind `FLOW_LAYOUT=rev2` (floorplan
document, section 9; clock document, section 5; runs 2026-12-24-rev2 and
2026-12-25-rev2-attempt2), and the completion change is an ECO stage on
that routed database with the script of ECO 1 (`eco/layout.tcl`). The
frozen RTL, testbench, constraints and flow results are unchanged, and
`make` still rebuilds the release 1.5 and 1.6 layouts with the same routed
DEFs.

Release 2.0 (run 2026-12-24-release-2.0, commit `141bbc8`) gave SIGNOFF
PASS with the release bars for the frozen and ECO 1 layouts and SIGNOFF
FAIL for revision 2 on its power goal. Release 2.1 (run
2026-12-25-release-2.1, commit `b8096ec`) gave SIGNOFF PASS with the
release bars for all three layouts and read back three hand-off folders
with no fault. Release 2.2 is the release run 2026-12-25-release-2.2 of
commit `4aa26d2`, which rebuilt the three layouts with the completion ECO
on revision 2, gave SIGNOFF PASS with the release bars for each and every
project check, and read back three hand-off folders with no fault (release
notes, section 1). Commits after `4aa26d2` hold documents and records
only.

The items still open:

- The completion cases of revision 2's bench run at one seed on carriers 1
  and 2. They judge no `irq` around their resets and do not take both
  resets together, and their points at 2 and 6 cycles after `aresetn`
  rises rest on the synchronizer's timing in RTL simulation.
- In revision 2's unit bench of the control registers, `LAMBDA` and `TSC`
  are reset only on the falling edge of the synchronized reset, since their
  clock gate holds their clock. With the reset low from time 0, a two-state
  simulation reads them as 0, so that bench starts the reset high. The
  top-level bench writes them before use.
- The placed-netlist equivalence of revision 2 reads the ECO's routed
  netlist, with copies of a clock gate accepted, since the ECO layout has
  no placed stage of its own.
- The exact same-cycle completion of two carriers is reached only in the
  control registers' unit bench, which sign-off does not run, since at the
  ports the last words of two bursts came no closer than 69 `clk` cycles
  (run 2026-12-24-eco1, section 6).
- The faults of the newer checks are planted at a release. The fault of
  `scan_en` timing reads the router's extraction, since a fault's copy of
  the checkout holds no parasitics of sign-off, and the fault of the
  tightened `irq` bound is caught by sign-off's bench check of the ECO 1
  layout only.
- The gating slack of revision 2's clock gates (+0.721 ns at worst) is from
  an OpenSTA session run by hand on the signed-off layout, not from a
  project check. Sign-off's slack check covers the gating checks.
- The RLS engine's regressor and history (18 bits under one enable) meet
  the second selection's rule and stay ungated. Gated, they changed the
  synthesis of the RLS engine, which then broke the revision's equivalence
  with ECO 1 before the tap half bit at schedule age 3 was pinned, and they
  were not tried again.
- The first global route of the frozen layout leaves one track, which the
  repair's incremental route clears, and the ECO stage's incremental global
  route after its first sizing pass leaves eight gcells over, which the ECO
  stage's detailed routing closes with no violation (runs
  2026-12-24-overflow-trials and 2026-12-24-overflow-count).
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
command's lock, design, bench, mutant and coverage checks, takes the design
through placement with the floorplan and constraint checks, proves the
placed netlist equal to the RTL and runs early sign-off on the placed
design. It then builds the ECO 1 layout, whose pins revision 2 takes, and
does the same for revision 2 under its own configuration, with the proof of
its netlist against ECO 1's RTL with the completion change. CI took 18.4
minutes at commit `380bc11`. The lock check compares the locked files only
where the limits' lock folder lies beside the checkout, and otherwise
reports that nothing was compared. `make signoff` rebuilds the three
layouts to GDS, the frozen one, ECO 1 on its routed database and revision 2
as its layout and the completion ECO on it, and runs the whole sign-off and
the project's own checks on each. `make rev2-TARGET` runs any target on
revision 2's ECO layout in `build/rev2/eco` (`make rev2-finish`, `make
rev2-equiv-revision`), `make rev2-layout` builds the layout under it in
`build/rev2/layout`, `make rev2-ci-flow` and `make rev2-ci-equiv` take the
revision's own netlist through placement in `build/rev2/flow` as CI does,
and `make power-breakdown` gives power by unit
and register group from a sign-off run. `make eco-layout` builds the ECO layout alone in `build/eco1`, and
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
of it for the three layouts from a fresh clone with the release bars, after a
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
