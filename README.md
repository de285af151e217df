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

The figures below come from release 1.5 (`runs/release-1.5.rst`): one
`make signoff JOBS=8` (12 flow threads) from a clean clone of 08d45db into an
empty build folder, run once to its end, with nothing continued or copied.
Release 1.5 is a new layout of the RTL that mends four faults of the ring
node and the drift predictor (design review rows F1 to F4). Its sign-off run
gave SIGNOFF PASS, and every own check passed but the rule report, which now
exempts only the via stack at a trunk pin and fails on the new route
(`signoff/pending`). On the same build, `signoff run --release` from the
project folder gave SIGNOFF PASS (29 passed, the lock and the record
compared, release bars met). The block is **not signed off** at release 1.5. Figures
that rest on the SRAMs' typical-only Liberty view are estimates
(`runs/sram-typical.rst`).

| Target | Specification | Result | Run |
|---|---|---|---|
| clk_bb setup at SS, OCV, func | 904.2245 ps, slack >= 0 | +9.4 ps, TNS 0 (TT +134.1, FF +192.3) | sign-off, release 1.5 |
| Hold, every mode and corner | slack >= 0 | +6.4 ps at FF, +12.5 at TT, +14.0 at SS | sign-off, release 1.5 |
| clk_ring and scan shift at 100 MHz | slack >= 0 | setup +4,479.4 ps in shift at SS | sign-off, release 1.5 |
| SRAM paths (estimates) | slack >= 0, hold into an SRAM above the margin (23 ps at SS, 4 ps at FF) | SS setup +265.9 ps into an SRAM; hold into an SRAM +68.6 ps at SS, +7.8 ps at FF | `make sram-timing`, release 1.5 |
| Constraints, port budgets, exceptions, clocks | the specification's limits | PASS, port skew 22.3 ps of 45.2 | sign-off, release 1.5 |
| Skew within clk_bb, SRAMs included | <= 80 ps at every corner | 52.8 / 39.9 / 34.7 ps at SS / TT / FF | `scripts/clock_skew.py`, release 1.5 |
| Slew, capacitance, fanout | Liberty limits | PASS at every corner | sign-off, release 1.5 |
| Static IR drop | <= 2 % per rail | 1.144 % (8.0 mV), an estimate with 3.5 mW per SRAM | sign-off, release 1.5 |
| Power | reported | 93.3 mW at TT on the workload run, 68.1 mW of it the SRAMs | sign-off, release 1.5 |
| DRC, LVS, routing | clean | PASS (DRC on the 76 of the die's 378 windows that the command draws; LVS traces metal to pins, the kit has no LVS deck) | sign-off, release 1.5 |
| Equivalence, gate-level simulation, rtl check | pass | PASS, with 3 of 28,293 compare points of the rtl check on 20,000 random cycles, not proved | sign-off, release 1.5 |
| Throughput of one SSB position | <= 25,920 cycles, <= 8,640 per lane-width | 25,194 cycles, 8,398 per lane-width | bench `+test=workload` |
| Ring response under the densest master | within 80 clk_ring cycles of the take (interface, "Node rules") | 69 cycles | bench `+test=registers,refload,collide,lone_word,dense_master,status_end` |
| Bench | every run passes | 12 of 12 runs pass, 32.2 s of simulation in all (the command's note asks for 40 s at most) | sign-off, release 1.5 |
| Coverage | 90 % lines and branches | 98.6 % lines, 97.7 % branches | sign-off, release 1.5 |
| Mutants | 85 % of all, 70 % of control | 29 of 30, 17 of 20 (`runs/mutants.rst`) | sign-off, release 1.5 |
| Scan | eight chains within one flop, shifted through | 8 chains, 1 lockup latch; shift simulation PASS | `scripts/scan_shift.py`, release 1.5 |
| Four-state simulation | no control output unknown after reset | PASS | `make check-own`, release 1.5 |
| Outline | 2:1 rectangle, 52 % utilization, die at most 34,900 um2 | die 264.06 x 132.03 um (34,863.8 um2, 2.000:1), core 255.42 x 127.71 um, 52.79 % | sign-off and `scripts/utilization.py`, release 1.5 |
| Vt mix | SLVT <= 28 % of cells | 0.48 % | `scripts/vt_mix.py`, release 1.5 |
| Rule report | clean | **FAIL**: 3,800 shapes outside M5-M6 and the pin via stacks on 146 of 149 trunk nets, 361.4 um of wire; padding and M7 reservation clean | `scripts/rule_report.py`, release 1.5 |
| Size | first estimate about 48,000 placed cells; the specification now gives the measured size | 72,517 standard cells at 12 lanes (70,371 on layout C, by unit in the specification) | sign-off, release 1.5 |

## Releases

| Release | Commit | Verdict |
|---|---|---|
| 1.5 | 08d45db (built by one clean `make signoff`, 1 h 48 min) | SIGNOFF PASS inside that `make signoff` (28 passed, the record compared); on the same build SIGNOFF PASS with `--release` from the project folder (29 passed, the lock and the record compared, release bars met); every own check PASS but the rule report (FAIL, listed in `signoff/pending`); hand-off checks PASS; not signed off |
| 1.4 | 1fa8f5f (built by one clean `make signoff`, 3 h 24 min) | SIGNOFF PASS inside that `make signoff` (28 passed); on the same build SIGNOFF PASS with `--record` (28 passed) and with `--release` (29 passed, the lock and the record compared, release bars met) from the project folder; every own check PASS with the rule report of that time; declared signed off, and withdrawn for the four design faults mended in release 1.5 and the rule report's 1 um pin reach (design review F1 to F5) |
| 1.3 | 19f45ea (built by one clean `make signoff`, 3 h 12 min) | SIGNOFF FAIL inside that `make signoff`, the rtl check alone (27 passed); on the same build SIGNOFF PASS with `--record` (28 passed) and with `--release` (29 passed, the lock and the record compared, release bars met) from the project folder; every own check PASS with a clean rule report; not declared signed off |
| 1.2 | 72f744a (layout built in two steps: a clean `make signoff` of 6936015 through the route, then the trunk wire edit and `make eco` on a copy) | SIGNOFF PASS with `--record` from the project folder (28 passed, the lock compared); and with `--release` (29 passed, the record compared, release bars met); every own check PASS with a clean rule report; not yet built by one `make signoff` of the release commit, so not declared signed off |
| 1.1 | ac983b6 (built by one clean `make signoff`) | SIGNOFF PASS, and with `--release` from the project folder (29 passed, the lock compared, release bars met); rule report FAIL on the trunk layers, so not signed off |
| 1.0 | 206b09b (layout D, built in three continued steps) | SIGNOFF PASS with `--release` (lock not compared); rule report FAIL on the trunk layers, not signed off |

Release 1.5 is a new layout: the RTL change 154a377 mends the four faults,
the trunk wire edit of release 1.4's route is no longer run (it runs at
1fa8f5f), and the flow routes with 12 threads. Release 1.4 has the layout of
release 1.3, built again by one `make signoff`
with the sign-off command's patience raised from 4 to 8. Release 1.3 has the
layout of release 1.2, built by one `make signoff` of its commit instead of
two steps. Release 1.2 adds to 1.1 the clock trunk keep-out in the routing stage and
the trunk wire edit after it, which together cleared the rule report of
that time, with its 1 um pin reach (`runs/trunk-keepout.rst`). Release 1.1 added to 1.0 the SRAM hold margin in
the hold repairs (the specification's "SRAM hold margin"), the Liberty check
on every port, and the make targets that rebuild the SRAM path and trunk
records.

`make handoff` writes the views into `build/handoff/` from the final database,
and `make signoff` ends with it:

| View | Contents |
|---|---|
| GDS | the final, filled layout as the flow streamed it (the SRAMs are empty cells, because the kit ships no layout for them) |
| LEF abstract | outline, signal pins on their edges and layers, VDD and VSS pins on M9, obstructions on M1 to M8 with every reserved M7 track left open |
| Netlists | with the physical-only cells for the top's LVS, and without them for simulation and timing |
| Liberty | func at SS, TT and FF, shift at SS and FF, each written in a session of its own from the SDC without `set_driving_cell` |
| SPEF | SS, TT and FF, one extraction (the kit has one set of RC rules) |
| SDC | func and shift, as the flow reads them (they source the sign-off command's port budget procedures) |
| Rule report | the output of `scripts/rule_report.py` on the final database |

`scripts/handoff_lef.py` checks the abstract's pins, edges and reserved tracks
(PASS, 8 items on release 1.5), and `scripts/handoff_liberty.py` holds every
arc of every port in each view to the layout's own timing within 2 ps (PASS,
22 items, 1,061 to 1,063 arcs a view, worst difference 0.0003 ps). Both fail on
planted faults in `make check-faults`. `doc/integration.rst` is written for
the engineer who places the block, with the figures of release 1.5.

## RTL freeze

The RTL was frozen at commit 2b90b36. Two changes followed, each with its
reason: e0eca29, because the rtl check left 220 registers unproved
(`runs/full-signoff.rst`), and 154a377, which mends four faults of the ring
node and the drift predictor that bench tests now show (design review rows
F1 to F4, `runs/release-1.5.rst`). The outline was fixed at RTL freeze from layout C's
routed area (9,550.5 um2 of standard cells and taps, 7,383.6 um2 of SRAMs) at
52 % utilization, and is now a setting (`DIE_AREA`, `CORE_AREA` in
`flow/config.mk`) that the specification's limits hold to 34,900 um2. Both
SRAM rows fit it with their 1 um halos and 10 um channels, which
`scripts/floorplan_check.py` confirms on every placement. Any further RTL
change needs a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, the model and its cases, the RTL, the bench,
coverage and mutants (both in CI), the floorplan, outline and scan targets,
timing in both modes at every corner, port skew, slew, capacitance and
fanout, the power grid's drop, DRC, LVS, routing, equivalence, the rtl
check, gate-level simulation, structure, crossings, the constraints of both
modes, and the hand-off views and their checks. The slew that the ECO used
to repair after routing is prevented at placement by a fan-out limit
(`runs/fanout-slew.rst`), and the planned size is corrected to the measured
one (`runs/cell-census.rst`).

Open, listed in `signoff/pending`:
- The rule report fails on the clock trunk layers. It exempts only the via
  stack at a pin of a trunk net, and release 1.5's route has 3,800 shapes
  outside M5-M6 and those stacks on 146 of 149 trunk nets, 361.4 um of wire
  (33.9 on M2, 133.7 on M3, 192.9 on M4, 0.9 on M7). Of the 1,133 pin stacks,
  818 stop below M5 and go on as M2 to M4 wire, most pieces under 1 um,
  because the detailed router takes the trunk range as guide cost only. The
  keep-out sites were drawn for release 1.1's placement and the trunk wire
  edit for release 1.4's route, and neither was redrawn. With the old 1 um
  pin reach the same layout has 65 shapes on 20 nets. No attempt at this
  stricter rule has been made yet.

Open, or weak:
- The rtl check of the sign-off command gave two verdicts on one RTL and one
  final netlist at a patience of 4 (`runs/release-1.3.rst`). At a patience of
  8 it has passed in every run since, but the verdict still rests on the
  command's time-outs, so keep a sign-off run's machine lightly loaded;
  `make rtl-check` runs the check alone on a built layout.
- DRC covers the windows that the command draws (76 of the die's 378), not
  the whole die.
- Hold at FF keeps +6.4 ps beyond the 8 ps uncertainty, timed on the block
  alone; the integration notes ask for it to be timed again flat in the top.
- The SRAM view is typical-only, so SRAM path slack at SS and FF, the drop
  and the power are estimates. Hold into the SRAMs keeps a margin derived from
  the kit's flop spread (23 ps at SS, 4 ps at FF), itself an estimate.
- About 120 cells serve no function (`runs/cell-census.rst`, counted on
  release 1.4); removing them needs an RTL change.
- Four mutants survive (27, 97, 101 and 107), the same mutations that
  `runs/mutants.rst` lists with the reason why no legal stimulus shows them
  at the ports; the predictor's change moved the three in `rrm_drift.sv` down
  by three lines.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, one stage at a time, databases in `build/flow`; the detailed route blocks the clock trunk keep-out sites of `flow/trunk_keepout.txt`, and repeats exactly at the default of 12 threads (`FLOW_CORES`) |
| `make eco` (or `make`) | the ECO on the routed layout, one corner a session, into the `eco` variant: slew misses read from extraction, setup and hold repair, every net routed again from its guide; a clean corner passes its input on unchanged; then the port skew step and the final stage |
| `make trunk-route`, `make trunk-block` | the held-wire trunk route and the trunk blockage ECO beside the ECO, for their records only |
| `make sram-timing`, `make trunk-sites`, `make trunk-images`, `make clock-arrivals` | the SRAM path and trunk shape records on the built layout, into `build/records/`, and each clock's mean arrival and spread at its registers from the sign-off run's timing tables; `trunk-sites` counts shapes by the old 1 um pin reach and runs at commit 1fa8f5f |
| `make rtl-check` | the sign-off command's rtl check alone on the built layout, into `build/signoff/rtl` |
| `make handoff` | the hand-off views in `build/handoff/` and their checks |
| `make check-own`, `make check-faults` | the project's own checks on the final layout, and each check failing on a planted fault |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off run, the project's own checks and the hand-off views |
