Revision C, third run
=====================

Revision C's second run (``runs/revision-c-2.rst``) gave SIGNOFF PASS on
every level at the release bar, but three of the project's own checks
failed: ``make utilization`` on both chips (53.6% of the free core against
53% within 0.5 point), and the one-lane chip's decoder check, whose own test
of the 7-bit path metric found no record that shows it. The third run mends
both without a change to the RTL or the bench, and builds and judges every
level again in one ``make signoff`` from a clean clone with an empty build
folder, at the release bar.

Utilization
-----------

Cause
~~~~~

The cell types of the second run's routed one-lane chip (its DEF) hold
1,293 tie cells, 959 ``sg13g2_tielo`` and 334 ``sg13g2_tiehi``, 9,384 um2,
while synthesis gave five of each. Placement's repair gives every load of a
tie cell a tie cell of its own::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1285, moved 0, removed 459 buffers behind them.

1,285 of the loads are pins of the chip's SRAMs, about 180 on each: 955
tied low (the BIST port, port A's write enable and data, port B's read
enable, and address bits) and 330 tied high (the bit masks and the delay
pins). A synthesis that groups tied pins behind buffers
(``set_tie_cells -group 8``, tried in a work tree) changed nothing: repair
removed the buffers and again placed 1,285 tie cells.

Fix
~~~

After placement repair, the chip's placement script lets up to eight
neighbouring pins of one SRAM that take the same level, within 20 um along
its edge, share the tie cell nearest the group's middle, and takes the
others out; the shared nets are kept whole from later repairs
(``flow/demod_chip/place.tcl``, ``4913771``). Eight is the cells' fanout
limit. The lane keeps a tie cell on each of its SRAM's pins: its
utilization (52.9%) stands 0.4 point above the band's lower edge, and
sharing there would take about 1,400 um2 out of it.

.. list-table::
   :header-rows: 1

   * - Figure (routed, ``make utilization``)
     - Second run (``9893fa0``)
     - Third run (``11f478e``)
   * - One-lane chip: cells, utilization of the free core
     - 1,023,051 um2, 53.6%
     - 1,014,779 um2, 53.2%
   * - Derivative: cells, utilization of the free core
     - 1,038,592 um2, 53.6%
     - 1,029,815 um2, 53.2%
   * - Tie cells removed on each chip
     - none
     - 1,022, on 250 shared nets
   * - After the clock tree (``make check-chip-floorplan``), one lane and two
     - 53.0%, 53.1%
     - 52.6%, 52.8%

Decoder check
-------------

None of the one-lane chip's twelve records written from the code of clause
B.5.5 holds a compare of two costs 64 or more apart that changes a word, so
the reference with 7-bit metrics gives every word of them. The derivative's
blind record (100,000 codes, ``tests/cases_2l/blind``) holds one on channel
B. The one-lane chip plays that record with its bench's blind test
(``+cases=tests/cases_2l +sent_words_only``): both channels lock (channel B
543.6 symbols after its trellis sync, channel A 260.3), the words at the
pins equal the sent ones, and the recorded words equal the reference::

    blind_long channel a: 2064 words, 0 differ from the reference
    blind_long channel b: 1868 words, 0 differ from the reference
    reference with metric width 7: 10 words differ (blind_long 10)

The one-lane chip's decoder check now plays it as a thirteenth run
(``scripts/decoder_check.py``, ``f02d008``), and passes.

Blind 256-QAM starts
--------------------

The starts of run record "demod_chip_2l: blind acquisition of 256-QAM with a
symbol-rate offset" that had not locked with the former carrier loop were
run again on the present RTL (``make blind-starts``, at ``84f1ce6``),
channel B 256-QAM at 37 dB. Channel B locks in every run:

