Release 1.0
===========

Release 1.0 of Malayaite-DEMOD is commit ``e8081f8``. Every run below was
made in one clean clone of that commit with an empty build folder, pinned to
nine cores, on sign-off 1.6d:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_ARGS="--record -j 8"``
     - SIGNOFF PASS for ffe_lane and demod_chip, every own check passing
       (``runs/demod_chip-signoff-6.rst``)
     - 90 min
   * - ``make handoff`` (inside the run above)
     - 21 files under ``build/handoff/``, manifest of commit ``e8081f8``,
       tree clean; the chip's timing model held to its timer in 84 arcs
     - in the run above
   * - ``signoff run signoff/ffe_lane.toml --release -j 8``
     - SIGNOFF PASS ffe_lane: 30 passed
     - 3 min
   * - ``signoff run signoff/demod_chip.toml --release -j 8``
     - SIGNOFF PASS demod_chip: 31 passed
     - 57 min

The release bar adds the ``levels`` and ``record`` checks to those of the
whole run. Both read the layouts that ``make signoff`` had built, so their
figures equal that run's to the last digit::

    SIGNOFF PASS ffe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: synth_cells=6078 die_area_um2=3.8224e+05 cell_area_um2=1.3317e+05 power_mw=15.536
             period_ns=7.3 setup_slack_ns=0.71956 hold_slack_ns=0.060911 timed_endpoints=6626

    SIGNOFF PASS demod_chip: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_sustained_msym_s=5.4461 synth_cells=49233 die_area_um2=6.2325e+06
             cell_area_um2=1.0147e+06 power_mw=117.96 period_ns=7.3 setup_slack_ns=0.10834
             hold_slack_ns=0.033789 timed_endpoints=43267 exceptions=20 excepted_endpoints=526

The chip's release run, as it finished::

    PASS  slack        42 of 42 items passed, 224 s
    PASS  corners      18 of 18 items passed, 240 s
    PASS  crossings    7 of 7 items passed, 258 s
    PASS  coverage     7 of 7 items passed, 262 s
    PASS  bench        15 of 15 items passed, 306 s
    PASS  routing      5 of 5 items passed, 1121 s
    PASS  gatesim      24 of 24 items passed, 1337 s
    PASS  macros       15 of 15 items passed, 1650 s
    PASS  power        3 of 3 items passed, 2432 s
    PASS  ir           2 of 2 items passed, 2576 s
    PASS  mutants      2 of 2 items passed, 2849 s
    PASS  rtl          7 of 7 items passed, 2958 s
    PASS  drc          3 of 3 items passed, 3218 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          27 of 27 items passed, 3400 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

What the release leaves unchecked
---------------------------------

The notes of the release run name what sign-off did not judge, and each
stands as written there:

* The kit's extra DRC rules were not run on the chip, which is over 10,000
  cells. The density rules were (``runs/demod_chip-fill-1.rst``).
* Inside black boxes nothing is checked: the ADC (no transistors drawn), the
  kit's SRAMs, pads and fillers, and the lane, whose own run passed.
  1,100 markers where a bond pad meets its I/O cell are not counted.
* Antennas were not checked at the inputs of the bond pad and the output pads,
  whose LEF has no gate area.
* Paths through the analog pads are timed on typical views only, and the
  ADC's power is what its own view states, so power and IR drop around it
  are estimates.
* Equivalence is shown with scan off, and 485 of 27,728 compare points rest
  on 20,000 random cycles instead of a proof.
* The two crossings that are listed with a reason (the reset synchronizer's
  second stage, the SPI's armed flag) are not verified by sign-off.
* Five mutants survive: three over all modules (27 of 30, bar 26), with
  reasons in ``runs/demod_chip-bench-3.rst``, and two in the control class.

The open items of the design itself are those of the README (What is open);
the release changes none of them.
