# Malayaite-DEMOD

Malayaite-DEMOD is a dual-channel ITU-T J.83 Annex B 64/256-QAM cable
demodulator with trellis decoder, built as a full chip in IHP SG13G2 at
137 MHz. Two tuners drive an on-die ADC pair, one pipeline at clk_core serves
both channels interleaved by sample, and the chip hands the decoded 7-bit
words of each channel to a host SoC on a forwarded clock. There are two
chips from one RTL:

| Top cell | Feed-forward lanes | SRAMs | Die |
| --- | --- | --- | --- |
| `demod_chip` | one hardened `ffe_lane`, 12 T/2 taps | six | 2.40 x 2.60 mm |
| `demod_chip_2l` (two-lane derivative) | the same `ffe_lane` placed twice, 24 T/2 taps | seven | 2.40 x 2.87 mm |

Both hold the ADC macro and the same 72-pad ring. The derivative is the
chip's RTL with `DEMOD_CHIP_2L` defined in its design file, which gives
`demod_core` two lanes and the top its own name.

The sources are revision C: release 1.2's lock confirmation and revision
field, with these repairs. The trellis code is that of ITU-T J.83 Annex B,
clause B.5.5. The symbol rate may lie between 5.00 and 5.60 Msym/s, and the
interpolator step stays at 1.5 or more at every rate. The timing integrator
is loaded with the rate offset once the loop has settled under timing lock,
the channel leaves TIMING only once the integrator holds still, and a
half-symbol label flip takes the sampling phase off the timing detector's
unstable point, on every start of both chips. The word ports change only on the edge that raises `fwd_clk`
through a datapath reset. The ADC clock and `fwd_clk` end their phases on
core edges at `rst_n`. In blind mode the carrier loop keeps the fourth-power
detector until carrier lock. The ID register reads 0x4D13 (0x4D23 on the
derivative). Revision C is a new run of the flow on all three levels
(`doc/plan.rst`, Revisions).

![Revision C of the one-lane chip: its GDS with metal and fill, from the layout of 27594e6](runs/demod_chip-final-8.png)

The derivative's GDS from the same run is `runs/demod_chip_2l-final-7.png`.

The documents are in `doc/`: the plan, which is the specification, the
interface, unit and ADC chapters, the timing constraints
(`doc/constraints.rst`), the integration notes with the pad lists
(`doc/integration.rst`), the design review (`doc/design_review.rst`) and the
interface timing tables (`doc/interface_timing.rst`). The tools behind each
step and their versions are in `tools/README.rst`. The run records and the
runs table are in `runs/`; revision C's runs are `runs/revision-c-1.rst`
to `runs/revision-c-5.rst`.

**Status: SIGNOFF PASS on every level, not signed off by the project's
rule.** One `make signoff` at the release bar, from a clean clone of
`27594e6` with an empty build folder, gave SIGNOFF PASS on `ffe_lane` (30
checks), `demod_chip` (31) and `demod_chip_2l` (31). Of that run's own
checks on the one-lane chip three failed: `figures` (routed utilization
53.54%, 770 um2 over 53% within 0.5 point), `readback-starts` (118 of 120
bring-ups from read-back taps pass) and `top-starts` (2 of 4, a bench check
that `d3557d8` mends; all four pass there on both chips). The first two
stand in `signoff/pending`; every other own check of the one-lane chip
passed, the `-short` variants failing as they must. The derivative's own
checks were still running when this was written; at `d3557d8` its decoder
checks and all its start sets pass (`runs/revision-c-5.rst`). `make ci
THREADS=7 CPUS=8-14` on a clean clone of `27594e6` with an empty HOME passed
44 of 45 steps in 52 minutes, the miss being the same `top-starts` case on
the derivative. The last release, 1.2, is `7c947b6`.

## Targets and results: demod_chip

