#!/usr/bin/env python3
"""Writes the [frozen] table of a revision-B chip from its ECO patch's report.

The start is the released chip's routed layout. Its placement and clock tree
are kept, but for the cells that the patch removes (dead once their cones
are replaced), the flops that it adds, and the spare groups.
"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help='reports/eco_patch.txt of the level')
    parser.add_argument('--start', required=True, help='routed layout of the released level')
    parser.add_argument('--command', required=True, help='the make command that writes this file')
    parser.add_argument('-o', '--out', required=True)
    args = parser.parse_args()

    section = None
    added_flops, removed = [], []
    for line in open(args.report):
        if not line.startswith('  '):
            section = line.split(':')[0]
            continue
        name, cell = line.split()
        if section == 'added cells' and re.match(r'sg13g2_s?df', cell):
            added_flops.append(name)
        elif section == 'removed cells':
            removed.append(name)

    quote = lambda name: '"' + name.replace('\\', '\\\\') + '"'
    with open(args.out, 'w') as out:
        out.write(f'# Written by scripts/eco_frozen.py ({args.command}); do not edit\n')
        out.write('[frozen]\n')
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('except = [\n    "spare_*",\n')
        for name in added_flops + removed:
            out.write(f'    {quote(name)},\n')
        out.write(']\n')
        out.write(f'reason = "spare groups (tied inputs, open outputs, off the clock tree and the scan chains); '
                  f'{len(added_flops)} flops that the lock change adds on clock leaves; {len(removed)} cells of the '
                  f'released cones that the patch replaces, which then drive nothing"\n')


if __name__ == '__main__':
    main()
