First synthesis and the lane count
==================================

The first synthesis of the whole RTL at 16 lanes (commit 88bfc77's sources with
``N_LANES = 16``) gave far more cells than the plan's estimate of 47,700.

.. code-block:: text

   Synthesized netlist of murter_rrm
   kind        cells     area_um2
   logic       72563       9247.2
   buffer       6093        462.5
   macro          11       7383.6
   Sequential cells: 10144

One lane synthesizes to 2,273 cells against the plan's 1,700, and the shared
units come to about 36,000 against 20,500. The largest are the drift predictor
(6,988), the search unit (6,079), the energy combiner (6,649), capture (4,674)
and the register file (4,342). With placement's buffers and taps on top, 16
lanes would place about 80,000 cells.

The lane count is the only size setting. At 12 lanes, the smallest count the
specification accepts, synthesis gave 62,810 logic cells and placement 70,119
cells, so 12 lanes come nearest the planned 48,000 placed cells and
``N_LANES`` is 12. The third lane-width then leaves lanes 8 to 11 idle, and one
SSB position takes 25,194 cycles (bench run ``test=workload``) against the
specification's 25,920.

A trial synthesis with ABC's area script in place of its speed script gave
more cells, not fewer (87,457 with macros), so the speed script stays.

The placed count stays about 46 % over the planned 48,000. It is listed as an
open point in the README, since no lane count within the accepted range meets
it.
