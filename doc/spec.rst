==========
Murter-RRM
==========

Murter-RRM is the idle-mode SSB measurement engine of a low-power 5G NR modem,
which has one instance of it. At each paging occasion it captures the predicted
SSB windows of the serving cell and up to seven neighbours, correlates them
against the PSS and SSS references, and reports RSRP and sub-sample timing for
every cell and beam. A drift predictor keeps the results of the last two
occasions and places the next windows. Between occasions the engine's clock is
gated off.

The block is one flat level, ``murter_rrm``, built on ASAP7. The engine runs on
``clk_bb`` at 1.10592 GHz, which is 144 times the sample rate of 7.68 Msps, so
capture needs no FIFO. The register ring runs on ``clk_ring`` at 100 MHz,
asynchronous to ``clk_bb``. Ports, registers, the ring protocol and the report
words are specified in ``interface.rst``.


Data flow
=========

Samples enter on the west edge and are written into the sample ring. For each
SSB position the correlator bank reads the ring into a sample delay line whose
taps feed N_LANES lanes. Each lane multiplies the sample at its tap by a
reference value that is broadcast to every lane, and accumulates one lag. At the
end of each pass the lane results shift out to the energy combiner, which
squares them and adds them into the energy table. After the last burst set of
the occasion the search unit scans the table, the drift predictor writes its
records and plans the next windows, and the report unit sends one word per beam
north. The demodulator's 256-bit pass-through bus crosses the block beside all
of this on the free-running clock.

.. list-table::
   :header-rows: 1
   :widths: 22 46 22 10

   * - Unit
     - Function
     - Memory
     - Cells (est.)
   * - ``rrm_capture``
     - Sample-time counter, capture gate against 32 segment bounds, ring writes
     - 4 x 256x64 (sample ring)
     - 2,500
   * - ``rrm_corr_bank``, ``rrm_corr_lane``
     - Delay line, reference broadcast, N_LANES complex lanes, result chain
     - none
     - 1,700 a lane, 1,500 shared
   * - ``rrm_ref_store``
     - PSS (3 roots) and SSS (8 cell slots) references
     - 2 x 256x64
     - 800
   * - ``rrm_energy``
     - Squared magnitude and read-modify-write of the energy table
     - 4 x 256x64
     - 4,000
   * - ``rrm_search``
     - Sliding delay window, RSRP, centroid timing
     - none
     - 3,000
   * - ``rrm_drift``
     - Records of the last two occasions, plan and admission of the next windows
     - 1 x 128x64
     - 3,000
   * - ``rrm_report``
     - Report words, 8-entry FIFO, ``m_rpt`` stream
     - none
     - 1,200
   * - ``rrm_ctrl``
     - Occasion sequencer, always-on wake and clock-gate control
     - none
     - 800
   * - ``rrm_regs``, ``rrm_ring_node``, ``rrm_cdc_handshake``
     - Register file (clk_bb), ring node (clk_ring) and the crossing between them
     - none
     - 3,000
   * - ``rrm_passthru``
     - Pass-through bus, exactly two register stages
     - none
     - 700

Every kit cell that the RTL uses sits in a wrapper: ``rrm_sram_256x64``
(``fakeram_256x64``), ``rrm_sram_128x64`` (``fakeram7_128x64``),
``rrm_clock_gate`` (ICG), ``rrm_sync`` (two-flop synchronizer) and
``rrm_reset_sync``. An SRAM read returns its word one cycle after the edge that
samples ``ce``, and the user registers it at once. The SRAM contents power up
random and no reset clears them.

Lane count
----------

N_LANES is an even parameter of ``rrm_pkg`` from 12 to 32, default 16, and
LANE_WIDTHS = ceil(32 / N_LANES). The ID register reports both. At 16 lanes the
logic is about 47,700 cells, and placement adds about 4,600 more (719 port
buffers, 400 clock buffers, 2,000 hold buffers and 1,500 repair buffers), about
52,000 placed cells in all. The first synthesis counts the cells, adds these,
and sets N_LANES to the value whose placed count comes nearest 48,000. In the
last lane-width, LANE_WIDTHS x N_LANES - 32 lanes compute lags of 32 and above,
whose results are discarded. At 12 lanes this leaves 4 lanes idle in the third
lane-width.

