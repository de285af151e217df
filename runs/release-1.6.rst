Release 1.6: the occasion end mended in a new layout
====================================================

Release 1.6 is a new layout of RTL change f325bf2, which mends one fault of
the register file that a bench test now shows (design review row F6). A
STATUS read executed in the clk_bb cycle right after busy fell was answered
OK with 0x00000000, busy 0 and done 0. ``rrm_ctrl`` cleared
``occasion_active`` (the busy bit) and set the registered pulse ``occ_end``
at the same edge, and ``rrm_regs`` set done, timeout, overrun, not_fit and
``MEASURED`` from that pulse one edge later. ``occ_end`` is now the end
condition itself, ``sequence_end`` while the occasion is active, so busy,
``OCC_COUNT``, ``MEASURED`` and the event bits all change at one edge.
``OCC_COUNT`` already changed with busy. The register file reads no other
value that an occasion's end changes, because the reference, record and
energy stores are written before the status word is queued.

The bench test ``status_end`` (in the run
``+test=registers,refload,collide,lone_word,dense_master,status_end``) holds
the lone status word of a one-burst occasion at the port and lets it be
accepted at each of 25 successive clk_bb edges around a STATUS read that is
sampled at a fixed phase of clk_ring. Every reply must read 0x1 (running) or
0x2 (ended), and the sweep must show both. On a scratch copy of the RTL
before the change, with the new bench:

.. code-block:: text

     offset 11: STATUS 00000002
   BENCH FAIL at 394918.314 ns [status_end]: offset 12: STATUS = 00000000, neither running (00000001) nor ended (00000002)
     offset 12: STATUS 00000000
     offset 13: STATUS 00000001
     12 offsets found the occasion running and 12 ended, the last ended at 11 and the first running at 13

It failed at offset 12 in 16 of 16 seeds. On f325bf2 offsets 0 to 12 read
ended and 13 to 24 running, in every seed, and the other eleven runs pass.

The flow is unchanged. The keep-out sites of ``flow/trunk_keepout.txt`` are
still those drawn for release 1.1's placement.

How it was built
----------------

A trial build of f325bf2 (``make eco``, 12 flow threads) was started first
and stopped in the ECO's second detailed route, because that route and the
release build's detailed route would together need about 56 GB on a 47 GB
machine. Its synthesized netlist and its placed and routed databases are
byte-identical by MD5 to the release build's, and its ECO found the same
misses.

The release build was one ``make signoff JOBS=8`` (12 flow threads) from a
clean clone of 4190c17 into an empty build folder, with an empty ``HOME``,
run once to its end from 21:55 to 00:40 UTC (2 h 45 min). Nothing was
continued or copied. ``.ci/run`` ran beside its detailed route for 21 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2 min
     - 69,783 cells (63,986 logic)
   * - Floorplan, placement
     - 12 min
     - pins, SRAMs and taps by script, as before
   * - Clock tree, global route
     - 5 min
     - no overflow
   * - Detailed route with the keep-out, fill, final
     - 50 min
     - 26,575 violations after the first pass, 2 from the eighth pass to
       the last
   * - ECO at SS, ECO at FF, port skew, final of the ECO
     - 51 min
     - nothing to repair at SS. At FF hold -0.2 ps, 11 hold buffers, every
       net routed again (45 min), 2 violations from the 12th pass on
   * - Sign-off run (``signoff run -j 8`` in the clone)
     - 40 min
     - SIGNOFF FAIL on the record alone, 27 passed
   * - Own checks, hand-off
     - 5 min
     - every own check PASS but the rule report; LEF check 8 items and
       Liberty check 22 items PASS

Both detailed routes ended with the same two Metal Spacing markers on M2,
each between a signal wire (``_1367_`` and ``_1368_`` of one correlator
lane, near x 30.8 um, y 76.0 um) and a keep-out obstruction. The keep-out
obstructions are lifted before the database is written, so these markers
are not in the layout, and the sign-off run's routing check found 0
violations. Release 1.5's route had reached 0 after its eighth pass. Here
the router went on through every remaining pass, so the detailed route took
46 min instead of 31.

