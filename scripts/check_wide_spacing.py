#!/usr/bin/env python3
"""TopMetal2 space beside wide lines, by the kit's rule TM2.bR, with wide lines facing each other.

The rule asks 5.0 um between TopMetal2 lines where at least one of them is
wider than 5.0 um and the two run side by side for more than 50.0 um
(outside inductor regions). This check takes every TopMetal2 edge against
every edge of the wide lines, and a line's own wide copy does not hide the
edge of a wide line beside it, so two wide lines too close together are
reported. Each marker is printed with its centre; the exit code is 1 when
there is one, and 2 when the layout can't be read.

--write-bad PATH writes a small GDS with two 10 um lines 3 um apart over
1268 um, which the check must report, and two 10 um lines 5 um apart and
two 5 um lines 3 um apart, which it must not.
"""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)
SPACE, WIDTH, RUN = 5.0, 5.0, 50.0


def markers(layout, top):
    um = lambda value: int(round(value / layout.dbu))
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise ValueError("no TopMetal2 drawing layer")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    ind = layout.find_layer(*IND)
    if ind is not None:
        metal -= db.Region(top.begin_shapes_rec(ind))
    if metal.is_empty():
        raise ValueError("no TopMetal2 shape")
    wide = metal.sized(-um(WIDTH / 2)).sized(um(WIDTH / 2))
    pairs = metal.separation_check(wide, um(SPACE), False, db.Metrics.Euclidian, None,
                                   um(RUN) + 1, None, False)
    found = {}
    for pair in pairs.each():
        box = pair.bbox()
        found[(box.left, box.bottom, box.right, box.top)] = pair
    return [found[key] for key in sorted(found)], wide.count()


def write_bad(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_spacing_bad")
    index = layout.layer(*TOPMETAL2)
    for box in ((785.9, 335.88, 2054.0, 345.88), (785.9, 348.88, 2054.0, 358.88),
                (785.9, 500.0, 2054.0, 510.0), (785.9, 515.0, 2054.0, 525.0),
                (785.9, 700.0, 2054.0, 705.0), (785.9, 708.0, 2054.0, 713.0)):
        top.shapes(index).insert(db.DBox(*box))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--write-bad", metavar="PATH")
    args = parser.parse_args()
    if args.write_bad:
        write_bad(args.write_bad)
        return 0
    if not args.gds:
        parser.error("a GDS is needed")
    try:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top) if args.top else layout.top_cell()
        if top is None:
            raise ValueError(f"no top cell {args.top or ''} in {args.gds}")
        found, wide = markers(layout, top)
    except (RuntimeError, ValueError) as error:
        print(f"wide-spacing: can't check {args.gds}: {error}")
        return 2
    for pair in found:
        box = pair.bbox().to_dtype(layout.dbu)
        centre = box.center()
        print(f"TM2.bR: {pair.distance() * layout.dbu:.2f} um apart, marker {max(box.width(), box.height()):.2f} um long, "
              f"at ({centre.x:.2f}, {centre.y:.2f}) in {top.name}")
    print(f"wide-spacing {top.name}: wide TopMetal2 lines {wide}, markers {len(found)}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
