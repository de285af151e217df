Release 1.2 sign-off
====================

Release 1.2 takes the clock trunk keep-out route into the flow's routing
stage (6936015) and adds the trunk wire edit after it (72f744a), so that the
rule report is clean (``runs/trunk-keepout.rst``, passes 7 and the edit).
Its layout was built in two steps on this machine, described below, and not
by one ``make signoff`` of the release commit. Placement, cells and netlist
are those of release 1.1: the flow before the route is unchanged, the final
netlists of both steps below are byte-identical, and only wiring differs.

Step 1: one clean make signoff of 6936015
-----------------------------------------

``make signoff JOBS=8 FLOW_CORES=8`` ran from a clean clone of 6936015 into
an empty build folder, with an empty ``HOME``, once to its end: from 16:32 to
20:10 UTC, 3 h 37 min. From the sign-off run on, other runs of this record
shared the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 4 min
     - 68,292 cells
   * - Floorplan
     - 2 min
     -
   * - Placement
     - 12 min
     -
   * - Clock tree
     - 5 min
     -
   * - Global route
     - 5 min
     -
   * - Detailed route with the keep-out, fill
     - 104 min
     - 755 obstructions placed and lifted, 0 violations after 13 iterations
   * - Final
     - 8 min
     -
   * - ECO at SS and at FF
     - 4 min
     - setup +3.6 ps, hold +26.1 ps (+68.0 ps into the SRAMs) at SS; hold
       +3.7 ps (+7.6 ps into the SRAMs) at FF; nothing to repair
   * - Port skew, final of the ECO
     - 7 min
     - ``u_passthru/pt_out_valid`` +46.1 ps from the mean, one leaf buffer
       swapped to SLVT, as in release 1.1
   * - Sign-off run
     - 51 min
     - SIGNOFF FAIL, the rtl check alone (see below)
   * - Own checks, hand-off
     - 16 min
     - rule report FAIL (1 shape on 1 net), LEF and Liberty checks PASS

