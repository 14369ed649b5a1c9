Revision-B decoder checks: continued qam64 records
==================================================

The decoder checks of the decoder chapter (``make decoder-check``,
``decoder-check-flipped``, ``decoder-random-start-edge`` and
``decoder-random-start-edge-flipped``) must pass on both revision-B chips as
they do on the released ones, with the two flipped runs failing. Two did not:

::

    demod_chip_eco1     FAIL decoder check: no run sees the reference with metric width 7
    demod_chip_2l_eco1  qam64 seed 1: interrupt causes 0x0022 after channel a lost its signal
                        qam64 seed 3: interrupt causes 0x0022 after channel a lost its signal

The flipped edge run of the derivative then failed on the bench run, not on
the flipped word. Both come from the qam64 record, not from the lock.

Causes
------

Revision B's trellis sync comes in the same cycle as release 1.1's in the
runs that we compared, and only the lock waits up to one long window more. The
first words of the derivative's qam64, which follow the sync, leave at the
same cycles in both releases:

.. list-table::
   :header-rows: 1

   * - qam64, derivative
     - First word A
     - First word B
     - Lock B, release 1.1
     - Lock B, revision B
   * - from zeros
     - 22,123
     - 28,759
     - 231 us
     - 283 us
   * - seeds 1 and 3, random start with the edge
     - 33,092
     - 39,728
     - 296 us
     - 359 us

From seeds 1 and 3 the sync comes 10,969 cycles later than from zeros in
both releases, as the decoder chapter notes for release 1.1. Revision B's
lock of channel B then follows its sync by 351.7 symbols (bound 385), so the
lock itself is as specified. The signal-loss part of the run, seven lock
windows after the decoding window, then lasted until 535 us, while the
30,000 ADC codes start over at 438 us. Channel B lost its lock on the
restarted codes, and the interrupt status held both causes. Release 1.1 ran
35 us past the restart in the same runs and passed only because channel B's
lock outlasted it. From zeros the revision-B run also ended 7 us past the
restart, and channel B's last 32 words came from the restarted codes.

The one-lane chip had been given a 45,000-sample qam64 record for the same
reason, but a new draw, with other noise. The self-test that failed asks that
the reference with 7-bit path metrics differs from the chip's words on some
run. In release 1.1 exactly one stretch of all records shows it, in qam64's
channel A about 310 us in, before its signal loss: one compare of two costs
64 or more apart (cycle 40,697) changes words 665 and 667 (cycle 42,410) on
the one-lane chip, and words 605 and 607 (cycle 42,578) on the derivative.
The new record has no such stretch. The check compares every word from the
reset on, so the later lock was not the cause.

Fix
---

Both chips' qam64 now read a 45,000-sample record that continues the released
one (``scripts/rev_b_designs.py --cases CHIP``). Its first 30,000 codes and
first 1,820 words per channel equal the released record's, and its added words
come from a second generator. The model's training record is unchanged, so
the converged taps are the released ones. The references were written again
with ``--decoder CHIP --write``: only qam64's words changed on both chips, and
the ERR_MEAN records of dp_reset stayed the same. ``scripts/decoder_check.py``
now names the runs that show each variant.

The self-test was seen to fail on a bad input before and after the fix. With
the new draw of the record it failed as above, and on the fixed one-lane
chip, run without qam64 (``rev_b_designs.py --decoder demod_chip workload
adjacent``), it fails again:

::

    reference with metric width 7: 0 words differ
    FAIL decoder check: no run sees the reference with metric width 7

Results
-------

Each target with ``THREADS=3 CPUS=12-14`` on the data of ab4351c, the
revision-B chips on the copy from ``make rev-b-sources``. The released chips'
checks read the released folders, which this change leaves as they were.

.. list-table::
   :header-rows: 1

   * - Chip
     - decoder-check
     - decoder-check-flipped
     - random-start-edge, seeds 1 to 3
     - random-start-edge-flipped
   * - demod_chip (release 1.1)
     - pass, 28,722 words, 7-bit metric 2 words (qam64)
     - fails as it must (qam64 channel a)
     - pass, 81,896 words of 36 runs
     - fails as it must (qam64 seed 1 channel a)
   * - demod_chip_2l (release 1.1)
     - pass, 30,122 words, 7-bit metric 2 words (qam64)
     - fails as it must (qam64 channel a)
     - pass, 88,091 words of 36 runs
     - fails as it must (qam64 seed 1 channel a)
   * - demod_chip_eco1
     - pass, 35,794 words, 7-bit metric 2 words (qam64)
     - fails as it must (qam64 channel a)
     - pass, 102,248 words of 36 runs
     - fails as it must (qam64 seed 1 channel a)
   * - demod_chip_2l_eco1
     - pass, 37,973 words, 7-bit metric 2 words (qam64)
     - fails as it must (qam64 channel a)
     - pass, 108,577 words of 36 runs
     - fails as it must (qam64 seed 1 channel a)

On the derivative, seeds 1 and 3 of qam64 now give 988 words of channel A and
1,000 of channel B, with the same lock times as before and the codes running
on.

Sign-off's function checks were run again on both revision-B chips, one
after the other, pinned to three cores (``signoff run
signoff/CHIP.toml --only lock,design,bench,coverage,mutants -j 3``, in
``build/signoff/eco1_fn44_demod_chip`` and ``eco1_fn44_demod_chip_2l``).
Both pass all five checks:

::

    demod_chip_eco1     PASS  bench  15 of 15 items passed, 179 s
                        PASS  mutants  2 of 2 items passed, 725 s
                        figures: bench_sustained_msym_s=5.4461 bench_cycles=76257
    demod_chip_2l_eco1  PASS  bench  15 of 15 items passed, 139 s
                        PASS  mutants  2 of 2 items passed, 535 s
                        figures: bench_sustained_msym_s=5.4441 bench_cycles=81997 bench_pre_echo_mer_db=30.6

.. list-table::
   :header-rows: 1

   * - Figure
     - demod_chip_eco1, before
     - demod_chip_eco1, now
     - demod_chip_2l_eco1, before
     - demod_chip_2l_eco1, now
   * - Bench, 12 runs
     - pass
     - pass
     - pass
     - pass
   * - Coverage, lines and branches
     - 99.39% and 99.47%
     - 99.46% and 99.55%
     - 99.32% and 99.24%
     - 99.32% and 99.24%
   * - Mutants over all modules
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants in control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20
     - 18 of 20

The "before" figures are those of the revision-B bench records at b9cbf3b.
The one-lane chip's coverage moved with its new qam64 run, in which channel
B locks at 346 us, against 258 us on the former record. We did not trace
which points it adds.

Open
----

* The 7-bit metric is seen through one compare in one record. A change of
  qam64's record, or of anything ahead of channel A's decoder, can lose it,
  and the check then fails.
* The longer records stay outside ``make check-cases``. Since ``3febec3``
  ``make check-cases`` writes them again and compares them (``doc/model.rst``).
