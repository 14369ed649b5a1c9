Revision C, second run
======================

Revision C's first run left both chips with gate simulation failing from
random starts: the blind run of the one-lane chip from three starts, and on
the derivative the blind run from one and the adjacent run from one. The
second run changes the carrier loop in blind mode, and builds and judges
every level in one ``make signoff`` from a clean clone with an empty build
folder, at the release bar.

Cause
-----

In the bench's blind run from seed 1 (``make decoder-random-start-edge``)
channel B (64-QAM, 10 kHz off, frequency word about -2,074) reached timing
lock and BLIND after about 115 us. A monitor of the sequencer and the
carrier loop, bound into a copy of the bench and printing every 10 us,
showed the frequency at -1,240 there, against -1,561 from seed 2, which
passes. The fourth-power
detector had steered the frozen stretch, narrowed after three lock windows,
and in BLIND the corner decisions alone moved the frequency only between
-1,108 and -1,435 in the next 600 us. ``ERR_MEAN`` stayed near 9,000 and
the channel locked only after the record ended. The random start moves the
ADC clock's first edge by one sample against the record, so seeds that pass
and seeds that fail take the same signal one sample apart.

Fix
---

In blind mode the fourth-power detector steers on every symbol until the
carrier locks, at the wide frequency gain and with a phase shift of 2
instead of 0 (``rtl/carrier_loop.sv``). The full phase gain was tried
first (``249751b``): it passed the one-lane chip's random starts, but CI's
``make blind-start-2l`` failed, because channel B of the derivative
(256-QAM) then stayed in BLIND without carrier lock for 300,000 cycles:

::

    channel a locked at 534023 ns
    [2215659000] %Error: demod_tb.sv:156: Assertion failed in demod_tb.fail: blind acquisition: channels locked 01 within the case
    FAIL blind start check: channel B of demod_chip_2l within 300000 cycles

With a quarter of the phase gain (``3cafaf9``) channel B locks at 507 us
(691 us with the former loop). The model's chip loops follow the RTL, and
the derivative's blind case's model figures and both benches' reference
words of the blind run were written again. Every other run's words are
unchanged.

.. list-table::
   :header-rows: 1

   * - Test
     - Former loop (``ccfc59f``)
     - Present loop (``3cafaf9``)
   * - ``make decoder-random-start-edge``, one-lane chip
     - 34 of 36 runs (blind from seeds 1 and 3 fails)
     - 36 of 36, 100,852 words
   * - ``make decoder-random-start-edge CHIP=demod_chip_2l``
     - 36 of 36
     - 36 of 36, 105,398 words
   * - carrier unit bench, blind channels at -+10 kHz from zero
     - fails: frequency -98 and -262 against -1,956 and 1,956
     - passes: -1,827 and 2,047, residual phase error 3.7 and 2.3 degrees
   * - ``make blind-start-2l``
     - channel B locks at 691 us
     - channel B locks at 507 us
   * - ``make blind-offsets``, one-lane chip (32 runs)
     - 13 pass (former loop in the bench of ``249751b``)
     - 26 pass
   * - ``make blind-offsets CHIP=demod_chip_2l``
     - 32 pass
     - 32 pass

In the six one-lane runs of ``make blind-offsets`` that still fail, every
channel locks, and the bench finds channel B's lock 582.8 symbols after the
start of its last status read in BLIND, against the bound of 577. That read
can come up to one poll of 1,500 cycles and the read itself before DD
begins (``doc/decoder.rst``, Open points). ``make blind-offsets`` is not
among the sign-off checks.

Record
------

The record check holds a run's main figures within 2% of
``runs/signoff.csv``. A release run can't write it, so the figures of the
new layouts were written first in runs of their own, on layouts that make
built from ``3cafaf9`` in a clean clone: slack, bench, power, constrained,
sdc, exceptions, size and routing with ``--record`` on each chip, and power
again after the lane's whole sign-off, because a chip's power counts its
lanes only from a lane run that passed (``9893fa0``).

The run
-------

At ``9893fa0``, in a clean clone with ``build/`` an empty folder::

    make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS="--release -j 8"

