demod_chip_2l sign-off, first whole runs
========================================

Two whole runs of ``signoff run signoff/demod_chip_2l.toml`` judged the
derivative's layout of ``runs/demod_chip_2l-layout-1.rst`` (the same routed
DEF in both, sha256 f37cbb69d015...) in the working build, one after the
other, pinned to eight and to twelve cores. The first, at commit 1495e39, still had the
one-lane bench, so only its layout checks count. The second, at commit
e55c979 with ``--record``, had the derivative's bench, cases and reference
words, and is the run that the README's figures come from.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failed
   * - First, 1495e39
     - FAIL
     - bench, coverage, mutants, gatesim, power, ir (no bench of its own yet),
       goals (no sustained rate without the workload run), record (no row)
   * - Second, e55c979
     - FAIL
     - gatesim, 21 of 24 items (29 checks passed; record wrote the first
       row of 17 figures)

Every layout check passed in both: placement, grid, routing, antenna,
macros, parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, crossings, structure, equiv, rtl, LVS (28 of 28) and DRC with
density. The levels check took the lane's own passing run. In the second run
bench (15 of 15), coverage (99.32% of lines, 99.09% of branches), mutants
(27 of 30 over all modules, 18 of 20 in control logic), power and IR passed
too (133.28 mW on the workload at the typical corner, each lane's 15.54 mW
included, and 0.77% static drop at the top against 2%), and the outline
goal (6,867,504 um2 against at most 7,050,000) and the sustained rate
(5.4441 Msym/s against at least 5.36) were met. DRC took most of the run's 101 minutes.

Gate simulation from random starts
----------------------------------

Three items fail, all from random starts:

::

    fail synth/test=taps: fails from seed3: channel a decoded 2035 matching words (aligned 1, 8 wrong), expected at least 300
    fail final/test=qam64: fails from seed2: channel b decoded 122 matching words (aligned 1, 11 wrong), expected at least 200
    fail final/test=taps: fails from seed1: channel a decoded 2035 matching words (aligned 1, 8 wrong), expected at least 300

The equalizer chapter (Two-lane derivative, Random starts) gives the cause
with its runs. In the taps run, channel A is restarted and, from about half
the starts, takes a late path on which the timing loop's integrator swings
after its release while the equalizer adapts, the mean error rises above the
lock level and 8 words are wrong with lock high. It happens in RTL with the
datapath clear given its edge at time zero too, so it is not an effect of
the two-state start. The one-lane chip, released at the same cycle, meets
the same swing with a peak mean error of 2,799 and passes. The qam64 failure
is a false trellis sync that the lock detector accepts, from 2 of 140 starts
on the routed netlist and from none in RTL. Host settings moved the taps
failure to other runs (a halved FFE step failed restart, a halved timing
integral gain failed carrier_echo), so neither item is cured yet, and the
derivative is not signed off.

Worst paths
-----------

Setup at the slow corner, functional mode (``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Chip
     - Slack
     - Path
     - Stages
   * - demod_chip_2l
     - +0.470 ns
     - DFE tap SRAM of lane 1 to its read register ``a_rdata[22]``
     - 3 (the SRAM's read, 5.56 ns)
   * - demod_chip_2l
     - +0.482 ns
     - the same SRAM to ``a_rdata[29]``
     - 3
   * - demod_chip_2l
     - +0.484 ns
     - the same SRAM to ``a_rdata[30]``
     - 3
   * - demod_chip
     - +0.108 ns
     - ``scan_in[0]`` to the scan data pin of ``u_sym_b.sym_data[1]``
     - 15, two hold delay cells
   * - demod_chip
     - +0.134 ns
     - slicer ``slc_err_i[14]`` to carrier rotor ``rotor_x[10]``
     - 44
   * - demod_chip
     - +0.153 ns
     - slicer ``slc_chan`` to carrier rotor ``rotor_y[10]``
     - 44

The derivative's worst path overall is also its worst functional one. Its
worst path from a scan input is +0.495 ns (``scan_in[3]``, 9 stages). The
one-lane figures come from the release run of e8081f8
(``runs/demod_chip-release-1.rst``), whose worst functional path is
+0.134 ns (``--functional``). The constraints chapter says why the scan
inputs are timed in function.

Hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Chip
     - Slack
     - Path
   * - demod_chip_2l
     - +0.050 ns
     - ``u_dfe[0]`` tap pipeline ``s0_active`` into its SRAM (func and shift)
   * - demod_chip_2l
     - +0.058 ns
     - ``u_trace[0]`` ``write_valid`` into its survivor SRAM
   * - demod_chip
     - +0.034 ns
     - ``u_trace[1]`` ``cand_addr[2]`` into its survivor SRAM (func and shift)
   * - demod_chip
     - +0.042 ns
     - ``u_trace[1]`` ``read_addr[2]`` into its survivor SRAM

Density
-------

Global density of the filled GDS, from sign-off's density deck:

.. list-table::
   :header-rows: 1

   * - Layer
     - demod_chip_2l
     - demod_chip
     - Bars
   * - Activ
     - 52.79%
     - 51.57%
     - 35 to 55%
   * - GatPoly
     - 36.17%
     - 34.53%
     - at least 15%
   * - Metal1
     - 59.53%
     - 58.00%
     - 35 to 60%
   * - Metal2
     - 44.39%
     - 44.10%
     - 35 to 60%
   * - Metal3
     - 48.78%
     - 49.03%
     - 35 to 60%
   * - Metal4
     - 48.49%
     - 48.78%
     - 35 to 60%
   * - Metal5
     - 48.31%
     - 48.90%
     - 35 to 60%
   * - TopMetal1
     - 34.20%
     - 35.54%
     - 25 to 70%
   * - TopMetal2
     - 30.16%
     - 30.82%
     - 25 to 70%

The derivative's Metal1 lies 0.47 point under its upper bar, because its
larger share of standard-cell rows counts the cells' own rails; the fill
rules are the one-lane chip's.

Own checks on the same layout
-----------------------------

All pass with ``CHIP=demod_chip_2l`` at eight threads: scan shift (chains of
2,749/2,749/2,749/2,750, each lane's segment of 1,155 measured at its pins),
four-state reset (10 control outputs known), flat timing across both lanes'
edges (setup +0.396 ns, hold +0.061 ns), fill timing (+0.428 ns, +0.068 ns),
utilization (chip 53.1%, lane 52.9%), ADC clock skew (0.027 ns), clock
skew with each lane's own insertion delay, the pad list (the released
chip's 72 pads, sides and order), analog nets, the hand-off names and model
(84 arcs), and the decoder check from zeros. The decoder check from random
starts with the clear's edge fails in the taps run, as above.

Not checked
-----------

The whole ``make signoff`` from a clean checkout, the hand-off of a release
and ``signoff run --release`` were not run for the derivative, since it is
not signed off.