Every figure below comes from revision C's fifth run, one `make signoff`
at `27594e6` (`runs/revision-c-5.rst`): sign-off at the release bar and the
project's own checks with `CHIP=demod_chip`. The interface timing rows give
the fourth run's figures (`9d91ac9`, `runs/revision-c-4.rst`), since
`doc/interface_timing.rst` was not written again. Timing is with 5% OCV and the specification's
uncertainty (0.22 ns setup, 50 ps hold) on parasitics that sign-off extracts.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| clk_core setup, func and shift | 7.30 ns at every corner | met, +0.462 ns worst (func, slow), the slicer's error into the carrier loop's rotor | sign-off slack |
| Hold, func and shift | 50 ps uncertainty, every corner | met, +0.056 ns worst (func, fast), a DFE lane's write enable into its tap SRAM | sign-off slack |
| Flat timing across the lane's edge | met in both modes, both corners | setup +0.507 ns, hold +0.061 ns | `make flat-timing` |
| Timing with the fill in | met | setup +0.410 ns, hold +0.069 ns | `make fill-timing` |
| ffe_lane, whole sign-off | SIGNOFF PASS | PASS at the release bar, 30 checks: setup +0.720 ns, hold +0.061 ns, 15.54 mW; its files equal release 1.1's lane byte for byte | sign-off, lane |
| Die area | at most 6,232,500 um2 | 6,232,464 um2, release 1.1's outline | sign-off goals |
| Utilization of the free core | 53% within 0.5 point | missed: chip 53.54% routed (53.3% after the tree), 770 um2 over; lane 52.9% | `make utilization`, `make check-chip-floorplan` |
| Decoded words against fwd_clk at 10 pF | within 2.5 ns either way | -1.307 / +0.640 ns (slow), -0.831 / +0.395 ns (fast) | `make interface-timing` |
| SPI inputs against spi_sclk | arrive within 20 ns | spi_mosi setup slack +1.644 ns (slow), hold slack +25.5 ns | `make interface-timing` |
| spi_miso clock to output | within 30 ns, 20 ns left to the host | 8.225 ns latest (slow), slack +21.555 ns | `make interface-timing` |
| ADC data capture | data valid 3.4 to 14.0 ns after the ADC clock | setup slack +2.647 ns, hold slack +6.774 ns | `make interface-timing` |
| ADC clock pin against its capture flops | within 0.6 ns | 0.044 ns | `make adc-skew` |
| Scan shift at 25 MHz | every chain | 4 chains of 2,483 flops each (lane segment 1,155) flushed intact | `make scan-shift` |
| Control outputs after reset, four states | none unknown | 10 of 10 known in every sample of 2,000 cycles | `make reset-x` |
| AVDD, AVSS and pads | only their own pads and the ADC; specified sides | each of the 10 analog nets on its own pad and the ADC alone; 72 pads, every one on its side | `make analog-nets pad-list` |
| Sustained workload, both channels | at least 5.36 Msym/s | 5.4388 Msym/s over the 50,000 cycles from both locks (run `workload`) | sign-off bench |
| Static IR drop per core rail | 3% (2% top, 1% lane) | 0.62% (7.45 mV) | sign-off ir |
| DRC, density included, and LVS | clean | clean, 591 rules; LVS 27 of 27 items | sign-off drc, lvs |
| Bench, mutants, coverage | pass, mutants 85% and 70%, coverage 90% | 15 of 15 items (12 runs); 26 of 30 mutants and 18 of 20 in control logic; 99.12% of lines, 98.81% of branches | sign-off |
| Gate simulation | every run from three random starts and all ones, both netlists | 24 of 24 items | sign-off gatesim |
| Equivalence | final netlist equal to the synthesized one and to the RTL | all 8,777 registers and 33 outputs proved against the synthesized netlist; against the RTL 33 outputs and 8,297 of 8,775 next states proved, and 64 random runs of 20,000 cycles without a difference | sign-off equiv, rtl |
| Decoded words against the trellis reference | every word, also from random starts with the clear given its edge | 61,963 words of thirteen runs, the twelve and the derivative's blind record, and 166,117 words of 36 runs from random starts | `make decoder-check decoder-random-start-edge` |
| Starts from kept taps at up to +-200 ppm, and blind at the top of the range | lock, every word right | 5 of 5 and 2 of 4 starts pass, 4 of 4 at `d3557d8`; cut to 20,000 ADC samples, none passes | `make kept-starts top-starts` and their `-short` variants |
| Blind starts at both ends of the range and both edges of the pull-in range, and over every start phase | timing lock within 0.5 ms, lock kept, every word right | 120 of 120 and 100 of 100 pass; cut short, none passes | `make edge-starts phase-starts` and their `-short` variants |
| Bring-ups from read-back taps, 150 to 200 ppm at 5.36 Msym/s or within 50 ppm at 5.45 Msym/s | lock kept over the workload, every word right, the symbol rate | missed: 118 of 120 pass (`signoff/pending`); cut short, none passes | `make readback-starts` |
| Hand-off timing model | within 50 ps of the chip | 84 arcs within tolerance at slow and fast | `make check-handoff` |
| Power | | 125.6 mW on the bench's workload, typical corner, the lane's 15.54 mW included | sign-off power |
| Cells | about 32,000 (estimate) | 50,958 at synthesis at the top, 6,078 in the lane | sign-off size |

