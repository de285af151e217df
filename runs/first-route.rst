First routed layout
===================

The flow of commit 647c48c (scan chains stitched, trunk guides moved to M5-M6)
was run from synthesis to detailed routing. Its first detailed route was
stopped by the kernel's out-of-memory killer 16 minutes in, because a second
detailed route of the same design ran beside it (22 GB and 23.5 GB). Run alone,
the second attempt finished in 44 minutes with no router violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21511.
   ...
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 44:11.30[h:]min:sec. CPU time: user 18373.40 sys 815.59 (723%). Peak memory: 25678468KB.

Global routing had no overflow (M2 34.2 %, M3 32.4 %, M4 22.1 %, M5 5.4 %,
M6 8.9 %, M7 0.2 % used). The routed database (``5_route.odb``) was then
timed by ``flow/report_timing.tcl`` one corner a session, with parasitics
estimated from placement, since it was not extracted. Fill, the GDS and the
full sign-off run were not reached in this session.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_bb setup (ps)
     - clk_bb hold (ps)
     - Hold endpoints failing
     - clk_ring setup (ps)
   * - func, SS
     - +15.1
     - -1.8
     - 1
     - +4,902
   * - func, FF
     - +200.8
     - -9.9 (TNS -473.9)
     - 150
     - +4,935
   * - shift, SS
     - +4,842.7
     - -1.8
     - 1
     - +4,729
   * - shift, FF
     - +5,074.9
     - -9.9
     - 150
     - +4,935

The worst setup paths at SS are the pass-through's output ports
(``u_passthru/pt_out_data[159]`` to ``pt_out_data[159]``, +15.1 ps), then the
drift predictor's admission arithmetic (+47.2 ps). The hold misses are left
for an ECO on the routed database.

The project's own checks on the routed database:

.. code-block:: text

   clock_skew: PASS  clk_bb skew at SS within 80 ps (latency 337.7 to 402.9 ps, estimated from placement)
   clock_skew: PASS  clk_bb skew at TT within 80 ps: 8895 sinks, skew 57.7 ps
   clock_skew: PASS  clk_bb skew at FF within 80 ps: 8895 sinks, skew 53.5 ps
   vt_mix: PASS      SLVT share at most 28 %: 352 of 70054 standard cells, 0.50 %
   utilization: FAIL utilization 52 +/- 1 %: 53.48 % (cells and taps 9550.5 um2, macros 7383.6 um2, core 31661.3 um2)
   utilization: FAIL outline 2:1: die 255.960 x 130.140 um, 1.9668:1 (core 2.0000)
   rule_report: FAIL a: clock trunk wire on M5-M6 only: 148 trunk nets, 161 shapes outside M5-M6 and the 1 um pin reach on 46 nets
   rule_report: PASS b: cells with five or more signal pins legal, neighbour sites empty: 17231 cells
   rule_report: PASS c: supply shapes, pins and cell geometry off reserved M7 tracks: 4650 M7 shapes
   rule_report: PASS c: signal wires and vias off reserved M7 tracks: 102 M7 shapes on signal nets

With parasitics extracted from the routed wires by the flow's rules
(``scripts/clock_skew.py`` as committed with this record), the skew over the
flop and SRAM clock pins is 24.3 ps at SS, 16.9 ps at TT and 12.6 ps at FF.
The single root clock gate sits 130 to 220 ps ahead of the registers and is
reported, not held to the window.

Three misses follow. The outline was sized from the placed area, so the tree
and hold buffers (about 500 um2) lift utilization to 53.5 %, and the next
sizing must count them. The die keeps the same margin on both axes, so it is
not exactly 2:1 though the core is. The trunk rule still fails on 46 nets: the
router takes wire below M5 where the guides were moved up, which needs a layer
restriction that the detailed router honours. Each is listed in
signoff/pending.

.. image:: route.png
