# Malayaite-DEMOD

Malayaite-DEMOD is a dual-channel ITU-T J.83 Annex B 64/256-QAM cable
demodulator with trellis decoder, built as a full chip in IHP SG13G2 at
137 MHz. Two tuners drive an on-die ADC pair, one pipeline at clk_core serves
both channels interleaved by sample, and the chip hands the decoded 7-bit
words of each channel to a host SoC on a forwarded clock. It holds one
hardened feed-forward equalizer lane (`ffe_lane`), five more two-port SRAMs,
the ADC macro and a 72-pad ring.

![Placed chip](runs/demod_chip-place-2.png)

The rest of the documents are in `doc/` (the plan, which is the
specification, and the interface, unit and ADC chapters) and the tool notes
in `tools/README.rst`.

**Status: not signed off.** The lane (`ffe_lane`) signs off (SIGNOFF PASS).
The chip routes to GDS and meets timing in both modes, but items listed
below and in `signoff/pending` are open, and its GDS has no seal ring or fill
yet.

## Targets and results

The chip's figures come from the layout of commit `10d9cdf` (timing) and
`bb7b2a2` (the rest), the lane's from `10d9cdf`, the bench figures from
`bb7b2a2`. The die is 2.40 x 2.59 mm. Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.22 ns setup uncertainty, on parasitics that
sign-off extracts.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| clk_core setup, func and shift | 7.30 ns, every corner | met at every corner (+0.20 ns worst before the last mends) | `runs/demod_chip-signoff-3.rst` |
| Hold, func and shift | 50 ps uncertainty | met at every corner (+0.036 ns worst) | `runs/demod_chip-signoff-3.rst` |
| ffe_lane, whole sign-off | SIGNOFF PASS | PASS: setup +0.720 ns, hold +0.061 ns, DRC and LVS clean, coverage 100%, mutants 30 of 30 | `runs/ffe_lane-signoff-2.rst` |
| Decoded words against fwd_clk | within ±2.5 ns at 10 pF | met (sign-off port check) | `runs/demod_chip-signoff-3.rst` |
| ADC clock pin against its capture flops | within 0.6 ns | 0.092 ns (slow), 0.045 ns (fast) | `make adc-skew`, layout of `bb7b2a2` |
| Sustained throughput, both channels | at least 5.36 Msym/s | 5.4438 Msym/s (bench run `workload`) | sign-off bench check |
| Utilization of the free core | 53% | chip 52.5% (flow's count 52.6%), lane 52.9% | `make utilization`, layout of `bb7b2a2` |
| Power, chip | | 101.2 mW on the bench workload | sign-off power check, `bb7b2a2` |
| Static IR drop per core rail | 3% (2% top, 1% lane) | lane passes; chip not counted (ADC has no supply pin) | sign-off ir check |
| DRC, LVS | no violation | lane clean; chip LVS 27 of 28 items, chip DRC not run | `runs/ffe_lane-signoff-2.rst`, `runs/demod_chip-signoff-3.rst` |
| Coverage of the chip's RTL | 90% | 99.2% of lines and branches over 11 runs (sign-off's check stops at run taps) | `signoff/pending` |
| Cells | about 32,000 (estimate) | 47,920 at synthesis at the top, 6,078 in the lane | `doc/plan.rst`, Size |

## What is closed

- Specification (`doc/`), reference model (`model/`) with its bench cases,
  and the RTL of every unit (`rtl/`), with `FFE_LANES` set to 1.
- The top-level bench (`tb/demod_tb.sv`, 12 runs, 11 pass) and the lane's own
  bench (5 runs, all pass, 30 of 30 mutants caught).
- The SPI port is armed by the first fall of `spi_csn` after reset, in a flop
  that `spi_csn` clocks (clock `clk_csn`), so no path carries the host's 20 ns
  input delay into clk_core. Every crossing has a listed scheme.
- Both levels go from RTL to GDS under `make` in about 12 minutes; the chip
  routes with no overflow and no router violation, and meets setup and hold
  in func and shift at every corner.
- The lane signs off (SIGNOFF PASS), DRC and LVS included.
- The project's own checks run: `make scan-shift` (four chains of
  2,443/2,444/2,443/2,444 flops flushed at 25 MHz with `rst_n` and `spi_csn`
  high, passes), `make reset-x` (no control output unknown after reset,
  passes), `make flat-timing`, `make utilization`, `make adc-skew` and
  `make clock-skew` (`scripts/figures.mk`). `make signoff` builds every level
  and runs sign-off and these checks.
- CI (`.ci/run`) runs `make ci`.

## What is open

- Bench run `taps` fails: channel A's timing loop wanders (its integrator
  walks to about 210 ppm on a signal without rate offset) and 34 wrong words
  leave while lock is high. The same wander breaks the workload case from
  other start points of its record; the timing error detector needs work
  (`doc/frontend.rst` and `doc/decoder.rst`, Open points). While it fails,
  sign-off draws no mutants at the chip and judges no coverage, and gate
  simulation fails that run and some random start states.
- The ADC's views have no supply pin, so the macro check and the chip's IR
  drop fail; the analog nets' parasitics are a sign-off extraction limit
  (`tool:` row).
- The rtl check cannot match 34 registers of the matched filter (per-channel
  arrays); no eqcheck proof of them yet.
- No seal ring or fill in the chip's GDS: the fill script
  (`flow/common/sealring_fill.py`) did not finish on the whole die, so the
  chip's DRC is not run.
- Flat timing shows a 7 ps setup miss inside the lane when it is timed in the
  chip, and the chip's free-core utilization is 52.5% against 53%.
- The chip is 1.5 times its planned size.

## RTL freeze proposal

We propose to freeze the RTL at commit `bb7b2a2`. Its chip measures 993,758
um2 of standard cells after routing (47,920 cells at synthesis at the top,
6,078 in the lane). The outline that gives 53% of the free core is a core of
1,680.00 x 1,859.76 um (492 rows) inside a die of 2,400.00 x 2,585.52 um, with
the lane at 760.32 x 502.74 um; `doc/plan.rst` (Floorplan) gives the
arithmetic. After freeze an RTL change needs a reason from a report, a review
or a failing test; the timing loop of run `taps` is the first expected one.

## Building

The design needs the installed tools that `tools/README.rst` lists (the
synthesis, layout, simulation and equivalence tools, OpenROAD, Yosys,
Verilator, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

    make ci                          # what CI runs: the test command
    make signoff                     # every level to GDS, sign-off and the own checks
    make ffe_lane-final demod_chip-final
    signoff run signoff/ffe_lane.toml
    signoff run signoff/demod_chip.toml
    python3 model/gen_cases.py       # regenerate the bench cases

`build/` holds every result and is never committed. The run records and the
runs table are in `runs/`.
