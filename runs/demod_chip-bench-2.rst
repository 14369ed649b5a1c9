Chip bench: the surviving mutants
=================================

Once the chip's bench passed all twelve runs, sign-off's mutant check drew
30 mutants over all modules and the bench caught 22, under the bar of 26.
The survivors showed behaviour that no run looked at: a sequencer timeout
that never fired, equalizer sums that nobody held to an exact value, and a
lock that fell after two bad windows instead of four. We gave the bench
checks for each, written from the specification, and changed no RTL.

* The registers run now lets a channel time out. With nothing locking, the
  sequencer must leave each waiting state after its TIMEOUT register's
  count and go back through INIT, and must not time out while frozen. This
  catches a stuck prescaler in channel B's sequencer.
* The registers run also feeds both inputs at mid-scale. The equalizer's
  sum must then be exactly zero whatever the FFE taps hold, so ERR_MEAN must
  read exactly 16,384 (64-QAM) or 8,192 (256-QAM). A ring head bit of the
  lane and a DFE sum bit read 10,244 and 15,360.
* A full-scale constant input at 0 Hz, with a legal rate step and the
  carrier phase held, makes ERR_MEAN exact as well (16,377 and 8,185). A sum
  bit of the derotator reads 16,375.
* The carrier_echo run, after its decoding check, sets UNLOCK_LEVEL to 0
  and restarts both channels: each lock pin must stay high for four bad
  windows (3.5 to 4.5 allowed). A miss count that started at 2 dropped lock
  after two.

The run spi_cut wrote random 16-bit values into TIMING_RATE_HI and then
ran the datapath. The front end's settings allow a rate step of 1.5 to 3.99
only, and with the bench's seed 6 the matched filter's assertion fired. The
bench now writes legal steps there. The specification gives the outcome of a
step of 0 but leaves a step between 0 and 1.5 open.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``8ba34af``)
     - After (``e137642``)
   * - Mutants over all modules
     - 22 of 30 (bar 26)
     - 27 of 30
   * - Mutants in control logic
     - 16 of 20 (bar 14)
     - 16 of 20
   * - Bench, 12 runs
     - pass, 10.6 s of simulation
     - pass, 11.6 s of simulation
   * - Bench seeds 1 to 8 (``+verilator+seed+N``), 12 runs each
     - spi_cut fails with seed 6
     - 96 of 96 pass

Three survivors are left. A port bit of the ADC capture is inverted twice
on every read, since the register is only read one hold cycle after it is
loaded, through the same path, so no port or register can show it. A bank
flag of the Viterbi that is never reset affects only the first 20 or so
symbols after a reset, while the DFE taps are still zero. A constant of the
slicer's outward test changes a far-coset metric from 16 to 15 only when a
sum lies exactly 1 LSB outside the outer level, which changes decoded words
only on an exact tie of path metrics. The last two are not equivalent, and
a bench that saw them would need a bit-exact decoder reference.
