First full sign-off runs
========================

Layout A is the routed and filled layout of the flow of commit e622758 (RTL of
88bfc77, trunk guides widened, core 251.64 x 125.82 um). Layout B is the
rebuild after the fixes below, with the RTL of 2b90b36, the outline of
53de8f2 and the power grid of c68bf23. Layout C, the current one, is the
rebuild with the RTL of e0eca29 and the ECO of e4cd994 (section "Layout C"
at the end). All three were built with 8 threads.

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

Layout C
--------

The rtl check's 220 unproved registers called for one more RTL change
(e0eca29): ``fill_cycles``, ``last_cycle`` and ``tap_mask`` are decoded from
``pass_code`` instead of stored beside it without a reset, ``m_rpt_tlast``
takes bit 63 of the popped word instead of a duplicate flag that synthesis
merged with it, and the read-hold registers of the reference stores and
energy banks are written in one block each. The bench, coverage and mutants
passed on it (29 of 30, 17 of 20 control; ``runs/mutants.rst``), and the rtl
check passed on its synthesis netlist before the layout was built.

``make eco`` built layout C from a clean build folder with 8 threads:
synthesis, floorplan and placement (65,695 cells after placement, setup
+40.5 ps at SS with placement parasitics), clock tree, global route with no
overflow, detailed route in 41 minutes to 0 violations, and the final
stage. Extraction at SS then gave -10.5 ps of setup on the
``m_rpt_tready`` to ``m_rpt_tdata`` enable paths and 50 slew misses, all on
one net: a BUFx10 drives 112 select pins of the report FIFO's read mux,
129 ps at the driver and up to 387 ps at the far pins. The resizer had judged
that net on wire load models (EST-0027) and seen nothing.

The ECO (``flow/eco.tcl``, e4cd994) reads the slew misses from the extracted
parasitics, moves the 50 missing pins behind four BUFx4f buffers of at most
16 loads at their centres, and repairs setup (one Vt swap) and hold. It then
routes every signal net again from its kept guide (45 minutes, 0
violations), because the incremental route of layout B had crashed. The FF
pass found nothing to repair and hands its input on unchanged: its first
version wrote the database after extraction, which drops the router's
113,865 patches, and a run on that database failed DRC (24,484 M2
minimum-area and 24,043 V1 enclosure markers) and LVS (12 wire ends that the
GDS stream shortened). With the patches kept, both pass.

``signoff run signoff/murter_rrm.toml -j 8 --record`` on layout C took 38
minutes. Every check passed; rtl, slack, electrical and record reported
only that their pending rows had nothing left to hold, and those rows were
removed. ``runs/signoff.csv`` holds its figures. The next run, without
``--record`` and with those rows gone (commit 16c9cd9, 33 minutes), ended in
SIGNOFF PASS: 29 checks passed, record among them, and frozen, antenna,
rebuilt, levels and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, layout C)
     - SS
     - TT
     - FF
   * - Setup slack, func (clk_bb)
     - +14.0 ps
     - +133.3 ps
     - +195.6 ps
   * - Hold slack, func and shift
     - +24.1 ps
     - +11.8 ps
     - +4.0 ps
   * - Setup slack, shift
     - +4,469 ps
     - +4,743 ps
     - +4,872 ps
   * - Worst setup path
     - ``m_rpt_tready`` to ``u_report/m_rpt_tdata[35]`` D
     -
     -

TNS is 0 in every mode and corner. Slew and capacitance pass at every
corner. Static drop 0.86 % on VDD and 1.07 % on VSS; power 89.9 mW at TT
on the workload run; 38,402 timed endpoints; wire length 429,360 um. DRC
passed on 76 of the die's 378 windows, which the command draws (it judges
none of the 42,204 markers in the 16 rules that the kit's stock blocks also
break); LVS traces metal to the cells' pins, since the kit has no LVS deck.
Gate-level simulation of both netlists, equivalence, the rtl check (3 of
28,290 points resting on 20,000 random cycles), structure, crossings and
every constraint check passed.

The project's own checks (``make check-own``) on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization of the core
     - 52.04 % (cells and taps 9,591.1 um2, SRAMs 7,383.6 um2, core 255.42 x
       127.71 um); die 264.06 x 132.03 um, 2.000:1
   * - clk_bb skew, SRAMs included
     - 51.7 / 41.5 / 35.7 ps at SS / TT / FF (limit 80)
   * - Vt mix
     - SLVT 358 of 70,371 cells, 0.51 %
   * - Scan shift simulation
     - PASS, eight chains of 1,130 and 1,131 flops
   * - Floorplan and four-state simulation
     - PASS
   * - Trunk rule
     - FAIL: 53 shapes on 18 of 148 trunk nets outside M5-M6 (10.3 um on
       M4); padding and the M7 reservation pass

