# Malayaite-DEMOD

Malayaite-DEMOD is a dual-channel ITU-T J.83 Annex B 64/256-QAM cable
demodulator with trellis decoder, built as a full chip in IHP SG13G2 at
137 MHz. Two tuners drive an on-die ADC pair, one pipeline at clk_core serves
both channels interleaved by sample, and the chip hands the decoded 7-bit
words of each channel to a host SoC on a forwarded clock. It holds one
hardened feed-forward equalizer lane (`ffe_lane`), five more two-port SRAMs,
the ADC macro and a 72-pad ring.

![Routed chip](runs/demod_chip-final-1.png)

The rest of the documents are in `doc/` (the plan, which is the
specification, and the interface, unit and ADC chapters) and the tool notes
in `tools/README.rst`.

**Status: not signed off.** The lane (`ffe_lane`) signs off (SIGNOFF PASS).
The chip routes to a GDS with seal ring and fill and meets timing in both
modes at every corner. In its last whole sign-off run every check that had
finished passed except the bench run `taps`, which also stopped the coverage
and mutant checks, and gate simulation, which failed from the same cause; the
DRC density deck was still running when these figures were written. Since
then the carrier and timing loops have changed (`doc/decoder.rst` and
`doc/frontend.rst`), and the chip's bench passes all 12 runs, but the layout
has not been built again from the new RTL, so the layout figures below are
those of the former RTL.

## Targets and results

