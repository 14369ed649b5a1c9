Chip bench: the taps run and the loops behind it
================================================

The chip's bench failed one run of twelve, ``taps``: channel A sent 34 wrong
words with its lock high once its sampling phase had drifted by 0.06 of a
symbol. Two faults lay behind it. The timing loop was badly damped and its
6-bit mid sample set the detector's noise at low frequencies, so its
integrator wandered by 200 to 300 ppm on a signal without rate offset. Every
change of the timing loop that cured taps broke another run, because the
carrier loop steered decision-directed on the closed eye of a frozen channel
and pulled in or not depending on the timing samples it happened to see.

We fixed the carrier first. While a channel is frozen and its carrier
unlocked, the carrier loop now takes the fourth-power detector
``-Im(z^4) / 4`` of the sums cut to whole levels, on 7-bit factors, into the
same PI filter with fixed gains (``doc/decoder.rst``, Carrier loop). Then the
timing loop got an 8-bit mid sample and an integrator that holds until lock
and then runs at a quarter of its former speed (``doc/frontend.rst``, Timing
loop). With that timing loop the fourth-power loop's wide frequency gain let
a channel that stays frozen with its timing unlocked walk off, so the gain
narrows after 384 symbols. The variants that were tried on the way, and the
runs that each failed, are in the open points of both chapters.

Sign-off's bench check, before and after:

::

    OPEN  bench        14 of 15 items passed, 38 s
            fail run/test=taps: ... channel a decoded 1636 matching words (aligned 1, 34 wrong), expected at least 300
    figures: bench_sustained_msym_s=5.4438 bench_cycles=76257

    PASS  bench        15 of 15 items passed, 90 s
    figures: bench_sustained_msym_s=5.4461 bench_cycles=76257

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``60a3e8f``)
     - After (``ab6d5ca``)
   * - chip bench, 12 runs
     - 11 pass, taps fails
     - 12 pass, also with the bench's seeds 2 and 3
   * - workload from other points of its record (100,000 cycles each)
     - 2 of 8 pass (codes 0 and 3,000 of 0, 1,000, 2,000, 3,000, 5,000,
       8,000, 9,000 and 14,000)
     - 16 of 16 pass (those eight and eight more)
   * - sampling phase wander, largest spread of 40-symbol means within 480
       symbols, over those starts
     - 0.045 to 0.127 of a symbol (channel A of two starts never locked)
     - 0.031 to 0.084 of a symbol
   * - gate simulation of the synthesized netlist, 12 runs from three random
       starts and all ones
     - 7 of 12 items pass
     - 12 of 12 pass
   * - coverage of the chip's RTL
     - not judged (stopped at taps)
     - 99.3% of lines, 99.2% of branches
   * - mutants of the chip's RTL
     - not drawn (stopped at taps)
     - 22 of 30 over all modules (bar 26), 16 of 20 in control logic (bar 14)
   * - cells at synthesis, top
     - 48,717
     - 49,264
   * - worst path without wires into ``carrier_loop`` and ``timing_loop``
     - 1.53 and 1.86 ns
     - 1.48 and 1.65 ns

The workload starts and the wander come from a copy of the bench in the
build folder that starts the workload run at a given ADC code and integrates
the interpolator's corrections into a sampling phase. The "before" gate
simulation is the whole run of ``9814913``.

The mutant check now runs, since the bench passes, and fails on eight
survivors in units that these changes did not touch (``signoff/pending``).

Not run on the new RTL: the layout and everything after it, so the final
netlist's gate simulation, timing with parasitics, DRC and LVS still stand at
``9814913``. The bench passes with the wide carrier gain lasting three or
four lock windows, while blind failed with two and resets with five. The
blind case could not be started from other points of its record, whose
60,500 codes run out before a later start can finish.
