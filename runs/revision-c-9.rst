Revision C, ninth run
=====================

Bring-ups from read-back taps, the requirements' hand-off workload, still
fail on both chips with the timing loop of ``84e1239``: wrong words with lock
high right at the lock, a channel left in DD without carrier lock, locks that
come later than the bound, and locks lost while the channels are frozen for
the tap reads. The ninth run adds the host's wait between the blind locks and
the tap reads to the bench, with two sets of bring-ups that show the failure
rate, and tried twelve changes of the timing loop. None passed both of the
derivative's read-back sets and the bench's own records, so the RTL and the
layouts stay those of the eighth run (``6378635``, RTL of ``84e1239``), and
the failure stays open.

Tests
-----

The bench's read-back run takes ``settle_cycles`` from its case. With it,
the host waits that long after both blind locks before it freezes the
channels, and both locks must hold from the blind lock through the last tap
read. Without it the run is the former one, which reads the taps as soon as
both channels lock; the readback and nearby sets keep that. The ADC stimulus
holds up to 2^19 samples.

``scripts/start_sets.py`` has two new sets with a wait of 30,000 cycles:

* ``make bringup-cases``: the six reported cases, each on its chip. The
  reports give no carrier phase or symbol timing, so these come from the
  case's seed (9000 to 9005).
* ``make bringup-starts``: 1,000 bring-ups a chip (seeds 10000 to 10999).
  A third are at 5.360537 Msym/s with 150 to 200 ppm either way, a third at
  5.45 Msym/s within 50 ppm, and a third anywhere in 5.00 to 5.60 Msym/s
  with up to 200 ppm and 10 kHz. Carrier offsets are otherwise within
  3 kHz. It takes about half an hour a chip on eight cores, its cases
  included, and is not a CI step.

Results on the RTL of ``84e1239``
---------------------------------

In the tree of ``4e2afac`` (``make bringup-cases``, and ``scripts/start_sets.py
bringups`` with 15 jobs over both chips, as ``make bringup-starts`` runs it
a chip at a time):

.. list-table::
   :header-rows: 1

   * - Outcome
     - demod_chip
     - demod_chip_2l
   * - ``bringup-cases``
     - 1 of 1 passes
     - 5 of 5 pass
   * - bring-ups that pass
     - 980 of 1,000
     - 966 of 1,000
   * - a lock lost between the blind lock and the last tap read
     - 15
     - 31
   * - lock later than 385 symbols after trellis sync, from read-back taps
     - 2 (seeds 10446, 10908)
     - 2 (10274, 10871)
   * - a channel without lock from its read-back taps
     - 1 (10081)
     - 0
   * - wrong words with lock high
     - 1 (10029)
     - 0
   * - no blind lock within 400,000 cycles
     - 1 (10291)
     - 1 (10568)

The six cases pass. Their carrier phases and symbol timing come from the
seed, so as the bench draws them they do not show the reported failures, and
the set of 1,000 is the test that does. The readback and nearby sets, which
read the taps at once and do not hold the locks through the reads, pass 120
of 120 each on the derivative as before. With the locks held through the
reads of those sets too (a bench build of this run), the derivative passes
119 of the readback set (seed 2055) and 117 of the nearby set (4005, 4080
and 4104).

Findings
--------

Traces of the loop (a bench build that printed each lock window) show where
the hand-over goes wrong, though not all of why.

