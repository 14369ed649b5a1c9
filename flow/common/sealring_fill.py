#!/usr/bin/env python3
"""Seal ring, metal fill and Activ fill for a finished GDS, drawn in its top cell."""

import argparse
import multiprocessing
import re
import resource
import sys
import time

import klayout.db as db

# Kit layers (number, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
PSD = (14, 0)
TRANS = (26, 0)
NWELL = (31, 0)
PWELL_BLOCK = (46, 21)
EDGESEAL = (39, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
PIN, FILLER, NOFILL, SLIT = 2, 22, 23, 24

# Fill shapes and clearances in um
# Metal squares of 4 um on a 5.2 um pitch fill an open area to 59%, under
# the 75% that a window may hold. A second raster of 1.6 um squares takes
# the narrower gaps that the first one leaves between the wires.
METAL_RASTERS = [(4.0, 1.2), (1.6, 0.8)]
METAL_CLEARANCE = {"Metal1": 1.0, "Metal2": 1.0, "Metal3": 1.5, "Metal4": 1.5, "Metal5": 1.5}
TRANS_CLEARANCE = 1.0
# Activ squares follow the kit's own fill pattern (3.4 um on a 5.0 um pitch).
ACTIV_SQUARE = 3.4
ACTIV_GAP = 1.6
# Activ fill keeps 1.1 um from any cell's outline, which covers its own
# clearances to the cell's Activ (0.42), GatPoly and Cont (1.1), NWell (1.0)
# and TRANS (1.0), and 12 um from a bond pad (11.2 recommended).
CELL_CLEARANCE = 1.1
PAD_CLEARANCE = 12.0
SEAL_CLEARANCE = 5.0
MACRO_CLEARANCE = 2.0
TILE = 300.0


def log(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


def add_seal_ring(layout, top, path):
    """Copy the kit's seal ring flat into the top cell, which must have the ring's outline."""
    seal = db.Layout()
    seal.read(path)
    ring = seal.top_cell()
    if ring.bbox() != top.bbox():
        sys.exit(f"the seal ring {ring.dbbox()} does not match the die {top.dbbox()}")
    for index in seal.layer_indexes():
        shapes = db.Region(ring.begin_shapes_rec(index))
        if not shapes.is_empty():
            info = seal.get_info(index)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)


def outlines(layout, top, pattern, grow):
    """Outlines of the top's instances whose master matches pattern, each grown by grow um."""
    region = db.Region()
    distance = round(grow / layout.dbu)
    masters = {cell.cell_index() for cell in layout.each_cell() if re.fullmatch(pattern, cell.name)}
    for instance in top.each_inst():
        if instance.cell_index in masters:
            region.insert(instance.bbox().enlarged(distance, distance))
    return region.merged(), masters


class Shapes:
    """Flat shapes of the top cell and its small cells within a box, with the macros left out."""

    def __init__(self, layout, top, macros):
        self.layout, self.top, self.macros = layout, top, list(macros)

    def get(self, box, *layers, depth=1):
        region = db.Region()
        for number, datatype in layers:
            index = self.layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = self.top.begin_shapes_rec_touching(index, box)
            shapes.max_depth = depth
            shapes.unselect_cells(self.macros)
            region.insert(shapes)
        return region


def raster(box, square, gap, dbu):
    """Squares on a raster from the die's origin whose lower-left corner lies in box."""
    pitch = round((square + gap) / dbu)
    side = round(square / dbu)
    boxes = db.Region()
    for x in range(-(-box.left // pitch) * pitch, box.right, pitch):
        for y in range(-(-box.bottom // pitch) * pitch, box.top, pitch):
            boxes.insert(db.Box(x, y, x + side, y + side))
    return boxes


def own_squares(squares, tile):
    """The squares whose lower-left corner lies in tile, counting its left and bottom edges only."""
    return db.Region([square for square in squares.each()
                      if tile.left <= square.bbox().left < tile.right and tile.bottom <= square.bbox().bottom < tile.top])


class Tiling:
    """What every tile's fill needs: the layout, the macros to skip and the area open for fill."""

    def __init__(self, layout, top, macros, open_area, activ):
        self.layout, self.top, self.open_area, self.activ = layout, top, open_area, activ
        self.shapes = Shapes(layout, top, macros)
        self.vias = {cell.cell_index() for cell in layout.each_cell() if re.match("(?i)via", cell.name)}

    def cells(self, box):
        """Outlines of every cell but the vias near box, grown by the Activ fill's clearance."""
        grow = round(CELL_CLEARANCE / self.layout.dbu)
        return db.Region([instance.bbox().enlarged(grow, grow) for instance in self.top.each_overlapping_inst(box)
                          if instance.cell_index not in self.vias])


TILING = None


def fill_tile(tile):
    """The fill squares of one tile, as {layer name: [(left, bottom, right, top)]}, run in a worker process."""
    tiling, found = TILING, {}
    dbu = tiling.layout.dbu
    near = tile.enlarged(round(12.0 / dbu), round(12.0 / dbu))
    wider = tile.enlarged(round(6.0 / dbu), round(6.0 / dbu))
    free_here = tiling.open_area & db.Region(near)
    if free_here.is_empty():
        return found
    devices = tiling.shapes.get(near, TRANS).sized(round(TRANS_CLEARANCE / dbu))

    # Metal fill
    for name, number in METALS.items():
        drawn = tiling.shapes.get(near, (number, 0), (number, PIN), (number, NOFILL), (number, SLIT))
        free = free_here - drawn.sized(round(METAL_CLEARANCE[name] / dbu)) - devices
        # Each raster is laid out a little beyond the tile, so that the
        # finer one keeps its gap to the coarser squares of the next tile.
        around, placed = db.Region(), db.Region()
        for square, gap in METAL_RASTERS:
            squares = raster(wider, square, gap, dbu).inside(free - around.sized(round(gap / dbu)))
            around += squares
            placed += own_squares(squares, tile)
        found[name] = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in placed.each())]

    # Activ fill
    # Activ stays off every cell, the small ones too, since the rows are
    # full of filler cells whose outlines leave no room. Only the top cell's
    # own shapes (the seal ring) are looked at besides.
    if tiling.activ:
        front = tiling.shapes.get(near, ACTIV, GATPOLY, CONT, PSD, NWELL, TRANS, PWELL_BLOCK, depth=0)
        free = free_here - tiling.cells(near) - front.sized(round(1.5 / dbu))
        squares = raster(tile, ACTIV_SQUARE, ACTIV_GAP, dbu).inside(free)
        found["Activ"] = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in squares.each())]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--sealring", help="the kit's seal ring for this die, from its sealring.py")
    parser.add_argument("--no-fill", default="RM_IHPSG13_.*|sg13g2_IOPad.*|sg13g2_Corner|sg13g2_Filler\\d+|bondpad_.*|ffe_lane",
                        help="masters with no fill of any kind over them (regular expression)")
    parser.add_argument("--keep-out", action="append", default=[], metavar="MASTER=UM",
                        help="a master with a keep-out ring around it, free of fill too")
    parser.add_argument("--no-activ", action="store_true", help="metal fill only")
    parser.add_argument("--jobs", type=int, default=1, help="worker processes, one tile each at a time")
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

    # Seal ring
    inside = db.Region(die)
    if args.sealring:
        add_seal_ring(layout, top, args.sealring)
        seal = db.Region(top.shapes(layout.layer(*EDGESEAL))).merged()
        inside = seal.holes().merged()
        if inside.is_empty():
            sys.exit("the seal ring encloses nothing")
        log(f"seal ring added from {args.sealring}")
    inside = inside.sized(-round(SEAL_CLEARANCE / dbu))

    # Keep-outs of every layer
    blocked, macros = outlines(layout, top, args.no_fill, MACRO_CLEARANCE)
    for entry in args.keep_out:
        master, _, distance = entry.partition("=")
        ring, found = outlines(layout, top, master, float(distance))
        if ring.is_empty():
            sys.exit(f"no instance of {master} for its keep-out")
        blocked += ring
        macros |= found
    pads, _ = outlines(layout, top, "bondpad_.*", PAD_CLEARANCE)
    open_area = (inside - blocked - pads).merged()
    log(f"open for fill: {open_area.area() * dbu * dbu / 1e6:.2f} mm2 of {die.area() * dbu * dbu / 1e6:.2f}")

    tiling = Tiling(layout, top, macros, open_area, not args.no_activ)
    step = round(TILE / dbu)
    tiles = [db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
             for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
    counts = {name: 0 for name in [*METALS, "Activ"]}
    areas = dict.fromkeys(counts, 0)
    global TILING
    TILING = tiling
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        for found in pool.imap_unordered(fill_tile, tiles):
            for name, boxes in found.items():
                number = METALS.get(name, ACTIV[0])
                squares = db.Region([db.Box(*box) for box in boxes])
                top.shapes(layout.layer(number, FILLER)).insert(squares)
                counts[name] += len(boxes)
                areas[name] += squares.area()

    for name, count in counts.items():
        log(f"{name}: {count} fill squares, {areas[name] * dbu * dbu / 1e6:.3f} mm2, "
            f"{areas[name] / die.area():.1%} of the die")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    log(f"wrote {args.out}, peak memory {peak:.0f} MB")


if __name__ == "__main__":
    main()
