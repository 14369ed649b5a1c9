demod_chip sign-off, fourth run
===============================

The chip from commit 9814913, built in a clean worktree by ``make
ffe_lane-final demod_chip-final demod_chip-gds`` (eight threads), was judged
by ``signoff run signoff/demod_chip.toml --record -j 8``, every check
included, DRC of the GDS with seal ring and fill among them. The lane's own
whole run (``signoff run signoff/ffe_lane.toml --record``) ran beside it on
the same lane and passed again with the figures of
``runs/ffe_lane-signoff-2.rst``. The run had no verdict yet when this record was written: every check but
drc had finished, and in drc the kit's density deck was still running, at
Metal2 after 27 minutes on Metal1 (the main deck and all six extra decks had
finished with no
counted marker, only the recommended Pad.fR markers where bond pads meet
their pad cells, 1,100 of them)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    3 of 3 items passed, 75 s
    PASS  structure    6 of 6 items passed, 97 s
    PASS  antenna      1 of 1 items passed, 181 s
    OPEN  coverage     1 of 2 items passed, 424 s
    PASS  grid         11 of 11 items passed, 446 s
    OPEN  bench        14 of 15 items passed, 478 s
    PASS  crossings    7 of 7 items passed, 491 s
    PASS  parasitics   3 of 3 items passed, 503 s
    OPEN  mutants      0 of 1 items passed, 503 s
    PASS  electrical   19 of 19 items passed, 505 s
    PASS  slack        42 of 42 items passed, 522 s
    PASS  equiv        6 of 6 items passed, 539 s
    PASS  corners      18 of 18 items passed, 539 s
    PASS  macros       15 of 15 items passed, 572 s
    PASS  exceptions   3 of 3 items passed, 680 s
    PASS  clocks       13 of 13 items passed, 683 s
    PASS  constrained  19 of 19 items passed, 689 s
    PASS  sdc          22 of 22 items passed, 698 s
    OPEN  gatesim      18 of 24 items passed, 1399 s
    PASS  routing      5 of 5 items passed, 1688 s
    PASS  power        3 of 3 items passed, 3112 s
    PASS  ir           2 of 2 items passed, 5293 s
    PASS  rtl          7 of 7 items passed, 5531 s
    PASS  lvs          27 of 27 items passed, 7061 s

Since the third run the core was sized for the 8% growth that the routed
layout showed (491 rows with the matched filter's new netlist), cells keep 8 um beyond the ADC's 40 um
routing keep-out, the ADC got its digital supply pins on the core grid, its
analog nets became routed nets, the matched filter's per-channel registers
are declared per channel, and the GDS gets the kit's seal ring and our fill.
That closed the rtl, macros, ir, parasitics, lvs and utilization items.

The 8 um strip came from a global routing stop: with the new netlist the
capture cells and the ADC's clock gate were placed flush with the keep-out,
and four nets had pins in routing cells that the keep-out's wiring blockage
covered but for 0.8 um, so they had no track out (GRT-0116 at x 813.6 to
820.8 um). Cutting the rows 8 um further out removed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (bb7b2a2 and 10d9cdf)
     - This run (9814913)
   * - Setup slack, worst of both modes and all corners
     - +0.20 ns
     - +0.286 (``--only slack`` on the same layout) ns
   * - Hold slack
     - met after the mends
     - +0.042 ns
   * - Flat timing across the lane's edge (make flat-timing)
     - -0.007 ns setup, taken from a session that had dropped the wires of
       the 158 nets crossing the lane's edge
     - +0.365 ns setup, +0.052 ns hold, every net annotated
   * - Power on the bench workload
     - 101.2 mW
     - check passes, figure not yet printed mW
   * - IR drop, VDD and VSS
     - not counted (no ADC supply pin)
     - 0.60% (7.15 mV) and 0.60% (7.19 mV)
   * - DRC
     - not run (no seal ring or fill)
     - main and extra decks clean, density deck still running
   * - Die
     - 2,400.00 x 2,585.52 um
     - 2,400.00 x 2,581.74 um
   * - Free-core utilization (make utilization)
     - 52.5%
     - 53.1%
   * - Cells at synthesis
     - 47,920
     - 48,717

Still open, each in ``signoff/pending``: the bench run taps and with it
coverage and mutants, and gate simulation from some random starts, all from
the timing loop's wander, and drc until its density deck reports. The strict antenna deck of the lane's
boundary nets was not run on this GDS.
