Release 1.3: one make signoff of the release commit
===================================================

Release 1.3 is the flow of release 1.2 (the clock trunk keep-out route and
the trunk wire edit in the routing stage), built in one go: one
``make signoff JOBS=8 FLOW_CORES=8`` from a clean clone of 19f45ea into an
empty build folder, with an empty ``HOME``, run once to its end on this
machine, from 22:07 to 01:20 UTC, 3 h 12 min (peak memory 26.3 GB, in the
detailed route). Nothing was continued or copied. No other run shared the
machine until the sign-off run inside ``make signoff`` had ended.

The flow rebuilt release 1.2's layout exactly: the detailed router's
violation count went down the same sequence to 0, the trunk wire edit found
its statements and left 0 markers of the router's checker round the edit,
the ECO's figures at SS and FF equal release 1.2's to the tenth of a
picosecond, the final and synthesized netlists are byte-identical to release
1.2's (by their MD5 sums), and every slack, skew, area, wire, power and drop
figure of the sign-off run below equals release 1.2's ``--record`` run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min
     - 68,292 cells
   * - Floorplan
     - 1 min
     -
   * - Placement
     - 10 min
     -
   * - Clock tree
     - 4 min
     -
   * - Global route
     - 5 min
     -
   * - Detailed route with the keep-out, fill, trunk wire edit
     - 87 min
     - 0 violations after the router's iterations; the edit: 6 statements
       removed, 3 added, 0 markers before and after
   * - Final
     - 7 min
     -
   * - ECO at SS and at FF
     - 4 min
     - setup +3.6 ps, hold +26.1 ps (+68.0 ps into the SRAMs) at SS; hold
       +3.7 ps (+7.6 ps into the SRAMs) at FF; nothing to repair
   * - Port skew, final of the ECO
     - 9 min
     - one leaf buffer swapped to SLVT, as in release 1.2
   * - Sign-off run (``signoff run -j 8`` in the clone)
     - 46 min
     - SIGNOFF FAIL, the rtl check alone (see below)
   * - Own checks, hand-off
     - 17 min
     - every own check PASS, the rule report clean; LEF and Liberty checks
       PASS

