# Malayaite-DEMOD

Malayaite-DEMOD is a dual-channel ITU-T J.83 Annex B 64/256-QAM cable
demodulator with trellis decoder, built as a full chip in IHP SG13G2 at
137 MHz. Two tuners drive an on-die ADC pair, one pipeline at clk_core serves
both channels interleaved by sample, and the chip hands the decoded 7-bit
words of each channel to a host SoC on a forwarded clock. It holds one
hardened feed-forward equalizer lane (`ffe_lane`), five more two-port SRAMs,
the ADC macro and a 72-pad ring.

![Routed chip](runs/demod_chip-final-2.png)

The rest of the documents are in `doc/` (the plan, which is the
specification, and the interface, unit and ADC chapters) and the tool notes
in `tools/README.rst`.

**Status: not signed off.** The lane (`ffe_lane`) signs off (SIGNOFF PASS).
The chip's first whole pass of the present RTL (`make signoff` from a clean
clone of `2debcfc`) ended SIGNOFF OPEN: every check passed except the mutant
check, which the bench's new checks then passed at `e137642` on the same
layout, and DRC, whose density deck failed seven minimum-density rules
because our fill does not reach between the core's wires. Both stand in
`signoff/pending` until they pass.

## Targets and results

The figures below come from commit `2debcfc` unless a row names another:
`make signoff SIGNOFF_ARGS="--record -j 8"` built both levels from a clean
clone and judged each with every check (`runs/demod_chip-signoff-5.rst`), and
the project's own checks ran on the same layout. The bench, coverage, mutant
and gate simulation figures are from `e137642`, whose RTL and layout are
those of `2debcfc` and whose bench has more checks. The die is 2.40 x 2.60
mm. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns
setup uncertainty, on parasitics that sign-off extracts.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| clk_core setup, func and shift | 7.30 ns, every corner | met at every corner, +0.108 ns worst | sign-off slack |
| Hold, func and shift | 50 ps uncertainty | met at every corner, +0.034 ns worst | sign-off slack |
| Flat timing across the lane's edge | met | setup +0.077 ns, hold +0.049 ns, every end met in both modes at both corners | `make flat-timing` |
| ffe_lane, whole sign-off | SIGNOFF PASS | PASS: setup +0.720 ns, hold +0.061 ns, DRC and LVS clean, coverage 100%, mutants 30 of 30 | `runs/ffe_lane-signoff-2.rst`, repeated at `2debcfc` |
| Decoded words against fwd_clk | within ±2.5 ns at 10 pF | met (sign-off port check) | sign-off sdc and slack |
| ADC clock pin against its capture flops | within 0.6 ns | 0.105 ns (slow), 0.034 ns (fast) | `make adc-skew` |
| Sustained throughput, both channels | at least 5.36 Msym/s | 5.4461 Msym/s (bench run `workload`) | sign-off bench, `e137642` |
| Utilization of the free core | 53% | chip 53.2% (52.7% after the tree), lane 52.9% | `make utilization`, `make check-chip-floorplan` |
| Power, chip | | 118.0 mW on the bench's workload at the typical corner, the lane's 15.5 mW from its own run included | sign-off power |
| Static IR drop per core rail | 3% (2% top, 1% lane) | VDD 0.61% (7.30 mV), VSS 0.61% (7.28 mV) | sign-off ir |
| DRC | no violation | lane clean; chip main and six extra decks clean, density fails: global Metal2 28.8% (35% needed) and 52 windows of 800 um under 25% on Activ and Metal1 to Metal5, down to 13.3% | sign-off drc |
| LVS | every pin on its net | lane clean; chip 27 of 27 items | sign-off lvs |
| Bench, mutants and gate simulation | pass | 12 of 12 runs, 27 of 30 mutants (bar 26), both netlists pass every run from every start | sign-off, `e137642` |
| Coverage of the chip's RTL | 90% | 99.3% of lines and 99.2% of branches | sign-off coverage, `e137642` |
| Cells | about 32,000 (estimate) | 49,233 at synthesis at the top, 6,078 in the lane | sign-off size, `doc/plan.rst` |

## What is closed

- Specification (`doc/`), reference model (`model/`) with its bench cases,
  and the RTL of every unit (`rtl/`), with `FFE_LANES` set to 1.
- The top-level bench (`tb/demod_tb.sv`, 12 runs, all pass, also with the
  bench's seeds 1 to 8, and the workload run from 16 points of its record;
  27 of 30 mutants caught) and the lane's own bench (5 runs, all pass, 30 of
  30 mutants caught).
