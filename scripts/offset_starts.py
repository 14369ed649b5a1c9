#!/usr/bin/env python3
"""Starts with symbol-rate and carrier offsets on both chips, from kept taps or blind.

  offset_starts.py kept FOLDER   bring-up from kept taps: both channels
                                 256-QAM with the model's converged taps,
                                 written while the channels wait in TIMING
                                 with FREEZE and DD_START set; then FREEZE
                                 is cleared (the bench's kept run)
  offset_starts.py top FOLDER    blind starts at the top of the symbol-rate
                                 range, channel A 256-QAM and channel B
                                 64-QAM at the edges of the pull-in range
                                 (the bench's blind run)

The model writes one case per start of the set's table into FOLDER. Each
chip's bench runs it with the words held to the sent ones: both channels
must lock, the kept run then decodes for 50,000 cycles and the blind run
for 50,000 cycles after the later lock, and every word must be right. The
check passes when every run passes. With --samples the cases are cut short,
and a cut of 20,000 ADC samples, shorter than the locks need, must fail the
check.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import decoder_check  # noqa: E402
import gen_cases  # noqa: E402

CHIPS = {"demod_chip": 1, "demod_chip_2l": 2}

# The top of the symbol-rate range (front-end chapter)
TOP_RATE = 5.60e6

# seed: symbol rate, then per channel (QAM order, rate offset in ppm, carrier
# offset in Hz, intermediate frequency)
STARTS = {
    "kept": {
        81: (5.360537e6, (256, 167, 1216, 16e6), (256, -167, 584, 15.6e6)),
        82: (5.360537e6, (256, -185, -700, 16e6), (256, 195, 1500, 15.6e6)),
        83: (5.360537e6, (256, 200, 300, 16e6), (256, -150, -2000, 15.6e6)),
        84: (5.45e6, (256, -34, -235, 16e6), (256, 19, 771, 15.6e6)),
        85: (5.45e6, (256, 26, 1055, 16e6), (256, 37, 2805, 15.6e6)),
    },
    "top": {
        91: (TOP_RATE, (256, -200, 1500, 16e6), (64, 200, -800, 16e6)),
        92: (TOP_RATE, (256, 200, -1200, 16e6), (64, -200, 1900, 16e6)),
        93: (TOP_RATE, (256, 200, 400, 16e6), (64, 200, -1500, 16e6)),
        94: (TOP_RATE, (256, -200, -1800, 16e6), (64, -200, 600, 16e6)),
    },
}

# Echoes of each channel, as (delay in symbols, gain): the blind starts' 64-QAM
# channel B takes the echo of the chip's blind case
ECHOES = {"kept": ([], []), "top": ([], [(2, 0.04 - 0.02j)])}

# ADC samples per case, and for the blind run the cycles that the bench waits
# for both locks and then decodes, and the cycles between its status reads:
# a clean channel can pass BLIND within the bench's usual 1,500
SAMPLES = {"kept": 100000, "top": 200000}
BLIND_CYCLES = 300000
HOLD_CYCLES = 50000
POLL_CYCLES = 200


def write_case(folder, kind, seed, ffe_lanes, samples):
    rate, *specs = STARTS[kind][seed]
    output = os.path.join(folder, f"cases_{kind}_{ffe_lanes}l_{seed}_{samples}")
    channels = [gen_cases.channel(qam, seed * 2 + n, rate, blind=kind == "top", intermediate_frequency=frequency,
                                  carrier_offset=carrier, carrier_phase=0.4 + 1.7 * n,
                                  start_phase=0.52 + 0.05 * n, rate_offset_ppm=ppm, es_n0_db=37,
                                  echoes=ECHOES[kind][n])
                for n, (qam, ppm, carrier, frequency) in enumerate(specs)]
    purpose = (f"{'bring-up from kept taps' if kind == 'kept' else 'blind start'}, {rate / 1e6:.6f} Msym/s, "
               + ", ".join(f"{name} {qam}-QAM {ppm:+d} ppm {carrier:+d} Hz"
                           for name, (qam, ppm, carrier, _) in zip("AB", specs)))
    name = "kept" if kind == "kept" else "blind"
    # Channel B leaves BLIND at its first window end once the timing loop is
    # ready, which can fall between two status reads, so the blind run waives
    # the check that a read finds it there
    bench = {} if kind == "kept" else {"blind_cycles": BLIND_CYCLES, "hold_cycles": HOLD_CYCLES,
                                         "poll_cycles": POLL_CYCLES, "quick_blind": 1}
    case = gen_cases.Case(samples, channels[0], channels[1], kind == "kept", purpose, bench=bench)
    gen_cases.generate(name, with_taps=kind == "kept", output=output, ffe_lanes=ffe_lanes, table={name: case})
    return output, name


def run(folder, kind, chip, binary, seed, samples):
    cases, test = write_case(folder, kind, seed, CHIPS[chip], samples)
    log = os.path.join(folder, f"{chip}_{kind}_{seed}_{samples}.log")
    with open(log, "w") as handle:
        subprocess.call([binary, "+verilator+seed+1", f"+test={test}", "+period_ns=7.3", f"+cases={cases}",
                         "+sent_words_only"], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    lines = open(log).read().splitlines()
    passed = "BENCH PASS" in lines
    locks = [line.split(" lock at ")[1].split()[0] for line in lines
             if line.startswith("channel ") and " lock at " in line]
    rate, *specs = STARTS[kind][seed]
    text = (f"{chip} {kind} seed {seed} ({rate / 1e6:.3f} Msym/s, "
            + ", ".join(f"{name} {qam}-QAM {ppm:+d} ppm {carrier:+d} Hz"
                        for name, (qam, ppm, carrier, _) in zip("AB", specs))
            + f"): {'BENCH PASS' if passed else 'bench fails'}, lock rises at "
            + (", ".join(f"{float(ns) / 1e3:.0f}" for ns in locks) + " us" if locks else "none")
            + f", see {log}")
    return passed, text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=sorted(STARTS))
    parser.add_argument("folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--chips", default=",".join(CHIPS))
    parser.add_argument("--samples", type=int, help="cut every case to so many ADC samples")
    args = parser.parse_args()

    folder = os.path.abspath(args.folder)
    chips = args.chips.split(",")
    if any(chip not in CHIPS for chip in chips):
        parser.error(f"chips are {', '.join(CHIPS)}")
    samples = args.samples or SAMPLES[args.kind]
    binaries = {}
    for chip in chips:
        os.makedirs(os.path.join(folder, chip), exist_ok=True)
        binaries[chip] = decoder_check.build(os.path.join(folder, chip), args.jobs, chip)
    jobs = [(chip, seed) for seed in STARTS[args.kind] for chip in chips]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(folder, args.kind, job[0], binaries[job[0]], job[1], samples),
                                jobs))
    for _, text in results:
        print(text)
    misses = sum(1 for passed, _ in results if not passed)
    if misses:
        print(f"FAIL {args.kind} starts: {len(results) - misses} of {len(results)} runs pass")
        return 1
    print(f"PASS {args.kind} starts: all {len(results)} runs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
