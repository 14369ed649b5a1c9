demod_chip_2l_eco1 bench: lock waits and the warm start's first window
=====================================================================

The derivative's revision-B bench has the one-lane chip's changes
(``runs/demod_chip_eco1-bench-1.rst``): the ID reads ``0x4d22``, every lock
rise is held to 321 + 2^LOCK_WINDOW symbols after the trellis sync that it
follows, and the words and ERR_MEAN records are revision B's own, in
``tests/cases_revb_2l/decoded`` (``python3 scripts/rev_b_designs.py --decoder
demod_chip_2l --write``). Its cases are the released ones, since the echo
record is already 45,000 samples long. The released bench, run on this RTL,
failed 10 of its 12 runs:

::

    fail run/test=registers: ... register 0x00 reads 0x4d22, reset value 0x4d21
    fail run/test=qam64: BENCH FAIL, after: FAIL: channel a: decoded word 686 is 4f, the reference's 5b

The bank_low_n mutant
---------------------

Release 1.1 left one mutant alive at two lanes that the one-lane bench
catches: channel B's ``bank_low_n[8]`` in the Q bank of ``viterbi`` is not
reset (``runs/demod_chip_2l-signoff-2.rst``). After the datapath reset of
dp_reset it holds its old flags until channel B's first symbol, and the
decisions that it gives pass the saved echo tap at entry 29. In the
revision-B RTL this changed six of channel B's equalizer sums, 20 to 58
symbols after its first symbol (for example ``-29917 -24012`` became
``-29941 -14190``), all in its first lock window. The channel is still
frozen then, because the host is writing its taps, so only that window's
mean error shows it, and the released warm start reads ERR_MEAN only after
both channels have locked again.

In the warm start of the revision-B derivative the host now breaks off
channel B's first lane (the last DFE lane, from its strongest tap) after 8
taps and reads B's ERR_MEAN 8 times before it writes the other 4. The reads
span the first two windows, and each new value is held to the record with
the ERR_MEAN after the warm start:

::

    channel b/1: ERR_MEAN 12800 after the warm start began
    channel b/2: ERR_MEAN 10848 after the warm start began

With a hand-made copy of the mutant the first value reads 12913, so the run
fails. Sign-off's draw on the revision-B derivative still holds the mutant
(number 6), and it is now caught by dp_reset. The one-lane bench is left as
it was there, since it catches the mutant later through the adapted taps.

Results
-------

``make rev-b-sources && signoff run signoff/demod_chip_2l_eco1.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit b9cbf3b, after the
one-lane chip, pinned to four cores
(``build/signoff/eco1_function_demod_chip_2l``). All five checks pass:

::

    PASS  bench        15 of 15 items passed, 99 s
    PASS  coverage     7 of 7 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 434 s
    figures: bench_sustained_msym_s=5.4441 bench_cycles=81997 bench_pre_echo_mer_db=30.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision B
   * - Bench, 12 runs
     - pass
     - pass
   * - Sustained rate (workload, the lower channel)
     - 5.4441 Msym/s
     - 5.4441 Msym/s (A 5.4466, B 5.4441)
   * - Pre-echo channel (qam64, channel B)
     - 30.5 dB MER
     - 30.6 dB MER (ERR_MEAN 1775)
   * - Coverage, lines and branches
     - 99.32% and 99.09%
     - 99.32% and 99.24%
   * - Mutants over all modules
     - 27 of 30
     - 28 of 30
   * - Mutants in control logic
     - 18 of 20
     - 18 of 20

Lock waits
----------

Symbols from the trellis sync to the lock pin, each lock in the order it
came. The bound is 385 symbols, 577 in the blind run, where both waits count
from the channel's last read in BLIND.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel A
     - Channel B
   * - workload
     - 352.3
     - 365.7
   * - qam64
     - 359.7
     - 373.0
   * - carrier_echo, start and relock
     - 381.3, 335.3
     - 351.7, 339.3
   * - adjacent
     - 326.2
     - 338.6
   * - blind
     - 311.3
     - 521.9
   * - taps
     - 331.3
     - 342.8
   * - resets, twice
     - 329.6, 329.6
     - 353.1, 353.1
   * - dp_reset, start and warm start
     - 361.6, 369.1
     - 351.7, 351.7
   * - restart, start and restart
     - 352.3, 382.9
     - 365.7, 381.9

The longest, 382.9 symbols in the restart run, is 2.1 symbols under the
bound: the confirmed flag rose just after a lock window had started, so the
lock waited out that whole window. In a calibration build that printed the
RTL's own sync and lock (dp_reset) the bench's figure was within 0.1 symbol
of the RTL's, 351.7 against 351.8. Blind channel B's 521.9 carries up to one
status poll (about 70 symbols) of slack from the read in BLIND.

Survivors
---------

Two over all modules, an inverted bit of the slicer's outward constant
(``dec_slice_dim.sv:42``) and ``port_b[2]`` of ``adc_capture``, and two in
control logic, ``spi_forward`` in ``eq_ctrl`` for ``lane_q`` and
``ffe_tap_index``. These are the one-lane chip's survivors. The new flag of
tcm_sync and lock_detect's condition were not drawn.

Open
----

* The early ERR_MEAN reads are timed by the warm start's SPI traffic, and
  they find channel B's first window only while it stands on the register
  (64 symbols, about 11 us). A change that moves them against it needs the
  record written again with the words, and so does any change of the
  equalizer.
* Not run: gate simulation, the lock wait on netlists, and the directed false
  sync test of DR-23.
