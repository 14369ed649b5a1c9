Release 1.2
===========

Release 1.2 of Malayaite-DEMOD is revision B of both chips and of the lane,
made as ECOs on release 1.1's routed layouts: ``ffe_lane_eco1``,
``demod_chip_eco1`` and ``demod_chip_2l_eco1``, whose top cells keep the
released names. The release run was made in a clean clone of commit
``b8446de`` with an empty build folder, pinned to nine cores (CPUs 0 to 8)
at eight threads, on sign-off 1.6d::

    taskset -c 0-8 make signoff SIGNOFF_ARGS="--release -j 8" CPUS=0-7 THREADS=8
    taskset -c 0-8 make handoff CPUS=0-7 THREADS=8

Its ``make signoff`` rebuilt the released levels from their sources, held
them to release 1.1's files by checksum, built the revision-B levels from
those starts, ran ``signoff run --release`` on each revision-B level and the
own checks on both revision-B chips.

The single clean release run
----------------------------

The first release run (below) needed two fixes and reruns on its build.
Release 1.2 was then run once more, in one pass, in a clean clone of commit
``7c947b6`` (the sources of ``1d81482``; the commits between change only
documents) with an empty build folder, on the same cores and threads::

    taskset -c 0-8 make -k signoff SIGNOFF_ARGS="--release -j 8" CPUS=0-7 THREADS=8
    taskset -c 0-8 make handoff CPUS=0-7 THREADS=8

It started at 11:59 UTC on 2026-12-25 and ended at 14:50 UTC. ``-k`` lets
make go on past a failed step; none failed, and both commands exited 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Ended (UTC)
   * - The released levels from their sources to GDS, and ``make
       check-release-1.1``
     - 12 of 12 files equal to release 1.1's (synthesized netlist, routed
       netlist, DEF and filled GDS of ffe_lane, demod_chip and
       demod_chip_2l)
     -
   * - The revision-B levels to GDS, and ``signoff run --release`` on
       ``ffe_lane_eco1``
     - SIGNOFF PASS, 31 checks
     - 12:11
   * - ``signoff run --release`` on ``demod_chip_eco1``
     - SIGNOFF PASS, 32 checks
     - 13:13
   * - ``signoff run --release`` on ``demod_chip_2l_eco1``
     - SIGNOFF PASS, 32 checks
     - 14:13
   * - The own checks on both revision-B chips
     - all passed; every flipped twin failed as it must
     - 14:48
   * - ``make handoff``
     - 39 files under ``build/handoff_rev_b/``, manifest of ``7c947b6``,
       revision B (release 1.2), tree clean; 27 views under their own
       top-cell names
     - 14:49

``make signoff`` took 168 minutes and ``make handoff`` one. The revision-B
levels' routed netlists, DEFs and filled GDS are byte for byte those of the
first release run of ``b8446de``, whose pictures the README shows. Every sign-off
figure of the three levels equals the verdicts at ``1d81482`` below to the
last digit (lane setup +0.720 ns, hold +0.061 ns, 15.54 mW; one-lane chip
setup +0.133 ns, hold +0.048 ns, 117.99 mW; derivative setup +0.047 ns,
hold +0.048 ns, 131.75 mW), and so does every own check's figure in the
section that follows it (scan chains 2,460/2,460/2,462/2,461 and
2,749/2,749/2,751/2,750 flops; flat timing +0.180/+0.056 and
+0.415/+0.058 ns; fill timing +0.132/+0.061 and +0.275/+0.063 ns;
utilization 53.5% chip and 53.4% lane; ADC clock skew 0.105 and 0.030 ns;
pad lists of 72 pads; 84 arcs of each timing model within tolerance;
102,248 and 108,577 words of 36 random-start runs equal to the
reference). ``make spare-map`` is not part of ``make signoff`` and did not
run in this pass.

The first release run and its fixes
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - The released levels from their sources to GDS, and ``make
       check-release-1.1``
     - 12 of 12 files equal to release 1.1's (synthesized netlist, routed
       netlist, DEF and filled GDS of ffe_lane, demod_chip and
       demod_chip_2l)
     - in the 110 min below
   * - ``signoff run --release`` on ``ffe_lane_eco1``
     - SIGNOFF PASS, 31 checks
     -
   * - ``signoff run --release`` on ``demod_chip_eco1``
     - SIGNOFF FAIL: 31 checks passed, the record failed on one figure
       (power 117.99 mW against a recorded 102.45 mW)
     - 59 min
   * - ``signoff run --release`` on ``demod_chip_2l_eco1``
     - stopped after 7 minutes, since its record held the same wrong figure
     -
   * - The own checks on both revision-B chips
     - all passed but the pad list and the hand-off check, which runs it
       (below)
     - 31 min
   * - ``make handoff``
     - stopped at the pad list
     - 1 min