Every figure below comes from commit `9814913`: both levels were built by
`make ffe_lane-final demod_chip-final demod_chip-gds`, judged by a whole
`signoff run --record` at each level (`runs/demod_chip-signoff-4.rst`,
`runs/ffe_lane-signoff-2.rst`; the chip's run was still in DRC when this was
written, so its figures are not yet in `runs/signoff.csv`) and by the project's own checks (`make
figures scan-shift reset-x`). The die is 2.40 x 2.58 mm. Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns setup uncertainty, on
parasitics that sign-off extracts.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| clk_core setup, func and shift | 7.30 ns, every corner | met at every corner, +0.286 ns worst | sign-off slack (figure from `--only slack` on the same layout) |
| Hold, func and shift | 50 ps uncertainty | met at every corner, +0.042 ns worst | sign-off slack (as above) |
| Flat timing across the lane's edge | met | setup +0.365 ns, hold +0.052 ns, every end met in both modes at both corners | `make flat-timing` |
| ffe_lane, whole sign-off | SIGNOFF PASS | PASS: setup +0.720 ns, hold +0.061 ns, DRC and LVS clean, coverage 100%, mutants 30 of 30 | `runs/ffe_lane-signoff-2.rst`, repeated at `9814913` |
| Decoded words against fwd_clk | within ±2.5 ns at 10 pF | met (sign-off port check) | sign-off sdc and slack |
| ADC clock pin against its capture flops | within 0.6 ns | 0.037 ns (slow), 0.024 ns (fast) | `make adc-skew` |
| Sustained throughput, both channels | at least 5.36 Msym/s | 5.4461 Msym/s (bench run `workload`, present RTL) | sign-off bench |
| Utilization of the free core | 53% | chip 53.1% (52.9% after the tree), lane 52.9% | `make utilization`, `make check-chip-floorplan` |
| Power, chip | | power check passes; the whole run prints its figure at its end (116.2 mW on an earlier layout of `5bf49fa`, 101.2 mW at `bb7b2a2`) | sign-off power |
| Static IR drop per core rail | 3% (2% top, 1% lane) | VDD 0.60% (7.15 mV), VSS 0.60% (7.19 mV) | sign-off ir |
| DRC | no violation | lane clean; on the chip the kit's main deck and all six extra decks gave no counted marker (only the recommended Pad.fR markers where bond pads meet their pad cells); the density deck was still running | sign-off drc |
| LVS | every pin on its net | lane clean; chip 27 of 27 items | sign-off lvs |
| Coverage of the chip's RTL | 90% | 99.3% of lines and 99.2% of branches over the 12 runs, present RTL | sign-off coverage |
| Cells | about 32,000 (estimate) | 49,264 at synthesis at the top with the present RTL (48,717 at `9814913`), 6,078 in the lane | sign-off size, `doc/plan.rst` |

## What is closed

- Specification (`doc/`), reference model (`model/`) with its bench cases,
  and the RTL of every unit (`rtl/`), with `FFE_LANES` set to 1.
- The top-level bench (`tb/demod_tb.sv`, 12 runs, all pass, also with the
  bench's seeds 2 and 3, and the workload run from 16 points of its record)
  and the lane's own bench (5 runs, all pass, 30 of 30 mutants caught).
- Both levels go from RTL to GDS under `make`; the chip routes with no
  overflow and no router violation, and meets setup and hold in func and
  shift at every corner, by sign-off and flat across the lane's edge.
- The chip's GDS has the kit's seal ring and our own metal and Activ fill
  (`make demod_chip-gds`, `flow/common/sealring_fill.py`, about two minutes).
- The ADC has a digital supply (`dvdd`, `dvss`) on the core grid, and its ten
  analog nets are routed nets that extraction reads (`doc/adc.rst`).
- Every register of the RTL pairs with the netlist in sign-off's rtl check,
  and the matched filter's per-channel registers are declared per channel.
- The lane signs off (SIGNOFF PASS), DRC and LVS included.
- The project's own checks pass on the routed chip: `make scan-shift` (four
  chains of 2,443/2,444/2,443/2,444 flops, the lane's segment of 1,155
  included, flushed at 25 MHz with `rst_n` and `spi_csn` high), `make
  reset-x` (no control output unknown after reset), and `make figures`
  (`scripts/figures.mk`): flat timing with the lane's parasitics joined into
  the chip's at its pins, utilization, ADC clock skew and the clock trees'
  spread and insertion at both levels and every corner.
- CI (`.ci/run`) runs `make ci`.

## What is open

Each item that a check fails stands in `signoff/pending` with its figure.

- The layout, extraction, timing and the final netlist's gate simulation
  have not been run on the present RTL, whose carrier loop and timing loop
  changed after the whole run of `9814913`. The synthesized netlist of the
  present RTL passes gate simulation in every run from three random starts
  and from all ones.
- The chip's bench catches 22 of 30 mutants drawn over all modules, under
  the bar of 26, and 16 of 20 in control logic. The eight survivors lie in
  units whose behaviour the bench does not yet observe closely enough.
- The chip's bench passes with the carrier's wide frequency gain lasting
  three or four lock windows (384 or 512 symbols), while blind fails with two
  and resets with five, so the margin is one window either way
  (`doc/decoder.rst`, Open points).
- The chip's DRC density deck (the fill's work) had not finished when these
  figures were written, so the chip's whole run has no
  verdict yet; its drc row stays in `signoff/pending`.
- The ADC's digital supply current (1.0 mA) and its place on the macro are
  our estimates, until the mixed-signal team's views replace ours.
- The strict antenna deck for the lane's boundary nets has not been run on
  the chip's GDS; the flow's own antenna check and sign-off's pass.
- The chip is 1.5 times its planned size (`doc/plan.rst`, Size).

## RTL freeze proposal

We propose to freeze the RTL at commit `5dd937e`, the last change to
`rtl/`. Its chip measures 999,493 um2 of standard cells after routing (48,717
cells at synthesis at the top, 6,078 in the lane). The outline that gives 53%
of the free core is a core of 1,680.00 x 1,855.98 um (491 rows) inside a die
of 2,400.00 x 2,581.74 um, with the lane at 760.32 x 502.74 um; `doc/plan.rst`
(Floorplan) gives the arithmetic. After freeze an RTL change needs a reason
from a report, a review or a failing test. The first such change followed:
the failing bench run `taps` led to the new carrier and timing loops, which
bring the chip to 49,264 cells at synthesis at the top, so the outline needs
checking against them when the layout is built again.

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

`make signoff` runs its steps one after the other; for the figures above the
same steps ran side by side (the lane's and the chip's sign-off at once, the
own checks beside them), from a clean worktree of `9814913`. A whole run of
the chip takes about three hours or more, most of it in DRC.

`build/` holds every result and is never committed. The run records and the
runs table are in `runs/`.
