SRAM paths on the typical view
==============================

The kit gives ``fakeram_256x64`` and ``fakeram7_128x64`` one Liberty view
each, characterized at 0.7 V and 25 C, and the same view is read at every
corner. This run times every path that starts or ends at a pin of the eleven
SRAMs on layout C, setup at SS and hold at FF, in both modes, so that the
margin that rests on that view is known.

Every figure below is an estimate, because the SRAM view is typical-only. The
cell libraries change with the corner, but the SRAMs' access time and their
setup and hold checks are the typical ones with a derate added.

Method
------

Each mode and corner was timed in its own OpenROAD session, with what
sign-off's timing sessions read on layout C: the eco database of layout C
(the same file that sign-off copied), sign-off's extracted parasitics for the
corner, the corner's cell libraries with sign-off's patched SEQ libraries, the
two kit SRAM libraries, and the committed SDC read from the project root with
``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set. As in sign-off,
the parasitics are read before and again after the SDC, every clock is
propagated, and the analysis is on-chip variation with recovery, removal and
clock-gating checks on. Sign-off's SS and FF parasitic files are identical,
because ASAP7 has one set of extraction rules, so the corners differ in their
libraries alone.

The script and its outputs are kept outside the repository, in
``/var/cache/murter/sramtiming/``. The commands were::

    cd /var/cache/murter/sramtiming
    SRAM_MODE=func  SRAM_CORNER=SS openroad -no_splash -no_init -threads 2 -exit sram_slack.tcl
    SRAM_MODE=func  SRAM_CORNER=FF openroad -no_splash -no_init -threads 2 -exit sram_slack.tcl
    SRAM_MODE=shift SRAM_CORNER=SS openroad -no_splash -no_init -threads 2 -exit sram_slack.tcl
    SRAM_MODE=shift SRAM_CORNER=FF openroad -no_splash -no_init -threads 2 -exit sram_slack.tcl

The four sessions ran one after another in 4 minutes. Each takes the worst path
of every path group with ``find_timing_paths -from`` and ``-to`` the SRAM
instances, all eleven together and each alone, and writes the worst path with
``report_checks -format full_clock_expanded``. Each session's worst slack over
the whole design matched sign-off's for that mode and corner (+14.0, +4.0,
+4,469.3 and +4.0 ps), so the sessions time the layout as sign-off did.

Two further sessions (``SRAM_MODE=func`` and ``shift``, ``openroad ... -exit
port_sram.tcl``, SS libraries without parasitics) looked for paths between the
ports and the SRAMs with ``find_timing_paths -unconstrained``. The only ones
run from ``clk_bb`` to the SRAM clock pins. No data path joins a port to an
SRAM, so the block's port timing does not rest on the SRAM view.

Derate
------

The SDC derates the SRAM cells by 10 % (``-early 0.90``, ``-late 1.10`` on
``-cell_delay`` of ``*/fakeram*``) at every corner, in place of the 5 % that
every other cell gets. Nets into and out of the SRAMs keep the design's 5 %
net derate. The reports show the derate on the access arc. ``report_dcalc``
gives 218.0 ps from ``clk`` to ``rd_out``, and the paths carry 239.8 ps at SS
(late) and 196.2 ps at FF (early):

.. code-block:: text

   0.0215    0.0025    0.3669 ^ u_ref_store/g_store[0].u_sram/u_macro/clk (fakeram_256x64)
   0.0081    0.2398    0.6067 v u_ref_store/g_store[0].u_sram/u_macro/rd_out[6] (fakeram_256x64)

The derate does not reach the SRAMs' own checks. The timer applies the
library's 50 ps setup and 50 ps hold at every corner, as given:

