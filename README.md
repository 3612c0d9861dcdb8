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
measured, with the run that measured it. The figures come from commit
`994699f` (layout and sign-off runs 2026-12-23-signoff-first and 2026-12-23-signoff-second in `runs/`; the bench figures come from sign-off's bench check on the same RTL).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Trial placement, slow corner | WNS no worse than -0.43 ns | WNS +0.140 ns, TNS 0, 54,100 cells, 59.4% of the free core | flow, placement stage |
| Core clock `clk`, slow corner | 8.51 ns, setup slack >= 0 | -0.388 ns on 236 endpoints | signoff-second |
| Control clock `aclk` | 17.02 ns | met | signoff-second |
| Hold, slow and fast corners | >= 0 | +0.080 ns | signoff-second |
| Scan shift mode, 40 ns | setup and hold >= 0 | met | signoff-second |
| Uncertainty, derates, port budgets | as specified | sdc, constrained and exceptions pass | signoff-first |
| Step time | <= 64 cycles | 64 cycles | bench, workload |
| Timeslot | <= 47,000 cycles (400 us) | 32,124 cycles | bench, workload |
| Static IR drop | <= 3% per rail | 0.027% | signoff-second |
| Signal layers | Metal1 to Metal5 | routing passes, no violation | signoff-first |
| Outline | 1.25:1 at 56% starting utilization | 1,739.04 x 1,391.04 um die (1.2502), 55.8% | flow, floorplan stage |
| Scripted register placement | >= 98% at their sites | 1,924 of 1,924 bits at placement; routed database not yet checked | flow, columns stage |
| DRC and LVS | no marker | both pass | signoff-first |
| Size | about 31,000 cells | 56,816 placed, 46,136 synthesized, `RLS_MULTS` = 4 | signoff-second |
| Sign-off verdict | SIGNOFF PASS | not signed off | both runs |

## Status

The design is not signed off. The RTL, the reference model, the testbench
and the layout flow to GDS are complete, and the first whole sign-off ran
on the committed top level. The bench passes bit-exact against the model
with mutants and coverage in CI, and DRC, LVS, routing, antennas, the power
grid, IR drop, power, gate-level simulation and equivalence pass on the
routed design. The items still open stand in `signoff/pending`:

- setup at the slow corner misses by 0.388 ns in the RLS schedule decode;
- the reset synchronizers' first stage also feeds the port ready flops;
- sign-off's RTL comparison cannot read the RTL, whose unpacked-array
  indexes leave memory cells;
- the placed size is 56,816 cells against the planned 31,000;
- no whole run has been recorded in `runs/signoff.csv` yet.

The RTL is not frozen, so the outline is still derived from the netlist at
the floorplan stage. The project's own checks (equivalence in two steps,
the four-state reset simulation, the scan shift simulation through all 16
chains and the floorplan check) pass. The register columns have been
counted at placement only, and the clock report and placed-size scripts
have not yet been seen to fail on a bad input.

## Build and test

The test command, which CI runs, is

    make ci

It checks the generated schedule against its generator, runs the sign-off
command's lock, design, bench and mutant checks, takes the design through
placement with the floorplan and constraint checks, proves the placed netlist
equal to the RTL and runs early sign-off on the placed design. `make signoff`
rebuilds the layout to GDS and runs the whole sign-off and the project's own
checks. Other targets are `make bench`, `make unit-tests`, `make model-tests`,
`make place`, `make route`, `make gds` and `make views`, which writes
the abstract, timing views and constraints for chip integration.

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
| `doc/integration.rst` | Notes for chip integration |
| `doc/design_review.rst` | Review findings and their cover |
| `runs/` | Run table and records of the runs that decided something |
