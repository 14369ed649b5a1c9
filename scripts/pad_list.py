#!/usr/bin/env python3
"""Pad list of the routed chip, with the specification's pad sides checked."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'ihp-sg13g2')
PAD_LEFS = [os.path.join(PLATFORM, 'lef', 'sg13g2_io.lef'), os.path.join(PLATFORM, 'lef', 'bondpad_70x70.lef')]
BOND_PAD = 'bondpad_70x70'
BOND_PREFIX = 'IO_BOND_'
SIDES = ('south', 'east', 'north', 'west')

SUPPLY_CELLS = {
    'sg13g2_IOPadVdd': 'VDD',
    'sg13g2_IOPadVss': 'VSS',
    'sg13g2_IOPadIOVdd': 'IOVDD',
    'sg13g2_IOPadIOVss': 'IOVSS',
}
DIRECTIONS = {
    'sg13g2_IOPadIn': 'in',
    'sg13g2_IOPadOut16mA': 'out',
    'sg13g2_IOPadOut30mA': 'out',
    'sg13g2_IOPadAnalog': 'analog',
}

# Function and domain of each port, first match wins
PORTS = [
    (r'clk', 'core clock', 'clk_core (clk_scan in shift)'),
    (r'rst_n', 'chip reset, low active', 'asynchronous'),
    (r'spi_sclk', 'SPI clock', 'clk_spi'),
    (r'spi_csn', 'SPI chip select, low active', 'clk_spi'),
    (r'spi_mosi', 'SPI data in', 'clk_spi'),
    (r'spi_miso', 'SPI data out', 'clk_spi'),
    (r'irq', 'interrupt, high active', 'clk_core'),
    (r'scan_en', 'scan shift enable', 'clk_scan'),
    (r'test_mode', 'test mode', 'static'),
    (r'scan_in\[(\d)\]', 'scan chain {0} in', 'clk_scan'),
    (r'scan_out\[(\d)\]', 'scan chain {0} out', 'clk_scan'),
    (r'fwd_clk', 'forwarded clock, core/4', 'clk_fwd'),
    (r'sym_([ab])_data\[(\d)\]', 'channel {0} word, bit {1}', 'clk_fwd'),
    (r'sym_([ab])_valid', 'channel {0} word valid', 'clk_fwd'),
    (r'sym_([ab])_lock', 'channel {0} locked', 'clk_fwd'),
    (r'agc_([ab])', 'AGC of tuner {0}, sigma-delta', 'clk_core'),
    (r'if_([ab])_([pn])', 'IF input of tuner {0}, {1}', 'ADC analog'),
    (r'adc_vref([pn])', 'ADC reference, {0}', 'ADC analog'),
    (r'avdd\[\d\]', 'ADC analog supply, 1.2 V', 'ADC analog'),
    (r'avss\[\d\]', 'ADC analog ground', 'ADC analog'),
]
SUPPLIES = {
    'VDD': ('core supply, 1.2 V', 'core'),
    'VSS': ('core ground', 'core'),
    'IOVDD': ('pad ring supply, 3.3 V', 'pad ring'),
    'IOVSS': ('pad ring ground', 'pad ring'),
}
SIGN = {'p': 'positive', 'n': 'negative'}

# Pad sides of the specification, by group
GROUPS = [
    ('adc', r'if_[ab]_[pn]|adc_vref[pn]|avdd\[\d\]|avss\[\d\]'),
    ('output', r'fwd_clk|sym_[ab]_(data\[\d\]|valid|lock)|agc_[ab]'),
    ('scan', r'scan_(in|out)\[\d\]'),
    ('other', r'.*'),
]

# Pad counts of the specification
COUNTS = [
    ('ADC', r'if_[ab]_[pn]|adc_vref[pn]|avdd\[\d\]|avss\[\d\]', 10),
    ('core supply', r'VDD|VSS', 16),
    ('I/O supply', r'IOVDD|IOVSS', 8),
    ('output', r'fwd_clk|sym_[ab]_(data\[\d\]|valid|lock)', 19),
    ('AGC', r'agc_[ab]', 2),
    ('SPI', r'spi_\w+', 4),
    ('interrupt', r'irq', 1),
    ('clock', r'clk', 1),
    ('reset', r'rst_n', 1),
    ('test', r'scan_en|test_mode|scan_(in|out)\[\d\]', 10),
]
PAD_TOTAL = 72


def statements(path, sections):
    """(section, statement) for every ';'-ended statement of the named DEF sections, read line by line."""
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) > 1 and words[1].isdigit():
                    section = words[0]
                continue
            if words[:2] == ['END', section]:
                section = None
                continue
            text.append(line.strip())
            if line.rstrip().endswith(';'):
                yield section, ' '.join(text)
                text = []


class Design:
    """Die, components, ports and net connections of a DEF file."""

    def __init__(self, path, keep=None):
        self.units = 1000.0
        self.die = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    self.units = float(words[3])
                elif words[:1] == ['DIEAREA']:
                    numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                    self.die = tuple(value / self.units for value in numbers[:4])
                elif words[:1] == ['COMPONENTS']:
                    break
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = {}
        self.rules = {}
        self.special = set()
        sections = {'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'}
        for section, text in statements(path, sections):
            words = text.split()
            if section == 'NONDEFAULTRULES':
                self.rules[words[1]] = {layer: int(width) / self.units
                                        for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', text)}
            elif section == 'COMPONENTS':
                placed = re.search(r'\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
                at = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None
                self.components[words[1]] = {'master': words[2], 'at': at,
                                             'orient': placed.group(3) if placed else None}
            elif section == 'PINS':
                use = re.search(r'\+ USE (\S+)', text)
                shapes = []
                for layer, x1, y1, x2, y2, x, y in re.findall(
                        r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*'
                        r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', text):
                    x, y = int(x), int(y)
                    shapes.append((layer, tuple(value / self.units for value in
                                                (x + int(x1), y + int(y1), x + int(x2), y + int(y2)))))
                self.pins[words[1]] = {'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes}
            else:
                name = words[1]
                head = text.split(' + ')[0]
                connections = re.findall(r'\( (\S+) (\S+) \)', head)
                if section == 'SPECIALNETS':
                    self.special.add(name)
                if keep is None or keep(name, connections):
                    self.nets.setdefault(name, []).extend(connections)
                    if section == 'NETS':
                        rule = re.search(r'\+ NONDEFAULTRULE (\S+)', text)
                        self.wires[name] = (rule.group(1) if rule else None, wire_segments(text, self.units))

    def box(self, name, sizes):
        component = self.components[name]
        width, height = sizes[component['master']]
        if component['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x, y = component['at']
        return (x, y, x + width, y + height)


def wire_segments(text, units):
    """(layer, (x1, y1), (x2, y2)) of every routed wire of a net, vias and patches left out."""
    segments = []
    routing = re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s', text)[1:]
    for piece in routing:
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', piece):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == '*' else int(x) / units, last[1] if y == '*' else int(y) / units))
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
    return segments


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def side_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
    return min(distances, key=distances.get)


def describe(port):
    for pattern, function, domain in PORTS:
        match = re.fullmatch(pattern, port)
        if match:
            groups = [SIGN.get(group, group.upper() if len(group) == 1 and group.isalpha() else group)
                      for group in match.groups()]
            return function.format(*groups), domain
    return None, None


def group_of(port):
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return group
    return None


def pad_rows(design, sizes):
    """One row per pad cell: side, order, bond pad centre, names and function."""
    net_of_pin = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
    rows = []
    for name, component in design.components.items():
        master = component['master']
        if master not in SUPPLY_CELLS and master not in DIRECTIONS:
            continue
        box = design.box(name, sizes)
        bond = BOND_PREFIX + name
        centre = None
        if bond in design.components:
            bond_box = design.box(bond, sizes)
            centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
        if master in SUPPLY_CELLS:
            port = SUPPLY_CELLS[master]
            direction = 'supply'
            function, domain = SUPPLIES[port]
        else:
            port = net_of_pin.get((name, 'pad'))
            direction = DIRECTIONS[master]
            function, domain = describe(port) if port else (None, None)
        side = side_of(box, design.die)
        along = box[0] if side in ('south', 'north') else box[1]
        rows.append({'instance': name, 'cell': master, 'side': side, 'along': along, 'centre': centre,
                     'port': port, 'direction': direction, 'function': function, 'domain': domain})
    for side in SIDES:
        on_side = sorted((row for row in rows if row['side'] == side), key=lambda row: row['along'])
        for index, row in enumerate(on_side, 1):
            row['order'] = index
    return rows


def check(rows, design):
    """Faults against the specification's pad sides and counts, one line each."""
    faults = []
    die = design.die
    middle = (die[0] + die[2]) / 2

    # Every pad named, with a bond pad and a port that the specification describes
    for row in rows:
        if row['centre'] is None:
            faults.append(f'{row["instance"]} has no bond pad')
        if row['port'] is None:
            faults.append(f'{row["instance"]} ({row["cell"]}) joins no port')
        elif row['function'] is None:
            faults.append(f'{row["instance"]} carries {row["port"]}, which no rule describes')
    ports = [row['port'] for row in rows if row['direction'] != 'supply']
    for port, pin in design.pins.items():
        if pin['use'] not in ('POWER', 'GROUND') and ports.count(port) != 1:
            faults.append(f'port {port} reaches {ports.count(port)} pads')

    # Counts
    if len(rows) != PAD_TOTAL:
        faults.append(f'{len(rows)} pads, {PAD_TOTAL} specified')
    for label, pattern, wanted in COUNTS:
        found = sum(1 for row in rows if row['port'] and re.fullmatch(pattern, row['port']))
        if found != wanted:
            faults.append(f'{found} {label} pads, {wanted} specified')

    # Sides: ADC pads first from the southwest corner on the west and south
    # sides, outputs and AGC east or on the south side's east half, scan
    # chains west, every other signal north
    for row in rows:
        if row['port'] is None or row['direction'] == 'supply':
            continue
        group = group_of(row['port'])
        side = row['side']
        where = f'{row["port"]} is pad {row["order"]} of the {side} side'
        if group == 'adc':
            on_side = [other for other in rows if other['side'] == side]
            before = [other for other in on_side if other['order'] < row['order']
                      and (other['port'] is None or group_of(other['port']) != 'adc' or other['direction'] == 'supply')]
            if side not in ('west', 'south'):
                faults.append(f'{where}, not west or south')
            elif before:
                faults.append(f'{where}, with {before[0]["port"] or before[0]["instance"]} between it and the '
                              f'southwest corner')
        elif group == 'output':
            east_half = side == 'south' and row['centre'] is not None and row['centre'][0] > middle
            if side != 'east' and not east_half:
                faults.append(f'{where}, not east or on the east half of the south side')
        elif group == 'scan' and side != 'west':
            faults.append(f'{where}, not west')
        elif group == 'other' and side != 'north':
            faults.append(f'{where}, not north')

    # Supplies: core and pad ring supply and ground on every side
    for side in SIDES:
        kinds = {row['port'] for row in rows if row['side'] == side and row['direction'] == 'supply'}
        missing = sorted(set(SUPPLY_CELLS.values()) - kinds)
        if missing:
            faults.append(f'the {side} side has no {", ".join(missing)} pad')
    return faults


