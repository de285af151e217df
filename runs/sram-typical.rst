SRAM paths on the typical view
==============================

The kit gives ``fakeram_256x64`` and ``fakeram7_128x64`` one Liberty view
each, characterized at 0.7 V and 25 C, and the same view is read at every
corner. This run times every path that starts or ends at a pin of the eleven
SRAMs on layout D (``runs/clean-signoff.rst``, step 3), setup at SS and hold
at SS and FF, in both modes, so that the margin that rests on that view is
known.

Every figure below is an estimate, because the SRAM view is typical-only. The
cell libraries change with the corner, but the SRAMs' access time and their
setup and hold checks are the typical ones with a derate added.

Method
------

You run it with ``make sram-timing`` after ``make signoff``. It reads the
final database in ``build/flow/results/asap7/murter_rrm/eco/`` and the
sign-off run's output in ``build/signoff/murter_rrm/``, and writes each
session's tables, reports and log into ``build/records/sram/<mode>/<corner>/``
(``RECORDS_ODB``, ``RECORDS_SIGNOFF`` and ``RECORDS_OUT`` change these). Each
mode and corner is timed in its own OpenROAD session of ``flow/sram_slack.tcl``,
three at a time, with what sign-off's timing sessions read: the final
database (the same file that sign-off copied), sign-off's extracted
parasitics for the corner, the corner's cell libraries with sign-off's patched
SEQ libraries, the two kit SRAM libraries, and ``flow/murter_rrm.sdc`` with
``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set. The parasitics
are read before and again after the SDC, every clock is propagated, and the
analysis is on-chip variation with recovery, removal and clock-gating checks
on. Sign-off's SS and FF parasitic files are identical, because ASAP7 has one
set of extraction rules, so the corners differ in their libraries alone.

Each session takes the worst path of every path group with
``find_timing_paths -from`` and ``-to`` the SRAM instances, all eleven
together and each alone, and writes the worst path with ``report_checks
-format full_clock_expanded``. The SS sessions do this for setup and for hold,
the FF sessions for hold. ``scripts/sram_summary.py`` then prints one line for
each session and fails when a session left no table, a figure is missing, or
the session's worst slack over the whole design differs by more than 0.1 ps
from the worst slack of sign-off's timing step for that mode and corner. On
layout D the six sessions ran in 2 minutes and every design figure matched
sign-off's:

.. code-block:: text

   sram-timing: func SS: 11 SRAMs, setup from SRAMs +464.7 ps, into SRAMs +306.2 ps, design +10.5 ps (matches sign-off); hold from SRAMs +177.9 ps, into SRAMs +62.0 ps, design +25.7 ps (matches sign-off)
   sram-timing: func FF: 11 SRAMs, hold from SRAMs +178.4 ps, into SRAMs +4.7 ps, design +4.5 ps (matches sign-off)
   sram-timing: shift SS: 11 SRAMs, setup from SRAMs +9,560.5 ps, into SRAMs +9,401.9 ps, design +4,413.5 ps (matches sign-off); hold from SRAMs +177.9 ps, into SRAMs +62.0 ps, design +25.7 ps (matches sign-off)
   sram-timing: shift FF: 11 SRAMs, hold from SRAMs +178.4 ps, into SRAMs +4.7 ps, design +4.5 ps (matches sign-off)
   sram-timing: func SS ports: 22 paths from inputs into SRAMs (0 data), 0 from SRAMs to outputs (0 data)
   sram-timing: shift SS ports: 22 paths from inputs into SRAMs (0 data), 0 from SRAMs to outputs (0 data)
   sram-timing: PASS 4 slack and 2 port sessions complete

The two port sessions (``flow/port_sram.tcl``, SS libraries without
parasitics) look for paths between the ports and the SRAMs with
``find_timing_paths -unconstrained``. The only ones run from ``clk_bb`` to
the SRAM clock pins. No data path joins a port to an SRAM, so the block's port
timing does not rest on the SRAM view.