## Targets and results: demod_chip_2l

The figures below come from the fifth run at `27594e6`
(`runs/revision-c-5.rst`), whose own checks on the derivative had passed up
to the hand-off model when this was written; the start sets and decoder
checks come from `d3557d8` on the same sources. The interface timing rows
and the decoded words give the fourth run's figures (`9d91ac9`,
`runs/revision-c-4.rst`, on its outline of 566 rows). Its locked limits are the one-lane chip's with its own outline
goal.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| clk_core setup, func and shift | 7.30 ns at every corner | met, +0.362 ns worst (func, slow), a DFE lane's product stage into its accumulator | sign-off slack |
| Hold, func and shift | 50 ps uncertainty, every corner | met, +0.041 ns worst (func and shift, fast), a DFE lane's SRAM enable into its tap SRAM | sign-off slack |
| Flat timing across both lanes' edges | met in both modes, both corners | setup +0.372 ns, hold +0.047 ns | `make flat-timing CHIP=demod_chip_2l` |
| Timing with the fill in | met | setup +0.348 ns, hold +0.053 ns | `make fill-timing CHIP=demod_chip_2l` |
| Die area | at most 7,050,000 um2 | 6,903,792 um2 (2,400.00 x 2,876.58 um, 569 rows) | sign-off goals |
| Utilization of the free core | 53% within 0.5 point | chip 53.2% routed, lane 52.9% | `make utilization CHIP=demod_chip_2l` |
| Decoded words against fwd_clk at 10 pF | within 2.5 ns either way | -1.606 / +0.813 ns (slow), -0.886 / +0.494 ns (fast) | `make interface-timing CHIP=demod_chip_2l` |
| SPI inputs against spi_sclk | arrive within 20 ns | spi_mosi setup slack +0.687 ns (slow), hold slack +25.7 ns | `make interface-timing CHIP=demod_chip_2l` |
| spi_miso clock to output | within 30 ns, 20 ns left to the host | 7.777 ns latest (slow), slack +22.003 ns | `make interface-timing CHIP=demod_chip_2l` |
| ADC data capture | data valid 3.4 to 14.0 ns after the ADC clock | setup slack +2.816 ns, hold slack +6.795 ns | `make interface-timing CHIP=demod_chip_2l` |
| ADC clock pin against its capture flops | within 0.6 ns | 0.063 ns | `make adc-skew CHIP=demod_chip_2l` |
| Scan shift at 25 MHz | every chain | 4 chains of 2,772 flops each, each lane's segment of 1,155 measured | `make scan-shift CHIP=demod_chip_2l` |
| Control outputs after reset, four states | none unknown | 10 of 10 known in every sample | `make reset-x CHIP=demod_chip_2l` |
| AVDD, AVSS and pads | as the one-lane chip | the same 72 pads on the same sides and in the same order; each analog net on its own pad and the ADC alone | `make pad-list analog-nets CHIP=demod_chip_2l` |
| Sustained workload, both channels | at least 5.36 Msym/s | 5.4440 Msym/s over the 50,000 cycles from both locks (run `workload`) | sign-off bench |
| Blind 256-QAM start 126 ppm slow, carrier 134 Hz high | lock | channel B locks at 882 us (in the CI run at `27594e6`) | `make blind-start-2l` |
| Starts from kept taps at up to +-200 ppm, and blind at the top of the range | lock, every word right | 5 of 5 and 4 of 4 starts pass; cut to 20,000 ADC samples, none passes (at `d3557d8`) | `make kept-starts top-starts CHIP=demod_chip_2l` and their `-short` variants |
| Blind starts at both ends of the range and both edges of the pull-in range, over every start phase, and bring-ups from read-back taps | timing lock within 0.5 ms, lock kept, every word right | 120 of 120, 100 of 100 and 120 of 120 pass; cut short, none passes (at `d3557d8`) | `make edge-starts phase-starts readback-starts CHIP=demod_chip_2l` and their `-short` variants |
| Static IR drop per core rail | 3% (2% top, 1% each lane) | 0.77% (9.28 mV) | sign-off ir |
| DRC, density included, and LVS | clean | clean, 591 rules; LVS 28 of 28 items | sign-off drc, lvs |
| Bench, mutants, coverage | pass | 15 of 15 items (12 runs), pre-echo channel at 31.2 dB MER; 26 of 30 mutants and 18 of 20 in control logic; 99.05% of lines, 98.74% of branches | sign-off |
| Gate simulation | every run from three random starts and all ones, both netlists | 24 of 24 items | sign-off gatesim |
| Decoded words against the trellis reference | every word, also from random starts with the clear given its edge | 36,220 words of the twelve runs; 106,650 words of 36 runs from random starts | `make decoder-check decoder-random-start-edge CHIP=demod_chip_2l` |
| Hand-off timing model | within 50 ps of the chip | 84 arcs within tolerance at slow and fast | `make check-handoff CHIP=demod_chip_2l` |
| Power | | 136.8 mW on the bench's workload, typical corner, both lanes included | sign-off power |
| Cells | | 50,960 at synthesis at the top, 6,078 in each lane | sign-off size |

