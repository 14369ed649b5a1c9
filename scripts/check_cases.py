#!/usr/bin/env python3
"""Write the bench cases again with the model and hold them to the committed ones.

Every case of the one-lane list (tests/cases) and of the two-lane list
(tests/cases_2l) is generated into build/model_cases/ with the loops that its
list was made with (gen_cases.CASE_LOOPS), and every file of each case folder
is compared byte for byte with the committed file. So are revision B's longer
records of both chips (tests/cases_revb and tests/cases_revb_2l), which
scripts/rev_b_designs.py writes. The model's own check of each case (words
from the modelled lock, as the chip bench checks them) must pass as well. The
committed folders are only read.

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

sys.path.insert(0, str(ROOT / "scripts"))
import rev_b_designs  # noqa: E402

# Entries of the committed folders that gen_cases.py does not write: the
# reference words of the chip bench runs, which scripts/decoder_check.py
# writes from a run of the RTL, and the helpers of the must-fail checks.
NOT_GENERATED = {"decoded": "reference words of the bench runs, from scripts/decoder_check.py"}
# The lists by name: FFE lanes, and the chip whose revision-B records they
# hold (None for a released list)
LISTS = {"cases": (1, None), "cases_2l": (2, None),
         "cases_revb": (1, "demod_chip"), "cases_revb_2l": (2, "demod_chip_2l")}


def committed_dir(name):
    lanes, chip = LISTS[name]
    return gen_cases.cases_dir(lanes) if chip is None else ROOT / rev_b_designs.REFERENCES[chip]


def case_table(name):
    lanes, chip = LISTS[name]
    return gen_cases.cases_for(lanes) if chip is None else rev_b_designs.case_table(chip)


def generate(list_name, case_name, folder):
    """One case of a list into folder/case_name: gen_cases.py's line and failures."""
    lanes, chip = LISTS[list_name]
    if chip is None:
        return gen_cases.generate(case_name, True, str(folder), None, lanes)
    return rev_b_designs.generate_case(chip, case_name, str(folder))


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
    parser.add_argument("--lists", nargs="+", choices=list(LISTS), default=list(LISTS),
                        help="lists to check (default: all)")
    parser.add_argument("--only", nargs="+", metavar="CASE",
                        help="check these cases of each list only")
    parser.add_argument("--committed", action="append", default=[], metavar="LIST=DIR",
                        help="compare a list with this folder instead of the committed one, "
                             "e.g. cases=build/model_cases/altered/cases")
    parser.add_argument("--output", default=str(ROOT / "build" / "model_cases"),
                        help="folder for the generated lists (default %(default)s)")
    parser.add_argument("--jobs", type=int, default=3, help="cases generated at once")
    args = parser.parse_args()

    committed = {name: committed_dir(name) for name in args.lists}
    for item in args.committed:
        name, _, folder = item.partition("=")
        if name not in committed or not folder:
            parser.error(f"--committed {item}: give LIST=DIR for a checked list")
        committed[name] = Path(folder)
    output = Path(args.output).resolve()
    for folder in (committed_dir(name) for name in LISTS):
        if output == folder.resolve() or folder.resolve() in output.parents:
            parser.error(f"--output {output} lies in the committed folder {folder}")

    jobs = []
    for list_name in args.lists:
        table = case_table(list_name)
        names = args.only or list(table)
        unknown = [name for name in names if name not in table]
        if unknown:
            parser.error(f"unknown case {', '.join(unknown)} in {list_name}")
        folder = output / list_name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for name in names:
            jobs.append((list_name, name, folder))

    started = time.time()
    with multiprocessing.Pool(max(1, min(args.jobs, len(jobs)))) as pool:
        results = pool.starmap(generate, jobs)
    elapsed = time.time() - started

    failures = []
    equal = files = 0
    model_failures = 0
    for (list_name, name, folder), (line, misses) in zip(jobs, results):
        label = f"{list_name}/{name}"
        print(f"{label} (loops {gen_cases.CASE_LOOPS[LISTS[list_name][0]]}): {line}")
        case_failures, case_equal = compare_case(label, committed[list_name] / name, folder / name)
        failures += case_failures
        equal += case_equal
        files += case_equal + len(case_failures)
        for miss in misses:
            failures.append(f"FAIL {label}: model check: {miss}")
        model_failures += bool(misses)
    for list_name in args.lists:
        table = case_table(list_name)
        for entry in sorted(committed[list_name].iterdir()):
            if entry.is_dir() and entry.name not in table and entry.name not in NOT_GENERATED:
                failures.append(f"FAIL {list_name}/{entry.name}: committed case that the "
                                f"generator does not know")
            elif entry.name in NOT_GENERATED:
                print(f"not compared: {list_name}/{entry.name}, {NOT_GENERATED[entry.name]}")
            elif not entry.is_dir():
                print(f"not compared: {list_name}/{entry.name}, not a case")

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