``make signoff`` ended with exit status 2, because the sign-off run failed
on the record and ``make check-own`` failed on the rule report:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 3519, recorded as 3521 (within 0.02)
   SIGNOFF FAIL murter_rrm (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   rule_report FAIL: 1 of 4 items failed or were not checked
   check-own: FAIL: check-rules
   handoff_lef PASS: 8 items
   handoff_liberty PASS: 22 items

The record holds the count of excepted endpoints exactly, and the new
netlist has two fewer (3,519). Every other figure was within its 2 %. The
cause of the change of two was not examined. ``signoff run --record --only
bench,size,placement,routing,power,slack,exceptions,constrained -j 8`` on
the same build (00:36 to 00:44 UTC) wrote the 16 figures into
``runs/signoff.csv`` (commit 25b5f8b). Because the record went into the
repository after the build had started, release 1.6 was not built again by
one ``make signoff`` of the commit with the new record.

The rtl check passed (9,097 of 9,100 registers proved, 3 of 28,290 compare
points on 20,000 random cycles). Its first proof phase ran 28.7 minutes,
from 23:56 to 00:25 UTC.

On the same build, from a clean clone of 25b5f8b beside the project folder
(so that the lock is compared), ``signoff run signoff/murter_rrm.toml
--release -j 8`` ran from 00:44 to 01:18 UTC beside ``make check-faults``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS murter_rrm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the release bars as met. Its rtl check's first proof phase
ran 27.2 minutes (00:46 to 01:13 UTC), with the same verdict.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup slack, func, SS / TT / FF
     - +9.4 / +134.1 / +192.3 ps
     - +21.8 / +129.2 / +192.9 ps
   * - Hold slack, SS / TT / FF
     - +14.0 / +12.5 / +6.4 ps
     - +21.8 / +12.6 / +6.7 ps
   * - Setup slack, shift, SS
     - +4,479.4 ps
     - +4,471.5 ps
   * - Port skew (window 45.2 ps)
     - 22.3 ps
     - 31.5 ps
   * - clk_bb skew, own check, SS / TT / FF
     - 52.8 / 39.9 / 34.7 ps
     - 58.2 / 44.8 / 37.6 ps
   * - SRAM paths, setup into an SRAM at SS; hold into an SRAM at SS / FF
     - +265.9; +68.6 / +7.8 ps
     - +253.8; +70.5 / +10.0 ps
   * - Static IR drop
     - 1.144 % (8.0 mV, VSS)
     - 1.141 % (8.0 mV, VSS)
   * - Power at TT, workload (SRAMs)
     - 93.3 mW (68.1)
     - 93.4 mW (68.1)
   * - Standard cells, utilization
     - 72,517, 52.79 %
     - 72,332, 52.74 %
   * - Wire, vias
     - 436,038 um, 734,938
     - 437,633 um, 734,704
   * - DRC in the 76 of 378 windows drawn
     - 0
     - 0
   * - Coverage, lines / branches
     - 98.60 / 97.67 %
     - 98.83 / 97.95 %
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Bench simulation, all twelve runs
     - 32.2 s
     - 32.1 s
   * - Rule report, trunk shapes outside the pin stacks
     - 3,800 on 146 of 149 nets, 361.4 um of wire
     - 3,579 on 148 of 148 nets, 346.1 um of wire

The SRAM figures rest on the typical-only view and are estimates
(``make sram-timing`` on the release build, 2 min). The worst setup path at SS runs from ``u_regs/cfg_shift[1]`` to
``u_energy/scale_i[14]``. The hold at FF comes from
``u_drift/record_next[21]`` to the scan input of
``u_regs/drift_write_low_q[3]``. The mutants that survive are the same four
mutations as in release 1.5 (27, 97, 101 and 107).

The rule report
---------------

The report exempts 1,141 via stacks on the pins of all 148 trunk nets. 366
of them rise to M5, and the other 775 stop at M2 to M4 and go on as wire.
What fails, by layer:

.. code-block:: text

   rule_report: outside the rule on M2: 2 patches, 120 wires, 25.506 um of wire, on 68 nets
   rule_report: outside the rule on M3: 27 patches, 625 wires, 119.601 um of wire, on 143 nets
   rule_report: outside the rule on M4: 318 patches, 887 wires, 199.824 um of wire, on 145 nets
   rule_report: outside the rule on M7: 1 wire, 1.184 um of wire, on 1 nets

The cause is the one given in release 1.5's record. The detailed router
takes the trunk layer range as guide cost only, and the keep-out sites were
drawn for release 1.1's placement. No route change for the strict rule was
tried in this release. The count by the old 1 um pin reach
(``make trunk-sites``, at 1fa8f5f) was not taken on this layout.

``make check-faults`` on the release build (00:45 to 00:56 UTC) passed:
every own check and every hand-off check fails on its planted fault, the
trunk stub and jog among them:

.. code-block:: text

   check-faults: trunk fails: rule_report: FAIL        a: clock trunk wire on M5-M6 only, apart from pin-access via stacks: 148 trunk nets, 4 shapes outside M5-M6 and the pin stacks on 1 nets, 0.948 um of wire
   handoff-faults: PASS, every hand-off check fails on its planted fault
   check-faults: PASS, every check fails on its planted fault

CI
--

``.ci/run`` with an empty ``HOME`` passed on a clean clone of 3b26d83 in
21 min 14 s, beside the release build's detailed route (``make ci``: the
model's checks, the cases, lock, design, bench, mutants and coverage,
placement, ``--early`` and the floorplan check). It passed again on
c1385ba, the release commit with these documents, in 18 min 15 s on an idle
machine.

What was not run
----------------

The new test sweeps one kind of occasion end, by status word with no cell
enabled, at one phase of ``clk_ring`` to ``clk_bb``. Ends by time-out,
overrun or not_fit, and other accesses in the end cycle (a refused write,
``OCC_COUNT`` or ``MEASURED`` reads, OCC_START), are not swept. Gate-level
simulation of the new test ran inside the sign-off run only, with the
command's three random starts and all ones. The hand-off views' Liberty was
not compared with release 1.5's.
