demod_chip_2l bench: the warm start at two lanes
================================================

The warm start of the datapath reset run (``+test=dp_reset``) moved that run
to the echo case. At two lanes it then failed in two ways. The reference
words of the run were stale, which was expected, and channel A never locked
again after the warm start:

::

    no lock within 24968 cycles, before the case's codes run out (sym_a_lock 0, sym_b_lock 1)

Cause
-----

The taps, their lane order and the reference tap were right. Channel B locked
after the warm start, and every lane that the host wrote held the model's
words, with the reference tap at tap 8 of lane 1. The record was too short.
The host streams five lanes a channel at two lanes against four at one, so
``FREEZE`` is cleared at about sample 15,800 of the echo case instead of
12,900. Channel A there (256-QAM, +10 kHz) needs its carrier to pull in with
the longer FFE delay, which took 450 symbols in the echo run and about 840
in the first start of dp_reset. After the warm start it had not locked by
sample 27,705, more than 930 symbols after the release. The 30,000-sample
record leaves about 910 symbols between the release and the start of the
bench's decoding margin. The model's own check of that case had already
failed on channel A (decisions not lined up).

Fix
---

The derivative's echo case is now 45,000 samples long (``gen_cases.py
--ffe-lanes 2 carrier_echo``), as its blind case was made longer before.
Its taps are the same, because the training runs on a record of its own.
On the new record both starts of dp_reset lock channel A within 500 symbols
of the release. The derivative's reference words and its ERR_MEAN record
were then rewritten with ``make decoder-reference-2l``. That target had
stopped at dp_reset with a ``NameError`` on either chip, because the
ERR_MEAN record still named the folder that the chip option had replaced,
and the check now takes the chip's own folder.

::

    channel a: locked at 802675 ns, word checks start
    channel a: ERR_MEAN 960 after the warm start
    channel b: ERR_MEAN 1619 after the warm start
    BENCH PASS

The one-lane chip's cases, words and ERR_MEAN record are unchanged.

Results
-------

Both chips ran ``signoff run signoff/CHIP.toml --only
lock,design,bench,coverage,mutants`` at commit 89cbacc, on seven threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demod_chip``
     - ``demod_chip_2l`` before
     - ``demod_chip_2l`` after
   * - Bench, 12 runs in the RTL
     - pass
     - dp_reset fails
     - pass
   * - Sustained rate (workload)
     - 5.4461 Msym/s
     - 5.4441 Msym/s
     - 5.4441 Msym/s
   * - Pre-echo channel (qam64, channel B)
     - none
     - 30.5 dB MER
     - 30.5 dB MER
   * - Coverage, lines and branches
     - 99.39% and 99.32%
     - not reached
     - 99.32% and 99.09%
   * - Mutants over all modules
     - 28 of 30
     - not reached
     - 27 of 30
   * - Mutants in control logic
     - 18 of 20
     - not reached
     - 18 of 20
   * - ERR_MEAN after the warm start (a, b)
     - 1132, 1533
     - no lock on a
     - 960, 1619
   * - ``make decoder-check``
     - pass
     - stops with a ``NameError``
     - pass
   * - ``make decoder-random-start-edge``
     - pass, 81,896 words of 36 runs
     - not run
     - fails in taps, seeds 1 and 3
   * - Both ``-flipped`` variants
     - fail as designed
     - not run
     - fail as designed

The before column is the same sign-off at 21ee3cb. The one-lane figures
come from the run at 89cbacc and equal those of the fourth bench record.

Survivors
---------

The two-lane draw leaves the one-lane chip's four survivors (``dec_slice_dim``
outward test, ``adc_capture`` port bit, and ``eq_ctrl``'s ``spi_forward`` for
``lane_q`` and ``ffe_tap_index``) and one more:

::

    6,all,survived,,rtl/viterbi.sv:418: u_core.u_viterbi.g_chan[1].g_dim[1].bank_low_n is never reset

Sign-off mutates one flop group of that bank, the oldest entry
(``bank_low_n[8]``), which keeps its value only until the first shift after
the reset. At two lanes this changed six of channel B's recorded sums
between cycles 66,444 and 67,356, after the clear at cycle 65,717, and none
later. Channel B is still frozen then, because the host has five lanes of
each channel to write before it clears ``FREEZE``, so neither the taps nor
the lock moved, and ERR_MEAN stayed at 1619. An RTL copy that never resets
the whole bank of channel B's Q flags reads 1656 and fails the run. Catching
the single entry at two lanes would need a warm start whose echo tap meets
those few symbols after the release, and we have not found one yet.

Open
----

* ``make decoder-random-start-edge CHIP=demod_chip_2l`` fails in the taps
  run with seeds 1 and 3: channel A, which adapts from the bench's random
  taps, decodes 8 words that differ from the sent ones about 136 us after its
  lock. The run passes in sign-off's bench and with seed 2. The taps run
  uses the workload case, which this change did not touch.
* The model no longer reproduces the one-lane echo case's taps
  (``gen_cases.py carrier_echo`` at this commit gives other taps and 7 bit
  errors on channel A). The committed cases were left as they are, since the
  one-lane bench must stay the same.
* Not run: gate simulation of either chip, and dp_reset in the four-state
  simulator at two lanes.
