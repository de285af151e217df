Release 1.4: one make signoff with patience 8
=============================================

Release 1.4 is the flow and RTL of release 1.3 with the sign-off command's
patience raised from 4 to 8, built in one go: one
``make signoff JOBS=8 FLOW_CORES=8`` from a clean clone of 1fa8f5f into an
empty build folder, with an empty ``HOME``, run once to its end on this
machine, from 03:48 to 07:12 UTC, 3 h 24 min (peak memory 26.8 GB, in the
detailed route). Nothing was continued or copied. ``make check-faults`` on
release 1.3's build ran beside it for its first 11 minutes, during
synthesis and placement. Nothing else shared the machine until
``make signoff`` had ended.

``make signoff`` ended with exit status 0. Its sign-off run gave SIGNOFF PASS,
every own check passed with a clean rule report, and the LEF and Liberty
checks of the hand-off views passed.

The flow rebuilt release 1.3's layout exactly. The detailed router's
violation count went down the same sequence to 0, the trunk wire edit left 0
markers, the final and synthesized netlists and the layout picture are
byte-identical to release 1.3's (by their MD5 sums), and every figure of the
sign-off run equals release 1.3's apart from the bench's simulation time.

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
     - 6 min
     -
   * - Detailed route with the keep-out, fill, trunk wire edit
     - 99 min
     - 0 violations after the router's iterations; the edit: 6 statements
       removed, 3 added, 0 markers before and after
   * - Final, ECO at SS and FF, port skew, final of the ECO
     - 24 min
     - nothing to repair, one leaf buffer swapped to SLVT, as in release 1.3
   * - Sign-off run (``signoff run -j 8`` in the clone)
     - 41 min
     - SIGNOFF PASS, 28 passed
   * - Own checks, hand-off
     - 16 min
     - every own check PASS, the rule report clean; LEF and Liberty checks
       PASS

.. code-block:: text

   trunk_edit: design rule checker after the edit: 0 markers
   SIGNOFF PASS murter_rrm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   rule_report: PASS        a: clock trunk wire on M5-M6 only, apart from pin access: 148 trunk nets, 0 shapes outside M5-M6 and the 1 um pin reach on 0 nets
   check-own: PASS
   handoff_lef PASS: 8 items
   handoff_liberty PASS: 22 items

The lock was not compared in this run, because the clone has no lock beside
it. The runs from the project folder below compared it.

The rtl check
-------------

The rtl check passed in this run (2,534 s into it):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2534 s
           note: not a full proof: 3 of 28290 compare points rest on 20000 random cycles (u_drift.fit_limit[11], u_drift.joined_lo[21], u_drift.span_lo[21])

Its first proof phase ran from 06:15 to 06:49 UTC, 33.8 minutes, and the
check did not read the RTL a second time. That is within the range of the
runs that passed at patience 4 (2 to 35 minutes, ``runs/release-1.3.rst``),
and below the 40 to 45 minutes of the two runs that failed. So this run
shows that one ``make signoff`` of the release commit passes, but it does
not by itself show that patience 8 keeps the check's verdict when its
first phase runs longer than 40 minutes. The ``--release`` run below does
(48.8 minutes, PASS). ``make rtl-check`` stays available as the check alone
on a built layout.

The project folder's runs
-------------------------

On the same build, from the project folder (at 9abe85e, whose sign-off
configuration, RTL and flow are those of 1fa8f5f), ``signoff run
signoff/murter_rrm.toml --record -j 6 --out build/signoff/record`` and
``signoff run signoff/murter_rrm.toml --release -j 6`` ran side by side from
07:12 to 08:11 UTC, with the in-make sign-off folder moved aside first:

.. code-block:: text

   --record:  SIGNOFF PASS murter_rrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS murter_rrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both compared the lock (2 of 2 items). The ``--release`` run's record check
compared 18 figures with ``runs/signoff.csv`` and passed, and its report
gives the release bars as met. The ``--record`` run wrote its 16 figures, and
``runs/signoff.csv`` is unchanged, since every figure equals the record's.

These two runs loaded the machine with 12 threads, and their rtl checks ran
longer than in any earlier run:

.. list-table::
   :header-rows: 1

   * - Run
     - First proof phase
     - Verdict
   * - Inside ``make signoff`` (``-j 8``, alone)
     - 33.8 min
     - PASS, 2,534 s
   * - ``--record`` (``-j 6``, side by side)
     - 39.5 min
     - PASS, 2,947 s
   * - ``--release`` (``-j 6``, side by side)
     - 48.8 min
     - PASS, 3,487 s

The ``--release`` run's first phase took longer than both runs that failed
at patience 4 (40.4 and 44.5 minutes), and the check still did not read the
RTL a second time and proved the same 9,097 of 9,100 registers. The phase
times are read from the dates of the files in the check's folder
(``read_slang-written`` to ``abc.rest.aig``). The bench's runs took 46.2 and
45.1 s of simulation in these two runs.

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
and 17 of 20 of control. The bench's runs took 44.3 s of simulation, against
the 40 s that the command's note asks for:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 52 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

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
     - PASS, every chain (1,387 or 1,388 bits each, 0 mismatches)
   * - Four-state simulation
     - PASS, 0 unknown control outputs in 9,248 samples
   * - LEF hand-off check
     - PASS, 8 items
   * - Liberty hand-off check
     - PASS, 22 items, worst difference 0.0003 ps

SRAM paths (estimates)
----------------------

``make sram-timing`` on the same layout from the project folder, with the
parasitics of the ``--release`` run, which differ from those of the sign-off run
inside ``make signoff`` only in the date line:

.. code-block:: text

   sram-timing: func SS: 11 SRAMs, setup from SRAMs +446.4 ps, into SRAMs +290.6 ps, design +10.9 ps (matches sign-off); hold from SRAMs +178.0 ps, into SRAMs +68.0 ps, design +26.1 ps (matches sign-off)
   sram-timing: func FF: 11 SRAMs, hold from SRAMs +178.2 ps, into SRAMs +7.6 ps, design +3.7 ps (matches sign-off)
   sram-timing: PASS 4 slack and 2 port sessions complete

Hold into the SRAMs keeps its margin at both corners: +68.0 ps against 23 ps
at SS and +7.6 ps against 4 ps at FF. ``make clock-arrivals`` on the
``--release`` run gives the spreads of release 1.3 again (clk_bb 55.3, 44.9
and 39.4 ps, clk_ring 9.9, 8.4 and 8.5 ps at SS, TT and FF).

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of d24df33 (the README
and pending list of this release) passed in 25 min 39 s, from 08:17 to 08:42
UTC, beside a second CI run on 9abe85e that also passed. Coverage, mutants,
the early check on the placed database and the floorplan check passed in
both.

Not checked
-----------

DRC covers the command's 76 windows only. ``make check-faults`` was not run
on this build; it passed on release 1.3's build, whose final netlist and
layout picture are byte-identical.

.. image:: route.png
