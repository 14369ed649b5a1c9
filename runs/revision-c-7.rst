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
and came back over some 25 windows. The trials with a held integrator do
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
