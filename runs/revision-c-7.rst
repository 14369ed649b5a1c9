Revision C, seventh run
=======================

The sixth run (``runs/revision-c-6.rst``) left three read-back bring-ups of
240 that never locked one channel, and three cases of the front end's unit
phase sweep under its MER floor. The seventh run mends the timing loop's
hand-over once more and lays out and signs off every level again.

Cause
-----

Until the release the timing loop is of first order: the proportional path
holds the rate offset with a phase offset (about 0.07 of a symbol at
200 ppm). Once the integrator is loaded, the proportional path moves the
phase back to the balance of the loaded integrator over a few hundred
symbols. The sixth run's integrator ran during that move, took it for a
rate offset and overshot; the channel left TIMING two windows after the
load with the integrator still moving, and the slow tracking integrator
then moved the sampling phase under decision-directed taps for some 20 to
30 windows.

Change
------

``timing_loop`` integrates only once ``timing_ready_x`` is high. The loaded
mean holds for the two windows after the release, then the integrator runs
at its tracking rate and the proportional gain halves, as before. Nothing
else in the RTL changed; ``timing_ready_x`` comes at the same window.

Trials
------

Each trial was a copy of the tree at ``1cee97f`` with the trial's timing
loop and the timing loop and lock detector printed at every window, run on
the read-back and nearby sets of ``scripts/start_sets.py`` (120 bring-ups a
chip each) and on the three unit cases that the sixth run missed
(phase_5.000_pos_1800, phase_5.600_neg_0, phase_5.600_neg_3800; MER of
channel A, floor 26 dB).

.. list-table::
   :header-rows: 1

   * - Timing loop after the release
     - Read-back set, one lane and derivative
     - Nearby set, one lane and derivative
     - The three unit cases
   * - sixth run (``1cee97f``): integrator runs at once, ready two windows
       after the load
     - 119 and 118 (channels that never lock)
     - 120 and 120 (sixth run)
     - 25.6, 25.8, 25.7 dB (sixth run)
   * - integrator at four times the tracking rate until its value moved by
       less than 32 in two windows in a row (at most eight windows), then
       the tracking gains
     - 120 and 120
     - 120 and 119 (seed 4067: channel A never locks from kept taps)
     - 29.4, 27.8, 26.8 dB
   * - the same, the integrator held for the first window
     - 119 (seed 2021: 34 wrong words with lock high on channel A) and
       set not finished
     - not run
     - all 160 cases pass, smallest 26.6 dB
   * - integrator held for two windows, ready then (this RTL)
     - 120 and 120
     - 119 and 120 (seed 4028: 12 wrong words with lock high on channel B)
     - all 160 cases pass, smallest 26.2 dB
   * - integrator held for three windows, ready then
     - 117 and 119 (late locks, a channel that never locks)
     - not run
     - 26.1, 26.2, 26.4 dB
   * - integrator held for two windows, the correction's mean over the next
       two reloads it, ready one window later
     - not run
     - not run
     - 26.8, 24.9, 24.8 dB

In the traced runs of the four-times-rate trial, an integrator that ran
through the phase's move climbed from its load to about twice the load
(one-lane read-back seed 2019, channel A: loaded with 288, 579 at ready)
and came back over some 30 windows. The trials with a held integrator do
not climb. The trial whose loaded mean is replaced by the correction's mean
after the move reads that mean while the phase still settles and loads the
integrator further off.

The trial row with the integrator held for the first window keeps channels
in TIMING up to six windows longer, and the one-lane chip's workload record
then ended before channel B locked; it would need longer records.

What stays
----------

In every trial the tracking integrator walks by a median of about 300 (45
ppm) within 25 windows after ready, over the channel runs that lasted that
long: the Gardner detector's self-noise at a roll-off of 0.12, which the
loaded mean also carries (its error over four windows is the phase's
change over them, about 45 ppm in the worst channels). In one-lane nearby
seed 4028 channel B (33 ppm fast, -1,230 Hz) was loaded 280 off (+64 where
its integrator settled near -210), lost its lock 600 us after ready in the
blind bring-up, and its taps were read back from that state; from them the
second bring-up locked at once in DD and sent 12 wrong words within 13 us
of the lock. The sixth run's RTL passes that seed.

Tests
-----

``scripts/start_sets.py`` runs each set on both chips with every word held
to the sent ones; the trials above ran in traced copies, the release run
below in clean clones. The front end's unit bench (no equalizer) ran ``make
unit-phase-sweep`` in CI at ``84e1239``.

.. list-table::
   :header-rows: 1

   * - Set (``make``)
     - Sixth run's RTL: one lane, derivative
     - This RTL: one lane, derivative
   * - ``readback-starts``: 120 bring-ups from read-back taps, 150 to 200 ppm
       at 5.360537 Msym/s or within 50 ppm at 5.45 Msym/s
     - 119 and 118 of 120
     - 120 and 120 of 120
   * - ``nearby-starts``: 120 bring-ups at 5.45 Msym/s, each channel within
       50 ppm and 3 kHz
     - 120 and 120 of 120
     - 119 and 120 of 120 (seed 4028, above)
   * - ``edge-starts``, ``phase-starts``
     - 120 and 120, 100 and 100
     - 120 and 120, 100 and 100
   * - ``kept-starts``, ``top-starts``
     - 5 of 5 and 4 of 4 on both chips
     - 5 of 5 and 4 of 4 on both chips
   * - ``unit-phase-sweep``: 160 cases
     - 157 (25.6 to 25.8 dB)
     - 160, smallest MER 26.2 dB (phase_5.000_pos_1800)