It took 148 minutes on sign-off 1.6d. The layouts equal those of the record
runs, since each stage repeats exactly at eight threads on CPUs 0 to 7, and
the lane's files equal release 1.1's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``ffe_lane``
     - SIGNOFF PASS, 30 checks (frozen, rebuilt, levels and faults not
       applicable)
   * - ``demod_chip``
     - SIGNOFF PASS, 31 checks (frozen, rebuilt and faults not applicable)
   * - ``demod_chip_2l``
     - SIGNOFF PASS, 31 checks (frozen, rebuilt and faults not applicable)

Gate simulation passed every run of both netlists of both chips from seeds
1 to 3 and from all ones (24 of 24 items each), and the record check held
the figures to ``runs/signoff.csv`` (18 items on each chip).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demod_chip``
     - ``demod_chip_2l``
   * - Setup, worst (func, slow)
     - +0.332 ns, a DFE tap SRAM's read data
     - +0.435 ns, the slicer's error into the carrier loop's rotation
   * - Hold, worst (fast)
     - +0.025 ns (shift), an SPI request register into a scan input
     - +0.063 ns, a DFE tap SRAM's read enable
   * - Flat timing, setup and hold
     - +0.369, +0.061 ns
     - +0.480, +0.061 ns
   * - With the fill in, setup and hold
     - +0.360, +0.068 ns
     - +0.377, +0.069 ns
   * - Utilization of the free core
     - 53.6% (missed)
     - 53.6% (missed)
   * - ADC clock pin against its capture flops
     - 0.027 ns
     - 0.028 ns
   * - Scan chains
     - 2,472/2,473/2,472/2,473
     - 2,761/2,762/2,761/2,762
   * - Power, typical corner
     - 118.49 mW
     - 135.25 mW
   * - Static IR drop
     - 0.60%
     - 0.78%
   * - Mutants (all, control)
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Cells at synthesis (top)
     - 49,363
     - 50,221
   * - Sustained workload
     - 5.4461 Msym/s
     - 5.4466 Msym/s

The first run's figures were +0.347 / +0.032 ns at one lane and
+0.279 / +0.056 ns at two, 121.95 and 134.38 mW, 49,148 and 49,856 cells.

Own checks
----------

Of the own checks of ``make signoff`` these passed on both chips: scan
shift, the four-state reset, flat timing, ADC skew, clock spread, fill
timing, the pad list, the analog nets, the hand-off and its timing model
(84 arcs), the flipped decoder checks, and the decoder check from random
starts with the clear's edge (100,852 words of 36 runs on the one-lane
chip, 105,398 on the derivative). The derivative's decoder check passed
with every word of the twelve runs. Three failed, each listed in
``signoff/pending``::

    chip: utilization of the free core 53.6% (53.6% without the diodes)
    FAIL: chip 53.6% against 53% (within 0.5 point)              (both chips)
    FAIL decoder check: no run sees the reference with metric width 7   (one lane)

The one-lane chip's standard cells take 1,023,051 um2 of a free core of
1,908,578 um2, 2,470 um2 more than in the first run, and its die stands at
its goal of 6,232,500 um2 with release 1.1's outline. The derivative's
take 1,038,592 of 1,935,945 um2, up from 53.2%; its die of 6,876,576 um2
lies under the goal of 7,050,000, so more rows could take it. Synthesis
gave 215 and 365 more cells than in the first run, more than the carrier
loop's added flop and multiplexer. On the one-lane chip the difference is
spread over the cell types of the whole netlist (191 more ``buf_2`` and
``buf_1``, 140 fewer ``inv_1``, 132 more ``nor2b_1`` and ``nand2b_1``,
about 175 fewer ``o21ai_1``, ``nand2_1`` and ``a21oi_1``), since synthesis
maps the flat design anew; which units grew was not traced.

What was not run
----------------

No layout with more rows for the derivative, and no attempt to take cells
out of the one-lane chip. The blind 256-QAM starts of
``runs/demod_chip_2l-blind-1.rst`` other than ``make blind-start-2l`` were
not run with the present loop.