Quantities and units
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Quantity
     - Unit
     - Width
   * - Sample time
     - samples at 7.68 Msps (144 clk_bb cycles), from the burst set's
       ``s_axis_tuser`` sample
     - 21 bits, saturating
   * - Window start, ``POS_TIME``
     - samples
     - 21 bits
   * - Timing
     - 1/16 sample, relative to the position's ``POS_TIME``
     - 25 bits, modulo
   * - Drift
     - 1/16 sample per occasion
     - 12 bits signed
   * - Energy
     - squared, scaled correlation
     - 32 bits unsigned
   * - RSRP
     - energy per accumulated term, corrected for the lag step
     - 32 bits, reported as a 16-bit code
   * - Schedule
     - clk_bb cycles
     -


Arithmetic
==========

Every width and rounding below is exact, and the Python model matches the RTL
bit for bit. ``>>>`` is an arithmetic shift right (floor), ``sat_n(x)`` clamps to
signed n bits and ``usat_n(x)`` clamps to [0, 2^n - 1].

Samples and references
----------------------

A sample holds two antennas, each with a 12-bit two's complement I and Q. A
reference tap is 8 bits, a signed 4-bit I in [3:0] and a signed 4-bit Q in
[7:4]. A 64-bit reference word holds 8 taps, tap t in bits [8t+7:8t], and tap n
(0 to 255) of a sequence is tap n mod 8 of word n / 8. The PSS store holds root r
(0 to 2) in words 32r to 32r+31, and words 96 to 255 are not used by the engine.
The SSS store holds cell slot c in words 32c to 32c+31.

The lag step s is 1, 2 or 4 (step code log2 s). Cell c is correlated against the
PSS root of ``CELL_CFG[c]`` and against SSS slot c.

Correlation
-----------

For a segment whose first sample has sample time T0, antenna a, reference
sequence r and lag k (0 to 31)::

    corr(k) = sum over j = 0 .. 256/s - 1 of x_a[T0 + k*s + j*s] * conj(r[j*s])
    I(k)    = sum (xI*rI + xQ*rQ)
    Q(k)    = sum (xQ*rI - xI*rQ)

A pass thus uses 256/s taps at stride s, and the 32 lags lie s samples apart. I
and Q are exact in 25-bit two's complement, because 256 terms of at most
2 x 2048 x 8 in magnitude reach 2^23 at most. A lane accumulates in 25 bits and
never overflows.

Energy combiner
---------------

For each lag the combiner scales, squares and accumulates::

    vI = sat_16(I >>> SHIFT)          SHIFT = SCALE_SHIFT[3:0], 0 .. 15
    vQ = sat_16(Q >>> SHIFT)
    e  = vI*vI + vQ*vQ                 32 bits unsigned, cannot overflow
    E  = first ? e : usat_32(E + e)

``first`` is true for burst set 0, the PSS phase and antenna 0, so the first
update of each energy in an occasion is a write. The SRAMs power up random and
keep the sums of the last occasion, so no energy may be added onto an old value.
Every energy therefore sums 4 x NBS terms (two antennas, two sequences, NBS
burst sets). The energy of cell c, beam b (the SSB position index) and lag k is
held in word w = c*128 + b*16 + k/2 of the table, in bank w[9:8] at address
w[7:0], with the even lag in bits [31:0] and the odd lag in [63:32]. Both lags of
a word are updated in one read-modify-write, so a word is never read again
before its write lands.

Search
------

The search unit follows the windowed channel estimate of "Overview of the GSM
Radio Interface", section V.I, in which a window is slid over the estimated
impulse response and placed where the most energy lies. For each measured cell
c and each beam b below NPOS, with window width W = ``OCC_CONFIG[10:8]`` + 1 (1 to
8), and with the window start start_c and the step s = 1 << code_c of the cell's
plan::

    S(k)     = sum over i = 0 .. W-1 of E[k+i]      k = 0 .. 32-W, 35 bits exact
    k*       = smallest k with the largest S(k)     S = S(k*)
    M        = sum over i = 0 .. W-1 of i * E[k*+i]
    c16      = S > 0 ? floor(16*M / S) : 0         0 .. 16*(W-1)
    timing   = (16*(start_c + k* * s) + c16 * s) mod 2^25
    rsrp     = usat_32(floor((S << (2*code_c)) / (4*NBS)))
    detected = rsrp >= RSRP_THRESHOLD
    edge     = (k* == 0) or (k* + W - 1 == 31)

The factor s^2 (the shift by 2 x code) makes RSRP independent of the step. A pass
at step s sums 256/s taps, so its coherent sum is 1/s of the sum at s = 1 and
its square 1/s^2. The loss that remains at s = 2 and 4 comes from the coarser lag
grid, which can place the peak between two lags. It is not corrected, so a cell
near the threshold reads lower at a wide step.