* The load is noisy. Until the release the loop is of first order, and the
  mean of a window is the rate offset less the phase's change over it.
  Single windows of one channel differ by 3 to 4 units of 64 (200 to 250 of
  the correction's LSB), and the mean of four is off by up to about 60 ppm.
  The same channel gave loads of 448 and 112 in its two bring-ups (nearby
  seed 4080, channel A, 40 ppm slow, whose integrator settles near 270), 144
  and -304 (seed 4104, channel A, 30 ppm fast, rate -198), and 672 and 576
  (seed 4104, channel B, 44 ppm slow, rate 290). A kept-taps bring-up then
  starts DD with its phase off the one at which its taps were read, by 0.0007
  of a symbol per ppm between the two integrators.
* The first-order loop still settles ten windows after timing lock. On the
  workload record (no rate offset, kept taps, equalizer frozen) channel A's
  window means rose from -7 and -8 units to +5 to +10 over ten windows, and
  the detector's window mean from -665 to +354, falling back to +150 only
  over the next four. That is far slower than the 350 symbols that the
  loop's figures give for a detector gain of 18,800 per symbol; from this
  one trace the gain is nearer 7,000. We did not measure it directly.
* A frozen channel can still lose its lock with the integrator on a
  reference. In seed 4082 (trial 4 below) channel B's detector mean moved
  from -244, the reference, to -714 over five windows of the tap reads, while
  the integrator fell from 255 to 185, and ``ERR_MEAN`` rose from 1,357 to
  4,051 until the lock fell. The integrator moved the way that should have
  pulled the detector back. Cause not found.

Trials
------

Each trial ran the derivative's readback and nearby sets (120 each) with the
locks held through the tap reads at once (no wait), of which the RTL of
``84e1239`` passes 119 and 117 (above). Trials marked as seeds only ran the
failing seeds of the others. The bench's twelve sign-off runs were played
on the trials that change when a channel leaves TIMING; a run that only
differed from its reference words is not counted as a failure there.

.. list-table::
   :header-rows: 1

   * - Trial
     - Readback and nearby sets, derivative (of 120 each)
     - Outcome
   * - 1: while a locked channel is frozen, the integrator runs on the
       detector's error less its mean over the last window before the freeze
     - seeds only: 4012, 4062, 4064, 4068, 4082, 4088, 4113 and 2013 pass;
       4080 locks 419.6 symbols after sync, 4104 sends a wrong word
     - the bring-up from read-back taps still fails
   * - 2: as 1, the reference a running mean with a weight of 1/4
     - 120 and 118 (4080, 4104 as in 1)
     - not kept
   * - 3: as 1, the integrator running four times as fast for six windows
       before ready
     - 120 and 118: 4033 gets no blind lock on channel A, 4119 loses
       channel B's lock before the freeze
     - the one-lane chip's readback set 117; not kept
   * - 4: as 1, with a first-order span of eight windows for every start
     - 120 and 119: 4082 loses channel B's lock during the tap reads
     - the one-lane chip's sets 118 and 117; ``unit-phase-sweep`` passes
   * - 5: sixteen windows for every start, with the mean of the first four
       as a first estimate, and the reference of 2
     - 120 and 120
     - eight of the bench's twelve runs no longer lock or decode within
       their records (workload: 450 words checked where 1,000 are asked;
       blind: no lock); not kept
   * - 6: as 5 with eight windows
     - seeds only: 4068 and 4082 fail
     - not kept
   * - 7: as 2, with eight windows for channels started with ``DD_START``
       only
     - not run
     - the workload run no longer locks before its record ends
   * - 8: as 7, but the channel leaves TIMING as before and the load
       of eight windows comes two windows later, in DD
     - 120 and 117: 4080 and 4104 as in 1, 4114 locks 629 symbols after
       sync
     - not kept
   * - 9: as 7, the channel ready at the release
     - 120 and 117: 4009 sends a wrong word, 4022 and 4068 fail
     - not kept
   * - 10: as 2, with sixteen windows for blind channels only
     - 119 and 119: 2093 and 4095 (a wrong word)
     - the blind run no longer locks within its record
   * - 11: as 10 with eight windows
     - 119 and 118: 2006 leaves channel A without lock from its read-back
       taps, 4068 and 4082 lose a lock during the tap reads
     - not kept
   * - 12: as 2, the proportional gain halved at the release
     - 118 and 119: 2001, 2043 and 4064 fail
     - case c (seed 9002) fails; not kept

Only trial 5 passed both sets, and it needs the channel to stay in TIMING
twelve windows (about 0.56 ms) longer, for which the bench's records are too
short. Every other trial fails one to three of the 240 bring-ups, each a
different seed, so at this rate a set of 120 cannot tell the trials apart.

What stays open
---------------

Bring-ups from read-back taps still fail in the numbers above. The next
step is a longer span of lock windows before the release, as in trial 5,
with the bench's records made long enough for it (``model/gen_cases.py``
and ``scripts/rev_b_designs.py`` write them), and then the bring-up sets on
both chips. Why the first-order loop settles so slowly, and why a frozen
channel's detector mean can leave its reference, are not known.
