Revision C, sixth run
=====================

The fifth run (``runs/revision-c-5.rst``) left two things open. Bring-ups
from read-back taps within 50 ppm still sent wrong words with lock high on
both chips in 1 to 3 of 100 starts, some while the host still wrote taps
with ``FREEZE`` set, and the one-lane chip's routed layout filled 53.54% of
its free core. The sixth run mends the timing loop's hand-over and tracking
gain, adds a set of 120 such bring-ups per chip that holds every word from
the enable on, gives the one-lane core the four rows that its new outline
goal allows, and lays out and signs off every level again.

Causes
------

* The release test (two changes in a row of the window mean under 768)
  passed while the mean still moved. A copy of the bench at ``e217426``
  that printed the timing loop at every lock window showed the loaded value
  against the integrator's value at the end of each run with a spread of
  462 (about 70 ppm), up to 1,880, over 934 releases of the 240 bring-ups
  of the new nearby set.
* In a first-order loop a single window's mean moves by about 3 units of 64
  either way from window to window, and the first two windows under lock
  still carry the end of the pull-in.
* At the acquisition gain the Gardner detector's self-noise moves the
  sampling phase by about a hundredth of a symbol from window to window. In
  that copy the released integrator's change per window had a spread of 48
  in every range of carrier and rate offset, so it comes from the detector,
  not from the signal's offsets. Taps that are frozen or adapt from kept
  values do not follow such steps in 256-QAM at a roll-off of 0.12.

Change
------

* The window sums start at half a unit of the mean, so the mean is rounded.
* At the sixth window under lock the integrator is loaded with the mean of
  the third to sixth windows and released. It keeps five fraction bits and
  its increment is a quarter of the former one (damping 1.7 until ready).
* ``timing_ready_x`` rises at the second window under lock after the
  release. From then the proportional path is shifted one place further:
  damping 0.87, natural period 7,500 symbols, noise bandwidth 0.0005 of the
  symbol rate.
* The settle and still tests, their registers and limits are gone.

Trials
------

Each trial was a copy of the bench with the timing loop printed at every
lock window and the lock detector's mean error at every lock window (64
symbols), on the nearby set (120 bring-ups a chip at 5.45 Msym/s, rate
offsets within 50 ppm and carrier offsets within 3 kHz, each channel drawn
on its own). The error figures are over the bring-up's lock windows under
lock, averaged over the channel runs; "largest" is each channel run's
largest window.

.. list-table::
   :header-rows: 1

   * - Loop
     - Nearby bring-ups that pass, one lane and derivative
     - Mean error under lock, mean and largest
     - Loaded value against the run's end, spread
   * - ``e217426`` (settled release, integrator 16 times slower than the
       first loop)
     - 118 and 119
     - 1,261 and 1,803
     - 462
   * - mean of windows 3 to 6, integrator four times slower
     - derivative only: 116
     -
     -
   * - mean of windows 4 to 11, integrator four times slower
     - 119 and 117
     - 1,205 and 1,705 (derivative)
     - 58
   * - the same, proportional gain halved once ready
     - 119 and 119
     - 1,082 and 1,336 (derivative), 1,170 and 1,458 (one lane)
     -
   * - the same, proportional gain a quarter once ready, integrator four
       times slower again
     - derivative only: 110 (channels that never locked, word slips)
     -
       1,056 and 1,279 (derivative)
     -
   * - mean of windows 3 to 6, integrator four times slower, proportional
       gain halved once ready (this RTL)
     - 120 and 120
     - 1,128 and 1,405
     - 125
   * - the same with the mean of windows 3 to 10
     - 120 and 118
     - 1,126 and 1,387
     - 86
   * - mean of windows 3 to 6, acquisition gains until the integrator moved
       by less than 32 in two windows in a row (at most eight), then half
       the proportional and a quarter of the integral gain
     - 120 and 119; read-back set 120 and 120
     - 1,127 and 1,411
     -

Halving the proportional gain once ready lowered the error under lock in
436 of the 479 channel runs that both the former and the present RTL
locked. A longer mean loads the integrator more exactly, but keeps the
channel in TIMING four windows longer, and in two of its misses a channel
in TIMING drifted off its kept taps before it could adapt. A quarter of the
gain slipped words and lost locks.

The last row also passed every bring-up of the read-back set, where this
RTL misses three (below), but its channels wait in TIMING up to six windows
longer: the one-lane chip's carrier_echo record and the derivative's qam64
record then ended before a lock, so it would need longer bench records and
new reference words. It is not in the RTL.

Tests
-----