The RSRP code is a monotonic 16-bit compression of rsrp::

    rsrp < 2048:  code = rsrp
    otherwise:    e = msb(rsrp) - 10               1 .. 21
                  code = (e << 11) | ((rsrp >> e) & 0x7FF)

``msb`` is the index of the highest set bit.


Occasions
=========

You start an occasion by writing 1 to ``CTRL[0]`` (OCC_START) while no occasion
runs. The always-on part of ``rrm_ctrl`` opens the engine's clock gate and the
sequencer asks the drift predictor for the plan. The plan gives each enabled
cell a window start and a lag step, and admits the cells that fit (see Drift
predictor). The sequencer then arms capture, which clears the sample-time
counter, and waits for ``s_axis_tuser``. The sequencer is waiting no later than
1,024 clk_bb cycles after the OCC_START write has been answered on the ring, so a
test sends at least 8 samples without ``s_axis_tuser`` before the first one.

Burst sets and the sample-time counter
--------------------------------------

The sample-time counter is 21 bits and saturates at 2^21 - 1. It counts accepted
samples (``s_axis_tvalid`` high). The sample that carries ``s_axis_tuser`` while
the sequencer waits for a burst set has sample time 0 and starts the burst set.
A ``s_axis_tuser`` at any other time is ignored and does not restart the
counter. The occasion runs NBS = ``OCC_CONFIG[1:0]`` + 1 burst sets (1 to 4) of
NPOS = ``OCC_CONFIG[4:2]`` + 1 SSB positions (1 to 8). After the last position of
a burst set the sequencer waits for the next ``s_axis_tuser``, and after the
last burst set it starts the search, the drift update and the reports.

While the sequencer waits for ``s_axis_tuser``, the occasion times out on the
sample that brings the counter to ``PERIOD`` + 1,024 without ``s_axis_tuser``. A
time-out ends the occasion with no search, no drift update and no parity flip.
The report unit sends the status word alone, and the clock gate then closes.
The plan of a timed-out occasion stays in the predictor's window starts and
steps.

Windows and segments
--------------------

Each measured cell c has one window for each SSB position p. Its PSS segment
starts at sample time ``POS_TIME[p]`` + start_c and is L(s) samples long::

    L(s) = 257 + 30*s            287, 317 and 377 samples at s = 1, 2, 4

A pass spans 257 - s samples from its first tap to its last, and the 32 lags add
31s. The SSS segment starts SSS_OFFSET_eff samples after the PSS segment, where
SSS_OFFSET_eff = max(``SSS_OFFSET``, 384). The reset value of 1,096 samples is two
OFDM symbols at 15 kHz subcarrier spacing with normal cyclic prefix. The window
is centred on the predicted timing, with the predicted peak at lag 16.

Before each position the sequencer loads the 32 absolute segment bounds (start
and end of the PSS and SSS segments of 8 cells) into registers, and the capture
gate compares the counter against all of them in one cycle. Capture stores every
sample that lies inside any open PSS segment of a measured cell, contiguously
into the ring from ring address 0, one write per sample, so overlapping segments
share storage. It records the ring address of each segment's first sample. The
ring holds 1,024 samples, one per 64-bit word (the sample in bits [47:0], zero
above), and ring address a lies in bank a[1:0] at word a[9:2]. Consecutive
samples thus lie in different banks. After the last PSS end has been stored the
PSS phase runs. The SSS segments are then stored from ring address 0 again, and
the SSS phase runs after the last SSS end. Then the next position starts.

Two-phase schedule
------------------

In a phase the correlator makes one pass for each lane-width w (0 to
LANE_WIDTHS - 1), each measured cell c (0 to 7) and each antenna (0, 1), in this
order. A pass computes lags w x N_LANES to w x N_LANES + N_LANES - 1 over 256/s
taps, reading the segment at stride s. Passes run back to back, with a refill of
the delay line between them, and the result drain of the last pass ends the
phase. The correlator never stalls.

One position makes 8 cells x 2 antennas x 2 sequences = 32 passes per
lane-width. The requirement of 8,640 cycles per lane-width therefore leaves 270
cycles a pass. At s = 1 a pass takes 256 cycles plus the refill R. The delay line
refills from the interleaved banks at two samples a cycle, and at four a cycle
above 24 lanes. The drain allowance is 40 cycles (ring latency, two MAC stages,
the result chain and the combiner)::

    R        = N_LANES / 2              (N_LANES <= 24)
             = ceil(N_LANES / 4)        (N_LANES > 24)
    phase    = LANE_WIDTHS * 16 * (256 + R) + 40
    position = 2 * phase                must not exceed LANE_WIDTHS * 8640