.. code-block:: text

   rule_report:   clknet_6_4__leaf_clk_eng: M4 at (30.309, 76.080)-(31.377, 76.104) um
   rule_report: FAIL        a: clock trunk wire on M5-M6 only, apart from pin access: 148 trunk nets, 1 shapes outside M5-M6 and the 1 um pin reach on 1 nets
   SIGNOFF FAIL murter_rrm (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The rtl check of that run failed: it paired no register of the RTL with
``u_ref_store.store_read_pending``, ``en_rd_req`` and ``ref_read_enable`` of
the final netlist, left 193 registers and 56 SRAM inputs that they feed
unpaired and 25 registers undecided, and found one difference, at
``u_ref_store.store_read_pending``. The sign-off run of step 2 passed the
same check on a byte-identical final netlist (the same ``6_final.v``, by its
MD5 sum) and the same RTL, with 9,097 of 9,100 registers proved and 3 compare
points on random cycles, as in release 1.1. Gate-level simulation and the
equivalence of the final and the synthesized netlists passed in both runs.
So the rtl check of the sign-off command (version 1.6d) gave two verdicts on
one netlist; the first run had 8 jobs on a machine loaded to about 17
threads, the second 7 jobs at a load of 9 to 14. This is written down as a
weakness of the evidence: a single passing rtl check does not show that it
would pass again.

Step 2: the trunk wire edit and the later stages
------------------------------------------------

The routed database of step 1 was copied, with its build folder, to a clone
of 72f744a whose files were dated before the copy, so that make took the
routing stage as done. The trunk wire edit then ran by the routing stage's
own recipe (``flow_trunk_edit`` in ``flow/flow.mk``), and ``make eco
FLOW_CORES=7`` rebuilt the final stage, the ECO, the port skew step and the
final stage of the ECO from the edited database, in 23 minutes. The ECO's
figures at SS and FF were those of step 1 to the tenth of a picosecond, and
it repaired nothing.

.. code-block:: text

   trunk_edit: clknet_6_4__leaf_clk_eng: 119 routing statements, 6 removed, 3 added
   trunk_edit: design rule checker before the edit: 0 markers in (28.321, 74.092)-(37.964, 78.688) um
   trunk_edit: clknet_6_4__leaf_clk_eng: wire written again, 116 statements, every pin touched
   trunk_edit: design rule checker after the edit: 0 markers

On that build, from the project folder, ``signoff run
signoff/murter_rrm.toml --record -j 7`` compared the lock and wrote
``runs/signoff.csv`` in 56 minutes:

.. code-block:: text

   SIGNOFF PASS murter_rrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/murter_rrm.toml --release -j 8`` then compared the
figures with that record, in 44 minutes, and its report gives the release
bars as met:

.. code-block:: text

   SIGNOFF PASS murter_rrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make check-own``, ``make handoff``, ``make sram-timing`` and
``make check-faults`` ran on the same build.

Figures
-------

From the ``--record`` run on the edited layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
   * - func, SS
     - +10.9 ps
     - +26.1 ps
   * - func, TT
     - +134.8 ps
     - +11.3 ps
   * - func, FF
     - +197.9 ps
     - +3.7 ps
   * - shift, SS
     - +4,399.3 ps
     - +26.1 ps
   * - shift, TT
     - +4,697.8 ps
     - +11.3 ps
   * - shift, FF
     - +4,852.3 ps
     - +3.7 ps

TNS is 0 in every mode and corner. The worst setup path at SS runs inside the
drift predictor (``u_drift/beam_index[1]`` to ``u_drift/best_drift[8]``);
release 1.1's, from ``m_rpt_tready`` into the report unit, now has the worst
slack at TT and FF. The worst hold path at every corner ends on the scan input
of ``u_regs/drift_write_low_q[6]``. Against release 1.1, the keep-out route
cost 2.1 ps of setup at SS and 1.3 ps of hold at FF. The other figures: port
skew 38.7 ps (window 45.2 ps), clock skew 55.3 ps, worst clock pin slew
41.1 ps at TT, static IR drop 1.075 % (7.5 mV), power 90.1 mW at TT on the
workload run (66.3 mW of it the SRAMs, an estimate), 70,881 placed cells,
52.18 % utilization, die 34,863.8 um2, 430,831 um of wire and 718,262 vias,
0 router violations, DRC 0 in the 76 of 378 windows that the command draws
(42,670 markers in the rules that the kit's stock blocks also break, which
it does not judge), LVS, routing, equivalence, gate-level simulation and the
rtl check PASS, the rtl check with 3 of 28,290 compare points on 20,000
random cycles (``u_drift.fit_limit[11]``, ``u_drift.joined_lo[21]``,
``u_drift.span_lo[21]``). Coverage is 98.48 % of lines and 97.53 % of
branches, and mutants 29 of 30 and 17 of 20 of control. The bench's runs took
51 s of simulation, against the 40 s that the command's note asks for, on the
loaded machine.

Step 1's sign-off run on the unedited wiring gave the same slacks within
0.3 ps (setup at TT 134.85 against 134.76 ps), 430,830 um of wire and 718,263
vias: the edit adds 0.8 um of wire and removes one via.

Own checks
----------

On the edited layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Rule report
     - PASS, 4 items: 148 trunk nets, 0 shapes outside M5-M6 and the 1 um pin
       reach; padding and M7 reservation clean
   * - Utilization
     - PASS, 52.18 %
   * - Vt mix
     - PASS, SLVT 344 of 70,881 cells (0.49 %)
   * - clk_bb skew, SRAMs included
     - PASS, 66.0 / 52.3 / 44.9 ps at SS / TT / FF
   * - Floorplan and scan
     - PASS, 36 items
   * - Scan shift simulation
     - PASS, every chain
   * - Four-state simulation
     - PASS, 0 unknown control outputs in 9,248 samples
   * - LEF hand-off check
     - PASS, 8 items
   * - Liberty hand-off check
     - PASS, 22 items, 1,061 to 1,063 arcs a view, worst difference 0.0003 ps
   * - Planted faults (``make check-faults``)
     - PASS, every own check and every hand-off check fails on its planted
       fault

SRAM paths (estimates)
----------------------

.. code-block:: text

   sram-timing: func SS: 11 SRAMs, setup from SRAMs +446.4 ps, into SRAMs +290.6 ps, design +10.9 ps (matches sign-off); hold from SRAMs +178.0 ps, into SRAMs +68.0 ps, design +26.1 ps (matches sign-off)
   sram-timing: func FF: 11 SRAMs, hold from SRAMs +178.2 ps, into SRAMs +7.6 ps, design +3.7 ps (matches sign-off)

Hold into the SRAMs keeps its margin at both corners: +68.0 ps against 23 ps
at SS and +7.6 ps against 4 ps at FF.

Not checked
-----------

The layout was not built by one ``make signoff`` of the release commit, run
once to its end; step 1 shows that the routing stage of the flow rebuilds
the keep-out route, and the edit's first check would stop the flow on any
other route, but the whole chain has not run in one go. The die is checked
for DRC in the command's 76 windows only. The clk_ring register spread was
not measured again.

.. image:: route.png