## Earlier releases

Release 1.2 (revision B) is commit `7c947b6`: both chips and the lane as
ECOs on release 1.1's routed layouts, signed off at the release bar
(`runs/release-1.2.rst`). Release 1.1 is commit `f397f2a`, both chips
(`runs/release-1.1.rst`), and release 1.0 is commit `e8081f8`, the one-lane
chip alone (`runs/demod_chip-release-1.rst`). Their layouts carry the former
trellis code, whose parsing, precoder, puncturing and labels were choices of
our own and not those of clause B.5.5, so they do not decode a headend's
signal. Revision B's ECO scripts and patches stay in the tree (`eco/`,
`flow/rev_b/`, `tools/rev_b.mk`, `signoff/*_eco1*.toml`, `designs/*_eco1.json`)
outside the build and CI; they run at `7c947b6`, as do the checks that held
release 1.2's rebuilt levels to release 1.1's files. The cells that the ECO
stage listed for revision C's fourth layouts, which the present layouts do
not need, stay in `eco/revision-c-4/` and run at `c58e73b`.

## What is closed

- The trellis code of clause B.5.5 in the decoder and the reference model,
  every case written again from it, and `make unit-tcm-code`, which holds the
  decoder chain's words to the clause's encoder (also turned by 90 and 270
  degrees) and failed on the former decoder (`runs/demod_chip-tcm-1.rst`).
