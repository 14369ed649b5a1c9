Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second round of cases
came from reading the plan again against the requirements. Each case below
held for the plan as written, and the plan was fixed. Severity is high when the
chip could not meet a requirement or be built as planned.

The last column names the bench run (``+test=NAME`` of ``demod_tb``), the
assertion or the flow run that covers the case. Its state is kept in the
README's table of open items.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The DFE sum was added before derotation, so with a 20 kHz carrier
       offset the DFE term turned 1.34 degrees per symbol against the echo it
       cancels, and rotating decisions back inside the loop broke the
       10-cycle limit.
     - high
     - The FFE sum is derotated, and the DFE sum is added in the decision
       frame. Only the FFE's LMS error is rotated back.
     - ``carrier_echo``
   * - DR-02
     - With tap 1 taken last in its slot, the tap-1 correction landed about
       23 cycles after the registered sum, against the limit of 10.
     - high
     - DFE lane 0 keeps a register copy of tap 1 per channel and applies it
       in the first cycle of the channel's next slot, 8 cycles after the sum.
     - assertion in ``eq_sum`` (every run), ``carrier_echo``
   * - DR-03
     - At 5.3605 Msym/s a 50,000-cycle window holds 1,956 symbols, so one
       missing symbol or the pipeline fill put the throughput figure under
       5.36.
     - high
     - The workload runs both channels at 5.45 Msym/s and counts whole
       trellis groups from the first to the last decoded output.
     - ``workload`` (FIGURE sustained_msym_s)
   * - DR-04
     - An SPI tap access on port B met the lane's own read of the same word
       on port A, which the macro leaves undefined.
     - high
     - An SPI access to tap (c, k) is served in the cycle in which the lane
       would write that word back. The wrapper asserts that the ports never
       share a word in one cycle.
     - ``taps``, assertions in ``sram_2p_256x32``
   * - DR-05
     - In scan shift the reset synchronizer's flops cleared every chain, and
       spi_csn held the SPI flops in reset.
     - high
     - In test mode every asynchronous clear comes from the rst_n pad, and
       spi_csn and the datapath reset bit are masked.
     - scan shift simulation of every chain
   * - DR-06
     - The channel between the FFE lanes had to carry 290 to 360 wires.
     - high
     - The lanes face the decision core (MX), only about 30 sample wires cross
       between them, and the channel is 120 um.
     - chip placement's congestion map, crossing count in :doc:`plan`
   * - DR-07
     - At the fourth symbol of each trellis group, step 4 cannot close until
       the fifth, so one symbol in five had no tentative decision.
     - medium
     - That symbol's decision comes from the best state metric with its own
       branch metric added, and the full step rewrites its DFE entry.
     - every decoding run (all five group phases), decoder latency assertion
   * - DR-08
     - A Farrow interpolator straight to 2 samples per symbol folded the
       neighbouring channels into the band.
     - medium
     - The interpolator runs at 4 samples per symbol, and the matched filter
       decimates to 2.
     - ``adjacent``
   * - DR-09
     - Raising spi_csn 25 ns after the last bit of a write could clear the
       word before the core had taken it.
     - medium
     - A completed write moves into a hold register that only rst_n and the
       core's acknowledge clear.
     - ``spi_cut``
   * - DR-10
     - After reset the tap and survivor SRAMs were read before any write, so
       outputs went unknown in four-state simulation.
     - medium
     - The sequencer writes each channel's initial taps before its slots
       run, and traceback reads only steps written since reset.
     - four-state reset simulation, gate simulation from random starts
   * - DR-11
     - A tap access that the lane could not serve returned stale data or
       vanished, and a pending write could land after the datapath reset.
     - medium
     - A refused access reads zero and sets a sticky status bit, and the
       datapath reset cancels a pending request.
     - ``taps``
   * - DR-12
     - A 2.20 mm die could not hold a 1.60 mm core inside the pad frame.
     - medium
     - The die is about 2.40 by 2.51 mm.
     - floorplan check in CI
   * - DR-13
     - The planned outline gave about 45% utilization, not 53%.
     - medium
     - The outline that gives 53% is fixed at RTL freeze from the measured
       cell area.
     - utilization figure at every placement

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - With channel A idle and channel B adapting, an SPI write to a tap of
       A served at once landed on port B in the same cycle as one of B's
       write-backs, so one of the two writes was lost. The sequencer's
       initial writes after a restart of A met the same traffic.
     - high
     - Every SPI access and every initial tap write is served only in the
       write-back cycle of that word within its own channel's slot time,
       whether or not that channel's slots run.
     - ``taps``, port B assertion in ``sram_2p_256x32``
   * - DR-15
     - FFE tap k is updated in slot n with the error of symbol n-1, which
       needs sample x[2n-2-k]. A lane that held 12 samples per channel had
       lost x[2n-12] and x[2n-13], so taps 10 and 11 of each lane, and DFE
       tap 36, adapted on the wrong data.
     - high
     - Each FFE lane holds 14 samples per channel and still feeds the next
       lane from its 12th. The DFE holds 37 decisions per channel.
     - ``ffe_lane_tb`` delay-line checks, ``blind``
   * - DR-16
     - An rst_n pulse during an SPI read cleared the bit counter while
       spi_csn stayed low, so the rest of the frame could be taken as a
       write to another register.
     - medium
     - After rst_n the SPI slave ignores spi_sclk until spi_csn has been
       high once.
     - ``resets``
   * - DR-17
     - The plan did not say whether the datapath reset stops the clock
       dividers. Either fwd_clk stopped with a short pulse, or the capture
       and output phases restarted out of step with the running dividers.
     - medium
     - Only rst_n clears the dividers. Both divided clocks run through a
       datapath reset, and the capture and output enables are decoded from
       the divider state.
     - ``resets`` (fwd_clk pulse widths through a datapath reset)