``scripts/start_sets.py`` writes each start's case from its own seed and runs
each chip's bench on it, every word held to the sent ones. The readback run
now holds every word with lock high from the enable on, not from the release
of ``FREEZE``. The former RTL was run at ``e217426`` with the bench of
``9e7a21a``; the new RTL at ``9e7a21a`` (the edge, phase and top starts of
the one-lane chip at ``09d1542``, after the bench's case fix below).

.. list-table::
   :header-rows: 1

   * - Set (``make``)
     - Former RTL: one lane, derivative
     - New RTL: one lane, derivative
   * - ``nearby-starts``: 120 bring-ups from read-back taps at 5.45 Msym/s,
       each channel within 50 ppm and 3 kHz
     - 118 and 119 of 120 (8 wrong words with lock high on the derivative,
       seed 4034; a channel that never locked; a lock 417 symbols after its
       sync)
     - 120 and 120 of 120
   * - ``readback-starts``: 120 bring-ups, 150 to 200 ppm at
       5.360537 Msym/s or within 50 ppm at 5.45 Msym/s
     - 118 and 120 of 120 (seeds 2103 and 2055, as in the fifth run)
     - 119 and 118 of 120
   * - ``edge-starts``: 120 blind starts at the edges
     - (120 and 120 in the fifth run)
     - 120 and 120 of 120
   * - ``phase-starts``: 100 blind starts over every start phase
     - (100 and 100 in the fifth run)
     - 100 and 100 of 100
   * - ``kept-starts`` and ``top-starts``
     -
     - 5 of 5 and 4 of 4 on both chips

In each of the new RTL's three read-back misses one channel never locks and
no word leaves wrong with lock high: one-lane seed 2058 (channel B, 164 ppm
fast at 5.360537 Msym/s), derivative seeds 2021 (B, 44 ppm fast) and 2043
(A, 34 ppm fast). In the traced copy, seed 2021's channel B was loaded 500
away from where its integrator ended (the mean of its third to sixth
windows ran high), and with the slow integrator and the narrower
proportional gain the phase stayed about 0.05 of a symbol off for some 25
windows; the kept taps then adapted off in DD and the channel did not come
back before the record ended. The trial in the last row of the table
removes exactly this.

The one-lane chip's longer blind record (below) sat in the revision folder
under the name ``blind``, which the bench read in place of a case given with
``+cases``, so the first runs of the edge, phase and top starts on the
one-lane chip played that record instead of their own cases. ``09d1542``
reads a folder given with ``+cases`` as it stands, and those sets were run
again.

The ``-short`` variants cut eight starts to 20,000 ADC samples and must
fail.

The front end's unit bench (no equalizer) in CI at ``977e6ac``: ``make
unit-phase-sweep`` fails 3 of its 160 cases on the MER floor of 26 dB, each
channel A (256-QAM) at an edge of the pull-in range: phase_5.000_pos_1800
25.6 dB, phase_5.600_neg_0 25.8 dB and phase_5.600_neg_3800 25.7 dB, where
the former RTL (``e217426``) gives 30.6, 30.6 and 29.1 dB. At 200 ppm the
loaded mean leaves more to the integrator, which at its slow gain removes it
over some 20 windows, while the halved proportional path holds the phase
twice as far off for the rest. The same three cases give 24.7, 25.3 and
25.0 dB with the acquisition integrator until ready (ready still two windows
after the release), and 29.4, 27.8 and 26.8 dB with the trial of the last
row of the table above. Timing lock is in time in all 160, and ``make
unit-unstable-point`` passes.

Bench records and reference words
---------------------------------

A channel now leaves TIMING eight lock windows after timing lock. The
one-lane chip's blind record of 60,500 samples then ended before either
channel locked, so it takes the derivative's length (100,000 samples, lock
wait 190,000 cycles), and the restart run's watchdog is 3.5 ms. The
reference words of both chips were written again. No record of the bench
now holds a compare that the 7-bit path metric decides otherwise, which the
decoder check must see on some run: the derivative's blind record held the
last one. The check of each chip now also plays the edge set's seed 1002
(5.00 Msym/s, A 256-QAM 200 ppm slow, B 64-QAM 200 ppm fast), where the
7-bit reference differs on five words on both chips. ``make decoder-check``
at ``09d1542`` holds 58,027 words on the one-lane chip and 58,434 on the
derivative to the reference.

Layout
------

The one-lane outline goal now allows a die of 6,270,000 um2, four rows more
than the freeze's 495. With 499 rows (die 2,400.00 x 2,611.98 um) the chip
filled 52.6% of its free core routed but 52.4% after the clock tree, under
the band that CI's floorplan check holds. With 497 rows (die 2,400.00 x
2,604.42 um, 6,250,608 um2) it fills 52.6% after the tree and 52.9% routed
(1,018,668 um2 of cells in 1,925,747 um2). The derivative filled 52.5% on its 569 rows and 52.6% on 567,
so it has 565 (die 2,400.00 x 2,861.46 um, 6,867,504 um2): 53.3%
(1,028,523 um2 in 1,929,595 um2). A quick sign-off of the derivative's
layout read a hold slack of -0.098 ns in shift mode from the ``spi_mosi``
pad into the SPI's first shift flop at the slow corner; its ECO stage now
puts a delay cell in front of that flop (+0.016 ns). The one-lane chip's
quick sign-off on 497 rows read setup +0.538 ns and hold +0.038 ns.

