Chip bench: the warm start
==========================

The third bench record left five mutants alive. One of them, in ``viterbi``,
removes the reset of ``bank_low_n`` in channel B's Q bank. These flags hold
the lower candidate of the nine newest symbols, and the decoder builds the
tentative decisions for the DFE line from them. With the mutant, the first
symbols after a datapath reset carry the old flags, so entries up to 15 of
the DFE line take decisions that the unmutated chip never gives. No run had
non-zero DFE taps on those entries while they were there, so the stale
decisions were always multiplied by zero.

A set-top box that keeps its taps does give such a run. After a datapath
reset it loads the kept taps as soon as the channel reaches TIMING, which the
interface chapter allows (taps are refused only during the reset and while a
channel adapts). We folded this warm start into the datapath reset run
(``+test=dp_reset``), so the bench still has twelve runs. The part with
traffic now uses the echo case, whose channel B has a DFE tap of 1,630 at
entry 29. The host writes channel B first, the last DFE lane first and each
lane from its strongest tap on (``INDEX`` wraps from 11 to 0), so that tap
lands 20 symbols after the reset. A decision that reaches entry 15 in symbols
7 to 15 is still in the line at entry 29 in symbols 21 to 29. Orders that
polled the state twice, or started the lane at index 0, landed their first
DFE tap at symbols 32 and 39, and the cold start's order far later.

The mutant then changed channel B's sums from symbol 22 on, by up to 43,746
in the first 100 symbols and still by about 400 after lock. But every word,
and every lock time, stayed the same, so the word check could not see it.
The run now reads ``ERR_MEAN`` of both channels after the warm start and
holds it to the values that ``scripts/decoder_check.py`` records from the RTL
(``tests/cases/decoded/dp_reset_err_mean.txt``, rewritten with the words by
``make decoder-reference``). It is a recorded value, not a model's, so a
change of the equalizer also needs that file rewritten. Like the words, it
is not held from a random start.

::

    channel b: ERR_MEAN 1533 after the warm start
    BENCH PASS

    (RTL copy without the reset of g_chan[1].g_dim[1].bank_low_n)
    FAIL: channel b: ERR_MEAN after the warm start is 1555, the reference's 1533
    BENCH FAIL

Sign-off then caught the mutant in the same run:

::

    PASS  mutants      2 of 2 items passed, 610 s
    5,all,caught,test=dp_reset,rtl/viterbi.sv:418: u_core.u_viterbi.g_chan[1].g_dim[1].bank_low_n is never reset

.. list-table::
   :header-rows: 1

   * - Check
     - Before (release run of ``e8081f8``)
     - After (``958fb5d``)
   * - Mutants over all modules
     - 27 of 30 (bar 26)
     - 28 of 30
   * - Mutants in control logic
     - 18 of 20 (bar 14)
     - 18 of 20
   * - Bench, 12 runs in the RTL
     - pass
     - pass, 14.5 s of simulation
   * - Coverage, lines and branches
     - 99.4% and 99.3%
     - 99.39% and 99.32%
   * - ``make decoder-check``
     - pass
     - pass, with the ERR_MEAN file not stale
   * - The 12 runs in the four-state simulator
     - not run
     - pass
   * - Gate simulation, both netlists, from all ones and three random starts
     - 24 of 24 items pass
     - 24 of 24 items pass, 309 s; dp_reset reads ERR_MEAN 1132 and 1533 in
       all eight of its runs
   * - Bench seeds 1 to 8, dp_reset
     - pass
     - pass, the same ERR_MEAN with every seed

The figures after come from ``signoff run signoff/demod_chip.toml --only
lock,design,bench,coverage,mutants`` on ``958fb5d``, and the four-state runs
from the simulator on the same commit. Gate simulation (``--only gatesim``)
ran the bench of ``7598af2`` on the netlists of the release run of
``e8081f8``, since the one-lane chip's synthesized netlist has not changed
since then, and no layout was rebuilt.

Survivors
---------

* ``dec_slice_dim``, the outward test ``error > 0`` turned into
  ``error > 1``, as in the third record. It needs a sum exactly one LSB
  beyond the top level where two paths tie to within one.
* ``adc_capture``, a port bit inverted twice on every read. No port or
  register can show it.
* ``eq_ctrl``, ``spi_forward`` inverted as the load condition of ``lane_q``
  and of ``ffe_tap_index``. Both hold the right selection whenever a lane
  uses it, except for a tap request forwarded in the first cycle after the
  sequencer's initial tap writes. The warm start's first tap write comes
  well after TIMING is reached, so it does not meet that cycle either.

The draw of the other mutants did not change. Not run: a whole ``make
signoff``, and the ERR_MEAN check on netlists built from this commit.
