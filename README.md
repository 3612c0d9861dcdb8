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
measured. The figures come from the layout frozen at commit `7782169` and
the whole sign-off run by `make signoff` at commit `aaa6968`, which rebuilt
nothing (run 2026-12-23-rtl-freeze in `runs/`, figures in
`runs/signoff.csv`). The bench figures come from sign-off's bench check of
the same RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, slow corner | 8.51 ns, setup slack >= 0 | +0.115 ns | sign-off, slack |
| Control clock `aclk` | 17.02 ns | met | sign-off, slack |
| Hold, slow and fast corners | >= 0 | +0.304 ns slow, +0.097 ns fast | sign-off, slack |
| Scan shift mode, 40 ns | setup and hold >= 0 | +22.229 ns setup, +0.097 ns hold | sign-off, slack |
| Uncertainty, derates, port budgets | as specified | sdc, constrained and exceptions pass | sign-off |
| Clock trees | `aclk` within 100 ps of `clk` | 28 ps; `clk` skew 0.419 ns | `make clocks` |
| Step time | <= 64 cycles | 64 cycles | bench, workload |
| Timeslot | <= 47,000 cycles (400 us) | 32,124 cycles | bench, workload |
| Static IR drop | <= 3% per rail | 0.044% on VDD, 0.026% on VSS | sign-off, ir |
| Signal layers | Metal1 to Metal5 | routing passes, no violation | sign-off, routing |
| Outline | 1.25:1 at 56% starting utilization, fixed at RTL freeze | 1,748.16 x 1,398.60 um die (1.2499), 56.1% | floorplan stage |
| Scripted register placement | >= 98% at their sites | 1,876 of 1,876 bits at their sites in the routed database | `make check-routed` |
| No path from an input to an output | none | none in either mode | `make check-flow` |
| DRC and LVS | no marker | both pass | sign-off |
| Size | about 31,000 cells | 53,413 placed, 56,764 routed, 46,106 synthesized, `RLS_MULTS` = 4 | `make placed-size` |
| Power at the workload | none set | 44.7 mW | sign-off, power |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks; the project's size check fails | `make signoff` |

The design is one flat level, so sign-off's timing is the flat timing of
the block.

## Status

The design is not signed off, because the project's own size check fails:
53,413 cells are placed against the specification's 31,000. Everything else
passes. The sign-off command gave SIGNOFF PASS on the layout of the frozen
RTL, with 30 checks passed (DRC and LVS included) and only levels, faults,
frozen and rebuilt not applicable. The project's own checks pass on the
same layout: equivalence of the RTL, synthesized and placed netlists, the
four-state reset simulation, the scan shift simulation through all 16
chains of the routed netlist, the floorplan, scan and register-column
check, the input-to-output path report and the clock report. Each of them
was seen to fail on a bad input.

The RTL is frozen at commit `c0461e4`, and the outline in the table is
written into the layout settings. The outline may not change from here on,
and any later RTL change needs a reason from a report, a review or a
failing test.

The items still open:

- The placed size is 53,413 cells against the specification's 31,000
  (`placed-size` in `signoff/pending`). Four lanes are the fewest that keep
  the 64-cycle step. The specification's size section corrects the planned
  size unit by unit.
- The locked limit of 62,000 cells is a ceiling on the synthesized count,
  twice the estimate, because synthesis settings alone move the count by
  half. The planned size is held by the project's own size check.
- Global routing ends over the capacity held back per layer, with 32,132
  gcell overflows and the tightest area at 135% (`global-route-overflow`
  in `signoff/pending`). Detailed routing clears it with no violation.
- Two mutation survivors change nothing at the ports: the traceback
  buffer's reset and the correlator's shift register load in its last
  state. The clock-gate test enable is tested by a unit bench of the
  wrapper, which sign-off's mutant run does not read.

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
