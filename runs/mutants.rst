Mutants
=======

``signoff run signoff/murter_rrm.toml --only mutants,coverage -j 4`` (default seed, commit
e0eca29) catches 29 of 30 mutants over all modules and 17 of 20 in control logic, with 98.5 % of
lines and 97.5 % of branches covered. The draw follows the RTL's line numbers, so it changed with
e0eca29; the four survivors below are the same mutations as four of the five survivors of the
draw on b7748cc (then numbered 26, 98, 102 and 108), and that draw's fifth survivor (95, below
under "Earlier draw") is not drawn now. On b7748cc, mutant 3 (``rrm_ctrl``: a phase started on a
time-out during capture) was made to be caught by ``+test=repeat``, whose added occasion times out
while its PSS segments run past the saturated sample counter. Each survivor was simulated on
b7748cc as a hand-mutated copy of the RTL, and all twelve runs passed on each. No legal stimulus
found shows them at the ports, for the reasons below, so they stay listed as survivors.


- Mutant 27 (26 on b7748cc), rtl/rrm_corr_lane.sv:91, ``!accumulate_first`` stuck at 1 in
  ``u_corr_bank.g_group[1].g_member[1].g_lane.u_lane.middle_carry_i`` (lane 5). The mutant lets
  ``pending_middle_i`` into the high segment on the first tap of a pass. That bit is the carry out
  of the middle segment in the cycle before the first tap, which needs a nonzero I product in that
  cycle or the one before. Those two cycles are the end of the refill (6 cycles at s = 1 and 2, 12
  at s = 4), where the broadcast tap is zero because the previous pass's last reference word has
  been shifted out (and nothing is loaded before the first tap), so both I products are zero and
  the carry is 0. After idle, and after ``rst_bb_n`` (during which ``clk_eng`` runs and shifts the word
  out), the same holds. Measured over all twelve runs: 26,352 first taps, none with the carry set,
  and the last nonzero product always 7 cycles before the first tap.
- Mutant 97 (98 on b7748cc), rtl/rrm_drift.sv:549, the reset of ``u_drift.cell_start`` removed (on b7748cc the draw named ``cell_start[6]``). ``rst_bb_n`` sets
  every ``use_config``, so the next plan of an enabled cell takes its window from ``CELL_START`` and
  writes ``cell_start`` in ``DRIFT_PLAN_FIT`` before anything reads it. Every reader (the plan's
  lost-cell path, which needs ``use_config`` clear and so an earlier plan, the default timing of
  the update, the search and the segment bounds) sees only values written by a plan of the same
  occasion or an earlier one after the reset. Disabled cells are never read, and enabling a cell
  is a cell-table write, which sets ``use_config`` again.
- Mutant 101 (102 on b7748cc), rtl/rrm_drift.sv:394, ``use_config <= use_config | written_pending`` done in every
  state except ``DRIFT_PLAN_START``. ``written_pending`` is set only by cell-table writes, which are
  refused during an occasion, and is cleared only after a plan start. Between the write and the
  next ``DRIFT_PLAN_CELL``, where ``use_config`` is read, ``clk_eng`` always ticks at least once in
  ``DRIFT_IDLE`` (the plan request is registered in the sequencer), so the mutant sets the same bits
  before they are read, and nothing clears ``use_config`` in between.
- Mutant 107 (108 on b7748cc), rtl/rrm_drift.sv:521, ``fit_limit`` loaded in every state except ``DRIFT_PLAN_START``.
  ``fit_limit`` is read only in ``DRIFT_PLAN_FIT``, and ``SSS_OFFSET`` cannot change from OCC_START to
  the end of the occasion (writes are refused while busy, and the next request follows the
  OCC_START response by many cycles). The mutant therefore loads the same value that the
  original latches at the plan start, in the idle cycles before it and during the plan.

Earlier draw
------------

- Mutant 95 of the draw on b7748cc, rtl/rrm_corr_bank.sv:455 at that commit, ``u_corr_bank.g_group[2].shift_one`` stuck at 1 for
  ``delay_line[8]``. The register then also shifts by one when neither shift is asked for, which
  only happens while no pass runs (in a pass every cycle asks for a shift by one or by two, and
  the shift by two takes priority in the mutant too). The next pass's refill shifts every lane at least 12 times before its first tap, so
  the value that lane 8 holds after idle is overwritten before use, and the junk it multiplies
  in the meantime is dropped by the restart of the accumulator (the original ``!accumulate_first``
  masks). The last tap of a phase's final pass is taken before ``pass_running`` falls.
