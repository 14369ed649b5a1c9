#!/usr/bin/env python3
"""Random starts by the hundred on both chips, every word held to the sent ones.

  start_sets.py edges FOLDER      blind starts at both ends of the symbol-rate
                                  range (5.00 and 5.60 Msym/s), channel A
                                  256-QAM at one edge of the pull-in range and
                                  channel B 64-QAM at the other
  start_sets.py phases FOLDER     blind starts at 5.60 Msym/s, channel A
                                  256-QAM 200 ppm slow and B 64-QAM 200 ppm
                                  fast, with the symbol timing stepped over
                                  100 points of a symbol
  start_sets.py readback FOLDER   bring-up from taps that the chip converged
                                  and the host read back (the bench's
                                  readback run): both channels 256-QAM, half
                                  the starts at 5.360537 Msym/s with 150 to
                                  200 ppm either way, half at 5.45 Msym/s
                                  within 50 ppm
  start_sets.py nearby FOLDER     the same bring-up at 5.45 Msym/s, each
                                  channel's rate offset within 50 ppm and
                                  its carrier offset within 3 kHz
  start_sets.py bringups FOLDER   1,000 bring-ups from read-back taps, each
                                  channel drawn on its own: a third as the
                                  readback set's first half, a third as
                                  nearby, and a third at a symbol rate
                                  anywhere in 5.00 to 5.60 Msym/s with up to
                                  200 ppm and 10 kHz of offset; the host
                                  waits 30,000 cycles after both locks
                                  before it freezes the channels
  start_sets.py cases FOLDER      six bring-ups from read-back taps, each on
                                  its own chip, with the same wait

Each start draws its rate offsets, carrier offsets, carrier phases and
symbol timing from its own seed. The cases do not depend on the chip, so one
case serves both benches. An edges run must raise timing lock within 0.5 ms
(68,500 cycles) of the enable, lock both channels, keep both locks for
50,000 cycles and send no wrong word. A readback or nearby run must keep
both locks from their rise through its 55,000 cycles after FREEZE is
cleared, decode at the symbol rate and send no wrong word with lock high
from the enable on. In the bringups and cases sets both locks must also
hold from the blind lock through the tap reads. The check passes when every
run passes. With
--samples the cases are cut short, and a cut of 20,000 ADC samples must fail
the check.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import decoder_check  # noqa: E402
import gen_cases  # noqa: E402

CHIPS = {"demod_chip": 1, "demod_chip_2l": 2}
STARTS = {"bringups": 1000, "cases": 6, "phases": 100}
FIRST_SEED = {"edges": 1000, "phases": 3000, "readback": 2000, "nearby": 4000, "bringups": 10000, "cases": 9000}
SAMPLES = {"edges": 200000, "phases": 200000, "readback": 260000, "nearby": 260000, "bringups": 400000,
           "cases": 400000}
# the bench's run of each set, which reads the case of the same name
TESTS = {"edges": "blind", "phases": "blind", "readback": "readback", "nearby": "readback", "bringups": "readback",
         "cases": "readback"}

# Bring-ups from read-back taps reported to fail with the timing loop's
# hand-over: chip, symbol rate, and each channel's rate offset (ppm) and
# carrier offset (Hz). Cases a to c sent wrong words with lock high right at
# the lock, d and e left a channel in DD without carrier lock, and in f
# channel A lost its lock while frozen for the tap reads. The reports give
# no carrier phase or symbol timing, so these come from the seed.
CASES = [
    ("demod_chip_2l", 5.45e6, ((-38, -2074), (3, -834))),
    ("demod_chip_2l", 5.45e6, ((-23, -688), (-48, -563))),
    ("demod_chip_2l", 5.360537e6, ((150, 826), (-150, -1590))),
    ("demod_chip", 5.360537e6, ((-192, 2628), (192, -2414))),
    ("demod_chip_2l", 5.360537e6, ((-199, 2737), (199, 741))),
    ("demod_chip_2l", 5.45e6, ((18, -1482), (21, 2901))),
]

# the host's settings for every start (integration notes)
BENCH = {
    "edges": {"lock_window": 6, "timeout_blind": "0x0400", "blind_cycles": 300000, "hold_cycles": 50000,
              "poll_cycles": 200, "timing_lock_cycles": 68500, "quick_blind": 1},
    "phases": {"lock_window": 6, "timeout_blind": "0x0400", "blind_cycles": 300000, "hold_cycles": 50000,
               "poll_cycles": 200, "timing_lock_cycles": 68500, "quick_blind": 1},
    "readback": {"lock_window": 6, "timeout_blind": "0x0400", "blind_cycles": 300000},
    "nearby": {"lock_window": 6, "timeout_blind": "0x0400", "blind_cycles": 300000},
    "bringups": {"lock_window": 6, "timeout_blind": "0x0400", "blind_cycles": 400000, "settle_cycles": 30000},
    "cases": {"lock_window": 6, "timeout_blind": "0x0400", "blind_cycles": 400000, "settle_cycles": 30000},
}


def draw(kind, seed):
    """Symbol rate and per channel (QAM order, rate offset in ppm, carrier offset
    in Hz, intermediate frequency, carrier phase, symbol timing) of one start."""
    rng = np.random.default_rng(seed)
    index = seed - FIRST_SEED[kind]
    span = 3000
    if kind == "cases":
        rate, offsets = CASES[index][1:]
        frequencies, orders = (16e6, 15.6e6), (256, 256)
        ppms = tuple(ppm for ppm, _ in offsets)
    elif kind == "bringups":
        frequencies, orders = (16e6, 15.6e6), (256, 256)
        if index % 3 == 0:
            rate = 5.360537e6
            ppms = tuple(round(rng.choice((-1, 1)) * rng.uniform(150, 200)) for _ in range(2))
        elif index % 3 == 1:
            rate = 5.45e6
            ppms = tuple(round(rng.uniform(-50, 50)) for _ in range(2))
        else:
            rate = round(rng.uniform(5.00e6, 5.60e6), -2)
            ppms = tuple(round(rng.uniform(-200, 200)) for _ in range(2))
            span = 10000
    elif kind == "nearby":
        rate, frequencies, orders = 5.45e6, (16e6, 15.6e6), (256, 256)
        ppms = tuple(round(rng.uniform(-50, 50)) for _ in range(2))
    elif kind != "readback":
        rate = 5.00e6 if index % 2 == 0 else 5.60e6
        sign = 1 if (index // 2) % 2 == 0 else -1
        orders, ppms, frequencies = (256, 64), (200 * sign, -200 * sign), (16e6, 16e6)
    else:
        frequencies = (16e6, 15.6e6)
        orders = (256, 256)
        if index % 2 == 0:
            rate = 5.360537e6
            sign = 1 if (index // 2) % 2 == 0 else -1
            ppms = (round(sign * rng.uniform(150, 200)), round(-sign * rng.uniform(150, 200)))
        else:
            rate = 5.45e6
            ppms = tuple(round(rng.uniform(-50, 50)) for _ in range(2))
    carriers = tuple(round(rng.uniform(-span, span)) for _ in range(2))
    if kind == "cases":
        carriers = tuple(carrier for _, carrier in CASES[index][2])
    phases = tuple(round(rng.uniform(0, 2 * np.pi), 3) for _ in range(2))
    timings = tuple(round(rng.uniform(0, 1), 3) for _ in range(2))
    if kind == "phases":
        rate, orders, ppms, frequencies = 5.60e6, (256, 64), (-200, 200), (16e6, 16e6)
        carriers = (-444, -306)
        timings = (index / 100, (index / 100 + 0.5) % 1.0)
    return rate, tuple(zip(orders, ppms, carriers, frequencies, phases, timings))


def describe(kind, seed):
    rate, specs = draw(kind, seed)
    return (f"{rate / 1e6:.6f} Msym/s, "
            + ", ".join(f"{name} {qam}-QAM {ppm:+d} ppm {carrier:+d} Hz timing {timing:.3f}"
                        for name, (qam, ppm, carrier, _, _, timing) in zip("AB", specs)))


def write_case(folder, kind, seed, samples):
    output = os.path.join(folder, "cases", f"{kind}_{seed}_{samples}")
    name = TESTS[kind]
    if os.path.exists(os.path.join(output, name, "params.txt")):
        return output
    rate, specs = draw(kind, seed)
    channels = [gen_cases.channel(qam, seed * 2 + n, rate, blind=True, intermediate_frequency=frequency,
                                  carrier_offset=carrier, carrier_phase=phase, start_phase=timing,
                                  rate_offset_ppm=ppm, es_n0_db=37)
                for n, (qam, ppm, carrier, frequency, phase, timing) in enumerate(specs)]
    purpose = ("bring-up from read-back taps, " if TESTS[kind] == "readback"
               else "blind start at an edge of the pull-in range, ") + describe(kind, seed)
    case = gen_cases.Case(samples, channels[0], channels[1], False, purpose, bench=BENCH[kind])
    gen_cases.generate(name, with_taps=False, output=output, table={name: case})
    return output


def run(folder, kind, chip, binary, seed, samples):
    cases = os.path.join(folder, "cases", f"{kind}_{seed}_{samples}")
    test = TESTS[kind]
    log = os.path.join(folder, chip, f"{kind}_{seed}_{samples}.log")
    with open(log, "w") as handle:
        status = subprocess.call([binary, "+verilator+seed+1", f"+test={test}", "+period_ns=7.3",
                                  f"+cases={cases}", "+sent_words_only"],
                                 cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    lines = open(log).read().splitlines()
    passed = status == 0 and "BENCH PASS" in lines
    failures = [line for line in lines if line.startswith(("FAIL", "%Error", "ERROR"))]
    text = (f"{chip} {kind} seed {seed} ({describe(kind, seed)}): "
            + ("BENCH PASS" if passed else f"bench fails: {failures[0] if failures else 'no verdict'}")
            + f", see {log}")
    return passed, text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=sorted(FIRST_SEED))
    parser.add_argument("folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--chips", default=",".join(CHIPS))
    parser.add_argument("--starts", type=int, help="starts of the set (default 120, 100 for phases, 1,000 for bringups)")
    parser.add_argument("--seeds", help="comma-separated seeds to run instead")
    parser.add_argument("--samples", type=int, help="cut every case to so many ADC samples")
    args = parser.parse_args()

    folder = os.path.abspath(args.folder)
    chips = args.chips.split(",")
    if any(chip not in CHIPS for chip in chips):
        parser.error(f"chips are {', '.join(CHIPS)}")
    samples = args.samples or SAMPLES[args.kind]
    seeds = ([int(seed) for seed in args.seeds.split(",")] if args.seeds
             else list(range(FIRST_SEED[args.kind],
                             FIRST_SEED[args.kind] + (args.starts or STARTS.get(args.kind, 120)))))
    binaries = {}
    for chip in chips:
        os.makedirs(os.path.join(folder, chip), exist_ok=True)
        binaries[chip] = decoder_check.build(os.path.join(folder, chip), args.jobs, chip)
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(write_case, [folder] * len(seeds), [args.kind] * len(seeds), seeds,
                      [samples] * len(seeds)))
    jobs = [(chip, seed) for seed in seeds for chip in chips
            if args.kind != "cases" or CASES[seed - FIRST_SEED["cases"]][0] == chip]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(folder, args.kind, job[0], binaries[job[0]], job[1], samples),
                                jobs))
    for _, text in results:
        print(text)
    for chip in chips:
        runs = [passed for (name, _), (passed, _) in zip(jobs, results) if name == chip]
        print(f"{chip}: {sum(runs)} of {len(runs)} {args.kind} starts pass")
    misses = sum(1 for passed, _ in results if not passed)
    if misses:
        print(f"FAIL {args.kind} starts: {len(results) - misses} of {len(results)} runs pass")
        return 1
    print(f"PASS {args.kind} starts: all {len(results)} runs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
