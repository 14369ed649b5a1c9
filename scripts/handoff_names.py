#!/usr/bin/env python3
"""Top names of every view in the hand-off: each chip's views carry its own name alone."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def gds_tops(path):
    """Top cells of a GDS file, read without its shapes."""
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(str(path), options)
    return sorted(cell.name for cell in layout.top_cells())


def lef_macros(path):
    return sorted(re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(), re.M))


def liberty_cells(path):
    text = path.read_text()
    library = re.findall(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", text, re.M)
    return library, sorted(cells)


def verilog_modules(path):
    return sorted(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;]", path.read_text(), re.M))


def spef_design(path):
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN"):
                return [line.split(None, 1)[1].strip().strip('"')]
            if line.startswith("*NAME_MAP"):
                break
    return []


def check_folder(folder, name):
    """Faults of one level's folder, and the number of views read."""
    faults = []
    views = 0
    expected = {
        f"{name}.gds": ("GDS top cells", gds_tops),
        f"{name}.lef": ("LEF macros", lef_macros),
        f"{name}.v": ("Verilog modules", verilog_modules),
    }
    for file, (what, read) in expected.items():
        path = folder / file
        if not path.is_file():
            faults.append(f"no {path}")
            continue
        found = read(path)
        views += 1
        print(f"  {path}: {what} {', '.join(found) or 'none'}")
        if found != [name]:
            faults.append(f"{path}: {what} {', '.join(found) or 'none'}, not {name} alone")
    for corner in ("slow", "typical", "fast"):
        path = folder / f"{name}_{corner}.lib"
        if not path.is_file():
            faults.append(f"no {path}")
        else:
            library, cells = liberty_cells(path)
            views += 1
            print(f"  {path}: library {', '.join(library) or 'none'}, cells {', '.join(cells) or 'none'}")
            if library != [f"{name}_{corner}"] or cells != [name]:
                faults.append(f"{path}: library {', '.join(library) or 'none'} with cells {', '.join(cells) or 'none'},"
                              f" not {name}_{corner} with {name} alone")
        path = folder / f"{name}_{corner}.spef"
        if not path.is_file():
            faults.append(f"no {path}")
        else:
            design = spef_design(path)
            views += 1
            print(f"  {path}: design {', '.join(design) or 'none'}")
            if design != [name]:
                faults.append(f"{path}: design {', '.join(design) or 'none'}, not {name}")
    return faults, views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off folder, one folder a level below it")
    parser.add_argument("levels", nargs="+", help="the levels whose views are checked")
    args = parser.parse_args()
    faults = []
    views = 0
    for name in args.levels:
        found, count = check_folder(Path(args.folder) / name, name)
        faults += found
        views += count
    for fault in faults:
        print(f"FAIL     names: {fault}")
    if faults:
        print(f"FAIL hand-off names: {len(faults)} of the views of {', '.join(args.levels)} misnamed or missing")
        return 1
    print(f"PASS hand-off names: {views} views of {', '.join(args.levels)}, each under its own level's name alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