The worst case is 8 measured cells at s = 1. Fewer cells or a wider step give
shorter phases.

.. list-table::
   :header-rows: 1

   * - N_LANES
     - Lane-widths
     - Idle lanes
     - Refill
     - Pass
     - Phase with drain
     - Position
     - Budget
     - Margin
   * - 12
     - 3
     - 4
     - 6
     - 262
     - 12,616
     - 25,232
     - 25,920
     - 688
   * - 16
     - 2
     - 0
     - 8
     - 264
     - 8,488
     - 16,976
     - 17,280
     - 304
   * - 32
     - 1
     - 0
     - 8
     - 264
     - 4,264
     - 8,528
     - 8,640
     - 112

The sequencer measures ``SSB_CYCLES`` for the last position of each occasion as
the sum over its two phases of (last energy write cycle - first ring read cycle
+ 1). After an occasion in which all 8 cells are measured at s = 1, it must lie
between 2 x LANE_WIDTHS x 16 x 256 (16,384 at 16 lanes) and the Position column.
The testbench prints it as ``FIGURE ssb_cycles N`` and prints ``ID[7:0]`` as
``FIGURE ssb_lane_widths W``. The locked goals hold ``ssb_cycles`` to at most
25,920 and ``ssb_cycles`` / ``ssb_lane_widths`` to at most 8,640.

Fit limit
---------

The union of one phase's segments must fit in the 1,024-sample ring, and the PSS
phase must end before the first SSS segment opens. The phase takes at most
``phase`` cycles, or ceil(phase / 144) samples. Two more samples cover the write
of the last PSS sample, the start of the phase, and the arrival of the first SSS
sample in the holding register::

    PHASE_GUARD = ceil(phase / 144) + 2           samples
    LIMIT       = min(1024, SSS_OFFSET_eff - PHASE_GUARD)

.. list-table::
   :header-rows: 1

   * - N_LANES
     - PHASE_GUARD
     - LIMIT at SSS_OFFSET 1,096
     - LIMIT at SSS_OFFSET 384
     - Spread at s = 1
   * - 12
     - 90
     - 1,006
     - 294
     - 719 samples (94 us)
   * - 16
     - 61
     - 1,024
     - 323
     - 737 samples (96 us)
   * - 32
     - 32
     - 1,024
     - 352
     - 737 samples (96 us)

Because all segments of a phase span at most LIMIT samples, the last PSS sample
is stored at least PHASE_GUARD + 1 samples before the first SSS segment opens.
The spread is the largest distance between the window starts of cells that all
fit at s = 1 (LIMIT - 287). The lower bound of 384 on SSS_OFFSET_eff lets one
cell at s = 1 fit at every lane count, since 287 + 90 = 377 at 12 lanes.


Drift predictor
===============

The predictor keeps, for each cell, a window start start_c (21 bits), a step code
step_c (0 to 2, step s_c = 1 << step_c) and a flag use_config_c. It keeps one 64-bit record per cell, beam
and occasion in two slots of the 128x64 store, selected by a parity bit. The
record layout is given with the ``DRIFT_DATA`` port in ``interface.rst``. A reset
cannot clear the SRAM, so 128 record-valid bits valid[slot][cell][beam] and the
parity bit are flops, and every record read is qualified by them. ``rst_bb_n``
clears valid and parity and sets every use_config_c. A write to ``CELL_CFG[c]``
or ``CELL_START[c]`` clears the 16 valid bits of cell c and sets use_config_c, so
a slot that you give to a new cell starts from its configured window at s = 1.

Plan and reacquire
------------------

At the start of each occasion the predictor plans the enabled cells in order 0
to 7. Disabled cells are not planned, get no records and are not reported.

* If use_config_c is set, start = ``CELL_START[c]`` and s = 1.
* Otherwise it looks at the slot last written (last = not parity). The strongest
  beam is the beam b with valid[last][c][b] and the record's detected bit set
  that has the largest RSRP code, the lowest b on a tie.
* If such a beam is found, P = (timing + drift) mod 2^25 with the drift sign-extended, centre = P >> 4,
  s = 1 if the record's edge bit is clear, else min(4, 2 x the record's step), and
  start = centre - 16s.
* If none is found, s = min(4, 2 x s_c), centre = start_c + 16 x s_c and
  start = centre - 16s.

