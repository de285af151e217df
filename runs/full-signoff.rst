First full sign-off run
=======================

Layout A is the routed and filled layout of the flow of commit e622758 (RTL of
88bfc77, trunk guides widened, core 251.64 x 125.82 um). Layout B is the
rebuild after the fixes below, with the RTL of 2b90b36 (frozen), the outline
of 53de8f2 and the power grid of c68bf23. Both were built with 8 threads.

Full run on layout A
--------------------

``signoff run signoff/murter_rrm.toml -j 8`` (both modes, SS, TT and FF)
took 30 minutes and failed seven checks::

    FAIL  structure    4 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  electrical   11 of 13 items passed
    FAIL  slack        41 of 45 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  rtl          4 of 6 items passed
    ERROR record       0 of 1 items passed

DRC (0 violations beyond the kit's stock markers), LVS, routing, antenna (no
rules in the kit), power, grid, gate-level simulation of the synthesized and
final netlists, equivalence, coverage, mutants, constraints and clocks
passed. Power was 90.0 mW, 66.2 mW of it the SRAMs at 3.5 mW each.

.. list-table::
   :header-rows: 1

   * - Failure on layout A
     - Cause
     - Fix
   * - ``setup/func/SS`` -26.8 ps, ``scan_in[5]`` to a ring node SI
     - The chain through the ring node starts on clk_ring flops, so its
       scan input was timed as a clk_bb to clk_ring crossing.
     - Each scan input is timed against the clock of the flops it feeds
       (56b58d8).
   * - ``removal/shift`` -29.5 ps, ``rst_bb_n`` at the reset synchronizers
     - Shift mode timed the resets as synchronous inputs.
     - The resets are bounded as asynchronous inputs in both modes.
   * - ``slew`` 2 pins, worst 0.391 ns against 0.32 ns
     - Extraction raised a pass-through net's slew over the estimate.
     - Repair keeps slew and capacitance 20 % inside the limits (53de8f2).
   * - ``drop`` 2.45 % on VDD, 2.80 % on VSS, at the drift store
     - M8 straps 21.6 um apart left the north row up to 13 um from one.
     - Straps on M7 to M9 and over the SRAMs twice as dense (c68bf23).
   * - ``latch``, ``constant_output``
     - The lockup latch and report bits 62 to 56 are as specified.
     - Listed under ``[[allow]]`` (7a84fd4).
   * - ``crossings`` 93 unlisted
     - No ``[[crossing]]`` entries yet.
     - Entries for both resets, the toggles, the reset indicators and the
       qualified request and response registers (7a84fd4).
   * - ``rtl`` 869 registers, 56 SRAM inputs
     - Synthesis reshaped the unpacked delay lines into wide memory words,
       so registers were paired by name with the wrong RTL bits.
     - Packed delay lines (2b90b36); see below for what remains.

Layout B
--------

The flow rebuilt the layout with the new outline and grid (core 255.42 x
127.71 um, die 264.06 x 132.03 um). Detailed routing ended with 0 violations.
A partial run (placement, macros, structure, crossings, grid, power, ir,
slack, electrical, sdc, constrained, exceptions, clocks) read it with the
constraints of 56b58d8. DRC, LVS, routing, gate-level simulation,
equivalence, rtl, bench and mutants were not run on layout B.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout A
     - Layout B
   * - Utilization (cells, taps, macros)
     - 53.5 %
     - 51.9 %
   * - Die
     - 1.967:1
     - 2.000:1
   * - Setup slack, func SS
     - -26.8 ps
     - +24.6 ps
   * - Hold slack, worst of modes and corners
     - -29.5 ps (removal)
     - -17.1 ps (SS, 1 endpoint)
   * - Slew misses at SS
     - 2
     - 49
   * - Static drop
     - 2.80 %
     - 1.08 %
   * - Structure, crossings
     - fail
     - pass
   * - Placed cells
     - 70,054
     - 69,674
   * - SLVT share
     - 0.5 %
     - 0.47 %
   * - Trunk shapes outside M5-M6
     - 87 on 28 nets
     - 51 on 17 nets

Layout B's remaining hold miss is the port path ``scan_in[0]`` to
``u_capture/input_data[8]`` SI. Global-route repair saw it above its 10 ps
margin and extraction put it at -12.3 ps in the flow's own timer, so the flow
now holds every input port to 25 ps more than sign-off asks. The 49 slew
misses were repaired to the Liberty limit exactly and rose over it once
extracted, which the 20 % repair margin covers. Neither fix has been run to a
layout yet.

The ECO stage found the same hold miss and 49 slew misses at SS, inserted
one hold buffer and routed 206 nets again. Its detailed route reported
2,077,729 markers at the end of the first pass, then broke connectivity on
the re-routed nets and stopped with a segmentation fault.

The rtl check on the synthesized netlist of 2b90b36 still fails 220 of 9,106
registers and 56 SRAM inputs (outputs 356 of 356 proved). The unpaired
registers are those that synthesis removes as constant after their first
load (``last_cycle``, ``fill_cycles``, ``tap_mask``) and bits written from
generate loops (``store_read_pending``, ``store_read_data``), and the
registers and SRAM addresses that they feed.

The scan shift simulation (``scripts/scan_shift.py``) passed on the netlists
of both layouts: eight chains of 1,130 and 1,131 flops, each with its listed
length and polarity, and no unknown bit after the flush.
