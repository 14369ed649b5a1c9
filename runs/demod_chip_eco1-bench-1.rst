demod_chip_eco1 bench: lock confirmation and revision 2
=======================================================

Revision B grants lock only at the end of a lock window that ends while
tcm_sync's confirmed flag is high, and the ID register's revision field reads
2. The released bench fails on it: run on the derivative's revision-B RTL it
failed 10 of its 12 runs, four on the ID (``0x4d22`` against ``0x4d21``) and
six on the trellis reference words, because every run's timeline moves with
the later lock (qam64 silenced channel A later than the run that recorded its
words, for example). The one-lane chip has the same causes.

Changes
-------

The bench's revision-B changes are ``eco/rev_b/tb.patch``, which ``make
rev-b-sources`` applies to the copy in ``build/rev_b``:

* ``ID_VALUE`` carries revision 2, so every run that reads the ID (registers,
  spi_cut, resets, reset_transfer) expects ``0x4d12`` on this chip.
* Every rise of a lock pin is held to 321 + 2^LOCK_WINDOW symbols after the
  trellis sync that it follows (385 symbols in the bench, 577 in the blind
  run, at the case's symbol rate). Words leave only in sync, so the monitor
  takes the sync from the first word after a gap of 20 symbols, less 72 core
  cycles (the RTL gives 75 or 76 from the sync's rise to its first word at
  the pins). In the blind run lock may only come in decision-directed
  acquisition, so the wait counts from the last status read that still found
  the channel in BLIND, where that is later. A wait over the bound, or a lock
  with no word stream, fails the run. Each wait is printed.
* The words are held to revision-B references, and the warm start's ERR_MEAN
  to a revision-B record, in ``tests/cases_revb/decoded``. They come from
  ``python3 scripts/rev_b_designs.py --decoder demod_chip --write``, which
  runs ``scripts/decoder_check.py`` on the revision-B copy: every word of all
  12 runs equals the trellis model on the decoder's own input.
* qam64 and carrier_echo run on 45,000-sample records of their own
  (``tests/cases_revb/qam64`` and ``carrier_echo``, written by
  ``scripts/rev_b_designs.py --cases demod_chip`` with the released cases'
  settings, and the same taps). On the 30,000 released samples channel B of
  qam64 locked at 346 us instead of 284 us, so its signal-loss part ran past
  the end of the codes (``interrupt causes 0x0022 after channel a lost its
  signal``), and the echo run's relock with UNLOCK_LEVEL at 0 came 17 us
  before the codes started over (``channel a held its lock for 0.00 windows
  with UNLOCK_LEVEL at 0, expected 4``).

The one-lane warm start is unchanged apart from its record.

Results
-------

``make rev-b-sources && signoff run signoff/demod_chip_eco1.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit b9cbf3b, pinned to four
cores (``build/signoff/eco1_function_demod_chip``). All five checks pass:

::

    PASS  bench        15 of 15 items passed, 118 s
    PASS  coverage     7 of 7 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 482 s
    figures: bench_sustained_msym_s=5.4461 bench_cycles=76257

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision B
   * - Bench, 12 runs
     - pass
     - pass
   * - Sustained rate (workload, the lower channel)
     - 5.4461 Msym/s
     - 5.4461 Msym/s (A 5.4466, B 5.4461)
   * - Coverage, lines and branches
     - 99.39% and 99.32%
     - 99.39% and 99.47%
   * - Mutants over all modules
     - 28 of 30
     - 28 of 30
   * - Mutants in control logic
     - 18 of 20
     - 18 of 20

Lock waits
----------

Symbols from the trellis sync to the lock pin, each lock of each run in the
order it came. The bound is 385 symbols, 577 in the blind run (LOCK_WINDOW
8), where both waits count from the channel's last read in BLIND.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel A
     - Channel B
   * - workload
     - 369.5
     - 339.0
   * - qam64
     - 377.4
     - 326.0
   * - carrier_echo, start and relock
     - 355.9, 355.9
     - 369.5, 338.4
   * - adjacent
     - 322.6
     - 376.7
   * - blind
     - 272.1
     - 521.9
   * - taps
     - 347.6
     - 360.0
   * - resets, twice
     - 326.0, 326.0
     - 370.0, 370.0
   * - dp_reset, start and warm start
     - 334.3, 321.2
     - 368.6, 369.5
   * - restart, start and restart
     - 369.5, 360.0
     - 339.0, 339.0

The wait is one long window (320 symbols) and the rest of the lock window in
progress when the flag rises, so it falls between 321 and 385. The longest,
377.4 symbols, is 7.6 symbols under the bound. spi_cut, reset_transfer and
registers have no lock.

Survivors
---------

The draw and its survivors are those of release 1.1: an inverted bit of the
slicer's outward constant (``dec_slice_dim.sv:42``) and ``port_b[2]`` of
``adc_capture`` over all modules, and ``spi_forward`` in ``eq_ctrl`` for
``lane_q`` and ``ffe_tap_index`` in control logic. The new flag of tcm_sync
and lock_detect's condition were not drawn. ``bank_low_n`` of channel B is
caught by dp_reset, as before.

Open
----

* ``scripts/rev_b_designs.py --decoder demod_chip`` ends with ``no run sees
  the reference with metric width 7``: no word of the revision-B runs moves
  with that variant of the trellis model, where the released runs had some.
  Every word matched the reference itself.
* The two longer records are outside ``make check-cases``. Since ``3febec3``
  ``make check-cases`` writes them again and compares them (``doc/model.rst``).
* Not run: gate simulation, the lock wait on netlists, and the directed false
  sync test of DR-23.

Later runs
----------

The one-lane qam64 record above was a fresh draw, and it had lost the one
stretch where a 7-bit path metric changes a word. Commit ``ab4351c`` gave
both chips a qam64 record of 45,000 samples whose first 30,000 codes and
words are release 1.1's, and the decoder check's self-test sees the 7-bit
variant again on qam64 (``runs/demod_chip_eco1-decoder-1.rst``). Gate
simulation ran in each chip's sign-off (24 of 24 items), and the directed
false-sync test in ``make unit-false-sync`` and
``unit-false-sync-released`` (``runs/release-1.2.rst``).