.. code-block:: text

                             -0.0500    1.1662   library setup time
                              0.0500    0.2582   library hold time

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
     - +460.8 ps
     - ``u_ref_store/g_store[0].u_sram/u_macro/rd_out[6]`` to
       ``u_ref_store/store_read_data[6]$_DFFE_PP_/D``
     - +283.7 ps
     - ``u_search/read_gap$_SDFF_PP0_/QN`` to
       ``u_energy/g_bank[2].u_sram/u_macro/addr_in[6]``
   * - func
     - FF, hold
     - +180.5 ps
     - ``u_capture/g_bank[3].u_sram/u_macro/rd_out[9]`` to
       ``u_capture/ring_read_data[153]$_DFFE_PP_/D``
     - +5.7 ps
     - ``u_ref_store/access_data[39]$_DFFE_PP_/QN`` to
       ``u_ref_store/g_store[0].u_sram/u_macro/wd_in[39]``
   * - shift
     - SS, setup
     - +9,556.6 ps
     - the same as func SS
     - +9,379.5 ps
     - the same as func SS
   * - shift
     - FF, hold
     - +180.5 ps
     - the same as func FF
     - +5.7 ps
     - the same as func FF

Shift hold equals func hold, because both modes clock the SRAMs from
``clk_bb`` through the same tree and hold does not depend on the period. The
worst path from each SRAM ends on the register that takes its read word.

By macro, in func mode:

.. list-table::
   :header-rows: 1

   * - SRAM
     - From, SS setup
     - To, SS setup
     - From, FF hold
     - To, FF hold
   * - ``u_capture/g_bank[0]``
     - +550.5 ps
     - +505.8 ps
     - +195.0 ps
     - +8.9 ps
   * - ``u_capture/g_bank[1]``
     - +499.4 ps
     - +499.3 ps
     - +195.7 ps
     - +9.9 ps
   * - ``u_capture/g_bank[2]``
     - +521.5 ps
     - +487.9 ps
     - +191.8 ps
     - +12.6 ps
   * - ``u_capture/g_bank[3]``
     - +549.6 ps
     - +473.2 ps
     - +180.5 ps
     - +10.0 ps
   * - ``u_ref_store/g_store[0]``
     - +460.8 ps
     - +479.1 ps
     - +198.5 ps
     - +5.7 ps
   * - ``u_ref_store/g_store[1]``
     - +554.5 ps
     - +471.9 ps
     - +191.7 ps
     - +8.3 ps
   * - ``u_energy/g_bank[0]``
     - +560.9 ps
     - +349.1 ps
     - +185.9 ps
     - +10.5 ps
   * - ``u_energy/g_bank[1]``
     - +555.2 ps
     - +360.1 ps
     - +185.8 ps
     - +10.9 ps
   * - ``u_energy/g_bank[2]``
     - +567.0 ps
     - +283.7 ps
     - +188.2 ps
     - +7.2 ps
   * - ``u_energy/g_bank[3]``
     - +582.3 ps
     - +309.3 ps
     - +187.7 ps
     - +8.2 ps
   * - ``u_drift/u_records``
     - +545.2 ps
     - +374.6 ps
     - +198.7 ps
     - +10.2 ps

Reading the figures
-------------------

Setup into and out of the SRAMs at SS keeps at least 283.7 ps, so an SS view
could be slower than the typical one by that much in access time or setup
before a path failed. Hold out of the SRAMs at FF keeps 180.5 ps, because the
196 ps access time stands between the clock and the read register.

Hold into the SRAMs at FF is the figure that rests most on the typical view.
The worst input of each SRAM keeps only 5.7 to 12.6 ps over the typical
50 ps hold check, because the flow's hold repair aims at 10 ps over that
check and stopped there (the worst path holds two of its buffers). A real FF view whose hold
requirement were more than 5.7 ps above the typical one would fail
``u_ref_store/g_store[0]``. The 10 % derate does not cover that, since it
scales the access arc only.

Not run: TT, setup at FF and hold at SS (sign-off covers them for the whole
design). The SRAMs have no asynchronous pins, so they take part in no
recovery or removal check.
