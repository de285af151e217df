Release 1.1 sign-off
====================

The release layout of release 1.1 was built by one ``make signoff`` from a
clean clone of ac983b6 into an empty build folder, with 8 threads for the
flow and 8 jobs for the sign-off run (``make signoff JOBS=8 FLOW_CORES=8``,
empty ``HOME``). It ran once to its end in 114 minutes, without being
continued or copied. Its layout differs from layout D by the SRAM hold margin
in the clock tree and global route repairs (the specification's "SRAM hold
margin"), so it has 137 more cells.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min
     -
   * - Floorplan
     - 1 min
     - die 264.06 x 132.03 um as set
   * - Placement
     - 9 min
     - 70,193 cells, 50.5 % before the tree, setup +3.2 ps (ideal clocks)
   * - Clock tree
     - 3 min
     - SRAM clock pins held to the FF margin of 4 ps, 3,255 hold buffers
   * - Global route
     - 4 min
     - no overflow after the router's extra iterations, 193 hold buffers
   * - Detailed route
     - 43 min
     - 0 violations
   * - Final
     - 4 min
     -
   * - ECO at SS
     - 5 min
     - setup +5.0 ps, hold +26.5 ps, +67.9 ps into the SRAMs against a margin
       of 23 ps, 0 slew and 0 capacitance misses: nothing to repair
   * - ECO at FF
     - 3 min
     - setup +196.0 ps, hold +4.9 ps, +7.6 ps into the SRAMs against a margin
       of 4 ps: nothing to repair
   * - Port skew
     - 1 min
     - ``u_passthru/pt_out_valid`` +45.9 ps from the mean, one leaf buffer
       (``clkbuf_leaf_128_clk_bb_regs``) swapped to SLVT
   * - Final of the ECO
     - 4 min
     -
   * - Sign-off run
     - 30 min
     - SIGNOFF PASS
   * - Own checks, hand-off
     - 5 min
     - rule report FAIL, every other check PASS

``make signoff`` therefore exited with an error (status 2), because the rule
report fails.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS murter_rrm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lies outside the project folder, so the lock was not compared in
that run. On the same build, from the project folder, the command takes
``--record`` and ``--release`` only in runs of their own (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``), so two more runs followed, 8 jobs each. ``signoff run
signoff/murter_rrm.toml --record`` wrote ``runs/signoff.csv`` with the lock
compared (SIGNOFF PASS, 28 passed), and ``signoff run signoff/murter_rrm.toml
--release`` then compared the figures with that record:

.. code-block:: text

   SIGNOFF PASS murter_rrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the release bars as met. The figures below are the first
run's, which the two later runs repeated.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
   * - func, SS
     - +13.0 ps
     - +26.5 ps
   * - func, TT
     - +134.5 ps
     - +12.4 ps
   * - func, FF
     - +197.7 ps
     - +4.9 ps
   * - shift, SS
     - +4,402.8 ps
     - +26.5 ps
   * - shift, TT
     - +4,699.2 ps
     - +12.4 ps
   * - shift, FF
     - +4,853.1 ps
     - +4.9 ps

TNS is 0 in every mode and corner. The other figures of the run: port skew
38.5 ps (window 45.2 ps), clock skew 54.5 ps, static IR drop 1.075 %
(7.5 mV), power 90.1 mW at TT on the workload run (66.3 mW of it the SRAMs,
an estimate), 70,881 placed cells, 52.18 % utilization, die 34,863.8 um2,
0 router violations, DRC 0 in the 76 of 378 windows that the command draws
(42,188 markers in the rules that the kit's stock blocks also break, which it
does not judge), LVS, routing, equivalence, gate-level simulation and the rtl
check PASS. The rtl check is not a full proof: 3 of 28,290 compare points
(``u_drift.fit_limit[11]``, ``u_drift.joined_lo[21]``, ``u_drift.span_lo[21]``)
rest on 64 random runs of 20,000 cycles. The bench's runs took 30.7 s of
simulation, coverage is 98.48 % of lines and 97.53 % of branches, and mutants
29 of 30 and 17 of 20 of control.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Rule report
     - FAIL: 52 trunk shapes on 17 of 148 nets outside M5-M6 and the 1 um pin
       reach (16.2 um on M4, 1.9 um on M3, 2.7 um on M2, 29 M4-M5 vias, none
       on M7); padding and M7 reservation PASS
   * - Utilization
     - PASS, 52.18 %, die 2.0000:1
   * - Vt mix
     - PASS, SLVT 344 of 70,881 cells (0.49 %)
   * - clk_bb skew, SRAMs included
     - PASS, 65.4 / 51.7 / 44.4 ps at SS / TT / FF
   * - Floorplan and scan
     - PASS, 36 items, 8 chains of 1,130 to 1,131 flops, 1 lockup latch
   * - Scan shift simulation
     - PASS, every chain
   * - Four-state simulation
     - PASS, 0 unknown control outputs in 9,248 samples
   * - LEF hand-off check
     - PASS, 8 items
   * - Liberty hand-off check
     - PASS, 22 items, 1,061 to 1,063 arcs a view, worst difference 0.0003 ps
   * - Planted faults (``make check-faults``, on the same build)
     - PASS, every own check and every hand-off check fails on its fault

SRAM paths (estimates)
----------------------

``make sram-timing`` on the same build (``runs/sram-typical.rst`` gives the
method) matched sign-off's design slack in every session:

.. code-block:: text

   sram-timing: func SS: 11 SRAMs, setup from SRAMs +446.9 ps, into SRAMs +294.2 ps, design +13.0 ps (matches sign-off); hold from SRAMs +178.1 ps, into SRAMs +67.9 ps, design +26.5 ps (matches sign-off)
   sram-timing: func FF: 11 SRAMs, hold from SRAMs +178.3 ps, into SRAMs +7.6 ps, design +4.9 ps (matches sign-off)

Hold into the SRAMs keeps its margin at both corners: +67.9 ps against 23 ps
at SS and +7.6 ps against 4 ps at FF.

Not checked
-----------

The die is checked for DRC in the command's 76 windows only. The trunk rule
fails, so the block is not signed off. The blockage ECO and the trunk-first
route (``runs/trunk-block.rst``) were not run on this layout.

.. image:: route.png
