Cell census of layout C
=======================

The planned size of 48,000 placed cells cannot be met at any accepted lane
count, so the size in the specification (section Size) is now the one that
layout C measures at 12 lanes. This record says how the count was made and
whether any unit holds logic that serves no function.

Count
-----

The count was taken from the final ECO database of layout C
(``eco/6_final.odb`` of the flow's results), synthesized with
``SYNTH_HIERARCHICAL=1``, so every cell of a unit carries the unit's
instance path (``u_report/...``). The synthesized netlist of the same build
(``base/1_2_yosys.v``) gave the synthesis column.

.. code-block:: text

   $ scripts/cell_census.py .../eco/6_final.odb
   cell_census: 70371 standard cells, 11 macros, 126243 taps, fill and decap
   unit                           logic  repair   hold   tie   total        um2
   u_corr_bank lanes              25613     278      0    50   25941     3326.9
   u_search                        5625      77      0     0    5702      807.0
   (clock tree)                       0       0      0     0    1661      276.6
   (hold buffers)                     0       0   2155     0    2155      157.1
   standard cells                                              70371     9461.3
   taps (not counted)                                           4449      129.7
   cell_census PASS: 1 items

The count of 70,371 is every instance except the 11 SRAM macros, the 4,449
``TAPCELL`` well taps and the ``FILLER`` and ``DECAP`` cells. It is the
count that ``scripts/vt_mix.py`` reports, and the script's totals reproduce
it exactly: 62,582 cells keep their synthesized names, 7,658 carry the
flow's names for inserted cells (``clkbuf_``, ``clkload``, ``delaybuf_``,
``hold``, ``place``, ``wire``, ``load_slew``, ``eco_slew_buf``, ``input``,
``output``, ``scan_lockup_``) and 131 are tie cells. The script fails if a
cell without a unit path matches none of those names. The counted cells and
the taps cover 9,591.0 um\ :sup:`2`.

A comparison of names with the synthesized netlist found every synthesized
cell in the layout apart from its 5,703 buffers and 7 tie cells, which
placement removed and rebuilt. That netlist holds 68,292 standard cells and
the 11 macros, so the 68,303 that the specification used to give as
standard cells included the macros.

Dead and duplicated logic
-------------------------

The database was dumped once with ``openroad -python`` and three checks ran
on the dump with one-off Python scripts kept outside the repository:

- Liveness. Starting from the functional outputs (``pt_out_*``,
  ``m_rpt_*``, ``ring_out_*``) and every SRAM input, the check walks back
  through every input pin except the scan pins SI and SE. A cell that is
  not reached serves no function in mission mode.
- Constants. Every load of a tie cell is listed, and every flop is checked
  for a constant D input.
- Equivalence. Partition refinement over the netlist, with buffers taken as
  wires and scan pins left out, puts two nets in one class when their
  drivers are of the same function and their inputs are in the same
  classes, sequential loops included. Two flops in one class hold the same
  value in every cycle after their first load or reset.

Liveness reaches all 65,043 cells inside the units. None drives nothing,
and no unit output is unused. The 2,026 cells that it does not reach are
outside the units and serve the clock tree or scan: 710 clock dummy loads,
1,307 hold buffers that lead only to SI pins, the lockup latch and the 8
buffers of ``scan_out``. No flop has a constant D input.

Equivalence found 637 cells that repeat another cell. Most of them are the
fan-out copies in ``rrm_corr_bank``, which the RTL marks ``keep`` and
explains: the tap is registered once per group and again per lane, and the
group controls once per group. These copies and the tap decode that each
lane then repeats account for 472 of the 637.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 18

   * - Unit
     - Cells that repeat or are constant
     - Cells
     - Kind
   * - ``rrm_corr_bank``
     - ``g_member[*].lane_tap[7:0]``, 12 copies of each bit (88 extra
       flops), ``g_group[*].tap[7:0]``, 3 copies (16 extra), and
       ``g_group[*].shift_one``, ``shift_two``, ``step_first`` and
       ``result_load``, 3 copies (6 extra, and ``result_load`` also equals
       ``load_tag[7]``, 3 extra)
     - 113 flops
     - deliberate fan-out copies
   * - ``rrm_corr_bank``
     - Output inverters of those copies (SDFH has only QN)
     - 114
     - follows the copies
   * - ``rrm_corr_lane`` (12)
     - Decode of the 8-bit tap, the same in every lane (110 INV, 44 AND3,
       33 NAND2, 26 AND2, 22 OR2, 10 NOR2)
     - 245
     - follows the copies
   * - ``rrm_corr_lane`` (lane 11)
     - ``chain_in_i`` and ``chain_in_q`` are 25'd0 at the end of the chain,
       but the lane is its own module, so the result mux keeps 50 gate
       inputs tied low (25 AO21, 18 OA21, 7 AND2 whose outputs are constant
       0). About 80 cells could go (50 ties, 7 AND2, 25 AO21 that pass B).
     - 50 ties, 50 gates
     - kept by hierarchy
   * - ``rrm_corr_bank``
     - ``ring_read_word[24]`` equals ``ring_read_word[16]``
     - 1 flop
     - could be merged
   * - ``rrm_report``
     - Flops ``_5108_`` to ``_5110_`` equal ``read_pointer[2:0]``. Synthesis
       made the copy for the FIFO read port.
     - 3 flops
     - could be merged
   * - ``rrm_energy``
     - ``square_cross_i[16]`` equals ``square_cross_i[15]``, and the same
       for ``square_cross_q``. The product of a signed 8-bit and a 9-bit
       value below 256 fits 16 bits, so bit 16 only repeats the sign.
     - 2 flops
     - RTL width
   * - ``rrm_drift``
     - ``drift_ack`` equals one-hot state bit 17 and ``rec_valid`` equals
       state bit 4
     - 2 flops
     - could be merged
   * - several
     - The same signal inverted in two or more units (20 INV), and 9 small
       gates inside ``rrm_capture``, ``rrm_drift``, ``rrm_energy`` and
       ``rrm_corr_bank``
     - 29
     - kept by hierarchy
   * - every unit
     - Tie cells, one per tied pin (64 on the unused ``wd_in[63:48]`` of the
       four ring banks, 7 on ``m_rpt_tdata[62:56]``, 10 in the reset
       synchronizers, 50 in lane 11)
     - 129 extra
     - flow's choice

The other units (``rrm_capture``, ``rrm_ref_store``, ``rrm_search``,
``rrm_ctrl``, ``rrm_regs``, ``rrm_ring_node``, ``rrm_cdc_handshake``,
``rrm_passthru``) show nothing beyond the hierarchy duplicates in the last
rows. Lanes 8 to 11, idle in the third lane-width, compute in the first two
and are live.

Outside the deliberate copies and the tie cells, about 120 cells serve no
function: the 8 flops that could be merged, about 80 in lane 11 and the 29
duplicates kept by hierarchy. That is 0.2 % of the count, so it does not
change the size. The RTL was not changed.

Not checked
-----------

The checks are structural. Registers that are equal only in reachable
states, and logic that a configuration makes unobservable, would not be
found. No resynthesis was run, so the savings above are estimates. Whether
the fan-out copies of the tap are needed for timing was not measured, and
if they were removed a buffer tree would take the place of part of the 472
cells.
