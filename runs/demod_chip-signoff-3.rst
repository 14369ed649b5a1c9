demod_chip sign-off, third run
==============================

The chip from commit bb7b2a2 (the SPI port armed by a flop that spi_csn
clocks, port budgets counted from each clock's edge at its pin), by ``make
demod_chip-final``, then ``signoff run signoff/demod_chip.toml`` with every
check but drc. The verdict was ``SIGNOFF FAIL`` on two items, both mended
since; the rest failed only where ``signoff/pending`` lists it.

::

    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  sdc          22 of 22 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        39 of 42 items passed
            fail hold/shift/slow_1p08V_125C: -1.1584 ns, spi_mosi to u_core.u_spi.shift_in[0]$_DFF_PP0_/D
    OPEN  rtl          5 of 6 items passed
    OPEN  lvs          27 of 28 items passed
    FAIL  levels       0 of 1 items passed
            fail ffe_lane: no run of its own has judged this GDS

The shift-mode hold miss comes from the tester's 0.1 ns minimum on spi_mosi
against the scan clock, which reaches the SPI flops through the core's tree
2 ns after its pin. Three delay cells after the pad, kept from repair, mend
it (commit 10d9cdf). That layout was judged by ``--only
slack,electrical,clocks,constrained``: 42 of 42 slack items pass, once the
global-route setup margin was raised to 0.15 ns for the scan inputs' long
wires (the first try left scan_in[0] to u_core.u_sym_b.sym_data[0] 8.5 ps
short). The levels item passes once the lane's own whole run is recorded
(runs/ffe_lane-signoff-2.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (3df9673 and before)
     - This run, with 10d9cdf's mends
   * - Setup slack, worst of both modes
     - -16.95 ns (the spi_csn crossing)
     - +0.20 ns before the mends, met at every corner after
   * - Hold slack
     - +0.040 ns
     - -1.158 ns (shift) before the mends, met after
   * - Power on the bench workload
     - not judged
     - 101.2 mW
   * - Crossings without an entry
     - 124
     - 0
   * - Die
     - 2,400.00 x 2,543.94 um
     - 2,400.00 x 2,585.52 um (the lane's 19 more rows)
   * - Cells at synthesis
     - 47,602
     - 47,920

Not run: drc, since the chip's GDS has neither seal ring nor fill yet. The
open items are the bench run taps (and with it coverage and mutants), the
ADC's missing supply pins (macros, ir), the analog nets' parasitics, the
matched filter's registers in the rtl check and some random start states in
gate simulation; each is in ``signoff/pending`` with its figure.