Revision B
----------

These cases came from reading the first draft of revision B (lock
confirmation, revision field and spare cells, made as ECOs on the released
layouts) against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - The draft confirmed the phase with one lock-detector window (64
       symbols in the bench). A false sync from a search window lives until
       tcm_sync's first long window (320 or 321 symbols), so a 64-symbol
       window in sync with a low mean error still raised lock about 190
       symbols before the sync was dropped.
     - high
     - tcm_sync gives each channel a confirmed flag, set only when a long
       window passes at the same group phase and cleared by a slip, a loss
       of sync or a loop clear. Lock is granted only at the end of a lock
       window that ends with the flag high.
     - ``make unit-false-sync-released`` (lock rises at the wrong phase on
       both channels of the released RTL) and ``make unit-false-sync``
       (revision B never does), every revision-B bench run holding its
       words to the trellis reference from lock
   * - DR-24
     - lock_detect decides only at the end of its own window (2^LOCK_WINDOW
       symbols, 1,024 at reset), so the draft's cost of at most 321 symbols
       was wrong: lock could come up to 321 + 1,024 symbols after the sync.
     - high
     - The cost is one long window and one lock window. The DD timeout at
       reset (7.65 ms) covers it, and each bench case's wait for lock is
       held to that figure.
     - The twelve runs of both revision-B benches, each lock within
       321 + 2^LOCK_WINDOW symbols of its sync; the lock timing in
       :doc:`interface`
   * - DR-25
     - A spare flop was both left for the clock tree builder and left
       unclocked. No tree is built in an ECO, and a flop that later repair
       hung on clk_core would fail the frozen clock tree.
     - medium
     - Spare flops have clock and data tied low and reset inactive through
       tie cells, stay off the tree and the chains, are dont_touch, and are
       listed as exceptions of the frozen clock tree.
     - Sign-off's ``frozen`` and ``lvs`` checks of each revision-B level
   * - DR-26
     - The Test section asks for every flop on a chain, and the ECO took
       the new lock flops from the resynthesized netlist as plain flops,
       which the scan check does not see.
     - medium
     - The flops that the lock change adds are scan flops, stitched into
       the chain of their own clock leaf. Only the spare flops are off the
       chains.
     - ``make scan-shift`` on both revision-B chips, with the chain lengths
       in the release record
   * - DR-27
     - Judging six levels in one ``make signoff`` would take about six and a
       half hours, past a working session.
     - medium
     - Release 1.2's ``make signoff`` rebuilds the released levels as the
       ECOs' starts, holds them to release 1.1's files by checksum and
       judges the three revision-B levels in full. The released levels'
       function checks stay in CI, and ``make signoff-released`` judges them
       in full.
     - The release 1.2 run record, with its checksums and the three
       verdicts

Revision C
----------