start is computed in signed 23 bits and clamped to [0, 2^21 - 1]. The step thus
follows the cell's strongest detected beam alone. Weak beams are normal in a
beam sweep and never move it. It doubles, up to 4, when that beam's peak lies on
an edge or when no beam of the cell was detected, which widens the window to
reacquire the cell, and it returns to 1 when that beam is found away from the
edges.

Admission
---------

Each planned cell is then admitted in order 0 to 7. With [lo, hi] the span of the
cells admitted so far and [start, end] the candidate PSS segment (end = start +
L(s) - 1), the cell fits if max(hi, end) - min(lo, start) + 1 <= LIMIT. The first
cell fits if L(s) <= LIMIT. If it does not fit and s > 1, the predictor keeps the
centre (start + 16s), halves s, sets start = centre - 16s (clamped) and tries
again. A cell that fails at s = 1 is not measured in this occasion and sets the
occasion's not_fit status. start_c and step_c take the final values of every
enabled cell, measured or not. The measured mask of the occasion is the set of
admitted cells, and it is reported as such on a time-out too.

Update
------

After the last burst set, for each enabled cell c and beam b below NPOS, with
cur = parity, prev = not parity, pv = valid[prev][c][b] and R the record in slot
prev:

* If the cell was measured and the beam detected, timing = the measured timing,
  drift = sat_12(timing - R.timing) if pv, else 0, and age = 0. The difference
  is taken modulo 2^25 and then read as signed.
* Otherwise (measured and not detected, or not measured), if pv, timing =
  (R.timing + R.drift) mod 2^25 with the drift sign-extended, drift = R.drift and age = min(15,
  R.age + 1). If not pv, timing = the measured timing if measured, else
  16 x (start_c + 16 x s_c), drift = 0 and age = 1.
* The RSRP code is code(rsrp) if measured, else 0. Detected and edge are the
  measured values, 0 if not measured. The step code is the planned step.

The record is written to {cur, c, b} and valid[cur][c][b] is set. For b at NPOS
and above, valid[cur][c][b] is cleared. Parity then flips and use_config_c of
every enabled cell is cleared, since a configured cell has now been planned from
its configuration once.


Reports
=======

After the update the report unit sends one beam word for each enabled cell c (0
to 7, ascending) and beam b (0 to NPOS - 1, ascending), then one status word with
``m_rpt_tlast``. On a time-out it sends the status word alone. The beam word
carries the values written to the record. The report unit has an 8-entry FIFO,
and back-pressure on ``m_rpt_tready`` stalls the post-processing and never drops
a word. The occasion ends, ``OCC_COUNT`` increments, ``STATUS.done`` is set and
the clock gate closes once the status word has been accepted at the port. The
word formats are given in ``interface.rst``.


Legal use
=========

The engine measures correctly when these rules hold. The table after them gives
what happens when one is broken.

* Samples arrive at least 144 clk_bb cycles apart while a segment is open or a
  phase runs. At other times they may arrive as often as every cycle.
* SSB positions are in ascending order, and POS_TIME[p+1] - POS_TIME[p] >=
  SSS_OFFSET_eff + LIMIT + PHASE_GUARD (2,181 samples at reset values and 16
  lanes). The last SSS segment of a position then closes at least PHASE_GUARD
  samples before the next position's first segment opens.
* Every segment of a burst set ends at least PHASE_GUARD samples before the next
  burst set's ``s_axis_tuser``.
* ``PERIOD`` is at most 2^21 - 1,025 (2,096,127 samples, 273 ms).
* ``SSS_OFFSET`` is at least 384.
* The PSS root in ``CELL_CFG[c]`` is 0, 1 or 2.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Broken rule
     - Outcome
   * - Samples too close while a segment is open or a phase runs
     - A capture write waits in a one-sample holding register for a bank that
       the correlator is not reading. A sample that finds the holding register
       full is dropped and sets the occasion's overrun status, and the energies
       of that position are wrong.
   * - Positions out of order or too close
     - The results of the positions concerned are undefined.
   * - ``s_axis_tuser`` while a burst set runs
     - Ignored. The next burst set then waits for the following one and may time
       out.
   * - ``PERIOD`` above 2,096,127
     - The saturating counter may never reach ``PERIOD`` + 1,024, so the
       time-out may never occur.
   * - ``SSS_OFFSET`` below 384
     - The engine uses 384 for the SSS segments and for LIMIT. The register reads
       back the value written.
   * - PSS root 3
     - The engine uses root 2. The register reads back 3.