The target was seen to fail on bad input: with a missing database it stops
before any session, with a sign-off folder that lacks the patched SEQ
libraries the first session fails and names the file, and the summary fails on
a table with one SRAM's hold figure removed and on layout D's figures held
against layout C's sign-off run (``design +4.5 ps against sign-off's
+4.0 ps``).

Derate
------

The SDC derates the SRAM cells by 10 % (``-early 0.90``, ``-late 1.10`` on
``-cell_delay`` of ``*/fakeram*``) at every corner, in place of the 5 % that
every other cell gets. Nets into and out of the SRAMs keep the design's 5 %
net derate. The reports show the derate on the access arc. ``report_dcalc``
gives 218.0 ps from ``clk`` to ``rd_out``, and the paths carry 239.8 ps at SS
(late) and 196.2 ps at FF (early):

.. code-block:: text

   0.0221    0.0041    0.3647 ^ u_ref_store/g_store[0].u_sram/u_macro/clk (fakeram_256x64)
   0.0081    0.2398    0.6045 v u_ref_store/g_store[0].u_sram/u_macro/rd_out[6] (fakeram_256x64)

The derate does not reach the SRAMs' own checks. The timer applies the
library's 50 ps setup and 50 ps hold at every corner, as given:

.. code-block:: text

                             -0.0500    1.1716   library setup time
                              0.0500    0.2505   library hold time

The timing budget of the specification counts 55 ps of SRAM setup "with its
10 % derate", so the setup paths into the SRAMs keep 5 ps more than that
budget assumed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner, check
     - From an SRAM, worst
     - Path
     - To an SRAM, worst
     - Path
   * - func
     - SS, setup
     - +464.7 ps
     - ``u_ref_store/g_store[0].u_sram/u_macro/rd_out[6]`` to
       ``u_ref_store/store_read_data[6]$_DFFE_PP_/D``
     - +306.2 ps
     - ``u_search/read_gap$_SDFF_PP0_/QN`` to
       ``u_energy/g_bank[2].u_sram/u_macro/addr_in[6]``
   * - func
     - SS, hold
     - +177.9 ps
     - ``u_capture/g_bank[3].u_sram/u_macro/rd_out[8]`` to
       ``u_capture/ring_read_data[152]$_DFFE_PP_/D``
     - +62.0 ps
     - ``u_energy/write_data[34]$_SDFF_PP1_/QN`` to
       ``u_energy/g_bank[2].u_sram/u_macro/wd_in[34]``
   * - func
     - FF, hold
     - +178.4 ps
     - the same as SS hold
     - +4.7 ps
     - ``u_energy/write_data[35]$_SDFF_PP1_/QN`` to
       ``u_energy/g_bank[2].u_sram/u_macro/wd_in[35]``
   * - shift
     - SS, setup
     - +9,560.5 ps
     - the same as func SS
     - +9,401.9 ps
     - the same as func SS
   * - shift
     - SS, hold
     - +177.9 ps
     - the same as func SS
     - +62.0 ps
     - the same as func SS
   * - shift
     - FF, hold
     - +178.4 ps
     - the same as func FF
     - +4.7 ps
     - the same as func FF

Shift hold equals func hold at each corner, because both modes clock the
SRAMs from ``clk_bb`` through the same tree and hold does not depend on the
period. The worst path from each SRAM ends on the register that takes its
read word.

By macro, in func mode:

