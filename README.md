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

![Routed layout](runs/route.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, and the review findings in `doc/design_review.rst`.

## Targets and results

Figures come from the run named in each row; the records are in `runs/`.
The RTL is that of commit b7748cc (unchanged since). The routed layout was
built by the flow of commit 647c48c, and the trial placement by commit
fdbf879. Slack from the flow's own timer, one corner a session, parasitics
estimated from placement (the routed layout was not extracted).

| Target | Specification | Result | Run |
|---|---|---|---|
| clk_bb setup at SS, OCV, func | 904.2245 ps, slack >= 0 | +15.1 ps routed (+70.3 ps placed) | first route; trial placement run 4 |
| clk_bb hold at SS and FF | slack >= 0 | -1.8 ps at SS (1 endpoint), -9.9 ps at FF (150 endpoints), routed | first route |
| clk_ring setup | 10 ns | +4,902 ps routed | first route |
| Scan shift at 100 MHz | slack >= 0 | setup +4,843 ps, hold as func | first route |
| Constraints, port budgets, exceptions | the specification's limits | PASS (sdc, constrained, exceptions) | `signoff run --early` on the placed database |
| Skew within clk_bb | <= 80 ps at every corner | 24.3 ps at SS, 16.9 ps at TT, 12.6 ps at FF (flop and SRAM clock pins, parasitics extracted by the script) | `scripts/clock_skew.py`, first route |
| Throughput of one SSB position | <= 25,920 cycles, <= 8,640 per lane-width | 25,194 cycles, 8,398 per lane-width | bench run `+test=workload` |
| Bench | every run passes | 12 of 12 runs pass | `signoff run --only lock,design,bench` |
| Coverage | 90 % lines and branches | 98.5 % lines, 97.5 % branches | `signoff run --only mutants,coverage` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 (5 survivors, `runs/mutants.rst`) | `signoff run --only mutants,coverage` |
| Scan | eight chains within one flop | 8 chains of 1,130 to 1,131 flops, 1 lockup latch | `scripts/floorplan_check.py` on the placed database |
| Outline | 2:1 rectangle, 52 % utilization | core 251.64 x 125.82 um; 51.9 % placed, 53.5 % routed; die 1.967:1 | trial placement run 4; first route |
| Vt mix | SLVT <= 28 % of cells | 0.50 % | `scripts/vt_mix.py`, first route |
| Rule report | clean | padding and M7 reservation clean; 161 trunk shapes on 46 nets outside M5-M6 | `scripts/rule_report.py`, first route |
| Routing | no overflow, no violation | no overflow, 0 router violations | first route |
| Size | about 48,000 placed cells | 70,054 routed cells at 12 lanes | first route |
| Static IR drop | <= 2 % per rail | not measured | |
| DRC, LVS, power | clean | not run | |

## What is closed and what is open

Closed: the specification, the bit-exact model and its cases, the RTL of every
unit at full size, the bench with all twelve runs passing, coverage and
mutants above their bars, the constraints of both modes, the floorplan and
scan targets, and a routed layout with setup met at SS and skew within 80 ps.

Open, each listed in `signoff/pending`:
- The design is not signed off. No full `signoff run` has been made, since
  fill, the GDS and the ECO for the hold misses were not reached. The RTL is
  not frozen yet.
- Hold misses up to 9.9 ps at FF on 150 endpoints of the routed layout.
- The trunk rule fails on 46 clock trunk nets, whose detailed routes take
  wire below M5.
- Utilization is 53.5 % at the routed layout against 52 %, and the die is
  1.967:1 while the core is 2:1.
- The placed design has about 70,000 cells against the planned 48,000.
  Twelve lanes, the smallest count that the specification accepts, is the
  setting nearest the plan (`runs/first-synthesis.rst`).
- The scan shift simulation through the chains is not written yet.
- In shift mode, hold across the clk_ring to clk_bb crossing is timed on the
  functional D inputs, whose clock trees differ by about 250 ps. Sign-off's
  shift-mode hold has not been run on the routed layout.
- The bench's runs took 47 s together on a loaded machine, against the 40 s
  that the sign-off command's notes ask for.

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