Clocks, clock gate and resets
=============================

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Clock
     - Period
     - Port edge
     - Reaches
   * - ``clk_bb``
     - 904.2245 ps (1.10592 GHz)
     - south
     - Free branch (pass-through, register file, clk_bb half of the crossing,
       always-on part of ``rrm_ctrl``) and, through one clock gate, the engine
       branch ``clk_eng`` with all eleven SRAMs
   * - ``clk_ring``
     - 10 ns, asynchronous
     - north
     - Ring node and the clk_ring half of the crossing

Clock gate
----------

One ``rrm_clock_gate`` drives ``clk_eng``. Its enable is registered in the
always-on part and is high while an occasion runs, while the clk_bb reset is
asserted, or while an indirect memory access from the ring is pending. The gate
closes once the status word with ``m_rpt_tlast`` has been accepted at the port
and no memory access is pending. Its test pin is tied to ``test_mode``, so the
gate is open whenever ``test_mode`` is high.

Resets
------

Each domain has its own active-low reset, ``rst_bb_n`` and ``rst_ring_n``. Each
is asserted asynchronously and released synchronously by ``rrm_reset_sync``
(two flops). Every other flop uses the synchronized reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. In ``test_mode`` the synchronizer
is bypassed. Only control state is reset. Wide data registers (pass-through
data, lane accumulators) and the SRAMs keep their contents. Either reset holds
both halves of the ring crossing in reset, each through a synchronizer into its
own domain, so the two toggles always restart equal and no request is invented,
replayed or lost.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_bb_n``
     - Registers return to their reset values (which disables every cell). The
       sequencer and engine go idle and an occasion that runs is abandoned
       without reports. The record-valid bits and the parity bit are cleared and
       every use_config_c is set. The report FIFO empties, the pass-through
       valid stages clear and ``OCC_COUNT`` returns to 0. The reference stores,
       records and energies keep their SRAM contents, so you need not reload
       the references. A ring request in flight is aborted and the node
       answers it with status ABORTED.
   * - ``rst_ring_n``
     - The ring node goes idle and empty. A request in flight is aborted. If
       the clk_bb half has not yet passed it to the register file, it drops the
       request and ``STATUS.request_aborted`` is set. The register file and an
       occasion that runs are not affected.

While the logic behind a port is in reset, that port accepts no transfer. The
outcome at each port is listed in ``interface.rst``.

Both resets must be asserted for at least 80 ns (8 clk_ring cycles). The longest
chain that a reset must clear is a ``rst_bb_n`` reaching the clk_ring half of the
crossing:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Worst case
   * - First clean capture by the clk_ring ``rrm_sync`` (the first edge may go
       metastable and resolve to the old value)
     - 2 clk_ring cycles
   * - Second synchronizer flop
     - 1 clk_ring cycle
   * - Synchronous reset of the clk_ring half (request toggle, request register,
       acknowledge synchronizer)
     - 1 clk_ring cycle
   * - Cleared request toggle through the clk_bb ``rrm_sync`` before the clk_bb
       half is released
     - 3 clk_bb cycles
   * - Total
     - 42.7 ns

The clk_bb half is released about 2 clk_bb cycles after ``rst_bb_n`` rises, so
``rst_bb_n`` must span this chain. The reverse chain (``rst_ring_n`` reaching the
clk_bb half) takes one clk_ring edge and 3 clk_bb cycles, about 13 ns. The
engine needs about 6 clk_bb cycles for the gate enable to open ``clk_eng`` and
for its synchronous resets to act. The minimum of 8 clk_ring cycles is about
twice the longest chain, and the same length serves both resets.


Modes and constraints
=====================

One SDC, in ps and fF, serves both modes and is arranged by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk_bb`` 904.2245 ps, ``clk_ring`` 10,000 ps, not timed together
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``clk_bb`` and ``clk_ring`` 10,000 ps from one tester clock
     - ``test_mode`` 1, ``scan_en`` 1

Clock uncertainty is 27 ps for setup and 8 ps for hold in both modes. Derates are
5 % early and late on cells and nets, and 10 % on the SRAMs, which have a typical
view only. Every path between ``clk_bb`` and ``clk_ring``, and every path from
``rst_bb_n`` or ``rst_ring_n`` to its reset synchronizer, has ``set_max_delay
-ignore_clock_latency`` of 904 ps with ``set_false_path -hold``. No clock groups
are used, because they would remove that bound. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output drives 5 fF. Port delays count from the
mean clock arrival at the registers (``at_mean_arrival``), and the SDC is read
again after the clock tree is built. The budget of each port is given in the
port table of ``interface.rst``. Setup is met at SS (0.63 V, 100 C) with OCV, and
hold at SS and FF.