.. code-block:: text

   trunk_edit: clknet_6_4__leaf_clk_eng: 119 routing statements, 6 removed, 3 added
   trunk_edit: design rule checker before the edit: 0 markers in (28.321, 74.092)-(37.964, 78.688) um
   trunk_edit: clknet_6_4__leaf_clk_eng: wire written again, 116 statements, every pin touched
   trunk_edit: design rule checker after the edit: 0 markers
   rule_report: PASS        a: clock trunk wire on M5-M6 only, apart from pin access: 148 trunk nets, 0 shapes outside M5-M6 and the 1 um pin reach on 0 nets
   check-own: PASS
   SIGNOFF FAIL murter_rrm (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The rtl check
-------------

The sign-off run inside ``make signoff`` failed the rtl check alone, as the
one clean ``make signoff`` of release 1.2 had (step 1 of
``runs/release-1.2.rst``):

.. code-block:: text

   registers: 194 of 9092 registers' next states differ from the RTL: u_ref_store.store_read_pending, u_energy.bank_read_pending[0], ...
   macros:    56 of 824 macro inputs differ from the RTL: u_ref_store.g_store[1].u_sram.u_macro/addr_in[0], ...
   note: 4 registers of the RTL have no partner: u_ref_store.store_read_pending[0], en_rd_req, u_ref_store.store_read_pending[1], ref_read_enable

The same check passed in every other run on the same RTL and final netlist
(the final netlists of release 1.2's two steps and of this build are
byte-identical): three times on this build after ``make signoff`` had ended,
and in release 1.2's ``--record`` run:

.. list-table::
   :header-rows: 1

   * - Run
     - Where, jobs
     - First proof phase
     - Verdict
   * - Inside ``make signoff`` of release 1.2 (step 1)
     - clone, ``-j 8``, full run
     - 44.5 min, then a second reading of the RTL
     - FAIL, 193 registers and 56 SRAM inputs
   * - Inside this ``make signoff``
     - clone, ``-j 8``, full run
     - 40.4 min, then a second reading of the RTL
     - FAIL, 194 registers and 56 SRAM inputs
   * - Release 1.2's ``--record`` run (step 2)
     - project folder, ``-j 7``, full run
     - 34.3 min
     - PASS, 9,097 of 9,100 registers proved
   * - ``signoff run --only rtl -j 2`` on this build
     - clone, alone
     - 2.3 min
     - PASS, 9,097 of 9,100 registers proved, 712 s
   * - ``--record`` and ``--release`` runs below
     - project folder, ``-j 6`` each, side by side
     - 13.7 and 14.4 min
     - PASS in both, 9,097 of 9,100 registers proved

The phase times are read from the dates of the files that the check writes
into its folder (the RTL readings, the ABC files and ``points.txt``). In
both failing runs the check read the RTL a second time, optimised
(``synth -run coarse:fine``, ``opt -full``), after 40 to 45 minutes of its
first phase, and then named ``en_rd_req``, ``ref_read_enable`` and
``u_ref_store.store_read_pending`` as registers without a partner. Every run
that passed ended its first phase within 35 minutes and never read the RTL a
second time. In these six runs the verdict on one RTL and one netlist
followed how long the check's first phase took, 2 to 45 minutes depending on
what ran beside it, and not the design. It is listed as a ``tool:`` item in
``signoff/pending``; ``make rtl-check`` (the command's rtl check alone on the
build) stands in for it.

The project folder's runs
-------------------------

On the same build, from the project folder (4ce041c, whose sign-off
configuration and RTL are those of 19f45ea), ``signoff run
signoff/murter_rrm.toml --record -j 6 --out build/signoff/record`` and
``signoff run signoff/murter_rrm.toml --release -j 6`` ran side by side from
01:20 UTC (the command refuses ``--release`` and ``--record`` in one run):

.. code-block:: text

   --record:  SIGNOFF PASS murter_rrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS murter_rrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both compared the lock. The ``--release`` run ended at 02:14:39, before the
``--record`` run wrote ``runs/signoff.csv`` at 02:14:55, so its record check
compared the figures with release 1.2's record (18 of 18 within the bar),
and its report gives the release bars as met. The ``--record`` run wrote its
16 figures, and ``runs/signoff.csv`` is unchanged, since every figure equals
release 1.2's. The bench's runs took 40.6 and 41.3 s of simulation in them.

Figures
-------

From the sign-off run inside ``make signoff``:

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

TNS is 0 in every mode and corner. The other figures: port skew 38.7 ps
(window 45.2 ps), clock skew 55.3 ps, worst clock pin slew 41.1 ps at TT,
static IR drop 1.075 % (7.5 mV), power 90.1 mW at TT on the workload run
(66.3 mW of it the SRAMs, an estimate), 70,881 placed cells, 52.18 %
utilization, die 34,863.8 um2, 430,831 um of wire and 718,262 vias, 0 router
violations, DRC 0 in the 76 of 378 windows that the command draws (42,670
markers in the rules that the kit's stock blocks also break, which it does
not judge), LVS, routing, equivalence and gate-level simulation PASS.
Coverage is 98.48 % of lines and 97.53 % of branches, and mutants 29 of 30
and 17 of 20 of control. The bench's runs took 41.5 s of simulation, against
the 40 s that the command's note asks for.

``make clock-arrivals`` on the same run's timing tables:

.. code-block:: text

   clock_arrivals: func SS clk_bb: 8881 sinks, mean 334.9 ps, earliest 318.4 ps, latest 373.6 ps, spread 55.3 ps
   clock_arrivals: func SS clk_ring: 167 sinks, mean 89.3 ps, earliest 84.3 ps, latest 94.2 ps, spread 9.9 ps
   clock_arrivals: func TT clk_bb: 8881 sinks, mean 247.0 ps, earliest 233.7 ps, latest 278.6 ps, spread 44.9 ps
   clock_arrivals: func TT clk_ring: 167 sinks, mean 65.9 ps, earliest 60.9 ps, latest 69.3 ps, spread 8.4 ps
   clock_arrivals: func FF clk_bb: 8881 sinks, mean 197.2 ps, earliest 185.6 ps, latest 225.0 ps, spread 39.4 ps
   clock_arrivals: func FF clk_ring: 167 sinks, mean 52.7 ps, earliest 47.6 ps, latest 56.1 ps, spread 8.5 ps

Own checks
----------

Inside the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Rule report
     - PASS, 4 items: 148 trunk nets, 0 shapes outside M5-M6 and the 1 um pin
       reach; padding (17,070 cells) and M7 reservation clean
   * - Utilization
     - PASS, 52.18 %, die 2.000:1
   * - Vt mix
     - PASS, SLVT 344 of 70,881 cells (0.49 %)
   * - clk_bb skew, SRAMs included
     - PASS, 66.0 / 52.3 / 44.9 ps at SS / TT / FF
   * - Floorplan and scan
     - PASS, 36 items
   * - Scan shift simulation
     - PASS, every chain (1,388 bits each, 0 mismatches)
   * - Four-state simulation
     - PASS, 0 unknown control outputs in 9,248 samples
   * - LEF hand-off check
     - PASS, 8 items
   * - Liberty hand-off check
     - PASS, 22 items, worst difference 0.0003 ps

SRAM paths (estimates)
----------------------

``make sram-timing`` on the same layout, with the parasitics of the sign-off
run inside ``make signoff``:

.. code-block:: text

   sram-timing: func SS: 11 SRAMs, setup from SRAMs +446.4 ps, into SRAMs +290.6 ps, design +10.9 ps (matches sign-off); hold from SRAMs +178.0 ps, into SRAMs +68.0 ps, design +26.1 ps (matches sign-off)
   sram-timing: func FF: 11 SRAMs, hold from SRAMs +178.2 ps, into SRAMs +7.6 ps, design +3.7 ps (matches sign-off)
   sram-timing: PASS 4 slack and 2 port sessions complete

Hold into the SRAMs keeps its margin at both corners: +68.0 ps against 23 ps
at SS and +7.6 ps against 4 ps at FF.

Patience 8
----------

After these runs the sign-off configuration's ``patience`` went from 4 to 8
(4d048b0), which multiplies every time-out of the command, so that the rtl
check's first phase has room inside a full run. With it, from a clean clone
of 4d048b0 whose build folder was this build, ``signoff run -j 8`` ran beside
a CI run (``.ci/run`` on another clean clone, which passed in 27 min with
the same coverage and mutant figures) and ``make rtl-check JOBS=2`` (PASS,
683 s), from 02:15 to 02:58 UTC:

.. code-block:: text

   SIGNOFF PASS murter_rrm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its rtl check ended the first phase in 14 minutes and passed, and every
figure equals the runs above. That shows that patience 8 changes no other
verdict; it does not show that the rtl check passes inside ``make signoff``,
because this run's first phase stayed short. One ``make signoff`` with
patience 8 has not run.

Not checked
-----------

``make check-faults`` ran on this build afterwards, from the project folder
with three threads, in 10 min 45 s. It passed: every own check failed on its
planted fault, for example::

    check-faults: utilization fails: utilization: FAIL        utilization 52 +/- 1 %: 55.09 % (cells and taps 10587.7 um2, macros 7383.6 um2, over a core of 32619.7 um2; fill 0.0 um2 not counted)
    check-faults: scan fails: scan_shift: FAIL: 1 scan flop on no chain, trace chains 1 2 4, shift chains 1 2 4
    check-faults: PASS, every check fails on its planted fault

DRC covers the command's 76 windows only.

The layout picture written by the flow's final stage of the ECO
(``build/flow/reports/eco.png``) is byte-identical to release 1.2's, which
``runs/route.png`` already holds.

.. image:: route.png
