demod_chip sign-off, fifth run
==============================

This is the first whole pass of the present RTL, with the fourth-power
carrier acquisition and the quieter timing loop (``runs/demod_chip-bench-1.rst``).
``make signoff SIGNOFF_ARGS="--record -j 8"`` ran in a clean clone of commit
2debcfc with an empty build folder: it built both levels from their sources
to GDS, seal ring and fill included, judged the lane and then the chip with
every check, and ran the project's own checks. The lane passed again with the
figures of ``runs/ffe_lane-signoff-2.rst``.

Two faults of ``make signoff`` itself showed on the clean checkout and were
fixed before this run. The seal ring's rule read the die from the routed DEF
when make parsed the Makefile, before the DEF existed, so the kit's script got
an empty outline. And nothing built the analog pad's timing view that the
chip's corners read, so every timing check stopped on the missing file. The
seal ring now reads the die when its rule runs, and a second make builds the
GDS and the pad view.

The chip's checks, in the order they finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  placement    3 of 3 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 132 s
    PASS  bench        15 of 15 items passed, 141 s
    PASS  parasitics   3 of 3 items passed, 142 s
    PASS  electrical   19 of 19 items passed, 149 s
    PASS  slack        42 of 42 items passed, 153 s
    PASS  corners      18 of 18 items passed, 164 s
    PASS  grid         11 of 11 items passed, 167 s
    PASS  crossings    7 of 7 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  clocks       13 of 13 items passed, 222 s
    PASS  constrained  19 of 19 items passed, 224 s
    PASS  sdc          22 of 22 items passed, 224 s
    PASS  exceptions   3 of 3 items passed, 226 s
    PASS  coverage     7 of 7 items passed, 252 s
    PASS  macros       15 of 15 items passed, 411 s
    PASS  gatesim      24 of 24 items passed, 1073 s
    PASS  power        3 of 3 items passed, 1293 s
    PASS  routing      5 of 5 items passed, 2496 s
    PASS  ir           2 of 2 items passed, 2550 s
    PASS  rtl          7 of 7 items passed, 3048 s
    OPEN  mutants      1 of 2 items passed, 3061 s
            fail all: 73.333 % (at least 85), 22 of 30 caught
    PASS  lvs          27 of 27 items passed, 3783 s

The run's verdict was SIGNOFF OPEN, with mutants and drc open. The bench,
coverage (99.3% of lines, 99.2% of branches) and gate simulation
of both netlists from every start pass for the first time. The mutant check
was open at 22 of 30. The bench then got the checks of
``runs/demod_chip-bench-2.rst``, and at commit e137642, with the same RTL and
so the same layout, ``signoff run --only lock,design,bench,coverage,mutants,gatesim``
passed every item, mutants at 27 of 30::

    PASS  bench        15 of 15 items passed, 76 s
    PASS  coverage     7 of 7 items passed, 80 s
    PASS  gatesim      24 of 24 items passed, 225 s
    PASS  mutants      2 of 2 items passed, 468 s
    figures: bench_sustained_msym_s=5.4461 bench_cycles=76257

DRC ran last and took 8,165 s. The kit's main deck and its six extra decks
gave no counted marker (only the 1,100 recommended Pad.fR markers where bond
pads meet their pad cells, which sign-off notes and does not count). The
density deck, which reads the filled chip flat on one thread, took 94
minutes (61 of them on Metal2's minimum window rule) and failed seven rules::

    OPEN  drc          3 of 10 items passed, 8165 s
            fail rule/AFil.g2: 2 of 'Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00'
            fail rule/M1Fil.h: 4 of 'Min. Metal1 and Metal1:filler coverage ratio ... 25.00'
            fail rule/M2.j: 1 of 'Min. global Metal2 density: 35.00.'
            fail rule/M2Fil.h: 21 of 'Min. Metal2 and Metal2:filler coverage ratio ... 25.00'
            fail rule/M3Fil.h: 9 of ...
            fail rule/M4Fil.h: 7 of ...
            fail rule/M5Fil.h: 9 of ...
    SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: mutants, drc

.. list-table::
   :header-rows: 1

   * - Rule
     - Windows failed
     - Lowest coverage
   * - M2.j, global Metal2
     - whole die
     - 28.8% (35% needed)
   * - M2Fil.h
     - 21
     - 13.4% at (1200, 400) to (2000, 1200)
   * - M3Fil.h
     - 9
     - 13.3%, same window
   * - M4Fil.h
     - 7
     - 15.6% at (400, 400) to (1200, 1200)
   * - M5Fil.h
     - 9
     - 15.0% at (400, 800) to (1200, 1600)
   * - M1Fil.h
     - 4
     - 21.7% at (400, 0) to (1200, 800)
   * - AFil.g2
     - 2
     - 23.0% at (0, 0) to (800, 800)

The lowest windows lie over the routed core and the lane. Our fill keeps
1.0 um (Metal1, Metal2) and 1.5 um (Metal3 to Metal5) from any drawn metal,
where the kit asks for 0.42 um, and its smallest square is 1.6 um, so it
hardly enters the core between the wires. It also lays nothing over the lane
or the SRAMs, and the ADC's abstract has no metal of its own, which lowers
the windows in the southwest corner. Before fill the deck gave 14 markers on
an earlier layout; the fill cured the windows over the pad frame and the
open channels but not those over the logic. A first try, not run through the deck, kept 0.6 um from drawn metal,
added a raster of 0.8 um squares and filled over the lane at the chip
level: it laid 0.734 mm2 of Metal2 fill against 0.479 mm2, which would lift
the global Metal2 density only to about 33%, still under 35%. Squares cannot
use the narrow gaps between routed wires, so the next step is fill shapes
that follow the free routing tracks at the kit's clearance, inside the core
and over the lane, judged again by the whole deck.

The layout against the fourth run's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (9814913)
     - This run (2debcfc)
   * - Setup slack, worst of both modes and all corners
     - +0.286 ns
     - +0.108 ns
   * - Hold slack
     - +0.042 ns
     - +0.034 ns
   * - IR drop, VDD and VSS
     - 0.60% and 0.60%
     - 0.61% (7.30 mV) and 0.61% (7.28 mV)
   * - Die
     - 2,400.00 x 2,581.74 um
     - 2,400.00 x 2,596.86 um
   * - Free-core utilization (make utilization)
     - 53.1%
     - 53.2%
   * - Power on the bench workload, the lane's own run included
     - 101.2 mW (third run)
     - 118.0 mW
   * - Cells at synthesis, chip level
     - 48,717
     - 49,233
   * - Bench runs passing
     - 11 of 12
     - 12 of 12

The core grew by four rows because the new loops added about 10,700 um2 of
cells at synthesis. Global routing left 14 gcell edges above their adjusted
capacity, each with free tracks, and the router finished with no violation.

CI (``make ci`` with an empty HOME, in a clean clone of e137642, six
threads) passed all 14 steps in 8 minutes, the chip's mutant check included.

The strict antenna deck that ``signoff help closing`` gives for the lane's
boundary nets (the kit's antenna deck with diodes counted only where they
sit on the net itself) was run by hand on this GDS and gave no marker, in
20 minutes.