The power rows of both chips had been recorded in the working build, where
the revision-B lane's own sign-off predated its present GDS. Sign-off then
leaves the lane's power out of the chip's (``macro_power_mw`` 17.24 mW
against 32.78 mW with the lane), so the record held 102.45 and 100.68 mW.
Recorded runs of the power check in the release clone, where the lane had
just been judged on its present GDS, gave 117.99 and 131.75 mW, the
released chips' figures with the ECO's cells, and commit ``1d81482`` holds
them.

The pad list check picks the table's rows out of the written list. It took
every line that starts with a side's name, and the revision-B chips' header,
which names a longer DEF path, wraps onto a line that starts with ``west``,
so the identical tables read as different. Commit ``d112eff`` takes a row by
its side and number; the check still fails on swapped pads
(``make pad-list-swapped``).

Neither change touches a source of the layouts, so ``1d81482`` builds the
same netlists and layouts as ``b8446de``. The release clone was brought to
``1d81482``, and its build was reused, since make redoes a stage only when
its inputs' content changes. The pad list, the hand-off check and ``make
handoff`` ran there again, and both chips' ``signoff run --release`` ran
again in a second clone of ``1d81482`` with a copy of that build:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make pad-list``, ``make check-handoff`` on both revision-B chips
     - PASS: 72 pads on their sides in release 1.1's order, 84 arcs of
       each chip's timing model within tolerance at slow and fast
     - 6 min
   * - ``make handoff``
     - 39 files under ``build/handoff_rev_b/``, manifest of ``1d81482``,
       revision B, tree clean; 27 views under their own top-cell names
     - 1 min
   * - ``signoff run --release`` on ``demod_chip_eco1``
     - SIGNOFF PASS, 32 checks
     - 69 min
   * - ``signoff run --release`` on ``demod_chip_2l_eco1``
     - SIGNOFF PASS, 32 checks
     - 76 min

The sign-off verdicts at ``1d81482``::

    SIGNOFF PASS ffe_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults
    figures: synth_cells=6078 die_area_um2=3.8224e+05 core_area_um2=2.5164e+05 cell_area_um2=1.3431e+05
             wire_length_um=3.1855e+05 power_mw=15.537 period_ns=7.3 setup_slack_ns=0.71961
             hold_slack_ns=0.060911 timed_endpoints=6626 exceptions=4 excepted_endpoints=0

    SIGNOFF PASS demod_chip_eco1: 32 passed; not applicable: rebuilt, faults
    figures: bench_sustained_msym_s=5.4461 bench_cycles=76257 synth_cells=48837 die_area_um2=6.2325e+06
             core_area_um2=3.1434e+06 cell_area_um2=1.0202e+06 wire_length_um=2.9476e+06 power_mw=117.99
             period_ns=7.3 setup_slack_ns=0.13285 hold_slack_ns=0.047843 timed_endpoints=43273
             exceptions=21 excepted_endpoints=530 max_delays_ns=7.3 multicycles=2

    SIGNOFF PASS demod_chip_2l_eco1: 32 passed; not applicable: rebuilt, faults
    figures: bench_sustained_msym_s=5.4441 bench_cycles=81997 bench_pre_echo_mer_db=30.6 synth_cells=50579
             die_area_um2=6.8403e+06 core_area_um2=3.5689e+06 cell_area_um2=1.0238e+06
             wire_length_um=3.1923e+06 power_mw=131.75 period_ns=7.3 setup_slack_ns=0.047308
             hold_slack_ns=0.048387 timed_endpoints=43438 exceptions=21 excepted_endpoints=570
             max_delays_ns=7.3 multicycles=2

The lane's verdict is the release run's at ``b8446de``, on the same files.
The one-lane chip's figures equal the release run's to the last digit but
the power, whose record the run failed. The derivative's equal its recorded
figures to the last digit.

Own checks
----------

