# Murter-RRM

Murter-RRM is the idle-mode SSB measurement engine of a low-power 5G NR modem.
At each paging occasion it captures the predicted sample windows of the serving
cell and up to seven neighbours, correlates them against PSS and SSS references
in a bank of 12 complex lanes, sums the squared correlations into an energy
table of 8 cells x 8 beams x 32 lags, finds the delay window of maximum energy
for each beam, and reports RSRP and sub-sample timing on a 64-bit stream. A
drift predictor keeps the last two occasions of each beam and places the next
windows. The block is one flat level, `murter_rrm`, on the ASAP7 kit at
1.10592 GHz, with eleven SRAM macros.

![Placed layout](runs/place.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, and the review findings in `doc/design_review.rst`.

## Targets and results

Figures come from the run named in each row. Commit fdbf879 holds the RTL and
flow that the trial placement used, and commit b8bb958 the bench and sign-off
configuration of the RTL runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| clk_bb setup at SS, OCV | 904.2245 ps, slack >= 0 | +70.3 ps placed, +54.3 ps after the clock tree | trial placement run 4 (flow timer, placement parasitics) |
| clk_bb hold at SS and FF | slack >= 0 | +10.1 ps after the clock tree | trial placement run 4 (flow timer) |
| clk_ring setup | 10 ns | +5,058 ps placed | trial placement run 4 |
| Constraints, port budgets, exceptions | the specification's limits | PASS (sdc, constrained, exceptions) | `signoff run --early` on the placed database |
| Throughput of one SSB position | <= 25,920 cycles, <= 8,640 per lane-width | 25,194 cycles, 8,398 per lane-width | bench run `+test=workload` |
| Bench | every run passes | 12 of 12 runs pass, 28 s | `signoff run --only lock,design,bench` |
| Coverage | 90 % lines and branches | 98.2 % lines, 96.8 % branches | `signoff run --only mutants,coverage` |
| Mutants | 26 of 30, 14 of 20 control | 93.3 %, 80.0 % (6 survivors) | `signoff run --only mutants,coverage` |
| Outline | 2:1 rectangle, 52 % utilization | 251.64 x 125.82 um core, 51.9 % | trial placement run 4 |
| Vt mix | SLVT <= 28 % of cells | 0 % | trial placement run 4 |
| Size | about 48,000 placed cells | 70,119 placed cells at 12 lanes | trial placement run 4 |
| Skew within clk_bb | <= 80 ps | not measured yet | |
| Static IR drop | <= 2 % per rail | not measured yet | |
| Rule report | clean | not run yet | |

## What is closed and what is open

Closed: the specification, the bit-exact model and its cases, the RTL of every
unit at full size, the bench with all twelve runs passing, coverage and
mutants above their bars, the constraints of both modes, and the flow through
placement with setup met at SS.

Open:
- The design is not signed off. No full `signoff run` has been made yet, and
  routing, the GDS, IR drop, skew and the rule report are still to come.
- The placed design has 70,119 cells against the planned 48,000. Twelve lanes,
  the smallest count that the specification accepts, is the setting nearest
  the plan (`runs/first-synthesis.rst`).
- Six mutants survive and are being answered with better tests.

The design is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs the `signoff` command installed on the machine (its sign-off
is only SIGNOFF PASS), OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog and
Python 3 with NumPy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's own
checks, regenerates the cases and compares them with the committed ones, runs
`signoff run --only lock,design,bench,mutants`, builds the flow through
placement, runs `signoff run --early` on the placed database, and checks the
placed design against the floorplan and scan targets.

| Command | Does |
|---|---|
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | lock, design and bench on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, one stage at a time, databases in `build/flow` |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off run and the project's own checks |