The read-back set's test fails on the sixth run's RTL and passes on this
one, as does the unit sweep.

Bench records and reference words
---------------------------------

``timing_ready_x`` comes at the same window as before, so no record needed
to be longer. ``make decoder-reference`` and ``decoder-reference-2l``
rewrote the reference words of both chips; the 7-bit metric still differs
from the reference on five words of the edge start of seed 1002 on each.

Layout
------

``make demod_chip-final demod_chip_2l-final THREADS=8`` laid out both chips
of ``84e1239`` on the outlines of the sixth run (497 and 565 rows). A quick
sign-off read setup +0.242 and +0.271 ns and hold +0.049 and +0.047 ns. The
one-lane chip fills 53.2% of its free core routed, the derivative 53.4%.
``runs/signoff.csv`` was renewed from these layouts with the lane's own
sign-off beside them (``9b00c43``) before the release run.

Release run
-----------

``make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS="--release -j 8"`` from a
clean clone of ``9b00c43`` with an empty build folder laid out every level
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
     - SIGNOFF FAIL on ``gatesim`` alone, 30 checks passed
     - setup +0.242 ns (func, slow, inside a DFE lane's tap accumulator),
       hold +0.049 ns (shift, fast), 119.9 mW on the workload, IR 0.61%
       (7.36 mV), DRC clean, LVS 27 of 27, mutants 26 of 30 and 18 of 20,
       coverage 99.12% of lines and 98.81% of branches, die 6,250,608 um2,
       50,385 cells at synthesis; gate simulation 22 of 24 items
   * - demod_chip_2l
     - SIGNOFF PASS, 31 checks
     - setup +0.271 ns (func, slow, the second lane's partial sum into the
       derotator), hold +0.047 ns (func, fast, into a DFE lane's tap SRAM
       enable), 132.8 mW, IR 0.77% (9.22 mV), DRC clean, LVS 28 of 28, gate
       simulation 24 of 24, mutants 27 of 30 and 18 of 20, coverage 99.12%
       of lines and 98.81% of branches, die 6,867,504 um2, 50,232 cells

The one-lane chip's two gate-simulation misses are the workload and taps
runs on the synthesized netlist from random starts 1 and 3. In both, the
words leave from 225,742 ns instead of 523,056 ns, channel B goes
decision-directed at 443 us and locks 112 symbols after its trellis sync,
and its first ten words after the lock hold 3 (workload) and 11 (taps)
wrong bits; the bench then aligns from the eleventh word and every later
word is right. Starts 2 and all ones, and the routed netlist from every
start, take the path of a start from zeros. An early word output from random
starts is the mark of the datapath clear that starts low and never falls in
the two-state simulator (the decoder chapter's open points); this netlist
was not traced. The sixth run passed the same 24 items. ``signoff run
signoff/demod_chip.toml --only gatesim`` in the same clone at ``29b6796``,
with the two rows in ``signoff/pending``, gave the same two items and the
check as OPEN.

The run was stopped after the three levels, before its own checks. Those
ran in a second clean clone of ``9b00c43`` (``make STEP CHIP=...`` for
every step of the sign-off list, ``THREADS=8 CPUS=8-14``), whose GDS of
every level has the same sha256 sum as the release clone's. Every check
passed on both chips but the one-lane chip's ``nearby-starts`` (119 of 120,
seed 4028): scan shift (chains of 2,485 and 2,774 flops), reset states,
flat timing (+0.262 / +0.057 ns and +0.405 / +0.061 ns), utilization
(53.2% and 53.4%), ADC skew (0.036 and 0.048 ns), fill timing (+0.209 /
+0.063 ns and +0.360 / +0.068 ns), pads, analog nets, the hand-off model
(84 arcs), the decoder checks (58,355 and 58,728 words of thirteen runs,
157,980 and 160,644 of 36 runs from random starts), kept and top starts (5
of 5, 4 of 4), edge, phase and read-back starts (120, 100 and 120), and the
derivative's nearby starts (120). Every ``-short`` variant failed, as it
must. ``make interface-timing`` wrote ``doc/interface_timing.rst`` from the
one-lane layout in that clone.

CI: ``make ci THREADS=7 CPUS=8-14`` with an empty HOME on a clean clone of
``84e1239`` beside the layout runs (not literally ``.ci/run``, which pins
CPUs 0 to 7) passed 47 of 47 steps.

Open
----

* One-lane nearby seed 4028 (above): wrong words with lock high from kept
  taps that were read back after a lost lock.
* The one-lane chip's gate simulation from random starts 1 and 3 (above).
* The tracking integrator's walk of about 45 ppm within 25 windows, which
  every loop tried shares.