Timing budget at SS
-------------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Flop to flop
     - Into an SRAM
   * - Period
     - 904 ps
     - 904 ps
   * - Setup uncertainty
     - -27 ps
     - -27 ps
   * - Clock to output at a real load
     - -84 ps
     - -84 ps
   * - Setup (flop 25 ps, SRAM 50 ps with its 10 % derate)
     - -25 ps
     - -55 ps
   * - Clock derate on the uncommon part of a 250 ps tree
     - -25 ps
     - -25 ps
   * - Derated path
     - 743 ps
     - 713 ps
   * - Logic and wire before the 5 % late derate
     - about 700 ps
     - about 680 ps

Any skew that the tree uses comes off these figures. The SRAM read (218 ps, 240
ps derated) is registered at once, a lane's multiply and accumulate take two
stages, and the squarer takes two or three. The capture gate compares the
counter against all 32 bounds in one cycle, from the counter register to the gate
register, so the comparators, the bound registers and the counter are placed
together. The pass-through bus has one cycle from the west column to the east
column. Until the trial netlist's placed timing is within 5 % of the period
(worst setup slack on clk_bb no worse than -45 ps), long paths are fixed in the
RTL.


Floorplan
=========

The outline is a rectangle with a 2:1 aspect ratio, long side east-west, sized
so that standard cells (taps included) and macros cover 52 % of the core,
padding and fill excluded. It is sized from the placed area, not the
synthesized one, because the swap to scan flops adds 0.073 um\ :sup:`2` a flop and
taps, port buffers and repair add more.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Area
   * - ``fakeram_256x64`` (10)
     - 16.72 x 42.0 um
     - 7,022 um\ :sup:`2`
   * - ``fakeram7_128x64`` (1)
     - 16.72 x 21.6 um
     - 361 um\ :sup:`2`
   * - Standard cells, 48,000 placed at about 0.15 um\ :sup:`2` each (est.)
     -
     - 7,200 um\ :sup:`2`
   * - Core at 52 % (14,583 / 0.52)
     - about 236 x 118 um
     - about 28,000 um\ :sup:`2`

These sizes are estimates until the placed area is measured at RTL freeze. The
core side is then W = sqrt(2 x (cells + macros) / 0.52) and H = W / 2.

Macros
------

Every SRAM has its pins on one long side (M4). The SRAMs stand in facing pairs,
one of each pair mirrored, so that the two pin columns share one channel of about
10 um, which also holds their hold buffers. A pair of 256x64 is 2 x 16.72 + 10 =
43.4 um wide. A keep-out of 2 um surrounds every macro on its other three sides.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Row
     - Macros
     - Extent (est.)
   * - South, flush with the core edge
     - Four ring banks (two pairs) in the west, then the PSS and SSS stores
       (one pair) at the centre below the lanes
     - x 4 to 142 um, y 0 to 42 um
   * - North, flush with the core edge
     - The drift store, then the four energy banks (two pairs) at the east end
     - x 120 to 232 um, drift store y 96.4 to 118 um, energy banks y 76 to
       118 um

The south row needs 3 x 43.4 + 2 x 4 = 138 um and the north row 2 x 43.4 + 16.72 +
2 x 4 = 112 um, both within the 236 um core width. A band of 34 um stays between
the rows where they overlap. You check at RTL freeze that both rows fit the
final core with their keep-outs.

Placement regions
-----------------

Capture sits in the west over the ring banks. The lanes run west to east in the
middle band with the delay line along them, and the reference broadcast rises
from the stores at the south centre. The combiner sits east of the lanes under
the energy banks, with search, drift and the report unit beside them. The ring
node, register file and sequencer sit at the north centre by their ports.
Pass-through stage 1 is a column at the west edge and stage 2 a column at the
east edge, and the bus between them crosses the lanes on M6 and M4. The
floorplan script finds the macros and groups by query.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``s_axis_*`` (lower part, by capture), ``pt_in_*``
     - 307
     - M4
   * - East
     - ``pt_out_*``
     - 257
     - M4
   * - North
     - ``m_rpt_*``, ``ring_*``, ``clk_ring``, ``rst_ring_n``, west of the energy
       banks
     - 135
     - M5
   * - South
     - ``clk_bb`` at the mouth of the reference pair's channel (south centre),
       ``rst_bb_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
       through the ring pairs' channel mouths
     - 20
     - M5

No pin uses M7.


Power grid
==========

