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

`signoff run signoff/murter_rrm.toml -j 8` ends in SIGNOFF PASS on the
current layout (29 checks passed, 5 not applicable), a run made on commit
16c9cd9. The RTL's last change is e0eca29. The layout is the ECO layout that
`make` builds with the flow of e4cd994; its full run with `--record` (both
modes, SS, TT and FF, 8 threads, 38 minutes) is in `runs/full-signoff.rst`
(section "Layout C"), `runs/runs.rst` and `runs/signoff.csv`. Two of the
project's own targets stay open (below). Figures come from those runs and
from `make check-own` on the same layout, unless the row names another.

| Target | Specification | Result | Run |
|---|---|---|---|
| clk_bb setup at SS, OCV, func | 904.2245 ps, slack >= 0 | +14.0 ps, TNS 0 (TT +133.3, FF +195.6) | sign-off, layout C |
| Hold, every mode and corner | slack >= 0 | +4.0 ps at FF, +11.8 at TT, +24.1 at SS | sign-off, layout C |
| clk_ring and scan shift at 100 MHz | slack >= 0 | setup +4,469 ps in shift at SS | sign-off, layout C |
| Constraints, port budgets, exceptions, clocks | the specification's limits | PASS | sign-off, layout C |
| Skew within clk_bb, SRAMs included | <= 80 ps at every corner | 51.7 / 41.5 / 35.7 ps at SS / TT / FF | `scripts/clock_skew.py`, layout C |
| Slew, capacitance | Liberty limits | PASS at every corner | sign-off, layout C |
| Static IR drop | <= 2 % per rail | 0.86 % (VDD), 1.07 % (VSS) | sign-off, layout C |
| Power | reported | 89.9 mW at TT on the workload run | sign-off, layout C |
| DRC, LVS, routing | clean | PASS (DRC on 76 of the die's 378 windows, which the command draws; LVS traces metal to pins, the kit has no LVS deck) | sign-off, layout C |
| Equivalence, gate-level simulation | pass | PASS | sign-off, layout C |
| RTL against the final netlist | every register proved | PASS (3 of 28,290 points rest on 20,000 random cycles) | sign-off, layout C |
| Throughput of one SSB position | <= 25,920 cycles, <= 8,640 per lane-width | 25,194 cycles, 8,398 per lane-width | bench `+test=workload` |
| Bench | every run passes | 12 of 12 runs pass | sign-off, layout C |
| Coverage | 90 % lines and branches | 98.5 % lines, 97.5 % branches | sign-off, layout C |
| Mutants | 85 % of all, 70 % of control | 29 of 30, 17 of 20 (`runs/mutants.rst`) | sign-off, layout C |
| Scan | eight chains within one flop, shifted through | 8 chains of 1,130 to 1,131 flops, 1 lockup latch; shift simulation PASS | `scripts/scan_shift.py`, layout C |
| Four-state simulation | no control output unknown after reset | PASS | `make check-own`, layout C |
| Outline | 2:1 rectangle, 52 % utilization | core 255.42 x 127.71 um, die 264.06 x 132.03 um (2.000:1), 52.04 % | `scripts/utilization.py`, layout C |
| Vt mix | SLVT <= 28 % of cells | 0.51 % | `scripts/vt_mix.py`, layout C |
| Rule report | clean | padding and M7 reservation clean; 53 trunk shapes on 18 nets outside M5-M6 | `scripts/rule_report.py`, layout C |
| Size | about 48,000 placed cells | 70,371 standard cells at 12 lanes | `scripts/vt_mix.py`, layout C |

## RTL freeze

The RTL was frozen at commit 2b90b36. One change followed, with its reason
from a report: e0eca29, because the rtl check left 220 registers unproved
(`runs/full-signoff.rst`). Layout C holds 9,591.1 um2 of standard cells and
taps and 7,383.6 um2 of SRAMs (11 macros). At 52 % utilization these give a
2:1 core of 255.42 x 127.71 um (52.04 %), which the flow derives from the
routed cell area in `flow/floorplan_size.tcl`. Both SRAM rows fit it with
their 1 um halos and 10 um channels, which `scripts/floorplan_check.py`
confirms on every placement (design review R12). Any further RTL change
needs a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, the model and its cases, the RTL, the bench,
coverage and mutants (both in CI), the floorplan, outline and scan targets,
timing in both modes at every corner, slew and capacitance, the power
grid's drop, DRC, LVS, routing, equivalence, the rtl check, gate-level
simulation, structure, crossings and the constraints of both modes.

Open, each listed in `signoff/pending`:
- The trunk rule fails on 18 clock trunk nets (53 shapes, 10.3 um on M4)
  after three attempts (`scripts/rule_report.py`).
- The placed design has about 70,000 cells against the planned 48,000, at
  the smallest lane count that the specification accepts
  (`runs/first-synthesis.rst`).
- The bench's runs took 39 s together on a lightly loaded machine and 62 s
  inside the full run, against the 40 s that the sign-off command's notes
  ask for.

DRC covers the windows that the command draws (76 of the die's 378), not
the whole die.

The design is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs the `signoff` command installed on the machine (its sign-off
is only SIGNOFF PASS), OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog and
Python 3 with NumPy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's own
checks, regenerates the cases and compares them with the committed ones, runs
`signoff run --only lock,design,bench,mutants,coverage`, builds the flow through
placement, runs `signoff run --early` on the placed database, and checks the
placed design against the floorplan and scan targets.

| Command | Does |
|---|---|
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | lock, design and bench on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, one stage at a time, databases in `build/flow` |
| `make eco` (or `make`) | the ECO on the routed layout, one corner a session, into the `eco` variant: slew misses read from extraction, setup and hold repair, every net routed again from its guide; a clean corner passes its input on unchanged |
| `make check-own`, `make check-faults` | the project's own checks on the final layout, and each check failing on a planted fault |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off run and the project's own checks |
