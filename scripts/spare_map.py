#!/usr/bin/env python3
"""Spare map of a revision-B level from its routed DEF: each spare group's place and cells,
the cells by type, and a copy of the DEF with only the macros, pads and spares for a picture."""

import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')


def read_def(path):
    units, components, lines = 1000, {}, open(path).read().split('\n')
    inside = False
    for line in lines:
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, cell, x, y = match.groups()
                components[name] = (cell, int(x) / units, int(y) / units)
    return lines, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_path')
    parser.add_argument('--title', required=True)
    parser.add_argument('--command', required=True, help='the make command that writes the map')
    parser.add_argument('--rst', required=True)
    parser.add_argument('--picture-def', help='the DEF for the picture')
    parser.add_argument('--lef', nargs='*', default=[], help="macros' LEF views, for the keep-out check")
    parser.add_argument('--keep-out', nargs='*', default=['demod_adc=40', '*=20'], metavar='MACRO=UM',
                        help='the clearance of each macro that no spare may enter')
    args = parser.parse_args()

    lines, components = read_def(args.def_path)
    groups = defaultdict(list)
    for name, (cell, x, y) in components.items():
        match = re.match(r'spare_(\d+)_', name)
        if match:
            groups[int(match.group(1))].append((name, cell, x, y))
    if not groups:
        print(f'FAIL spare map: no spare cells in {args.def_path}')
        return 1
    # No spare in a macro's keep-out or halo
    sizes_of = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            fields = line.split()
            if fields and fields[0] == 'MACRO':
                macro = fields[1]
            elif fields and fields[0] == 'SIZE' and macro:
                sizes_of[macro] = (float(fields[1]), float(fields[3]))
    margins = dict(entry.split('=') for entry in args.keep_out)
    intruders = []
    for name, (cell, x, y) in components.items():
        if cell not in sizes_of or name.startswith('spare_'):
            continue
        width, height = sizes_of[cell]
        margin = float(margins.get(cell, margins.get('*', 0)))
        if re.match(r'sg13g2_', cell) and not cell.startswith('RM_'):
            continue
        for members in groups.values():
            for spare, _, sx, sy in members:
                if x - margin < sx < x + width + margin and y - margin < sy < y + height + margin:
                    intruders.append(f'{spare} within {margin:g} um of {name}')
    if args.lef and not sizes_of:
        print('FAIL spare map: no macro sizes in the LEF files')
        return 1
    if intruders:
        print(f'FAIL spare map: {len(intruders)} spare cells in a keep-out, such as {intruders[0]}')
        return 1

    types = Counter(cell for members in groups.values() for _, cell, _, _ in members)
    sizes = Counter(len(members) for members in groups.values())
    if len(sizes) != 1:
        print(f'FAIL spare map: groups of {sorted(sizes)} cells')
        return 1

    with open(args.rst, 'w') as out:
        out.write(f'.. Written by scripts/spare_map.py ({args.command}); do not edit.\n\n')
        out.write(f'{args.title}\n{"~" * len(args.title)}\n\n')
        out.write(f'{len(groups)} groups of {next(iter(sizes))} cells, {sum(types.values())} cells in all.\n\n')
        out.write('.. list-table::\n   :header-rows: 1\n\n   * - Cell\n     - Count\n')
        for cell, count in sorted(types.items()):
            out.write(f'   * - ``{cell}``\n     - {count}\n')
        out.write('\n.. list-table::\n   :header-rows: 1\n\n   * - Group\n     - x (um)\n     - y (um)\n'
                  '     - Spread (um)\n')
        for index in sorted(groups):
            members = groups[index]
            xs = [x for _, _, x, _ in members]
            ys = [y for _, _, _, y in members]
            spread = max(max(xs) - min(xs), max(ys) - min(ys))
            out.write(f'   * - ``spare_{index}``\n     - {min(xs):.1f}\n     - {min(ys):.1f}\n     - {spread:.1f}\n')

    if args.picture_def:
        keep_cell = lambda cell: not cell.startswith('sg13g2_') or cell.startswith(('sg13g2_IOPad', 'sg13g2_Corner',
                                                                                  'sg13g2_Filler'))
        # Nets would name the cells left out, and the picture hides them
        out_lines, inside, pending, skipping = [], False, [], False
        for line in lines:
            if re.match(r'(SPECIALNETS|NETS|GROUPS|SCANCHAINS) \d+ ;', line):
                skipping = True
                continue
            if skipping:
                skipping = not re.match(r'END (SPECIALNETS|NETS|GROUPS|SCANCHAINS)', line)
                continue
            if line.startswith('COMPONENTS'):
                inside = True
                out_lines.append(None)
                continue
            if line.startswith('END COMPONENTS'):
                inside = False
                out_lines[out_lines.index(None)] = f'COMPONENTS {len(pending)} ;'
                out_lines.extend(pending)
                out_lines.append(line)
                continue
            if inside:
                match = COMPONENT.match(line)
                if match:
                    name, cell = match.group(1), match.group(2)
                    if name.startswith('spare_') or keep_cell(cell) or cell == 'bondpad_70x70':
                        pending.append(line)
                continue
            out_lines.append(line)
        with open(args.picture_def, 'w') as out:
            out.write('\n'.join(out_lines))
    print(f'spare map: {len(groups)} groups, {sum(types.values())} cells')
    return 0


if __name__ == '__main__':
    sys.exit(main())
