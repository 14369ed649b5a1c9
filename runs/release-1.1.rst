Release 1.1
===========

Release 1.1 of Malayaite-DEMOD is commit ``f397f2a``: the one-lane chip
``demod_chip`` of release 1.0, unchanged, and the two-lane derivative
``demod_chip_2l``, both built on the hardened ``ffe_lane``. Every run below
was made in one clean clone of that commit with an empty build folder,
pinned to nine cores (CPUs 0 to 8) at eight threads, on sign-off 1.6d. The
machine had been replaced since the earlier runs, so nothing was carried
over from them. The run script was::

    taskset -c 0-8 make signoff SIGNOFF_ARGS="--release -j 8" CPUS=0-7 THREADS=8
    taskset -c 0-8 make handoff CPUS=0-7 THREADS=8

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff SIGNOFF_ARGS="--release -j 8"``: every level from its
       sources to GDS, ``signoff run --release`` on ffe_lane, demod_chip and
       demod_chip_2l in turn, then the own checks on both chips
     - SIGNOFF PASS on all three levels, every own check passing on both
       chips; exit 0
     - 177 min
   * - ``make handoff``
     - 37 files under ``build/handoff/`` (the lane and both chips, each
       chip's pad list and interface tables), manifest of commit
       ``f397f2a``, tree clean; 27 views under their own top-cell names
     - 1 min (its views were built inside the run above)
   * - ``.ci/run`` in a second clean clone of ``f397f2a``, with an empty HOME
       and ``env -i``, beside the run above
     - 24 of 24 steps passed
     - 18 min

The sign-off verdicts::

    SIGNOFF PASS ffe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: synth_cells=6078 die_area_um2=3.8224e+05 core_area_um2=2.5164e+05 cell_area_um2=1.3317e+05
             wire_length_um=3.1785e+05 power_mw=15.536 period_ns=7.3 setup_slack_ns=0.71956
             hold_slack_ns=0.060911 timed_endpoints=6626 exceptions=4 excepted_endpoints=0

    SIGNOFF PASS demod_chip: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_sustained_msym_s=5.4461 bench_cycles=76257 synth_cells=49233 die_area_um2=6.2325e+06
             core_area_um2=3.1434e+06 cell_area_um2=1.0147e+06 wire_length_um=2.9269e+06 power_mw=117.96
             period_ns=7.3 setup_slack_ns=0.10834 hold_slack_ns=0.033789 timed_endpoints=43267
             exceptions=20 excepted_endpoints=526 max_delays_ns=7.3 multicycles=2

    SIGNOFF PASS demod_chip_2l: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_sustained_msym_s=5.4441 bench_cycles=81997 bench_pre_echo_mer_db=30.5 synth_cells=49381
             die_area_um2=6.8403e+06 core_area_um2=3.5689e+06 cell_area_um2=1.0149e+06
             wire_length_um=3.1562e+06 power_mw=131.72 period_ns=7.3 setup_slack_ns=0.46258
             hold_slack_ns=0.046133 timed_endpoints=43432 exceptions=20 excepted_endpoints=566
             max_delays_ns=7.3 multicycles=2

The lane's and the one-lane chip's figures equal release 1.0's to the last
digit (``runs/demod_chip-release-1.rst``). The chip's run took 66 minutes
(LVS last, at 3,981 s), the derivative's 72 (LVS at 4,286 s); their
details are in ``runs/demod_chip_2l-signoff-2.rst`` and below.

Before this run, one attempt in a clean clone of 89bba5f with
``--release --record`` was stopped at once: sign-off refuses to record in a
release run. A run of the derivative's figure checks in the working build
then showed its synthesis cells (49,381 against 50,428) and excepted
endpoints (566 against 592) more than 2% from the record, which predated
the timing integrator's hold; a recorded run of those checks renewed them,
and commit f397f2a holds that record.

The one-lane chip does not move
-------------------------------

The release run built the one-lane chip and the lane from their sources,
and its files equal release 1.0's to the byte (sha256, first 16 digits,
against the clean clone of e8081f8 in which release 1.0 was signed off):

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0
     - Release 1.1 run
   * - ``demod_chip/synth.v``
     - 77406238d9169944
     - 77406238d9169944
   * - ``demod_chip/final.v``
     - cf78cf5a4a38e101
     - cf78cf5a4a38e101
   * - ``demod_chip/final.def``
     - a11a8a4985db11c1
     - a11a8a4985db11c1
   * - ``demod_chip/final_filled.gds``
     - 7d86f4bd52828d8e
     - 7d86f4bd52828d8e
   * - ``ffe_lane/synth.v``
     - 4f38bf1004b8eeee
     - 4f38bf1004b8eeee
   * - ``ffe_lane/final.v``
     - fc1fe3a948aea3c9
     - fc1fe3a948aea3c9
   * - ``ffe_lane/final.def``
     - 79a7f94799762330
     - 79a7f94799762330
   * - ``ffe_lane/final_filled.gds``
     - 18356a767bbe6fc5
     - 18356a767bbe6fc5

The derivative's files in the same run: ``synth.v`` e64cd5cb2b501fc6,
``final.v`` b5b5e3386d6fab67, ``final.def`` 3aebe54272b63c08,
``final_filled.gds`` c1d13af6da974635.

Own checks
----------

