#!/usr/bin/env python3
"""Holds the chip's Liberty timing model to the timer's figures at its ports."""

import argparse
import sys
from pathlib import Path

import liberty
import port_records

# A model arc passes within this of the timer's figure
TOLERANCE_NS = 0.05


def one(groups, what):
    if len(groups) != 1:
        raise liberty.LibertyError(f"{len(groups)} {what}")
    return groups[0]


def output_arcs(cell, record, slew, load, derate):
    """Latest and earliest change at an output as a user's timer reads the
    model: the late group's slower edge and the early group's faster one, each
    with the constraints' on-chip variation, which the model leaves out. A
    clock output counts its rising edge alone."""
    pin = cell.pin(record["port"])
    arcs = cell.arcs(record["port"], record["clock"], "rising_edge")
    late = one([arc for arc in arcs if "sdf_cond" not in arc.attributes], f"late arcs to {record['port']}")
    early = one([arc for arc in arcs if "sdf_cond" in arc.attributes], f"early arcs to {record['port']}")
    edges = ["cell_rise"] if pin.attributes.get("clock") == "true" else ["cell_rise", "cell_fall"]
    total = load + float(pin.attributes["capacitance"])
    point = {"input_net_transition": slew, "total_output_net_capacitance": total}
    return (max(cell.table(late, edge).lookup(point) for edge in edges) * derate["late"],
            min(cell.table(early, edge).lookup(point) for edge in edges) * derate["early"], total)


def input_arcs(cell, record, slew, related_slew):
    """Setup and hold at an input pin, worst over both edges. A timer does not
    derate checks, so the model carries its on-chip variation inside them."""
    point = {"related_pin_transition": related_slew, "constrained_pin_transition": slew}
    figures = []
    for kind in ("setup_rising", "hold_rising"):
        arc = one(cell.arcs(record["port"], record["clock"], kind), f"{kind} arcs at {record['port']}")
        figures.append(max(cell.table(arc, edge).lookup(point) for edge in ("rise_constraint", "fall_constraint")))
    return figures


def check_corner(name, model_path, records_path, cell_name):
    """Prints every compared arc; the number that failed."""
    records = port_records.read(records_path)
    cell = liberty.Cell(liberty.parse(Path(model_path).read_text()), cell_name)
    slews = {record["port"]: record["value"] for record in records["transition"]}
    loads = {record["port"]: record["pins"] for record in records["load"]}
    derate = {record["side"]: record["value"] for record in records["derate"] if record["kind"] == "cell_delay"}
    if set(derate) != {"early", "late"}:
        raise liberty.LibertyError(f"{records_path}: no early and late cell derate")

    rows = []
    for record in records["output"]:
        late, early, total = output_arcs(cell, record, slews[record["clock"]], loads[record["port"]], derate)
        arc = f"{record['clock']} -> {record['port']}"
        rows.append((arc, f"latest, {total:.2f} pF", late, record["late"]))
        rows.append((arc, f"earliest, {total:.2f} pF", early, record["early"]))
    for record in records["input"]:
        if cell.pin(record["port"]).attributes.get("clock") == "true":
            print(f"{name:<5} {record['port']}: a clock of its own in the constraints, so the model has "
                  f"no check against {record['clock']}; not compared")
            continue
        setup, hold = input_arcs(cell, record, slews[record["port"]], slews[record["clock"]])
        arc = f"{record['port']} / {record['clock']}"
        rows.append((arc, "setup", setup, record["setup"]))
        rows.append((arc, "hold", hold, record["hold"]))

    failed = 0
    for arc, what, model, timer in rows:
        difference = model - timer
        passed = abs(difference) <= TOLERANCE_NS
        failed += not passed
        print(f"{name:<5} {arc:<28} {what:<18} model {model:8.4f}  timer {timer:8.4f}  "
              f"{difference:+8.4f} ns  {'PASS' if passed else 'FAIL'}")
    return len(rows), failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "MODEL", "RECORDS"),
                        help="a corner's name, its Liberty model and the timer's records")
    parser.add_argument("--cell", default="demod_chip", help="the chip's cell in the models")
    args = parser.parse_args()

    print(f"Each arc passes within {TOLERANCE_NS * 1000:.0f} ps of the timer's figure. "
          "Times are in ns, at the ports' board load and input edges.")
    compared = failed = 0
    for name, model, records in args.corner:
        try:
            count, misses = check_corner(name, model, records, args.cell)
        except (OSError, liberty.LibertyError, port_records.RecordError, KeyError) as error:
            print(f"FAIL timing model, {name}: cannot compare: {error}")
            sys.exit(1)
        compared += count
        failed += misses
    if compared == 0 or failed:
        print(f"FAIL timing model: {failed} of {compared} arcs outside the tolerance")
        sys.exit(1)
    print(f"PASS timing model: {compared} arcs within the tolerance")


if __name__ == "__main__":
    main()
