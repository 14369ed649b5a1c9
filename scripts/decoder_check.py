#!/usr/bin/env python3
"""Compares the chip's decoded words with the trellis reference, run on the decoder's own input.

Builds the chip bench with tb/decoder_probe.sv bound into the core, records what enters and leaves
the decoder in each bench run, and runs model/trellis_decoder.py on the recorded input. Every word
must match in value and cycle. The reference's words are also the ones that the sign-off bench
expects at the pins (tests/cases/decoded/), and the check fails when those files are stale.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import trellis_decoder  # noqa: E402

RUNS = ["workload", "qam64", "carrier_echo", "adjacent", "blind", "taps", "spi_cut", "resets", "dp_reset",
        "restart", "reset_transfer", "registers"]
CHIPS = ["demod_chip", "demod_chip_2l", "demod_chip_eco1", "demod_chip_2l_eco1"]
NAMES = "ab"

# A word that leaves the packer this many cycles or fewer before a datapath reset or the end of
# the run may still sit in the output FIFO then, so the pins need not show it.
LOSS_CYCLES = 12

# Channel a of taps decodes after its loops ran on the bench's random taps, so its words move with
# the bench's seed, and the bench does not hold them to the reference
UNCHECKED = {("taps", 0)}

# Runs of other records, each with the bench's options. Both chips also play the blind start of
# seed 1002 of scripts/start_sets.py's edge set (5.00 Msym/s, A 256-QAM 200 ppm slow, B 64-QAM
# 200 ppm fast), which that script writes into the check's folder: the only record that shows
# the 7-bit metric. Its bench holds the words at the pins to the sent words alone, and this check
# holds every word to the reference.
EXTRA_RUNS = {chip: {"edges_1002": ["+test=blind", "+sent_words_only"]} for chip in ("demod_chip", "demod_chip_2l")}
# Extra runs whose case a start set writes: the set and the seed
SET_CASES = {"edges_1002": ("edges", 1002)}

# Runs with a warm start, whose ERR_MEAN afterwards the bench holds to the recorded values
WARM_RUNS = {"dp_reset"}

# A build with --x-initial-edge clocks the random state once at time zero, before the bench's first
# reset falls in the first cycle, so the edge check judges nothing recorded in these cycles
START_CYCLES = 2

# Changes that the comparison must see, each on at least one run. The 7-bit metric shows where a
# compare of two costs 64 or more apart wraps: in the edge start of seed 1002, on five words on
# both chips, and in none of the bench's own records.
VARIANTS = {
    "metric width 7": trellis_decoder.Rules(metric_bits=7),
    "ties to the odd predecessor": trellis_decoder.Rules(odd_ties=True),
    "traceback depth 44": trellis_decoder.Rules(depth=44),
    "traceback depth 52": trellis_decoder.Rules(depth=52),
}

KIT_MODELS = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
# Revision B's revision field comes from the kit's tie cells, which the stand-ins lack
TIE_MODELS = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
STAND_INS = ["tb/unit/ctl_cells.sv", "tb/pad_cells.sv", "tb/adc_stimulus_pkg.sv", "tb/demod_adc_model.sv"]
VERILATOR_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                     "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique"]


def chip_design(chip):
    return json.load(open(os.path.join(ROOT, "designs", f"{chip}.json")))


def chip_defines(chip):
    """The bench's defines from the chip's design file; the two-lane derivative has DEMOD_CHIP_2L."""
    defines = chip_design(chip)["bench"].get("defines", {})
    return [f"-D{name}={value}" for name, value in defines.items()]


def reference_dir(chip):
    """The bench reads its reference words from the last data folder of its design file: the
    derivative's from tests/cases_2l, which the bench takes from its lane count, and revision B's
    from its own folders (tests/cases_revb, tests/cases_revb_2l), since its lock comes later."""
    return os.path.join(ROOT, chip_design(chip)["bench"]["data"][-1], "decoded")


def kit_models(chip):
    ties = any(path.endswith("/revision_ties.sv") for path in chip_design(chip)["files"])
    return KIT_MODELS + (TIE_MODELS if ties else [])


def bench_files(chip="demod_chip"):
    design = chip_design(chip)
    return STAND_INS + design["files"] + design["bench"]["files"] + ["tb/decoder_probe.sv"]


def build(out, jobs, chip="demod_chip", extra=()):
    """The bench with the probe, rebuilt when its sources or options change."""
    files = bench_files(chip)
    options = VERILATOR_OPTIONS + chip_defines(chip) + list(extra)
    digest = hashlib.sha256()
    for path in files:
        digest.update(open(os.path.join(ROOT, path), "rb").read())
    models = kit_models(chip)
    digest.update(" ".join(options + models).encode())
    key = digest.hexdigest()
    binary = os.path.join(out, "obj", "bench")
    key_file = os.path.join(out, "bench.key")
    if os.path.exists(binary) and os.path.exists(key_file) and open(key_file).read() == key:
        return binary
    with open(os.path.join(out, "files.f"), "w") as handle:
        for path in models:
            handle.write(f"-v {path}\n")
        handle.write("\n".join(files) + "\n")
    command = (["verilator"] + options + ["-j", str(jobs), "--top-module", "demod_tb",
               "-Mdir", os.path.join(out, "obj"), "-o", "bench", "-f", os.path.join(out, "files.f")])
    with open(os.path.join(out, "build.log"), "w") as log:
        status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(binary):
        sys.exit(f"FAIL decoder check: the bench does not build, see {out}/build.log")
    open(key_file, "w").write(key)
    return binary


def record(binary, out, run, options=None):
    """The record of one bench run, and whether the run passed or failed on its reference words
    alone (None). A run that fails stops before the record's end line, so its last event stands
    in for it. A run of another record gives its bench options."""
    path = os.path.join(out, f"{run}.rec")
    log = os.path.join(out, f"{run}.log")
    with open(log, "w") as handle:
        subprocess.call([binary, "+verilator+seed+1"] + (options or [f"+test={run}"])
                        + ["+period_ns=7.3", f"+decoder_record={path}"],
                        cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=300)
    lines = open(log).read().splitlines()
    events = trellis_decoder.read_record(path)
    if "BENCH PASS" in lines:
        return events, True
    faults = [line for line in lines if line.startswith("FAIL")]
    if "BENCH FAIL" in lines and faults and all("the reference" in line for line in faults):
        if events and events[-1][1] != "E":
            events.append((events[-1][0], "E", []))
        return events, None
    sys.exit(f"FAIL decoder check: bench run {run} did not pass, see {log}")


def start_record(binary, out, run, seed, start):
    """The decoder's inputs in one bench run from a start of all zeros (0) or random values (2)."""
    path = os.path.join(out, f"{run}_seed{seed}_start{start}.rec")
    log = os.path.join(out, f"{run}_seed{seed}_start{start}.log")
    with open(log, "w") as handle:
        subprocess.call([binary, f"+verilator+seed+{seed}", f"+verilator+rand+reset+{start}", f"+test={run}",
                         "+period_ns=7.3", f"+decoder_record={path}"],
                        cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=300)
    if "BENCH PASS" not in open(log).read().splitlines():
        sys.exit(f"FAIL decoder check: bench run {run} from start {start} did not pass, see {log}")
    return [(cycle, fields) for cycle, kind, fields in trellis_decoder.read_record(path) if kind == "S"]