M1 and M2 rails follow the rows, with straps on M5 (vertical), M6 (horizontal),
M7 (vertical), M8 (horizontal) and M9 (vertical). The block's VDD and VSS pins
are the M9 straps. M7 has a 64 nm pitch and every fourth track is reserved, so
only 0.224 um lies between reserved tracks. The M7 power shapes are therefore
minimum-width lines and via landings on free tracks, many in parallel. The M5
straps over the SRAMs reach the macros' M4 supply pins. Static IR drop stays
within 2 % on each rail (14 mV at 0.70 V), with 3.5 mW added for each of the
eleven SRAMs (38.5 mW). The cut pitches follow the deck. The drop is measured on
the first routed layout.


Clock tree
==========

The ``clk_bb`` root sits at the south centre. From it a trunk on M5 and M6
reaches the engine's clock gate and the leaf clusters, and the leaf nets use M2
to M4. The free branch reaches the pass-through columns at both edges and the
register file at the north centre. The SRAM clock pins hang on the register
tree, not on a tree of their own. Skew over every ``clk_bb`` sink, SRAMs
included, stays within 80 ps at every corner after routing, measured by the
project's own script, and any intentional SRAM clock offset for hold fits inside
that window. The ``clk_ring`` tree is small and stays at the north centre.


Technology rules
================

Scripts derive each rule from the installed kit at build time and only tighten
it.

* Every master with five or more signal pins, scan flops included, gets one site
  (0.054 um) of placement padding on each side before every legalization.
* Every fourth M7 track, counted from the first track of the technology's M7 grid,
  gets a routing blockage across the block before global routing, and no shape of
  the block lies on one.
* Every clock net that drives a clock buffer or a clock gate (a trunk net) is
  routed on M5 and M6 only, apart from pin-access via stacks.

A Python rule report reads the final database and shows all trunk wire on M5 and
M6, every padded cell legal with its neighbour sites empty, and no shape on a
reserved track. It fails on any miss and is seen to fail once on a damaged
database.


Scan and Vt
===========

Eight chains are balanced to within one flop and stitched in placement order
after global placement by an odb script that swaps flops for SDFH scan flops.
Their only output is QN, so the chains invert. A chain that crosses from
``clk_bb`` to ``clk_ring`` passes a lockup latch, and no chain ends on a
synchronizer's first stage. Every clock gate's test pin is tied to ``test_mode``.
The scan ports stand in the RTL with ``scan_out`` tied low, and scan insertion
connects them. A scan shift simulation pushes a pattern through every chain.

LVT is the default flavour. SLVT is used only where a path needs it, for at most
28 % of the cells, counted by the project's own script.


Verification
============

The self-checking testbench ``murter_rrm_tb`` is written from this specification
and checks every report word, and the register and energy reads that a case
names, against the Python model. The model writes each case into
``tests/cases/``. The test channels are the multipath tap tables of "Overview of
the GSM Radio Interface", section V.II, typed into ``tests/fixtures/`` with that
citation.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``test=workload``
     - 8 cells, 8 beams and 2 burst sets with every report word and every energy
       compared with the model. Prints ``FIGURE ssb_cycles`` and
       ``FIGURE ssb_lane_widths`` and gives the activity for power.
   * - ``test=resets``
     - Each reset alone at the minimum length, in mid-occasion and in each
       clk_ring cycle of a ring transfer, both together from a random state, and
       an access in the first cycle after each reset ends.
   * - ``test=spread``
     - 8 cells spread over 700 samples, a cell beyond the limit reported as not
       measured, and a widened cell admitted at a halved step.
   * - ``test=repeat``
     - Two occasions with equal input, placed so that the plan keeps the
       windows, give equal energies and equal beam words.
   * - ``test=beams``
     - A beam sweep with mostly weak beams keeps the step at 1. A peak on an edge
       widens the step and recovers, and a cell lost until s = 4 is found again.
   * - ``test=drift``
     - Ten or more occasions with a steady drift, with the window following it.
   * - ``test=refload``
     - Both reference stores loaded back to back through the ring and read back.
   * - ``test=period``
     - A 160 ms burst-set period (1,228,800 samples) and a missing
       ``s_axis_tuser`` that ends in a time-out.
   * - ``test=backpressure``
     - Long stretches of ``m_rpt_tready`` low, with no word lost and the
       occasion busy until the last word is accepted.
   * - ``test=channels``
     - The tap-table channels of section V.II.
   * - ``test=reassign``
     - A cell slot given to another cell between occasions is measured from its
       new window.
   * - ``test=collide``
     - Ring accesses during an occasion (refused store reads and writes,
       OCC_START while busy), a register write next to OCC_START, W1C against a
       status event, and a response waiting among packets for other nodes.
