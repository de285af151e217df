Clean-checkout sign-off
=======================

Layout D is the first layout built by ``make signoff`` from a clean checkout
into an empty build folder, with 8 threads for the flow (``FLOW_CORES=8``) and
8 jobs for the sign-off run (``JOBS=8``). It carries the fixed outline, the
fan-out limit at placement and the clk_bb root balance of 0be7d0f and
d658283. The run was made in three steps, each continuing the build folder
of the one before, because two of its results called for a flow change.

Step 1: clean checkout to the trunk route
-----------------------------------------

A clone of a6a1ca1 built synthesis to global routing (``make grt``) and then
ran ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2 min
     -
   * - Floorplan
     - 1 min
     - die 264.06 x 132.03 um as set
   * - Placement
     - 7 min
     - 38 fan-out and 22 slew repairs, 91 buffers in 60 nets
   * - Clock tree
     - 2 min
     - root offset +12.8 ps after one balance buffer, setup +3.7 ps, hold
       +10.0 ps (placement parasitics)
   * - Global route
     - 3 min
     - no overflow
   * - Detailed route
     - 42 min
     - 0 violations
   * - Final
     - 3 min
     -
   * - ECO at SS
     - 5 min
     - setup +5.0 ps, hold +25.7 ps, 0 slew and 0 capacitance misses: nothing
       to repair
   * - ECO at FF
     - 3 min
     - setup +192.4 ps, hold +4.5 ps: nothing to repair

The ECO found no slew miss, so the fan-out limit removed the cause of the 50
misses of layout C (``runs/fanout-slew.rst``).

The trunk step of that clone crashed in the router's write-back
(``dbITerm::setAccessPoint``). The clone was brought to f48ec2b, which wipes
the whole pin access catalog first, and ``make signoff`` went on from the
trunk step: 0 routing violations, and 16 trunk shapes on 4 nets in the rule
report, against 52 on 21 nets on the same layout without the step
(``runs/trunk-diagnosis.rst``).

Step 2: sign-off of layout D1
-----------------------------

The sign-off run on that layout (D1) failed three checks before it was
stopped:

.. code-block:: text

   FAIL  clocks   15 of 16 items passed
         fail port_skew/func/SS/clk_bb: 0.046563 ns (at most 0.045211),
         u_passthru/pt_out_valid$_SDFF_PN0_/CLK at 0.3791, mean 0.3325; 1 of 644 port registers over
   FAIL  routing  5 of 12 items passed
         fail rules/Corner_Spacing/M3: 8 ... clknet_2_1_0_clk_bb_regs and clknet_leaf_270_clk_eng ...
         fail rules/Lef58EolKeepOut/M2, M3, M4: 3 each; Lef58SpacingEndOfLine/M3, M4: 1 each
   FAIL  drc      3 of 4 items passed
         fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm'

Every routing and DRC marker pairs a rerouted trunk net with a held wire. The
router had held those wires as special wiring, which it judges by fewer rules
than signal wiring, so the trunk step keeps out of the final layout (206b09b).
Slack, electrical, IR drop, power, LVS, equivalence, gate-level simulation,
coverage and the bench had passed; mutants and the rtl check had not ended.

The port skew miss is not the trunk step's: on the ECO's database before it,
``flow/port_skew.tcl`` reads ``pt_out_valid`` 47.9 ps after the mean. The
register sits at the end of a 12 ps leaf wire of ``clkbuf_leaf_128_clk_bb_regs``,
which drives only it, two more pass-through output registers and a dummy
load. Layout C had passed the same check with a different tree.

Step 3: layout D
----------------

A copy of the build folder went on in a clone of b37d18f and then 206b09b,
from the ECO's last pass: the trunk step's result was removed, and
``make signoff`` ran the port skew step, the final stage, the sign-off run,
the project's own checks and the hand-off views. One start of it was stopped
by mistake and started again from the same database. The port skew step
swapped ``clkbuf_leaf_128_clk_bb_regs`` to BUFx12_ASAP7_75t_SL, which has the
same footprint, so the routing is the detailed route's own:

.. code-block:: text

   port_skew: 8881 registers, SS mean arrival 332.5 ps, window 45.2 ps, acting above 38.4 ps
   port_skew: u_passthru/pt_out_valid$_SDFF_PN0_/CLK +47.9 ps from the mean, clocked by clkbuf_leaf_128_clk_bb_regs
   port_skew_apply: clkbuf_leaf_128_clk_bb_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL

``signoff run signoff/murter_rrm.toml -j 8`` ended in SIGNOFF PASS (28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults) in
33 minutes. The lock was not applicable because the clone lies outside the
project's folder; CI compares it on the checkout. A ``--release`` run on the
same build, side by side with it, also ended in SIGNOFF PASS with the release
bars met.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, layout D)
     - SS
     - TT
     - FF
   * - func setup slack (ps)
     - +10.5
     - +132.8
     - +195.7
   * - shift setup slack (ps)
     - +4,413.5
     - +4,706.9
     - +4,853.4
   * - Hold slack, both modes (ps)
     - +25.7
     - +12.0
     - +4.5
   * - clk_bb mean register arrival (ps)
     - 332.5
     - 245.4
     - 195.9

Port skew was 40.6 ps of the 45.2 allowed, clock skew 57.2 ps, IR drop
1.07 % (7.5 mV), power 90.1 mW (66.3 mW of it the SRAMs), DRC 0 violations
on the sampled windows (42,200 stock markers not judged), 70,744 placed
cells, 52.15 % utilization, coverage 98.5 % of lines and 97.5 % of branches,
mutants 29 of 30 and 17 of 20 control. The bench's runs took 31.7 s of
simulation in all.

The project's own checks (``make check-own``) on layout D:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Rule report
     - FAIL: 52 trunk shapes on 21 of 148 nets outside M5-M6 and the pin
       reach; padding and M7 reservation clean
   * - Utilization, outline
     - PASS: 52.15 %, die 264.06 x 132.03 um (2.000:1)
   * - clk_bb skew (flow extraction)
     - PASS: 68.1 / 53.6 / 45.8 ps at SS / TT / FF
   * - Vt mix
     - PASS: 344 SLVT of 70,744 cells (0.49 %)
   * - Floorplan and scan, scan shift, four-state
     - PASS

``make handoff`` then wrote every view, and both view checks passed
(``handoff_lef``: 8 items, ``handoff_liberty``: 17 items). Because check-own
failed on the rule report, ``make signoff`` itself exited with an error.