.. list-table::
   :header-rows: 1

   * - SRAM
     - From, SS setup
     - To, SS setup
     - From, SS hold
     - To, SS hold
     - From, FF hold
     - To, FF hold
   * - ``u_capture/g_bank[0]``
     - +543.2 ps
     - +498.4 ps
     - +197.8 ps
     - +67.8 ps
     - +194.7 ps
     - +8.2 ps
   * - ``u_capture/g_bank[1]``
     - +502.9 ps
     - +495.2 ps
     - +199.3 ps
     - +71.6 ps
     - +196.1 ps
     - +9.3 ps
   * - ``u_capture/g_bank[2]``
     - +532.3 ps
     - +488.2 ps
     - +182.0 ps
     - +73.8 ps
     - +183.3 ps
     - +11.4 ps
   * - ``u_capture/g_bank[3]``
     - +541.3 ps
     - +480.0 ps
     - +177.9 ps
     - +73.2 ps
     - +178.4 ps
     - +9.8 ps
   * - ``u_ref_store/g_store[0]``
     - +464.7 ps
     - +486.8 ps
     - +203.7 ps
     - +74.9 ps
     - +198.7 ps
     - +9.8 ps
   * - ``u_ref_store/g_store[1]``
     - +547.4 ps
     - +488.7 ps
     - +194.6 ps
     - +70.7 ps
     - +191.6 ps
     - +4.8 ps
   * - ``u_energy/g_bank[0]``
     - +558.4 ps
     - +351.8 ps
     - +184.5 ps
     - +76.9 ps
     - +187.6 ps
     - +10.2 ps
   * - ``u_energy/g_bank[1]``
     - +548.8 ps
     - +361.8 ps
     - +186.3 ps
     - +76.0 ps
     - +186.9 ps
     - +9.4 ps
   * - ``u_energy/g_bank[2]``
     - +564.7 ps
     - +306.2 ps
     - +187.5 ps
     - +62.0 ps
     - +188.2 ps
     - +4.7 ps
   * - ``u_energy/g_bank[3]``
     - +578.5 ps
     - +320.4 ps
     - +188.0 ps
     - +62.9 ps
     - +187.9 ps
     - +5.6 ps
   * - ``u_drift/u_records``
     - +537.8 ps
     - +367.9 ps
     - +204.6 ps
     - +87.4 ps
     - +195.4 ps
     - +10.1 ps

Against layout C, which this record gave before, the worst figures moved by a
few picoseconds. Layout C had no SS hold session.

.. list-table::
   :header-rows: 1

   * - Worst in func mode
     - Layout C
     - Layout D
   * - From an SRAM, SS setup
     - +460.8 ps
     - +464.7 ps
   * - To an SRAM, SS setup
     - +283.7 ps
     - +306.2 ps
   * - From an SRAM, SS hold
     - not run
     - +177.9 ps
   * - To an SRAM, SS hold
     - not run
     - +62.0 ps
   * - From an SRAM, FF hold
     - +180.5 ps
     - +178.4 ps
   * - To an SRAM, FF hold
     - +5.7 ps (``u_ref_store/g_store[0]``)
     - +4.7 ps (``u_energy/g_bank[2]``)

Reading the figures
-------------------

Setup into and out of the SRAMs at SS keeps at least 306.2 ps, so an SS view
could be slower than the typical one by that much in access time or setup
before a path failed. Hold out of the SRAMs keeps 177.9 ps at SS and 178.4 ps
at FF, because the 196 ps access time stands between the clock and the read
register.

Hold into the SRAMs is the figure that rests most on the typical view. At SS
the worst input keeps 62.0 ps over the typical 50 ps hold check. Its data
path from the launching register takes 128.6 ps there against 70.4 ps at FF,
while the SRAM's clock lags the register's by 43.8 ps against 27.5 ps, and the
check itself does not change with the corner. At FF the worst input of each
SRAM keeps only 4.7 to 11.4 ps. The worst path carries one hold buffer
(``u_energy/hold9632``), and the SRAM's clock comes through
``clkbuf_sram_group_1`` and ``clkbuf_sram_7``.
A real FF view whose hold requirement were more than 4.7 ps above the typical
one would fail ``u_energy/g_bank[2]``, and ``u_ref_store/g_store[1]`` would
follow at 4.8 ps. The 10 % derate does not cover that, since it scales the
access arc only.

Not run: TT, setup at FF (sign-off covers them for the whole design). The
SRAMs have no asynchronous pins, so they take part in no recovery or removal
check.

Margin
------

After this run the hold repairs keep a margin on every path into an SRAM
input, derived in the specification ("SRAM hold margin") from the kit's flop
spread: 23 ps at SS and 4 ps at FF. Layout D's inputs already kept it at SS
(+62.0 ps) and at FF (+4.7 ps). On the release 1.1 layout, ``make sram-timing``
gives +67.9 ps at SS and +7.6 ps at FF into the SRAMs (run record "Release 1.1
sign-off").
