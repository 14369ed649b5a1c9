#!/usr/bin/env python3
"""Seal ring, metal fill and Activ fill for a finished GDS, drawn in its top cell."""

import argparse
import re
import sys
import time

import klayout.db as db

# Kit layers (number, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
TRANS = (26, 0)
NWELL = (31, 0)
PWELL_BLOCK = (46, 21)
DFPAD = (41, 0)
EDGESEAL = (39, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
PIN, FILLER, NOFILL, SLIT = 2, 22, 23, 24

# Fill shapes and clearances in um
# Metal squares of 4 um on a 5.2 um pitch fill an open area to 59%, under
# the 75% that a window may hold. The clearance to drawn metal is the kit's
# own fill distance, to keep the coupling onto signal wires small.
METAL_SQUARE = 4.0
METAL_GAP = 1.2
METAL_CLEARANCE = {"Metal1": 1.5, "Metal2": 1.5, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0}
ACTIV_SQUARE = 4.0
ACTIV_GAP = 1.2
# Activ fill keeps 1.1 um from any cell's outline, which covers its own
# clearances to the cell's Activ (0.42), GatPoly and Cont (1.1), NWell (1.0)
# and TRANS (1.0), and 12 um from a bond pad's opening (11.2 recommended).
# Device shapes drawn in the top cell itself keep 1.5 um.
CELL_CLEARANCE = 1.1
PAD_CLEARANCE = 12.0
SEAL_CLEARANCE = 5.0
MACRO_CLEARANCE = 2.0
ACTIV_KEEP = 1.5
TILE = 200.0

# Density windows of the kit's deck
WINDOW = 800.0
STEP = 400.0
LIMITS = {"Activ": (0.35, 0.55, 0.25, 0.65), "GatPoly": (0.15, None, None, None),
          **{name: (0.35, 0.60, 0.25, 0.75) for name in METALS},
          "TopMetal1": (0.25, 0.70, None, None), "TopMetal2": (0.25, 0.70, None, None)}


def log(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


def query(layout, cell, box, *layers):
    """The shapes of layers below cell that touch box, flat."""
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec_touching(index, box))
    return region


def fill_cell(layout, name, layer, square, gap):
    """A cell whose footprint is the pitch, with the square centred in it."""
    cell = layout.create_cell(name)
    half = round(gap / 2 / layout.dbu)
    side = round(square / layout.dbu)
    cell.shapes(layout.layer(layer, FILLER)).insert(db.Box(half, half, half + side, half + side))
    return cell, db.Box(0, 0, side + 2 * half, side + 2 * half)


def add_seal_ring(layout, top, path):
    seal = db.Layout()
    seal.read(path)
    ring = layout.create_cell("sealring")
    ring.copy_tree(seal.top_cell())
    top.insert(db.CellInstArray(ring.cell_index(), db.Trans()))
    if ring.bbox() != top.bbox():
        sys.exit(f"the seal ring {ring.dbbox()} does not match the die {top.dbbox()}")
    return ring


def outlines(layout, instances, pattern, grow):
    """Outlines of the instances whose master matches pattern, each grown by grow um."""
    region = db.Region()
    distance = round(grow / layout.dbu)
    names = {}
    for instance in instances:
        index = instance.cell_index
        if index not in names:
            names[index] = re.fullmatch(pattern, layout.cell(index).name) is not None
        if names[index]:
            region.insert(instance.bbox().enlarged(distance, distance))
    return region.merged()


def tiles(die, size):
    for x in range(die.left, die.right, size):
        for y in range(die.bottom, die.top, size):
            yield db.Box(x, y, min(x + size, die.right), min(y + size, die.top))


def density_report(layout, top, die):
    """Global and windowed density of each layer, on the kit's deck's 800 um windows at a 400 um step."""
    dbu = layout.dbu
    window, step = round(WINDOW / dbu), round(STEP / dbu)

    def starts(low, high):
        found = list(range(low, high - window + 1, step))
        if found[-1] + window < high:
            found.append(high - window)
        return found

    xs, ys = starts(die.left, die.right), starts(die.bottom, die.top)
    cuts_x = sorted({*xs, *(x + window for x in xs), *(x + step for x in xs)} & set(range(die.left, die.right + 1)) | {die.left, die.right})
    cuts_y = sorted({*ys, *(y + window for y in ys), *(y + step for y in ys)} | {die.bottom, die.top})
    cuts_x = [x for x in cuts_x if die.left <= x <= die.right]
    cuts_y = [y for y in cuts_y if die.bottom <= y <= die.top]
    pieces = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(cuts_x, cuts_x[1:]) for y0, y1 in zip(cuts_y, cuts_y[1:])]
    layers = {"Activ": [ACTIV, (1, FILLER), (1, 20)], "GatPoly": [GATPOLY, (5, FILLER)],
              **{name: [(number, 0), (number, FILLER)] for name, number in {**METALS, **TOP_METALS}.items()}}
    failures = 0
    for name, parts in layers.items():
        areas = {}
        for piece in pieces:
            region = query(layout, top, piece, *parts) & db.Region(piece)
            region -= query(layout, top, piece, (parts[0][0], SLIT))
            areas[piece] = region.area()
        overall = sum(areas.values()) / die.area()
        low, high, window_low, window_high = LIMITS[name]
        problems, local = [], []
        for x in xs:
            for y in ys:
                frame = db.Box(x, y, x + window, y + window)
                value = sum(area for piece, area in areas.items() if piece.inside(frame)) / frame.area()
                local.append(value)
                if window_low is not None and not window_low <= value <= window_high:
                    problems.append(f"window at {x * dbu:.0f},{y * dbu:.0f} {value:.1%}")
        if low is not None and overall < low:
            problems.append(f"global under {low:.0%}")
        if high is not None and overall > high:
            problems.append(f"global over {high:.0%}")
        failures += len(problems)
        log(f"density {name:9s} global {overall:6.1%}  windows {min(local):6.1%} to {max(local):6.1%}  "
            + ("; ".join(problems) if problems else "ok"))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--sealring", help="the kit's seal ring for this die, from its sealring.py")
    parser.add_argument("--no-fill", default="RM_IHPSG13_.*|sg13g2_IOPad.*|sg13g2_Corner|sg13g2_Filler\\d+|bondpad_.*",
                        help="masters with no fill of any kind over them (regular expression)")
    parser.add_argument("--keep-out", action="append", default=[], metavar="MASTER=UM",
                        help="a master with a keep-out ring around it, free of fill too")
    parser.add_argument("--no-activ", action="store_true", help="metal fill only")
    parser.add_argument("--report-only", action="store_true", help="densities of the input, nothing written")
    parser.add_argument("--densities", action="store_true", help="also report the filled layout's densities (slow)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    die = top.bbox()
    dbu = layout.dbu
    log(f"read {args.gds}: {top.name}, {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")
    if args.report_only:
        sys.exit(1 if density_report(layout, top, die) else 0)

    # Seal ring
    inside = db.Region(die)
    if args.sealring:
        add_seal_ring(layout, top, args.sealring)
        seal = query(layout, top, die, EDGESEAL).merged()
        inside = seal.holes().merged()
        if inside.is_empty():
            sys.exit("the seal ring encloses nothing")
        log(f"seal ring added from {args.sealring}")
    inside = inside.sized(-round(SEAL_CLEARANCE / dbu))

    # Keep-outs of every layer
    instances = list(top.each_inst())
    blocked = outlines(layout, instances, args.no_fill, MACRO_CLEARANCE)
    for entry in args.keep_out:
        master, _, distance = entry.partition("=")
        ring = outlines(layout, instances, master, float(distance))
        if ring.is_empty():
            sys.exit(f"no instance of {master} for its keep-out")
        blocked += ring
    pads = outlines(layout, instances, "bondpad_.*", PAD_CLEARANCE)
    open_area = (inside - blocked.merged()).merged()
    log(f"open for fill: {open_area.area() * dbu * dbu / 1e6:.2f} mm2 of {die.area() * dbu * dbu / 1e6:.2f}")

    # Fill
    # Squares sit on one raster from the die's origin, and a square is kept
    # only where it lies wholly in the layer's free area, so squares keep the
    # gap between them and the clearance to drawn shapes.
    def raster(square, gap):
        pitch = round((square + gap) / dbu)
        side = round(square / dbu)
        boxes = db.Region()
        for x in range(die.left, die.right - side, pitch):
            for y in range(die.bottom, die.top - side, pitch):
                boxes.insert(db.Box(x, y, x + side, y + side))
        return boxes

    def drawn(*layers):
        region = db.Region()
        for number, datatype in layers:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region.insert(top.begin_shapes_rec(index))
        return region

    devices = drawn(TRANS).sized(round(1.0 / dbu))
    metal_squares = raster(METAL_SQUARE, METAL_GAP)
    placed = {}
    for name, number in METALS.items():
        shapes = drawn((number, 0), (number, PIN), (number, NOFILL), (number, SLIT))
        free = open_area - shapes.sized(round(METAL_CLEARANCE[name] / dbu)) - devices
        squares = metal_squares.inside(free)
        top.shapes(layout.layer(number, FILLER)).insert(squares)
        placed[name] = squares.count()
        log(f"{name}: {placed[name]} fill squares")
    if not args.no_activ:
        cell_pattern = "(?!VIA|via|fill_|sealring).*"
        cells = outlines(layout, list(top.each_inst()), cell_pattern, CELL_CLEARANCE)
        front = db.Region()
        for layer in (ACTIV, GATPOLY, CONT, NWELL, TRANS, PWELL_BLOCK):
            index = layout.find_layer(*layer)
            if index is not None:
                front.insert(top.shapes(index))
        free = open_area - cells - front.sized(round(ACTIV_KEEP / dbu)) - pads
        squares = raster(ACTIV_SQUARE, ACTIV_GAP).inside(free)
        top.shapes(layout.layer(ACTIV[0], FILLER)).insert(squares)
        log(f"Activ: {squares.count()} fill squares")

    failures = density_report(layout, top, die) if args.densities else 0
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    log(f"wrote {args.out}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