def source_label(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    try:
        commit = subprocess.run(['git', 'describe', '--always', '--dirty', '--abbrev=7'], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = 'unknown'
    return commit, digest.hexdigest()[:12]


def rst_table(rows, design, def_path, commit, digest, command='make doc-pads'):
    heading = ['Side', 'No.', 'Position (um)', 'Pad', 'Cell', 'Port or supply', 'Dir', 'Function', 'Domain']
    body = []
    for side in SIDES:
        for row in sorted((row for row in rows if row['side'] == side), key=lambda row: row['order']):
            centre = f'{row["centre"][0]:.1f}, {row["centre"][1]:.1f}' if row['centre'] else 'none'
            body.append([side, str(row['order']), centre, row['instance'], row['cell'].replace('sg13g2_', ''),
                         row['port'] or 'none', row['direction'], row['function'] or 'none', row['domain'] or 'none'])
    widths = [max(len(line[column]) for line in [heading] + body) for column in range(len(heading))]
    rule = '  '.join('=' * width for width in widths)

    def line(cells):
        return '  '.join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    text = (f'This list is generated by scripts/pad_list.py from the routed chip\'s DEF ({def_path}, sha256 '
            f'{digest}), made at commit {commit}. The die is {width:,.2f} x {height:,.2f} um. A position is the '
            f'centre of the pad\'s 70 x 70 um bond pad, measured from the die\'s southwest corner. Each side is '
            f'counted from its west end (south and north sides) or its south end (east and west sides).')
    lines = [f'.. Generated by scripts/pad_list.py ({command}). Edit the script, not this file.', '']
    lines += textwrap.wrap(text, 79) + ['', rule, line(heading), rule] + [line(cells) for cells in body] + [rule]
    return '\n'.join(lines) + '\n'


def table_body(text):
    """The table alone, without the lines that name the source."""
    # A row starts with its side and number: the header's wrapped lines can
    # start with a side's name too ("west sides).")
    row = re.compile(r'(=+\s|Side\s|(' + '|'.join(SIDES) + r')\s+\d)')
    return [line for line in text.splitlines() if row.match(line)]


def pad_order(text):
    """(side, order, pad, cell, port, direction) of every row of a pad table,
    without the positions, which follow the die's size."""
    rows = []
    for line in table_body(text):
        cells = re.split(r'\s{2,}', line.strip())
        if cells[0] in SIDES:
            rows.append((cells[0], cells[1], *cells[3:7]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--out', help='write the pad list here as reStructuredText')
    parser.add_argument('--committed', help='the committed pad list, whose table must equal this layout\'s')
    parser.add_argument('--command', default='make doc-pads', help='the command that rewrites the list, as printed in it')
    parser.add_argument('--order-of', help='a pad list whose pads, sides and order this layout must keep')
    args = parser.parse_args()

    if not os.path.exists(args.def_file):
        print(f'FAIL pad list: no DEF {args.def_file}')
        return 1
    design = Design(args.def_file, keep=lambda name, connections: any(pin == 'pad' for _, pin in connections))
    sizes = lef_sizes(PAD_LEFS)
    rows = pad_rows(design, sizes)
    for side in SIDES:
        names = [row['port'] or row['instance'] for row in sorted(rows, key=lambda row: row['order'])
                 if row['side'] == side]
        print(f'{side:5s} ({len(names)}): {" ".join(names)}')

    commit, digest = source_label(args.def_file)
    text = rst_table(rows, design, args.def_file, commit, digest, args.command)
    if args.out:
        os.makedirs(os.path.dirname(args.out) or '.', exist_ok=True)
        with open(args.out, 'w') as handle:
            handle.write(text)
        print(f'wrote {args.out}')

    faults = check(rows, design)
    if args.committed:
        if not os.path.exists(args.committed):
            faults.append(f'no committed pad list {args.committed}')
        elif table_body(open(args.committed).read()) != table_body(text):
            faults.append(f'{args.committed} differs from this layout\'s pad list (make doc-pads rewrites it)')
    if args.order_of:
        if not os.path.exists(args.order_of):
            faults.append(f'no pad list {args.order_of} to hold the order to')
        else:
            reference = pad_order(open(args.order_of).read())
            found = pad_order(text)
            if not reference:
                faults.append(f'{args.order_of} holds no pad table')
            for wanted, row in zip(reference, found):
                if wanted != row:
                    faults.append(f'pad {row[1]} of the {row[0]} side is {row[2]} ({row[4]}), where {args.order_of} '
                                  f'has {wanted[2]} ({wanted[4]}) as pad {wanted[1]} of the {wanted[0]} side')
                    break
            if len(reference) != len(found):
                faults.append(f'{len(found)} pads, {len(reference)} in {args.order_of}')
            elif reference == found:
                print(f'pads, sides and order as in {args.order_of}')
    for fault in faults:
        print(f'FAIL     pads: {fault}')
    sides = ', '.join(f'{side} {sum(1 for row in rows if row["side"] == side)}' for side in SIDES)
    if faults:
        print(f'FAIL pad list: {len(faults)} fault{"s" if len(faults) > 1 else ""} in {len(rows)} pads ({sides})')
        return 1
    print(f'PASS pad list: {len(rows)} pads ({sides}), every pad on its specified side, supplies on every side')
    return 0


if __name__ == '__main__':
    sys.exit(main())