On the one-lane chip (``CHIP=demod_chip``): scan shift through chains of
2,460/2,460/2,460/2,461 flops (lane segment 1,155), four-state reset (10
control outputs known), flat timing across the lane's edge (setup
+0.077 ns, hold +0.049 ns), utilization (chip 53.2%, lane 52.9%), ADC clock
skew (0.105 ns), clock skew at every corner, fill timing (+0.087 ns,
+0.055 ns), the pad list (72 pads on their sides), analog nets, the
hand-off names (27 views) and timing model (84 arcs), the decoder check
from zeros, and the decoder check from random starts with the clear's edge
(81,896 words of 36 runs). Both flipped variants fail as they must.

On the derivative (``CHIP=demod_chip_2l``): scan shift through chains of
2,749/2,749/2,749/2,750 flops (each lane's segment of 1,155 measured at its
pins), four-state reset, flat timing across both lanes' edges (setup
+0.413 ns, hold +0.056 ns), utilization (chip 53.0%, lane 52.9%), ADC clock
skew (0.030 ns), clock skew, fill timing (+0.399 ns, +0.062 ns), the pad
list (the one-lane chip's 72 pads, sides and order), analog nets, the
hand-off names and timing model (84 arcs), the decoder check from zeros and
from random starts with the clear's edge (88,091 words of 36 runs). Both
flipped variants fail as they must.

No step of the run failed.

Worst paths of both chips
-------------------------

Setup at the slow corner, functional mode, from sign-off's reports of this
run (``scripts/worst_paths.py``; ``--functional`` leaves out paths from the
scan inputs):

.. list-table::
   :header-rows: 1

   * - Chip
     - Slack
     - Path
     - Stages
   * - demod_chip
     - +0.108 ns
     - ``scan_in[0]`` to the scan data pin of ``u_sym_b.sym_data[1]``
     - 15, two hold delay cells
   * - demod_chip
     - +0.134 ns
     - slicer ``slc_err_i[14]`` to carrier rotor ``rotor_x[10]``, the worst
       functional path
     - 44
   * - demod_chip
     - +0.153 ns
     - slicer ``slc_chan`` to carrier rotor ``rotor_y[10]``
     - 44
   * - demod_chip_2l
     - +0.463 ns
     - ``u_dfe[0].u_lane.prod_re[0]`` to ``acc_i[24]``, also the worst
       functional path
     - 28
   * - demod_chip_2l
     - +0.488 ns
     - slicer ``slc_metric_i[2]`` to ``u_viterbi.odd``
     - 36
   * - demod_chip_2l
     - +0.500 ns
     - ``u_dfe[0].u_lane.prod_im[0]`` to ``acc_q[24]``
     - 31

The one-lane chip's third functional path is +0.166 ns (``slc_chan`` to
``rotor_x[11]``, 48 stages). The derivative's worst path from a scan input
is +0.505 ns. The constraints chapter says why the scan inputs are timed in
function.

Hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Chip
     - Slack
     - Path
   * - demod_chip
     - +0.034 ns
     - ``u_trace[1]`` ``cand_addr[2]`` into its survivor SRAM (func and shift)
   * - demod_chip
     - +0.042 ns
     - ``u_trace[1]`` ``read_addr[2]`` into its survivor SRAM
   * - demod_chip_2l
     - +0.046 ns
     - ``u_dfe[1].u_lane.u_taps.b_we`` into its tap SRAM (func and shift)
   * - demod_chip_2l
     - +0.050 ns
     - ``u_eq_ctrl.wdata[23]`` into the same SRAM (shift)

Density
-------

Global density of each filled GDS, from sign-off's density deck in this run:

.. list-table::
   :header-rows: 1

   * - Layer
     - demod_chip
     - demod_chip_2l
     - Bars
   * - Activ
     - 51.57%
     - 52.89%
     - 35 to 55%
   * - GatPoly
     - 34.53%
     - 36.27%
     - at least 15%
   * - Metal1
     - 58.00%
     - 59.64%
     - 35 to 60%
   * - Metal2
     - 44.10%
     - 44.49%
     - 35 to 60%
   * - Metal3
     - 49.03%
     - 48.88%
     - 35 to 60%
   * - Metal4
     - 48.78%
     - 48.31%
     - 35 to 60%
   * - Metal5
     - 48.90%
     - 48.18%
     - 35 to 60%
   * - TopMetal1
     - 35.54%
     - 34.22%
     - 25 to 70%
   * - TopMetal2
     - 30.82%
     - 30.23%
     - 25 to 70%

What the release leaves unchecked
---------------------------------

The notes of the release run name what sign-off did not judge, and each
stands as written there, for both chips unless one is named:

* The kit's extra DRC rules were not run on either chip, each over 10,000
  cells. The density rules were.
* Inside black boxes nothing is checked: the ADC (no transistors drawn), the
  kit's SRAMs, pads and fillers, and the lane, whose own run passed.
  1,100 markers where a bond pad meets its I/O cell are not counted.
* Antennas were not checked at the inputs of the bond pad and the output pads,
  whose LEF has no gate area.
* Paths through the analog pads are timed on typical views only, and the
  ADC's power is what its own view states, so power and IR drop around it
  are estimates. The pads' own current is left out of the IR drop.
* Equivalence is shown with scan off and the lanes' scan inputs at 0, and
  some compare points rest on 20,000 random cycles instead of a proof (483
  of 27,728 in the one-lane chip, 490 of 27,813 in the derivative).
* The two crossings that are listed with a reason (the reset synchronizer's
  second stage, the SPI's armed flag) are not verified by sign-off.
* Mutants survive in each chip: two over all modules and two in control logic
  in the one-lane chip (28 and 18 caught), three and two in the derivative
  (27 and 18 caught), each with its reason in the bench records.
* Power comes from a run without cell delays, so glitch power is left out.

The open items of the design itself are those of the README (What is open);
the release changes none of them.
