demod_chip_2l sign-off, release run
===================================

The derivative's whole sign-off ran at the release bar inside ``make signoff
SIGNOFF_ARGS="--release -j 8"`` in a clean clone of commit f397f2a with an
empty build folder, pinned to nine cores, after the lane and the one-lane
chip (``runs/release-1.1.rst``). It judged the 562-row layout of
``runs/demod_chip_2l-gatesim-1.rst`` and the cut that followed it (commit
c08fb4a), with the delay cell that the ECO stage puts behind ``spi_mosi``
(commit 89bba5f): routed DEF sha256 3aebe54272b63c08, filled GDS
c1d13af6da974635, the same in the working build. It took 72 minutes::

    SIGNOFF PASS demod_chip_2l: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_sustained_msym_s=5.4441 bench_cycles=81997 bench_pre_echo_mer_db=30.5
             synth_cells=49381 die_area_um2=6.8403e+06 core_area_um2=3.5689e+06
             cell_area_um2=1.0149e+06 wire_length_um=3.1562e+06 power_mw=131.72
             period_ns=7.3 setup_slack_ns=0.46258 hold_slack_ns=0.046133
             timed_endpoints=43432 exceptions=20 excepted_endpoints=566
             max_delays_ns=7.3 multicycles=2

The derivative is signed off. Its first whole runs
(``runs/demod_chip_2l-signoff-1.rst``) failed gate simulation on 3 of 24
items from random starts; the timing integrator's hold to carrier lock
(commit 697a293) cured that, and this run passes all 24.

The checks, in the order they finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 77 s
    PASS  placement    3 of 3 items passed, 201 s
    PASS  bench        15 of 15 items passed, 234 s
    PASS  grid         11 of 11 items passed, 240 s
    PASS  crossings    7 of 7 items passed, 253 s
    PASS  parasitics   3 of 3 items passed, 263 s
    PASS  electrical   19 of 19 items passed, 266 s
    PASS  slack        42 of 42 items passed, 269 s
    PASS  corners      18 of 18 items passed, 274 s
    PASS  coverage     7 of 7 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  constrained  19 of 19 items passed, 323 s
    PASS  clocks       13 of 13 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 324 s
    PASS  sdc          22 of 22 items passed, 324 s
    PASS  macros       15 of 15 items passed, 522 s
    PASS  routing      5 of 5 items passed, 852 s
    PASS  power        3 of 3 items passed, 1696 s
    PASS  gatesim      24 of 24 items passed, 1756 s
    PASS  ir           2 of 2 items passed, 3149 s
    PASS  mutants      2 of 2 items passed, 3592 s
    PASS  rtl          7 of 7 items passed, 3712 s
    PASS  drc          3 of 3 items passed, 4212 s
    PASS  lvs          28 of 28 items passed, 4286 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The record check compared the run with the figures that a recorded run of
the figure checks on the same layout had written at commit f397f2a (the
synthesis cells and excepted endpoints had moved by more than 2% since the
first record, with the timing integrator's hold).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and all corners
     - +0.463 ns (func, slow)
   * - Hold slack
     - +0.046 ns (func and shift, fast)
   * - Die area (goal)
     - 6,840,288 um2 (at most 7,050,000), 2,400.00 x 2,850.12 um
   * - Power on the bench's workload, typical corner
     - 131.72 mW, each lane's 15.54 mW included (macros 47.48 mW, pads
       18.52 mW, clock 13.29 mW)
   * - Static IR drop
     - 0.77% (9.20 mV) at the ADC's supply pins, 0.75% at the worst cell
       (at most 2%)
   * - DRC, LVS
     - clean, 591 rules with density; 28 of 28 LVS items
   * - Coverage
     - 99.32% of lines, 99.09% of branches
   * - Mutants
     - 27 of 30 over all modules (90%, at least 85%), 18 of 20 in control
       logic (90%, at least 70%)
   * - Gate simulation
     - 24 of 24 items, synthesized and routed netlists, from seeds 1 to 3
       and all ones
   * - Sustained workload
     - 5.4441 Msym/s (at least 5.36)
   * - Pre-echo case
     - channel B of ``qam64``, -6 symbols at -20 dB, 30.5 dB MER