In the release run, on ``CHIP=demod_chip_eco1``: scan shift through chains
of 2,460/2,460/2,462/2,461 flops (lane segment 1,155; the two added lock
flops sit in one chain), four-state reset (10 control outputs known), flat
timing across the lane's edge (setup +0.180 ns, hold +0.056 ns), utilization
(chip 53.5%, lane 53.4%, spares counted), ADC clock skew (0.105 ns), clock
skew at every corner, fill timing (setup +0.132 ns, hold +0.061 ns), analog
nets, the decoder check from zeros (every word of the twelve runs equal to
the reference, the 7-bit metric seen on qam64) and from random starts with
the clear's edge (every word of 36 runs). Both flipped variants fail as they
must. The pad list and the hand-off check passed on the rerun above.

On ``CHIP=demod_chip_2l_eco1``: scan shift through chains of
2,749/2,749/2,751/2,750 flops (each lane's segment of 1,155), four-state
reset, flat timing across both lanes' edges (setup +0.415 ns, hold
+0.058 ns), utilization (chip 53.5%, lane 53.4%), ADC clock skew
(0.030 ns), clock skew, fill timing (setup +0.275 ns, hold +0.063 ns),
analog nets, the decoder check from zeros and from random starts with the
clear's edge (108,577 words of 36 runs). Both flipped variants fail as they
must. The pad list and the hand-off check passed on the rerun above.

``make spare-map`` in the working build on the same layouts found no spare
in the ADC's keep-out or a macro's halo, and its twin with the keep-out
widened to 400 um fails as it must.

The ECO
-------

Sign-off's ``frozen`` check compares each revision-B layout with its
released start. Ports, pins, pin order, outline, placement and the clock
tree are kept at every level; the exceptions are the spares, the two added
lock flops (on clock leaves of their own tree) and the released cells that
the patch replaced, which are listed in ``signoff/NAME_eco1.frozen.toml``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
     - Spare groups
   * - ffe_lane_eco1
     - 98
     - 0
     - 0
     - 0
     - 47
     - 7
   * - demod_chip_eco1
     - 576
     - 82
     - 0
     - 0
     - 837
     - 28
   * - demod_chip_2l_eco1
     - 868
     - 73
     - 0
     - 0
     - 1,034
     - 45

Each chip's patch changed six endpoints: the two lock flops and bits 0 to 3
of the SPI read register (``rd_hold``), which reads the ID; 156 and 150
cells of the changed cones were copied from the resynthesized netlist and
82 and 73 released cells that then drove nothing were removed. The rest of
the added cells are the spares (14 a group), two scan flops, antenna
diodes, and buffers that repair added for the fanout limit and for timing.