These cases came from runs of the chip against the requirements after
release 1.2. Each was mended in the RTL, and revision C is a new layout of
every level.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - Both channels 64-QAM from a modulator built to ITU-T J.83 Annex B,
       clause B.5.5, reached DD and then never found the trellis sync: the
       decoder parsed the group, precoded every bit weight, punctured and
       labelled the points by choices of its own.
     - high
     - The decoder and the reference model follow the clause: the group's
       parsing into I and Q pairs, the coded pair alone precoded, G1 of the
       fourth step in the fourth symbol and G2 in the fifth, and labels
       that give the point's place turned into the first quadrant.
     - ``make unit-tcm-code`` (the decoder chain against the clause's
       encoder, turned by 90 and 270 degrees too), every bench run on
       records written from the clause's code
   * - DR-29
     - Both channels 256-QAM at 5.70 Msym/s: the timing loop's correction
       took the interpolator step under 1.5, and the matched filter took an
       input in the middle of a run.
     - high
     - The correction is limited to the step's headroom above 1.5, so the
       step never falls under it at any rate of the range.
     - ``make unit-top-rate``, case ``top_rate`` of the front-end bench
   * - DR-30
     - The derivative's blind 256-QAM start 126 ppm slow stayed in BLIND:
       its timing integrator waited for a carrier lock that the rate error
       kept from coming.
     - high
     - The integrator is loaded with the settled rate offset before the
       channel leaves TIMING, on every start of both chips (DR-38).
     - ``make blind-start-2l``
   * - DR-31
     - A datapath reset inside a burst cleared the word ports on any core
       edge, also the one on which the host samples.
     - medium
     - The port registers are cleared by ``rst_n`` alone; in a datapath
       reset the next launch edge drops valid and lock and holds the word.
     - The ``dp_reset`` run: four resets, one on each core edge of a
       ``fwd_clk`` period, and the port-timing check of the monitor
   * - DR-32
     - ``rst_n`` cleared the ADC clock and ``fwd_clk`` at once, so a reset
       could end a high phase after 0.5 ns.
     - medium
     - The clock flops take ``rst_n`` as data and stop on the next core
       edge, within a cycle of ``rst_n``.
     - The ``reset_transfer`` run, with the ADC model's 5.0 ns pulse-width
       check and the monitor's core-edge check
   * - DR-33
     - The one-lane chip's blind run from a random start (seeds 1 and 3):
       channel B, 10 kHz off, left the frozen stretch with its frequency
       about 4 kHz short, and corner decisions alone did not pull it in
       within the record.
     - medium
     - In blind mode the fourth-power detector steers on every symbol, at
       the wide frequency gain and a quarter of its phase gain, until the
       carrier locks.
     - The blind case of ``tb/unit/dec_carrier_tb.sv`` (``dec_run.sh``),
       ``make decoder-random-start-edge``, ``make blind-offsets``,
       ``make blind-start-2l``
   * - DR-34
     - Revision C's routed chips filled 53.6% of the free core, over the
       53% within 0.5 point of the requirements: placement repair gave
       each of the SRAMs' 1,285 tied pins a tie cell of its own.
     - medium
     - On the one-lane chip up to eight neighbouring pins of one SRAM that
       take the same level, within 20 um along its edge, share one tie
       cell, and the shared nets are kept whole from later repairs; the
       derivative, whose netlist with the settled release fills less, keeps
       one on every pin.
     - ``make utilization`` on both chips, ``make check-chip-floorplan``
   * - DR-35
     - The one-lane chip's decoder check could not show that the 7-bit
       path metric changes a word: none of its records written from the
       code of clause B.5.5 holds such a compare.
     - low
     - The check also plays the derivative's longer blind record, which
       holds one on channel B, and holds its words to the reference.
     - ``make decoder-check`` (its own test on the metric width)
   * - DR-36
     - Near the top of the symbol-rate range the step's headroom limit
       clipped the timing loop's own noise: at 5.70 and 5.707 Msym/s,
       channels at +-200 ppm locked past 0.5 ms, lost their words or never
       held lock, and a 256-QAM channel sent wrong words with lock high.
     - high
     - The top of the range is 5.60 Msym/s, where the limit is four times
       the noise's spread; 5.7083 Msym/s stays the matched filter's bound.
     - ``make unit-top-range`` and ``unit-top-range-above``, ``make
       top-starts`` on both chips
   * - DR-37
     - From kept taps the derivative's channels 150 ppm or more off stayed
       in DD without carrier lock, and at 5.45 Msym/s some sent wrong words
       with lock high: the timing integrator waited for carrier lock, or,
       released at a lock that came while the phase was still being pulled
       in, took that remainder for a rate offset.
     - high
     - Replaced by DR-38.
     - ``make kept-starts`` on both chips, ``make blind-start-2l``, the
       bench's runs
   * - DR-38
     - A timing integrator released from zero overshot the rate offset by
       22 to 43% at the edges of the pull-in range, one quiet pair of
       windows released it while the phase was still being pulled in, and
       a released integrator wandered by 45 to 105 ppm, so the sampling
       phase moved under lock. Blind starts at the edges and starts from
       read-back taps sent wrong words with lock high or lost their lock.
     - high
     - The integrator is loaded with the mean of the third to sixth windows
       under lock and holds for two windows while the phase settles. The
       sequencer then leaves TIMING, the integrator runs, 16 times slower
       than at first, and the proportional gain halves.
     - ``make edge-starts``, ``readback-starts`` and ``nearby-starts`` on
       both chips
   * - DR-39
     - A start whose phase began near the Gardner detector's unstable
       point, half a symbol from the best, could stay there for several
       windows and raise timing lock after 0.5 ms.
     - medium
     - Two windows in a row with the larger mid sum before the first lock
       flip the matched filter's labels, a half-symbol step.
     - ``make phase-starts`` on both chips, ``make unit-phase-sweep``
   * - DR-40
     - Bring-ups from read-back taps within 50 ppm sent wrong words with
       lock high, also while the host still wrote taps with FREEZE set, in
       1 to 3 of 100 starts. The release test passed on two small changes
       of the window mean while the mean still moved, which loaded the
       integrator 30 to 55 ppm off, and at the acquisition gain the
       detector's self-noise moved the sampling phase by about a hundredth
       of a symbol from window to window.
     - high
     - The integrator is loaded with the mean of the third to sixth
       windows under lock and holds until the channel is ready, when the
       proportional gain halves (DR-38).
     - ``make nearby-starts`` and ``readback-starts`` on both chips, every
       word with lock high held from the enable on