- The carrier loop acquires on a closed eye with a fourth-power detector
  while a channel is frozen, and the timing loop holds its integrator until
  timing lock and then runs it slowly, which ended the timing wander behind
  the former taps failure (`runs/demod_chip-bench-1.rst`).
- Both levels go from RTL to GDS under `make`, and `make signoff` does it
  from a clean checkout; the chip routes with no overflow and no router
  violation, and meets setup and hold in func and shift at every corner, by
  sign-off and flat across the lane's edge.
- The chip's GDS has the kit's seal ring and our own metal and Activ fill
  (`make demod_chip-gds`, `flow/common/sealring_fill.py`, about two minutes).
  The strict antenna deck for the lane's boundary nets (`signoff help
  closing`) gave no marker on it.
- The ADC has a digital supply (`dvdd`, `dvss`) on the core grid, and its ten
  analog nets are routed nets that extraction reads (`doc/adc.rst`).
- Every register of the RTL pairs with the netlist in sign-off's rtl check.
- The lane signs off (SIGNOFF PASS), DRC and LVS included.
- The project's own checks pass on the routed chip: `make scan-shift` (four
  chains of 2,460/2,460/2,460/2,461 flops, the lane's segment of 1,155
  included, flushed at 25 MHz with `rst_n` and `spi_csn` high), `make
  reset-x` (no control output unknown after reset), and `make figures`
  (`scripts/figures.mk`): flat timing with the lane's parasitics joined into
  the chip's at its pins, utilization, ADC clock skew and the clock trees'
  spread and insertion at both levels and every corner.
- CI (`.ci/run`) runs `make ci`, the chip's mutant check included.

## What is open

Each item that a check fails stands in `signoff/pending` with its figure.

- The chip fails the kit's density rules (`runs/demod_chip-signoff-5.rst`).
  Our fill keeps 1.0 to 1.5 um from drawn metal where the kit allows 0.42 um
  and lays nothing over the lane, so the windows over the routed core and
  the lane read 13 to 25% against the 25% minimum, and Metal2 holds 28.8% of
  the die against 35%. Fill that follows the routing tracks at the kit's
  clearance is the next step. The density deck alone takes about 95
  minutes.
- The timing loop pulls in symbol-rate errors of a few hundred ppm (it
  locked at +300/-400 and +600/-1,000 ppm, not at +-2,000 ppm, which the
  former loop did), and its damping is 0.43, not 0.7. Each correction holds
  for 3 to 5 interpolator outputs, which walks the sampling phase
  (`doc/frontend.rst`, Open points).
- The chip's bench passes with the carrier's wide frequency gain lasting
  three or four lock windows (384 or 512 symbols), while blind fails with two
  and resets with five, so the margin is one window either way
  (`doc/decoder.rst`, Open points).
- Three mutants survive the chip's bench: one cannot be seen at any port,
  and two would need a bit-exact decoder reference (`runs/demod_chip-bench-2.rst`).
- The ADC's digital supply current (1.0 mA) and its place on the macro are
  our estimates, until the mixed-signal team's views replace ours.
- The chip is 1.7 times its planned size (`doc/plan.rst`, Size).

## RTL freeze proposal

We propose to freeze the RTL at commit `0c7b8ac`, the last change to
`rtl/`, which the layout of `2debcfc` implements. Its chip measures 1,014,658
um2 of standard cells after routing (49,233 cells at synthesis at the top,
6,078 in the lane). The outline that gives 53% of the free core is a core of
1,680.00 x 1,871.10 um (495 rows) inside a die of 2,400.00 x 2,596.86 um,
with the lane at 760.32 x 502.74 um; `doc/plan.rst` (Floorplan) gives the
arithmetic. The former proposal, `5dd937e`, was followed by one RTL change
with a reason from a failing test: the bench run `taps` led to the new
carrier and timing loops. After freeze an RTL change needs a reason from a
report, a review or a failing test.

## Building

The design needs the installed tools that `tools/README.rst` lists (the
synthesis, layout, simulation and equivalence tools, OpenROAD, Yosys,
Verilator, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

    make ci                          # what CI runs: the test command
    make signoff                     # every level to GDS, sign-off and the own checks
    make signoff SIGNOFF_ARGS=--record
    make ffe_lane-final demod_chip-final demod_chip-gds
    signoff run signoff/ffe_lane.toml
    signoff run signoff/demod_chip.toml
    python3 model/gen_cases.py       # regenerate the bench cases

`make signoff` runs its steps one after the other; the figures above come
from one such run in a clean clone of `2debcfc`. A whole run of the chip
takes about four hours, most of it in DRC's density deck.

`build/` holds every result and is never committed. The run records and the
runs table are in `runs/`.
