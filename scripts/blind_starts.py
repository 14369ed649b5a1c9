#!/usr/bin/env python3
"""Blind 256-QAM starts with symbol-rate and carrier offsets on both chips.

The model writes five blind cases into FOLDER: channel A is each chip's own
blind channel A, channel B is 256-QAM with the rate and carrier offsets of the
table below (the starts of run record "demod_chip_2l: blind acquisition of
256-QAM with a symbol-rate offset"). Each chip's bench runs its blind run on
every case, with the words held to the sent ones, and the check passes when
channel B locks in every run. The bench's own verdict is printed beside it:
it asks for 100 words of each channel within 6,000 cycles of the later lock,
which a channel at 2.15 Msym/s does not deliver. With --cycles the runs are
cut short, and a cut of 20,000 cycles, before any lock, must fail the check.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from dataclasses import replace

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import decoder_check  # noqa: E402
import gen_cases  # noqa: E402

CHIPS = {"demod_chip": 1, "demod_chip_2l": 2}

# seed: (symbol rate or None for 256-QAM's nominal, rate offset in ppm, carrier offset in Hz,
# intermediate frequency, bench cycles, samples); the stimulus holds at most 2^18 codes
STARTS = {
    71: (None, -126, 134, 15e6, 300000, 160000),
    72: (None, 118, -300, 15.75e6, 300000, 160000),
    73: (None, -110, 6000, 15.75e6, 300000, 160000),
    74: (None, 130, -6500, 15.75e6, 300000, 160000),
    75: (2.15e6, -60, 500, 15.75e6, 600000, 262144),
}


def write_case(folder, seed, ffe_lanes, cut=None):
    rate, ppm, carrier, intermediate, cycles, samples = STARTS[seed]
    cycles = cut or cycles
    output = os.path.join(folder, f"cases_{ffe_lanes}l_{seed}_{cycles}")
    blind = gen_cases.cases_for(ffe_lanes)["blind"]
    channel_b = gen_cases.channel(256, seed, rate, blind=True, intermediate_frequency=intermediate,
                                  carrier_offset=carrier, carrier_phase=1.3, start_phase=0.53,
                                  rate_offset_ppm=ppm, es_n0_db=37)
    case = replace(blind, samples=samples, channel_b=channel_b, bench={"blind_cycles": cycles},
                   purpose=f"blind start, channel B 256-QAM {ppm:+d} ppm, carrier {carrier:+d} Hz")
    gen_cases.generate("blind", with_taps=False, output=output, ffe_lanes=ffe_lanes, table={"blind": case})
    return output


def run(folder, chip, binary, seed, cut):
    cases = write_case(folder, seed, CHIPS[chip], cut)
    log = os.path.join(folder, f"{chip}_{os.path.basename(cases)[len('cases_'):]}.log")
    with open(log, "w") as handle:
        subprocess.call([binary, "+verilator+seed+1", "+test=blind", "+period_ns=7.3", f"+cases={cases}",
                         "+sent_words_only"], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    lines = open(log).read().splitlines()
    lock = next((line.split()[-2] for line in lines if line.startswith("channel b locked at")), None)
    bench = "BENCH PASS" if "BENCH PASS" in lines else "bench fails"
    rate, ppm, carrier = STARTS[seed][:3]
    text = (f"{chip} seed {seed} ({(rate or 5.360537e6) / 1e6:.3f} Msym/s, {ppm:+d} ppm, {carrier:+d} Hz): "
            + (f"channel B locks at {float(lock) / 1e3:.0f} us" if lock else "channel B does not lock")
            + f", {bench}, see {log}")
    return lock is not None, text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cycles", type=int, help="cut every run to so many cycles")
    args = parser.parse_args()

    folder = os.path.abspath(args.folder)
    binaries = {}
    for chip in CHIPS:
        os.makedirs(os.path.join(folder, chip), exist_ok=True)
        binaries[chip] = decoder_check.build(os.path.join(folder, chip), args.jobs, chip)
    jobs = [(chip, seed) for seed in STARTS for chip in CHIPS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(folder, job[0], binaries[job[0]], job[1], args.cycles), jobs))
    for _, text in results:
        print(text)
    misses = sum(1 for locked, _ in results if not locked)
    if misses:
        print(f"FAIL blind starts: channel B locks in {len(results) - misses} of {len(results)} runs")
        return 1
    print(f"PASS blind starts: channel B locks in all {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