- The interpolator step kept at 1.5 or more at every rate
  (`make unit-top-rate`, `runs/demod_chip-top-rate-1.rst`), the derivative's
  blind start with a rate offset (`make blind-start-2l`,
  `runs/demod_chip_2l-blind-1.rst`), the word ports at a datapath reset and
  the divided clocks at `rst_n` (bench runs `dp_reset` and `reset_transfer`).
  Each test failed on the former RTL and passes now.
- The timing integrator's hand-over of the rate offset: it is loaded with
  the settled mean of the correction instead of released from zero, runs
  four times slower (damping 0.87), and the channel leaves TIMING only once
  it holds still. Blind starts at both ends of the symbol-rate range and
  both edges of the pull-in range (`make edge-starts`), blind starts at
  5.60 Msym/s over every start phase (`make phase-starts`) and bring-ups
  from read-back taps (`make readback-starts`) failed 13, 2 and 19 of their
  240, 200 and 240 runs on the former RTL; on this RTL they give
  120 of 120 and 100 of 100 on both chips, and 118 of 120 on the one-lane chip
  and 120 of 120 on the derivative (`make` at `d3557d8`, the sources of
  `27594e6`) (`runs/revision-c-5.rst`).
- The timing detector's unstable point: two lock windows whose mid samples
  are the larger flip the matched filter's labels, half a symbol. `make
  unit-unstable-point` (a quarter of the loop gain, 20 start phases) had six
  channels lock after 0.5 ms on the former RTL and `make unit-phase-sweep`
  one (84,228 cycles at 5.00 Msym/s); on this RTL every channel of both
  locks in time.
- The symbol-rate range is 5.00 to 5.60 Msym/s. At its top the step's
  headroom limit stays four times the timing loop's self-noise, and the unit
  bench's six starts at +-200 ppm there lock within 0.5 ms and hold for
  1.5 ms (`make unit-top-range`); the same starts at 5.70 Msym/s fail in
  three cases (`make unit-top-range-above`), and `make top-starts` starts
  both channels blind at 5.60 Msym/s on each chip. Below 5.00 Msym/s lock
  came late and MER fell short ever more often (`make unit-rate-sweep`).
- The lock confirmation of release 1.2: `make unit-false-sync`, and `make
  unit-false-sync-unconfirmed`, which must fail with the confirmation input
  tied high.
- Blind acquisition from random starts: in blind mode the fourth-power
  detector steers the carrier loop on every symbol until carrier lock, at
  the wide frequency gain and a quarter of its phase gain. The one-lane
  chip's blind run from seeds 1 and 3 of `make decoder-random-start-edge`
  failed before and passes now, as does the carrier unit bench's new blind
  case (`tb/unit/dec_carrier_tb.sv`), and `make blind-start-2l` locks
  channel B at 507 us (`runs/revision-c-2.rst`).
- A new layout of every level from the sources: the lane equals release
  1.1's lane byte for byte, and both chips keep release 1.1's pins, pad
  order and one-lane outline; the derivative's core has 566 rows.
- Utilization of the derivative: its core took three more rows (569, die
  2,400.00 x 2,876.58 um, under the goal of 7,050,000 um2) and its tied
  SRAM pins share tie cells; `make utilization CHIP=demod_chip_2l` measures
  53.2% routed (layout of `0cde9a2`, the flow of `27594e6`).
- Lock waits: every bench run counts a lock's wait from the first status
  read that finds the channel in DD, since a channel can gain trellis sync
  while it waits in TIMING; the blind run reads every 200 cycles.
- The one-lane decoder check's own test of the 7-bit path metric: the check
  also plays the derivative's longer blind record, the only one that holds a
  compare that 7-bit metrics decide otherwise, and every word of its
  thirteen runs equals the reference (`doc/decoder.rst`, Longer records).
- Blind 256-QAM starts: the five starts of `runs/demod_chip_2l-blind-1.rst`
  locked channel B on both chips with the present carrier loop (`make
  blind-starts`, not a sign-off step, run at `84f1ce6`), in 463 to 835 us at
  5.36 Msym/s and in 2.1 to 2.5 ms at 2.15 Msym/s, a rate now below the
  range.
- One `make signoff` from a clean clone of `27594e6` with an empty build
  folder: SIGNOFF PASS at the release bar on the lane (30 checks) and on
  both chips (31 checks each), with gate simulation from every random start
  (`runs/revision-c-5.rst`). The record of `runs/signoff.csv` was written
  from the same layouts in runs of their own first.
- CI (`make ci`, called by `.ci/run`): the function checks of the lane and
  both chips with coverage and mutants, the decoder checks, both chips'
  floorplan checks, the front-end and decoder unit benches with the top of
  the range and the timing-lock sweeps, the derivative's starts from kept
  taps, at the top of the range, at the edges, over every start phase and
  from read-back taps, and the case check. `make ci THREADS=7 CPUS=8-14`
  passed 44 of 45 steps on a clean clone of `27594e6` in 52 minutes; the
  miss, `top-starts` on the derivative, is mended at `d3557d8`.

## What is open

- The 256-QAM part of the trellis code (the 38-bit group's parsing and the
  labels of its constellation) is our reading of clause B.5.5, not held to
  its text, and the sync bits that the clause places in the coded path of
  the last five groups of each FEC frame are decoded as data and left to
  the host (`doc/decoder.rst`, Open points).
- Revision C's new layout has no spare groups; release 1.2's ECO placed
  them (`doc/spares.rst`).
- Blind 256-QAM with an echo of -26 dB one symbol late (the echo of the
  chip's blind case) did not lock within 4.4 ms on either chip, at
  5.36 Msym/s from 0 to +-200 ppm and at 5.60 Msym/s at +-200 ppm; the
  former RTL failed the same way. Without the echo the same starts lock
  (`runs/revision-c-4.rst`, Probes).
- Two of the one-lane chip's 120 bring-ups from read-back taps fail (`make
  readback-starts`, `signoff/pending`): in one (seed 2103) channel A,
  decision-directed from its kept taps, never locks, as on the former RTL;
  in the other (seed 2055) channel B locks 396 symbols after its trellis
  sync, 11 past the bench's bound, with every word right. A ready rule that
  held the channel until the third window after the integrator's release
  passed all 240 such bring-ups, but its later locks ran past the chip
  bench's records (`runs/revision-c-5.rst`).
- The one-lane chip's utilization: its routed layout fills 53.54% of the
  free core (53.3% after the clock tree), 770 um2 over 53% within 0.5
  point. Its outline is release 1.1's at the die goal, so no rows can be
  added, and the route stage's repairs of successive netlists of the new
  timing loop moved the figure between 53.1% and 53.9% (`signoff/pending`,
  `runs/revision-c-5.rst`, Layout).
- The model's timing loop is the chip's before the settled hand-over
  (`doc/model.rst`); the benches' starts by the hundred need no model.
- `make top-starts` gives its 64-QAM channel an echo: without one, a clean
  channel can pass BLIND between two of the bench's status reads, and the
  bench, which asks to see BLIND, fails the run.
- The divided clocks take `rst_n` as data, so a fall of `rst_n` inside the
  setup window of the edge on which a clock would rise can leave that pulse
  late by the flop's settling time; no simulation shows it
  (`doc/control.rst`, Clock dividers).
- Four of 30 mutants survive the one-lane bench (26 caught, bar 85%), the
  packer's symbol count that is set before every use among them; two of 20
  in control logic survive (`runs/demod_chip-tcm-1.rst`).
- In the two-state simulator the decoded words depend on the start state
  (`make decoder-random-start` fails as a listed miss; `doc/decoder.rst`,
  Open points).
- The ADC's views and every figure behind them are our estimates.
  `make fill-timing` counts fill as grounded metal. The one-lane chip is
  1.7 times its planned size of about 32,000 cells. Supply sequencing and
  the power split between supplies are not simulated, and scan capture has
  no constraints or patterns.

## Hand-off

`make handoff` builds every view of the lane and both chips under
`build/handoff/` from a clean checkout and writes a manifest with each
file's size, sha256 sum, the commit and the revision (C). `make
check-handoff` holds the chip's timing model to the timer at its ports (on
each chip with `CHIP=`), and `make signoff` runs it on every chip. `make
handoff` also checks that every view of a chip carries its own top-cell
name, and `make handoff-names-mixed` shows that check failing on a mixed-up
abstract. In revision C's fifth run `make signoff` wrote the hand-off
with its manifest from the clean tree of `27594e6`.

| Level | Views |
| --- | --- |
| demod_chip | GDS with seal ring and fill, LEF abstract with the pad pins, final netlist, parasitics at the slow, typical and fast corners, the SDC of each mode as sign-off reads it, Liberty timing model at each corner, pad list and interface timing tables |
| demod_chip_2l | the same views under its own top-cell name, in `build/handoff/demod_chip_2l/` |
| ffe_lane | GDS with its fill, LEF, Liberty at each corner, netlist and parasitics as the chips use them |

The ADC's views are ours until the mixed-signal team's replace them;
`doc/adc.rst` gives every figure behind them, each marked as an estimate, and
the steps to swap them in.

## RTL and outline

The RTL of revision C is the sources at `6459ae9`; `27594e6` adds the
bench's longer records and reference words, the layout settings, the
record and documents. The floorplan scripts
hold the outline as fixed numbers: a core of 1,680.00 x 1,871.10 um (495
rows) inside a die of 2,400.00 x 2,596.86 um, the lane at 760.32 x 502.74 um,
and the derivative's core of 569 rows (2,150.82 um) in a die of 2,400.00 x
2,876.58 um (6,903,792 um2). `doc/plan.rst` (Floorplan, Two-lane derivative)
keeps the arithmetic. An RTL change needs a reason from a report, a review
or a failing test.

## Building

The design needs the installed tools that `tools/README.rst` lists (the
synthesis, layout, simulation and equivalence tools, OpenROAD, Yosys,
Verilator, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

    make ci                          # what CI runs: the test command
    make signoff                     # every level to GDS, sign-off on each and the own checks on both chips
    make signoff SIGNOFF_ARGS="--release -j 8"   # the same at the release bar
    make ffe_lane-final demod_chip-final demod_chip-gds
    make demod_chip_2l-final demod_chip_2l-gds
    make scan-shift CHIP=demod_chip_2l   # any own check on the derivative
    make unit-tcm-code unit-top-rate blind-start-2l unit-false-sync   # the unit benches of revision C's repairs
    make unit-top-range unit-top-range-above unit-rate-sweep   # timing lock at the top of the range, above it, and across rates
    make kept-starts top-starts CHIP=demod_chip_2l   # starts from kept taps, and blind at the top of the range
    make edge-starts phase-starts readback-starts CHIP=demod_chip   # starts by the hundred, blind and from read-back taps
    make unit-phase-sweep unit-unstable-point   # timing lock from every start phase
    make check-cases                 # the model writes every committed case again
    make handoff                     # the hand-off views of both chips and the lane, with a manifest
    signoff run signoff/ffe_lane.toml
    signoff run signoff/demod_chip.toml
    signoff run signoff/demod_chip_2l.toml
    python3 model/gen_cases.py       # regenerate the bench cases (--ffe-lanes 2 for the derivative's)

The layout repeats exactly only at a fixed thread count, and each stage's key
holds the thread count and the CPUs of its command, so keep `THREADS=8
CPUS=0-7` (the defaults) for every make that may run a layout stage; another
count rebuilds the layouts, differently. Other CPUs rebuild them too, to the
same files. A chip's sign-off process alone
takes up to 38 GB of memory, so the chips are signed off one after the
other, and nothing large runs beside them on a machine of 48 GB. In the
release 1.1 run the one-lane chip's sign-off took 66 minutes and the
derivative's 72, most of it in DRC and LVS; the whole `make signoff` took
177 minutes; in revision C's fourth run it took 179.
`build/` holds every result and is never committed. The run records and the
runs table are in `runs/`.