def compare_starts(binary, out, run, seed):
    """Failures where the equalizer sums from a random start differ from those of a zero start."""
    zero = start_record(binary, out, run, seed, 0)
    random = start_record(binary, out, run, seed, 2)
    for index, (want, got) in enumerate(zip(zero, random)):
        if want != got:
            return [f"{run} seed {seed}: equalizer sum {index} from a random start is {got}, from zeros {want}"]
    if len(zero) != len(random):
        return [f"{run} seed {seed}: {len(random)} equalizer sums from a random start, {len(zero)} from zeros"]
    print(f"{run} seed {seed}: {len(zero)} equalizer sums equal from zeros and from random values")
    return []


def edge_run(binary, out, run, seed, flip, offset=0):
    """One bench run from random flop values, held to the reference on its own record. Returns
    the words compared and the failures."""
    name = f"{run} seed {seed}" + (f" offset {offset}" if offset else "")
    stem = f"{run}_seed{seed}" + (f"_offset{offset}" if offset else "")
    path = os.path.join(out, f"{stem}.rec")
    log = os.path.join(out, f"{stem}.log")
    with open(log, "w") as handle:
        subprocess.call([binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2", "+asserts_after_reset",
                         f"+test={run}", "+period_ns=7.3", f"+decoder_record={path}", f"+adc_start={offset}"],
                        cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=300)
    if "BENCH PASS" not in open(log).read().splitlines():
        return 0, [f"{name}: the bench run did not pass, see {log}"]
    events = [event for event in trellis_decoder.read_record(path) if event[0] > START_CYCLES]
    if flip:
        words = [n for n, event in enumerate(events) if event[1] == "W" and event[2][0] == 0]
        if words:
            cycle, kind, fields = events[words[len(words) // 2]]
            events[words[len(words) // 2]] = (cycle, kind, [fields[0], fields[1] ^ 1])
    result, _ = compare(events)
    failures = []
    total = 0
    for chan in range(2):
        words, misses, first = result[chan]
        total += words
        print(f"{name} channel {NAMES[chan]}: {words} words, {misses} differ from the reference"
              + (f", first at {first}" if first else ""))
        if misses:
            failures.append(f"{name} channel {NAMES[chan]}")
    return total, failures


def random_edge_check(runs, seeds, out, jobs, flip, chip, offsets=1):
    """Runs from random flop values in a build that gives every net that starts low a falling edge at
    time zero, so that the datapath clear acts on the flops of gated clocks as the silicon's level
    does. Every word is held to the trellis reference, as decoder-check holds the runs from zeros.
    With offsets over 1, each run also starts its record 1 to offsets - 1 codes in."""
    os.makedirs(out, exist_ok=True)
    binary = build(out, jobs, chip, ["--x-initial-edge"])
    jobs_list = [(run, seed, offset) for run in runs for seed in seeds for offset in range(offsets)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda job: edge_run(binary, out, job[0], job[1], flip, job[2]), jobs_list))
    failures = [failure for _, found in results for failure in found]
    words = sum(total for total, _ in results)
    for failure in failures:
        print(f"FAIL edge check: {failure}")
    if failures:
        failed_runs = sum(1 for _, found in results if found)
        print(f"FAIL edge check: {failed_runs} of {len(jobs_list)} runs from random starts failed")
    else:
        print(f"PASS edge check: {words} words of {len(jobs_list)} runs from random starts equal the reference")
    return 1 if failures else 0


def compare(events, rules=trellis_decoder.CHIP):
    """Mismatches of the reference against the recorded words, per channel: (count, first text)."""
    reference, recorded = trellis_decoder.replay(events, rules)
    result = []
    for chan in range(2):
        misses = 0
        first = None
        words = 0
        for segment, (expected, seen) in enumerate(zip(reference[chan], recorded[chan])):
            words += len(seen)
            for index in range(max(len(expected), len(seen))):
                want = expected[index] if index < len(expected) else None
                got = seen[index] if index < len(seen) else None
                if want != got:
                    misses += 1
                    if first is None:
                        first = f"segment {segment} word {index}: reference {want}, chip {got} (cycle, word)"
        result.append((words, misses, first))
    return result, reference


def pin_words(events, reference, chan):
    """The reference's words that the pins must show, each with its optional mark."""
    breaks = [cycle for cycle, kind, _ in events if kind in "RE"]
    lines = []
    for segment in reference[chan]:
        for cycle, word in segment:
            optional = any(0 <= stop - cycle <= LOSS_CYCLES for stop in breaks)
            lines.append(f"{'?' if optional else ''}{word:02x}")
    return lines


def err_mean_check(run, out, write, chip):
    """The ERR_MEAN values that the bench prints after a warm start, against those it holds them to,
    which --write records. Returns the failures."""
    lines = [line.split() for line in open(os.path.join(out, f"{run}.log")).read().splitlines()
             if line.startswith("channel ") and "ERR_MEAN" in line and "after the warm start" in line]
    if not lines:
        return [f"bench run {run} printed no ERR_MEAN after its warm start"]
    text = "\n".join([f"// scripts/decoder_check.py made this file: ERR_MEAN of each channel after the warm start",
                      f"// of bench run {run}, as the RTL gave it from a start of all zeros"]
                     + [f"{fields[1].rstrip(':')} {fields[3]}" for fields in lines]) + "\n"
    path = os.path.join(reference_dir(chip), f"{run}_err_mean.txt")
    print(f"{run}: " + ", ".join(f"ERR_MEAN {fields[1].rstrip(':')} {fields[3]}" for fields in lines))
    if write:
        open(path, "w").write(text)
    elif not os.path.exists(path) or open(path).read() != text:
        return [f"{os.path.relpath(path, ROOT)} is stale"]
    return []


def reference_text(run, chan, lines):
    head = [f"// scripts/decoder_check.py made this file: the words of model/trellis_decoder.py on the decoder's",
            f"// input in bench run {run}, channel {NAMES[chan]}; ? marks a word that a reset or the end may cut"]
    return "\n".join(head + lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", default=RUNS)
    parser.add_argument("--chip", choices=CHIPS, default="demod_chip")
    parser.add_argument("--out", help="work folder (default build/decoder, and build/decoder_2l, build/decoder_eco1 "
                                      "or build/decoder_2l_eco1 after the chip's name)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--write", action="store_true", help="write the sign-off bench's reference words")
    parser.add_argument("--flip", action="store_true", help="flip one recorded word, which must fail the check")
    parser.add_argument("--random-start", type=int, metavar="SEED",
                        help="compare the equalizer sums of each run from zeros and from random values")
    parser.add_argument("--random-edge", metavar="SEEDS",
                        help="hold runs from random values, with the clear's edge at time zero, to the reference")
    parser.add_argument("--offsets", type=int, default=1, metavar="N",
                        help="with --random-edge, also start each run's record 1 to N - 1 codes in")
    args = parser.parse_args()

    args.out = args.out or os.path.join(ROOT, "build", "decoder" + args.chip[len("demod_chip"):])
    if args.random_edge:
        seeds = [int(seed) for seed in args.random_edge.split(",")]
        return random_edge_check(args.runs, seeds, os.path.join(args.out, "edge"), args.jobs, args.flip, args.chip,
                                 args.offsets)
    os.makedirs(args.out, exist_ok=True)
    binary = build(args.out, args.jobs, args.chip)
    references = reference_dir(args.chip)
    if args.write:
        os.makedirs(references, exist_ok=True)
    if args.random_start is not None:
        failures = []
        for run in args.runs:
            failures += compare_starts(binary, args.out, run, args.random_start)
        for failure in failures:
            print(f"FAIL start check: {failure}")
        if not failures:
            print("PASS start check: equal sums from both starts")
        return 1 if failures else 0
    failures = []
    seen = {name: {} for name in VARIANTS}
    extra = EXTRA_RUNS.get(args.chip, {}) if args.runs == RUNS else {}

    for run in args.runs + list(extra):
        if run in extra:
            options = list(extra[run])
            if run in SET_CASES:
                import start_sets
                kind, seed = SET_CASES[run]
                folder = start_sets.write_case(os.path.join(args.out, "start_sets"), kind, seed,
                                               start_sets.SAMPLES[kind])
                options.append(f"+cases={folder}")
            events, passed = record(binary, args.out, run, options)
            if not passed:
                failures.append(f"bench run {run} did not pass")
        else:
            events, passed = record(binary, args.out, run)
        if run not in extra and passed is None and args.write:
            # the bench failed on its old words: write new ones from this record, then run it again
            _, reference = compare(events)
            for chan in range(2):
                path = os.path.join(references, f"{run}_{NAMES[chan]}.hex")
                if (run, chan) not in UNCHECKED:
                    open(path, "w").write(reference_text(run, chan, pin_words(events, reference, chan)))
            if run in WARM_RUNS:
                err_mean_check(run, args.out, True, args.chip)
            events, passed = record(binary, args.out, run)
        if run in WARM_RUNS and not args.flip:
            failures += err_mean_check(run, args.out, args.write, args.chip)
        if run not in extra and not passed:
            failures.append(f"bench run {run} fails on its reference words")
        if args.flip:
            words = [n for n, event in enumerate(events) if event[1] == "W" and event[2][0] == 0]
            if words:
                cycle, kind, fields = events[words[len(words) // 2]]
                events[words[len(words) // 2]] = (cycle, kind, [fields[0], fields[1] ^ 1])
        result, reference = compare(events)
        for chan in range(2):
            words, misses, first = result[chan]
            print(f"{run} channel {NAMES[chan]}: {words} words, {misses} differ from the reference"
                  + (f", first at {first}" if first else ""))
            if misses:
                failures.append(f"{run} channel {NAMES[chan]}")

            if run in extra:
                continue
            path = os.path.join(references, f"{run}_{NAMES[chan]}.hex")
            text = reference_text(run, chan, pin_words(events, reference, chan))
            if (run, chan) in UNCHECKED:
                if os.path.exists(path):
                    failures.append(f"{os.path.relpath(path, ROOT)} should not exist")
            elif args.write and not misses:
                os.makedirs(references, exist_ok=True)
                open(path, "w").write(text)
            elif not args.flip and (not os.path.exists(path) or open(path).read() != text):
                failures.append(f"{os.path.relpath(path, ROOT)} is stale")

        for name, rules in VARIANTS.items():
            changed, _ = compare(events, rules)
            count = sum(misses for _, misses, _ in changed)
            if count:
                seen[name][run] = count

    if not args.flip:
        for name, runs in seen.items():
            print(f"reference with {name}: {sum(runs.values())} words differ"
                  + (f" ({', '.join(f'{run} {count}' for run, count in runs.items())})" if runs else ""))
            if not runs:
                failures.append(f"no run sees the reference with {name}")

    for failure in failures:
        print(f"FAIL decoder check: {failure}")
    if failures:
        return 1
    print("PASS decoder check: every word of every run equals the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
