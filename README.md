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

The design is not signed off. The RTL is frozen at commit 2b90b36. Layout A
is the routed, filled GDS of the flow of e622758 (RTL of 88bfc77), on which
the first full `signoff run` was made. Layout B is the rebuild with the
frozen RTL, the outline of 53de8f2 and the power grid of c68bf23, judged by a
partial run with the constraints of 56b58d8. The records are
`runs/full-signoff.rst` and `runs/runs.rst`. The 25 ps input hold margin and
the 20 % slew margin of 56b58d8 and 53de8f2 have not been run to a layout.

| Target | Specification | Result | Run |
|---|---|---|---|
| clk_bb setup at SS, OCV, func | 904.2245 ps, slack >= 0 | +24.6 ps (TT +159.5, FF +224.0) | sign-off, layout B |
| Hold, every mode and corner | slack >= 0 | -17.1 ps at SS, -8.4 at TT, -5.6 at FF, one port path (`scan_in[0]`) | sign-off, layout B |
| clk_ring and scan shift at 100 MHz | slack >= 0 | setup +4,522 ps in shift at SS | sign-off, layout B |
| Constraints, port budgets, exceptions, clocks | the specification's limits | PASS | sign-off, layout B |
| Skew within clk_bb | <= 80 ps at every corner | 29.5 ps (sign-off's clock_skew figure); 45.0 / 35.0 / 29.4 ps at SS / TT / FF by `scripts/clock_skew.py` | layout B; layout A |
| Slew, capacitance | Liberty limits | 49 pins over 0.32 ns at SS (worst 0.340 ns) | sign-off, layout B |
| Static IR drop | <= 2 % per rail, 3.5 mW per SRAM | 1.08 % (VSS), 0.86 % (VDD); 2.80 % on layout A | sign-off, layout B |
| Power | reported | 89.8 mW, 66.2 mW of it SRAMs | sign-off, layout B |
| DRC, LVS, routing | clean | PASS (LVS traces metal to pins, the kit has no LVS deck) | sign-off, layout A |
| Equivalence, gate-level simulation | pass | PASS | sign-off, layout A |
| RTL against the final netlist | every register proved | 220 of 9,106 registers and 56 SRAM inputs not proved (outputs 356 of 356 proved) | `rtl` check on the frozen RTL's netlist |
| Throughput of one SSB position | <= 25,920 cycles, <= 8,640 per lane-width | 25,194 cycles, 8,398 per lane-width | bench `+test=workload` |
| Bench | every run passes | 12 of 12 runs pass | `signoff run --only lock,design,bench` |
| Coverage | 90 % lines and branches | 98.5 % lines, 97.5 % branches | sign-off, layout A |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 (`runs/mutants.rst`) | sign-off, layout A |
| Scan | eight chains within one flop, shifted through | 8 chains of 1,130 to 1,131 flops, 1 lockup latch; shift simulation PASS on both layouts | `scripts/floorplan_check.py`, `scripts/scan_shift.py`, layouts A and B |
| Outline | 2:1 rectangle, 52 % utilization | core 255.42 x 127.71 um, die 264.06 x 132.03 um (2.000:1), 51.9 % | `scripts/utilization.py`, layout B |
| Vt mix | SLVT <= 28 % of cells | 0.47 % | `scripts/vt_mix.py`, layout B |
| Rule report | clean | padding and M7 reservation clean; 51 trunk shapes on 17 nets outside M5-M6 | `scripts/rule_report.py`, layout B |
| Size | about 48,000 placed cells | 69,674 placed cells at 12 lanes | sign-off, layout B |

## RTL freeze

The RTL is frozen at commit 2b90b36. Layout B holds 9,411.3 um2 of standard
cells, 129.7 um2 of taps and 7,383.6 um2 of SRAMs (11 macros). At 52 %
utilization these give a 2:1 core of 255.42 x 127.71 um (51.9 %), which the
flow derives from the routed cell area in `flow/floorplan_size.tcl`. Both
SRAM rows fit it with their 1 um halos and 10 um channels, which
`scripts/floorplan_check.py` confirms on every placement (design review R12).
After freeze an RTL change needs a reason from a report, a review or a
failing test. The rtl check's open item is such a reason.

## What is closed and what is open

Closed: the specification, the model and its cases, the RTL, the bench,
coverage and mutants (both in CI), the floorplan, outline and scan targets,
the power grid's drop, DRC, LVS, equivalence, gate-level simulation,
structure, crossings and the constraints of both modes.

Open, each listed in `signoff/pending`:
- Hold misses on one input port path (-17.1 ps at SS) and 49 slew misses on
  layout B. The flow's fixes for both have not been run to a layout.
- The ECO stage's detailed route crashed on layout B, so `make` (which ends
  with the ECO) fails there, and no ECO variant exists.
- The rtl check does not prove 220 registers against the RTL.
- The trunk rule fails on 17 clock trunk nets (51 shapes, 19.9 um on M4)
  after three attempts.
- No full run has been made on layout B, and none recorded with `--record`.
- The placed design has about 70,000 cells against the planned 48,000, at
  the smallest lane count that the specification accepts
  (`runs/first-synthesis.rst`).
- The bench's runs took up to 47 s together on a loaded machine, against the
  40 s that the sign-off command's notes ask for.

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
| `make eco` (or `make`) | the timing ECO on the routed layout, one corner a session, into the `eco` variant |
| `make check-own`, `make check-faults` | the project's own checks on the final layout, and each check failing on a planted fault |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off run and the project's own checks |