Timing before and after, at sign-off (setup at the slow corner, hold at the
fast, functional mode):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 setup
     - Release 1.1 worst functional
     - Release 1.1 hold
     - Revision B setup
     - Revision B hold
   * - ffe_lane
     - +0.720 ns
     - +0.720 ns
     - +0.061 ns
     - +0.720 ns
     - +0.061 ns
   * - demod_chip
     - +0.108 ns (``scan_in[0]``)
     - +0.134 ns
     - +0.034 ns
     - +0.133 ns (functional)
     - +0.048 ns
   * - demod_chip_2l
     - +0.463 ns
     - +0.463 ns
     - +0.046 ns
     - +0.047 ns (the ECO's lock cone)
     - +0.048 ns

The derivative's worst path runs from channel A's ERR_MEAN register into its
lock flop through the ECO's cone, 22 stages in which three minimum-size
cells drive long wires (0.91, 0.71 and 0.68 ns). The layout flow's own
extraction gave the path more margin than sign-off's, so the ECO's repair
left it. It is the thinnest margin of the release and is listed as open.

Worst paths
-----------

From sign-off's reports of the release run (one-lane chip) and of the
derivative's rerun at ``1d81482``, functional mode. Setup at the slow
corner, the worst corner for setup at both chips; hold at the fast corner,
the worst for hold.

``demod_chip_eco1``, setup. The scan inputs are out of functional setup
timing, so the worst path is the worst functional one:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Stages
   * - +0.133 ns
     - ``u_core.u_slicer.slc_err_i[14]``
     - ``u_core.u_carrier.rotor_x[10]``
     - 44
   * - +0.136 ns
     - ``u_core.u_slicer.slc_chan``
     - ``u_core.u_carrier.rotor_y[10]``
     - 44
   * - +0.162 ns
     - ``u_core.u_slicer.slc_chan``
     - ``u_core.u_carrier.rotor_x[11]``
     - 48

``demod_chip_eco1``, hold:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Stages
   * - +0.048 ns
     - ``u_core.u_trace[0].u_channel.write_valid``
     - the traceback SRAM ``u_trace[0].u_channel.u_survivors.u_mem``
     - 3
   * - +0.051 ns
     - ``u_core.u_trace[0].u_channel.write_valid``
     - the same SRAM
     - 3
   * - +0.053 ns
     - ``u_core.u_trace[0].u_channel.running``
     - the same SRAM
     - 4

``demod_chip_2l_eco1``, setup. The worst path is a functional one:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Stages
   * - +0.047 ns
     - ``u_core.u_lock_a.err_mean[2]``
     - ``u_core.u_lock_a.lock``
     - 22
   * - +0.377 ns
     - ``u_core.u_regs.unlock_level[1]``
     - ``u_core.u_lock_b.lock``
     - 22
   * - +0.465 ns
     - ``u_core.u_dfe[0].u_lane.prod_re[0]``
     - ``u_core.u_dfe[0].u_lane.acc_i[24]``
     - 28

``demod_chip_2l_eco1``, hold:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Stages
   * - +0.048 ns
     - ``u_core.u_dfe[1].u_lane.u_taps.b_we``
     - the DFE tap SRAM ``u_dfe[1].u_lane.u_taps.u_sram.u_mem``
     - 4
   * - +0.051 ns
     - ``u_core.u_eq_ctrl.wdata[23]``
     - the same SRAM
     - 5
   * - +0.056 ns
     - ``u_core.u_trace[1].u_channel.running``
     - the traceback SRAM ``u_trace[1].u_channel.u_survivors.u_mem``
     - 4

Density
-------

Global density of each chip's filled GDS, from sign-off's density deck
(the one-lane chip's in the release run, the derivative's in its rerun;
upper bars 60% for the metals, 55% for Activ):

.. list-table::
   :header-rows: 1

   * - Layer
     - demod_chip_eco1
     - demod_chip (1.1)
     - demod_chip_2l_eco1
     - demod_chip_2l (1.1)
   * - Activ
     - 51.58%
     - 51.6%
     - 52.92%
     - 52.89%
   * - GatPoly
     - 34.51%
     -
     - 36.24%
     -
   * - Metal1
     - 58.01%
     - 58.0%
     - 58.73%
     - 59.64%
   * - Metal2
     - 44.06%
     - 44.1%
     - 44.40%
     - 44.49%
   * - Metal3
     - 49.02%
     -
     - 48.85%
     -
   * - Metal4
     - 48.76%
     -
     - 48.27%
     -
   * - Metal5
     - 48.91%
     -
     - 48.13%
     -
   * - TopMetal1
     - 35.54%
     -
     - 34.22%
     -
   * - TopMetal2
     - 30.82%
     -
     - 30.23%
     -

The derivative's Metal1 stood at 59.64% in release 1.1. Its revision-B fill
takes 5 um lanes between the sparse Metal1 fill cells instead of 4 um
(``flow/rev_b/sealring_fill.py``), which gives up more than the ECO's cells
add: 58.73% against 59.64%.

What was not run or not checked
-------------------------------

- ``make signoff`` at ``b8446de`` did not run one clean pass: the records
  were fixed after it, and the reruns above reused its build. The single
  clean pass was made afterwards, of ``7c947b6`` (the sources of
  ``1d81482``), and is recorded at the top of this record.
- Sign-off checks no cell inside a black box: the kit's pads, corner and
  filler cells, the SRAMs and the bond pad; the lane inside a chip is
  judged by its own run. Antennas are not checked for pad and bond-pad
  inputs, whose LEF has no gate area.
- The ADC's views are estimates, and its power is only what its Liberty
  states.
- The fill timing counts fill as grounded metal.

CI
--

``.ci/run`` on a clean clone of ``9ed81c9`` with an empty HOME and ``env
-i``, beside the rerun above at the lowest priority, passed 31 of 31 steps
in 28 minutes: the released function checks, revision B's function checks
on both chips, the design files' generator check, the false-sync test on
both RTLs and the model's case regeneration among them. An earlier pass on
``b8446de`` with six threads on CPUs 9 to 14 also passed 31 of 31 in 24
minutes.

Beside the single clean release run, CI's steps (``make ci CPUS=9-14
THREADS=6`` under ``env -i`` with an empty HOME) on a clean clone of
``3febec3``, which adds revision B's longer records to ``make
check-cases``, passed 32 of 32 in 34 minutes. After the record, ``.ci/run`` on a clean clone
of ``90f6712`` with an empty HOME and ``env -i`` passed 32 of 32 steps in 24
minutes.
