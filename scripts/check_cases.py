#!/usr/bin/env python3
"""Write the bench cases again with the model and hold them to the committed ones.

Every case of the one-lane list (tests/cases) and of the two-lane list
(tests/cases_2l) is generated into build/model_cases/ with the loops that its
list was made with (gen_cases.CASE_LOOPS), and every file of each case folder
is compared byte for byte with the committed file. The model's own check of
each case (words from the modelled lock, as the chip bench checks them) must
pass as well. The committed folders are only read.

Prints one line per difference, "FAIL <list>/<case>/<file>: ...", and ends
with "CHECK-CASES PASS" or "CHECK-CASES FAIL"; exits 1 on any failure.
"""

import argparse
import multiprocessing
import os
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
# one thread a worker: the jobs are the parallelism
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import gen_cases  # noqa: E402

# Entries of the committed folders that gen_cases.py does not write: the
# reference words of the chip bench runs, which scripts/decoder_check.py
# writes from a run of the RTL, and the helpers of the must-fail checks.
NOT_GENERATED = {"decoded": "reference words of the bench runs, from scripts/decoder_check.py"}
LISTS = {1: "cases", 2: "cases_2l"}


def committed_dir(lanes):
    return gen_cases.cases_dir(lanes)


def first_difference(committed, generated):
    """Line number and both lines where two files first differ."""
    old = committed.read_bytes().split(b"\n")
    new = generated.read_bytes().split(b"\n")
    for number, (a, b) in enumerate(zip(old, new), 1):
        if a != b:
            return number, a.decode(errors="replace"), b.decode(errors="replace")
    number = min(len(old), len(new)) + 1
    if len(old) > len(new):
        return number, old[number - 1].decode(errors="replace"), "(end of file)"
    return number, "(end of file)", new[number - 1].decode(errors="replace")


def compare_case(label, committed, generated):
    """Failures and the count of equal files for one case folder."""
    failures = []
    equal = 0
    if not committed.is_dir():
        return [f"FAIL {label}: no committed folder {committed}"], 0
    names = sorted({path.name for path in committed.iterdir()}
                   | {path.name for path in generated.iterdir()})
    for name in names:
        old = committed / name
        new = generated / name
        where = f"{label}/{name}"
        if not new.exists():
            failures.append(f"FAIL {where}: committed, but the generator does not write it")
        elif not old.exists():
            failures.append(f"FAIL {where}: written by the generator, but not committed")
        elif old.read_bytes() == new.read_bytes():
            equal += 1
        else:
            number, was, now = first_difference(old, new)
            failures.append(f"FAIL {where}: line {number} differs: committed '{was}', "
                            f"generated '{now}'")
    return failures, equal


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lanes", type=int, nargs="+", choices=sorted(LISTS), default=sorted(LISTS),
                        help="lists to check by FFE lanes (default: both)")
    parser.add_argument("--only", nargs="+", metavar="CASE",
                        help="check these cases of each list only")
    parser.add_argument("--committed", action="append", default=[], metavar="LANES=DIR",
                        help="compare a list with this folder instead of the committed one, "
                             "e.g. 1=build/model_cases/altered/cases")
    parser.add_argument("--output", default=str(ROOT / "build" / "model_cases"),
                        help="folder for the generated lists (default %(default)s)")
    parser.add_argument("--jobs", type=int, default=3, help="cases generated at once")
    args = parser.parse_args()

    committed = {lanes: committed_dir(lanes) for lanes in args.lanes}
    for item in args.committed:
        lanes, _, folder = item.partition("=")
        if not lanes.isdigit() or int(lanes) not in committed or not folder:
            parser.error(f"--committed {item}: give LANES=DIR for a checked list")
        committed[int(lanes)] = Path(folder)
    output = Path(args.output).resolve()
    for folder in (committed_dir(1), committed_dir(2)):
        if output == folder.resolve() or folder.resolve() in output.parents:
            parser.error(f"--output {output} lies in the committed folder {folder}")

    jobs = []
    for lanes in args.lanes:
        table = gen_cases.cases_for(lanes)
        names = args.only or list(table)
        unknown = [name for name in names if name not in table]
        if unknown:
            parser.error(f"unknown case {', '.join(unknown)}")
        folder = output / LISTS[lanes]
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for name in names:
            jobs.append((lanes, name, folder))

    started = time.time()
    with multiprocessing.Pool(max(1, min(args.jobs, len(jobs)))) as pool:
        results = pool.starmap(gen_cases.generate,
                               [(name, True, str(folder), None, lanes) for lanes, name, folder in jobs])
    elapsed = time.time() - started

    failures = []
    equal = files = 0
    model_failures = 0
    for (lanes, name, folder), (line, misses) in zip(jobs, results):
        label = f"{LISTS[lanes]}/{name}"
        print(f"{label} (loops {gen_cases.CASE_LOOPS[lanes]}): {line}")
        case_failures, case_equal = compare_case(label, committed[lanes] / name, folder / name)
        failures += case_failures
        equal += case_equal
        files += case_equal + len(case_failures)
        for miss in misses:
            failures.append(f"FAIL {label}: model check: {miss}")
        model_failures += bool(misses)
    for lanes in args.lanes:
        table = gen_cases.cases_for(lanes)
        for entry in sorted(committed[lanes].iterdir()):
            if entry.is_dir() and entry.name not in table and entry.name not in NOT_GENERATED:
                failures.append(f"FAIL {LISTS[lanes]}/{entry.name}: committed case that the "
                                f"generator does not know")
            elif entry.name in NOT_GENERATED:
                print(f"not compared: {LISTS[lanes]}/{entry.name}, {NOT_GENERATED[entry.name]}")
            elif not entry.is_dir():
                print(f"not compared: {LISTS[lanes]}/{entry.name}, not a case")

    for failure in failures:
        print(failure)
    cases = f"{len(jobs)} case{'s' if len(jobs) != 1 else ''}"
    summary = (f"{equal} of {files} files of {cases} equal the committed ones, the model's "
               f"own check passes {len(jobs) - model_failures} of {cases}, "
               f"generated in {elapsed:.0f} s")
    print(f"CHECK-CASES {'FAIL' if failures else 'PASS'}: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
