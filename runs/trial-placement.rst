Trial placement
===============

The trial netlist was placed four times on the designed floorplan at
904.2245 ps. The first run, still at 16 lanes, sized the outline from the
synthesized area, which left the core at 48.7 % and far from the 52 % target.
Runs 2 and 3 took the outline from the placed cell area (``PLACED_CELL_AREA``
in ``flow/config.mk``). Run 2 used a placed area measured before the RTL
shrank to 12 lanes and landed at 47.4 %. Run 3 remeasured it and landed at
50.7 %, because the core height was rounded to whole rows of 2.16 um
downwards. Run 4 snaps the height to rows and the width to the 2:1 ratio from
the fresh placed area, and lands at 51.9 %.

.. list-table::
   :header-rows: 1

   * - Run
     - Sized from
     - Utilization
     - WNS (ps)
   * - 1 (16 lanes)
     - synthesized area
     - 48.7 %
     - +32
   * - 2
     - stale placed area
     - 47.4 %
     - +97
   * - 3
     - placed area, height rounded down
     - 50.7 %
     - +49
   * - 4
     - placed area, height snapped to rows
     - 51.9 %
     - +70

Run 4's report (``build/flow/reports/place.txt``):

.. code-block:: text

   Cells placed: 70119 standard cells and 11 macros
   Core 31661.3 um2, covered 16439.8 um2, utilization 51.9%
   clk_bb setup at slow: worst 70.27 ps, total negative 0.0 ps, 0 of 18830 endpoints failing
   clk_ring setup at slow: worst 5058.09 ps, total negative 0.0 ps, 0 of 361 endpoints failing
   clk_bb hold at fast: worst -8.56 ps, total negative -144.9 ps, 91 of 18830 endpoints failing
   u_drift/joined_lo[1]$_DFFE_PP_/QN -> u_drift/cell_step[1][0]$_SDFFCE_PN0P_/D   70.27 ps
   u_capture/hold_data[22]$_DFFE_PP_/QN -> u_capture/g_bank[0].u_sram/u_macro/wd_in[22]   -8.56 ps

Setup is met at SS with every flop swapped to a scan flop, so no RTL change was
needed for the placed-timing goal of -45 ps. The worst setup path is the drift
predictor's admission arithmetic. The hold misses before the tree are the
SRAM data and address inputs at FF, which the tree stage repairs with about
2,900 hold buffers (+10.1 ps after it). All cells are LVT.

Not checked at this stage: routing, IR drop, the rule report and skew, which
need the routed layout.

.. image:: place.png