Release run
-----------

``make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS="--release -j 8"`` from a
clean clone of ``3142c14`` with an empty build folder laid out every level
and gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ffe_lane
     - SIGNOFF PASS, 30 checks
     - setup +0.720 ns, hold +0.061 ns, 15.54 mW; the lane's sources and
       flow are unchanged
   * - demod_chip
     - SIGNOFF FAIL on ``record`` alone, 30 other checks passed
     - bench cycles 133,012, synthesis cells 49,631 and 514 excepted
       endpoints against the fifth run's record

``runs/signoff.csv`` had not been renewed for the new netlists. The run was
stopped there, the record renewed from the same layouts in runs of their own
(``--only slack,bench,power,constrained,sdc,exceptions,size,routing,placement,record
--record``, one chip after the other) and committed at ``7494ea7``, and each
chip was signed off again in the same clone, one after the other
(``signoff run signoff/CHIP.toml --release -j 7``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - demod_chip
     - SIGNOFF PASS, 31 checks
     - setup +0.538 ns (func, slow: the datapath hold flag into the
       Viterbi's path memory), hold +0.038 ns (func, fast), 126.1 mW on the
       workload, IR 0.62% (7.46 mV), DRC clean, LVS 27 of 27, gate
       simulation 24 of 24, mutants 26 of 30 and 18 of 20, coverage 99.12%
       of lines and 98.81% of branches, die 6,250,608 um2, 49,631 cells at
       synthesis
   * - demod_chip_2l
     - SIGNOFF PASS, 31 checks
     - setup +0.356 ns (func, slow: the datapath hold flag into a DFE
       lane's tap sequencer), hold +0.016 ns (shift, slow: ``spi_mosi``
       into the SPI's first shift flop behind the ECO stage's delay cell),
       133.6 mW, IR 0.79% (9.49 mV), DRC clean, LVS 28 of 28, gate
       simulation 24 of 24, mutants 27 of 30 and 18 of 20, coverage 99.12%
       of lines and 98.81% of branches, die 6,867,504 um2, 50,478 cells

The project's own checks ran in the same clone on the same layouts
(``make STEP CHIP=...`` for every step of the sign-off list, ``THREADS=8
CPUS=0-7``). On the one-lane chip every check passed but
``readback-starts`` (119 of 120): scan shift (four chains of 2,485 flops),
reset states, flat timing (+0.565 / +0.039 ns), utilization (52.9% routed),
ADC skew (0.037 ns), clock spread, fill timing (+0.491 / +0.052 ns), pads,
analog nets, the hand-off model (84 arcs), the decoder checks (58,027 words
of thirteen runs, 160,991 of 36 runs from random starts), kept and top
starts (5 of 5, 4 of 4), edge, phase and nearby starts (120, 100 and 120 of
their runs). On the derivative the same held (chains of 2,774 flops, flat
timing +0.411 / +0.052 ns, 53.3%, ADC skew 0.049 ns, fill timing +0.376 /
+0.054 ns, 58,434 words of thirteen runs) but ``readback-starts`` (118 of
120) and ``decoder-random-start-edge``: from the random starts of seeds 1
and 3 its qam64 record of 45,000 samples started over in its signal-loss
step and channel B's lock fell. ``f80ad6b`` gives that record 60,000
samples; there the check holds 159,257 words of 36 runs to the reference
and its flipped variant fails as it must. Sign-off's bench was not run again
on the longer record. Every ``-short`` variant failed, as it must.

``make interface-timing`` wrote ``doc/interface_timing.rst`` from the
one-lane layout of the same run.

CI: ``make ci THREADS=7 CPUS=8-14`` with an empty HOME on a clean clone of
``a9c683d`` beside the sign-off (not literally ``.ci/run``, which pins CPUs
0 to 7) passed 45 of 47 steps in 44 minutes. The misses are
``unit-phase-sweep`` (above) and ``readback-starts`` on the derivative (118
of 120). A run at ``977e6ac`` also missed ``check-chip-floorplan`` with 499
rows (52.4% after the tree), which led to the one-lane chip's 497.

Open
----

* Three read-back bring-ups of 240 do not lock one channel (``signoff/pending``).
* ``make unit-phase-sweep`` misses the front end's MER floor in 3 of 160
  cases.
* The trial loop of the last row of the table above mends both in the runs
  made, but needs longer bench records; it is the next step.
