=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second reading of the plan added cases V1 to V5.
Each row gives the failing case, its severity, the fix now in the specification,
and the bench run or flow run that covers it. Runs named here that do not exist
yet are the plan for coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_ring_n`` alone resets the request toggle while the clk_bb half keeps
       its copy, so a phantom or replayed request runs (OCC_START can replay after
       ``rst_bb_n`` alone). A request taken while clk_bb is in reset is never
       acknowledged and the node deadlocks.
     - High
     - Either reset holds both halves of the crossing in reset, each synchronized
       into its own domain. The node takes nothing while either half is in
       reset. Both resets last at least 80 ns.
     - ``test=resets``
   * - R2
     - A serving cell and a neighbour 250 samples later need 1,074 ring samples
       for their PSS and SSS segments, so the neighbour is never measured and
       widens further.
     - High
     - Two phases per position, with the SSS segments reusing the ring. The fit
       limit applies to one phase, so cells spread over 737 samples fit.
     - ``test=spread``
   * - R3
     - After power-up or a reset the record-valid flags read 1 from random SRAM,
       and occasion 2 adds onto the energies of occasion 1.
     - High
     - Valid and parity bits are flops cleared by ``rst_bb_n``. The first update
       of each energy in an occasion is a write.
     - ``test=repeat``, gate-level runs from random and all-ones starts
   * - R4
     - A serving cell with two strong beams and six weak ones doubles its step on
       every lost weak beam and stays at s = 4.
     - High
     - The step follows the strongest detected beam of the cell alone.
     - ``test=beams``
   * - R5
     - Timing kept relative to the moving window makes a steady drift of one
       sample per occasion swing the window further each time, and the beam is
       lost by the ninth occasion.
     - High
     - Timing and drift are kept in 1/16 sample relative to ``POS_TIME``, with a
       16-bit RSRP code in the record.
     - ``test=drift``
   * - R6
     - Loading the references sends 704 writes back to back, and the second
       arrives while the node is busy. A read response in one empty slot
       clobbers the next packet.
     - High
     - A busy node passes requests unaccepted for the master to retry.
       Responses take two consecutive empty slots.
     - ``test=refload``
   * - R7
     - Two lags share a 64-bit energy word without a write mask, and the second
       lag's read sees the word before the first lag's write.
     - Medium-high
     - Both lags of a word are updated in one read-modify-write.
     - ``test=workload`` (every energy against the model)
   * - R8
     - An 18-bit counter wraps at 34 ms and matches an armed bound early at a
       40 ms period. A missing ``s_axis_tuser`` hangs the occasion with the gate
       open.
     - Medium
     - 21-bit saturating counter, each burst set armed by its own
       ``s_axis_tuser``, and a time-out at ``PERIOD`` + 1,024 samples.
     - ``test=period``
   * - R9
     - 47,700 logic cells and about 4,600 port, clock, hold and repair buffers
       give about 52,000 placed cells at 16 lanes, over the 48,000 target.
     - High
     - The buffers are budgeted, and N_LANES is set at the first synthesis.
     - Cell counts after synthesis and placement in ``runs/``
   * - R10
     - The SS budget of 750 ps ignores the real clock-to-output (84 ps) and the
       clock derate (25 ps), so a 740 ps stage fails by about 32 ps.
     - Medium
     - About 700 ps flop to flop and 680 ps into an SRAM, less any skew used.
     - Placed timing at SS within -45 ps, then sign-off timing
   * - R11
     - A fixed 540-cycle slot per pass cannot hold the last drain, so a position
       takes about 17,295 cycles at 16 lanes and 25,925 at 12.
     - Medium
     - Passes run back to back with one drain per phase (16,976 cycles at 16
       lanes, 25,232 at 12).
     - ``test=workload`` (``FIGURE ssb_cycles`` against the locked goals)
   * - R12
     - An outline sized from the synthesized area lands near 55 % after the scan
       swap and taps, and ten SRAMs in one south row need about 217 um.
     - Medium
     - The outline is sized from the placed area, and the SRAMs stand in a south
       and a north-east row.
     - Floorplan script, CI floorplan check, utilization script
   * - V1
     - A cell at three times the threshold fades until s = 4. Its pass then has
       64 taps, its energy reads 1/16, and it is never detected or narrowed
       again.
     - High
     - RSRP is scaled by s^2 before it is compared, recorded or reported. The
       loss from the coarser lag grid stays uncorrected and is stated in the
       specification.
     - ``test=beams``
   * - V2
     - A cell slot given to a new neighbour keeps the old cell's records and
       window, so the new cell is never searched where it is.
     - High
     - A write to ``CELL_CFG[c]`` or ``CELL_START[c]`` clears the cell's valid
       bits and selects its configured window at s = 1.
     - ``test=reassign``
   * - V3
     - Four cells over 700 samples fit at s = 1, but one widened to s = 4 pushes
       the span to 1,029 samples. It is not measured, stays at s = 4 and never
       fits again.
     - High
     - Admission halves a widened cell's step until it fits, in cell order 0
       to 7, and rejects it only at s = 1.
     - ``test=spread``
   * - V4
     - A node that forwards each word one cycle after it arrives cannot know that
       the next slot is empty before it starts a response, so the response
       collides with a passing packet.
     - High
     - Two-cycle forwarding with one slot of lookahead. A response goes only into
       two consecutive empty slots.
     - ``test=collide``, ``test=refload``
   * - V5
     - A ring read of a reference or record word during an occasion meets the
       correlator or the drift update on the single-port SRAM, and one of them
       gets the wrong word.
     - High
     - Reads, like writes, of the reference, record and energy stores are
       refused while an occasion runs.
     - ``test=collide``