.. list-table::
   :header-rows: 1

   * - Channel B (seed)
     - Former loop, derivative / one lane
     - ``demod_chip``
     - ``demod_chip_2l``
   * - -126 ppm, +134 Hz, IF 15 MHz (71)
     - 0.41 / 1.17 ms
     - 646 us
     - 507 us
   * - +118 ppm, -300 Hz (72)
     - 0.84 / 1.08 ms
     - 835 us
     - 557 us
   * - -110 ppm, +6 kHz (73)
     - none / none
     - 463 us
     - 507 us
   * - +130 ppm, -6.5 kHz (74)
     - none / none
     - 463 us
     - 646 us
   * - 2.15 Msym/s, -60 ppm, +500 Hz (75)
     - none / not run
     - 2,525 us
     - 2,053 us

The runs at 5.36 Msym/s pass. The lock times are those of the bench's
status polls, every 1,500 cycles and an interrupt read, so equal times
come from one poll. At 2.15 Msym/s the bench run fails after the lock: it
asks for 100 words of each channel within 6,000 cycles of the later lock,
and channel B delivers 97 there, every one equal to the sent word. The
2.15 Msym/s case now holds 262,144 codes (3.83 ms), the stimulus's
depth. ``make blind-starts-short`` runs the same cases cut to 20,000
cycles, and fails as it must: channel B locks in none of the 10 runs.

Record
------

The record check holds a run's main figures within 2% of
``runs/signoff.csv``. The figures of the new layouts were written first, on
layouts that make built from ``f02d008`` in a clean clone: the lane's whole
sign-off at the release bar, then slack, bench, power, constrained, sdc,
exceptions, size, routing and placement with ``--record`` on each chip
(``11f478e``).

The run
-------

At ``11f478e``, in a clean clone with ``build/`` an empty folder::

    make signoff THREADS=8 CPUS=0-7 SIGNOFF_ARGS="--release -j 8"

It took 160 minutes on sign-off 1.6d. The layouts equal those of the record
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
the figures to ``runs/signoff.csv`` (18 items on each chip). DRC ran 591
rules with density on each chip, and LVS passed 27 and 28 items.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demod_chip``
     - ``demod_chip_2l``
   * - Setup, worst (func, slow)
     - +0.568 ns, the carry of a DFE lane's accumulator
     - +0.290 ns, the slicer's channel flag into the Viterbi decoder
   * - Hold, worst (fast)
     - +0.024 ns (shift), an SPI request register into a scan input
     - +0.059 ns (func), a DFE tap SRAM's port B enable
   * - Flat timing, setup and hold
     - +0.596, +0.061 ns
     - +0.388, +0.061 ns
   * - With the fill in, setup and hold
     - +0.500, +0.069 ns
     - +0.322, +0.069 ns
   * - Utilization of the free core
     - 53.2%
     - 53.2%
   * - ADC clock pin against its capture flops
     - 0.037 ns
     - 0.010 ns
   * - Scan chains
     - 2,472/2,473/2,472/2,473
     - 2,761/2,762/2,761/2,762
   * - Power, typical corner
     - 118.51 mW
     - 135.24 mW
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

The second run's figures were +0.332 / +0.025 ns at one lane and
+0.435 / +0.063 ns at two, 118.49 and 135.25 mW. Synthesis is unchanged;
the setup figures moved with the placement.

Own checks
----------

Every own check of ``make signoff`` passed on both chips: scan shift, the
four-state reset, flat timing, utilization, ADC skew, clock spread, fill
timing, the pad list, the analog nets, the hand-off and its timing model
(84 arcs), the decoder check (40,004 words of thirteen runs on the one-lane
chip, 35,048 of twelve on the derivative, every one equal to the
reference), the flipped decoder checks, which fail as they must, and the
decoder check from random starts with the clear's edge (100,852 words of 36
runs on the one-lane chip, 105,398 on the derivative). ``make signoff``
ended with status 0, and ``signoff/pending`` lists no item. The hand-off
was written with its manifest from the clean tree of ``11f478e``. ``make
interface-timing`` wrote ``doc/interface_timing.rst`` from the same
layout.

Other runs
----------

``make blind-offsets`` (not a sign-off check) runs the RTL, which this run
left unchanged, and was run again at ``84f1ce6``: 6 of its 32 one-lane runs
fail as in the second run, each on ``lock came 582.8 symbols after its
trellis sync, more than 577`` for channel B, where the bench counts from
its last status read in BLIND (``doc/decoder.rst``, Open points).