The surviving mutants are those of the first record: ``bank_low_n`` of
channel B never reset (``runs/demod_chip_2l-bench-1.rst``), an inverted bit
of a slicer constant and an inverted ADC capture bit over all modules, and
the SPI forward condition twice in control logic.

Worst paths
-----------

Setup at the slow corner, functional mode (``scripts/worst_paths.py`` on
sign-off's reports):

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Stages
   * - +0.463 ns
     - ``u_dfe[0].u_lane.prod_re[0]`` to ``acc_i[24]``, a DFE lane's product
       into its accumulator
     - 28
   * - +0.488 ns
     - slicer ``slc_metric_i[2]`` to ``u_viterbi.odd``
     - 36
   * - +0.500 ns
     - ``u_dfe[0].u_lane.prod_im[0]`` to ``acc_q[24]``
     - 31

The worst path overall is a functional one. The worst from a scan input is
+0.505 ns (``scan_in[0]`` to the scan data pin of ``u_sym_b.sym_data[0]``,
14 stages).

Hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
   * - +0.046 ns
     - ``u_dfe[1].u_lane.u_taps.b_we`` into its tap SRAM (func and shift)
   * - +0.050 ns
     - ``u_eq_ctrl.wdata[23]`` into the same SRAM (shift)

The shift mode's path from ``spi_mosi`` to the SPI's first shift flop,
which read -0.102 ns of hold at the slow corner before the ECO delay cell
(``doc/constraints.rst``, Shift mode in the layout flow), is no longer among
the 25 worst of any corner's hold report.

Density
-------

Global density of the filled GDS, from sign-off's density deck:

.. list-table::
   :header-rows: 1

   * - Layer
     - demod_chip_2l
     - Bars
   * - Activ
     - 52.89%
     - 35 to 55%
   * - GatPoly
     - 36.27%
     - at least 15%
   * - Metal1
     - 59.64%
     - 35 to 60%
   * - Metal2
     - 44.49%
     - 35 to 60%
   * - Metal3
     - 48.88%
     - 35 to 60%
   * - Metal4
     - 48.31%
     - 35 to 60%
   * - Metal5
     - 48.18%
     - 35 to 60%
   * - TopMetal1
     - 34.22%
     - 25 to 70%
   * - TopMetal2
     - 30.23%
     - 25 to 70%

Metal1 lies 0.36 point under its upper bar, as in the first record: the
derivative's larger share of standard-cell rows counts the cells' own rails.

Own checks on the same layout
-----------------------------

All pass with ``CHIP=demod_chip_2l`` in the same run: scan shift through
chains of 2,749/2,749/2,749/2,750 flops, each lane's segment of 1,155
measured at its pins; four-state reset (10 control outputs known); flat
timing across both lanes' edges (setup +0.413 ns, hold +0.056 ns); fill
timing (+0.399 ns, +0.062 ns); utilization (chip 53.0%, lane 52.9%); ADC
clock skew (0.030 ns); clock skew with each lane's own insertion delay; the
pad list (the one-lane chip's 72 pads, sides and order); analog nets; the
hand-off names and timing model (84 arcs); the decoder check from zeros;
and the decoder check from random starts with the datapath clear given its
edge at time zero, 88,091 words of 36 runs equal to the reference. The
flipped variants of both decoder checks fail as they must. The same checks
in the working build, on the same DEF and GDS, gave the same figures.

What the run leaves unchecked
-----------------------------

Sign-off's notes on this run are those of the one-lane chip's release run
(``runs/release-1.1.rst``), with both lanes' scan inputs held at 0 in the
equivalence proof, where 490 of 27,813 compare points rest on 20,000 random
cycles.
