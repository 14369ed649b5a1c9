#!/usr/bin/env python3
"""Holds the placed chip to its floorplan and scan targets."""

import argparse
import os
import re
import sys

from check_floorplan import Layout, Report, read_pending, finish, statements

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'ihp-sg13g2')
KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
SRAM = 'RM_IHPSG13_2P_256x32_c2_bm_bist'
ADC = 'demod_adc'
LANE = 'ffe_lane'
LEFS = [
    os.path.join(PLATFORM, 'lef', 'sg13g2_stdcell.lef'),
    os.path.join(KIT, 'sg13g2_sram', 'lef', SRAM + '.lef'),
    os.path.join(KIT, 'sg13g2_io', 'lef', 'sg13g2_io.lef'),
    os.path.join(PLATFORM, 'lef', 'bondpad_70x70.lef'),
    'views/adc/demod_adc.lef',
]

# Targets of the chip's floorplan
UTILIZATION_PCT = 53.0
UTILIZATION_SPREAD_PCT = 0.5
ADC_KEEP_OUT_UM = 40.0
HALO_UM = 20.0
SRAM_COUNT = 5
MACRO_ORIENTS = {'N', 'FS'}
# An east lane beside a west one is turned half round from the lane's own
# view, so its SRAM comes out R180 with its pins still facing the lane's logic
EAST_LANE_SRAM_ORIENTS = MACRO_ORIENTS | {'S'}
MIRRORED_EAST_WEST = {'N': 'FN', 'FS': 'S'}
GRID_UM = 0.005
SUPPLY_LAYERS = {'Metal1', 'Metal5', 'TopMetal1', 'TopMetal2'}
SIGNAL_LAYERS = {'Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5'}
SCAN_FLOPS = {'sg13g2_sdfrbp_1', 'sg13g2_sdfrbp_2', 'sg13g2_sdfrbpq_1', 'sg13g2_sdfrbpq_2'}
PLAIN_FLOPS = {'sg13g2_dfrbp_1', 'sg13g2_dfrbp_2', 'sg13g2_dfrbpq_1', 'sg13g2_dfrbpq_2'}
CHAINS = [(f'scan_in[{index}]', f'scan_out[{index}]') for index in range(4)]
CHAIN_SPREAD = 0.10
SUPPLY_PADS = {'sg13g2_IOPadVdd', 'sg13g2_IOPadVss', 'sg13g2_IOPadIOVdd', 'sg13g2_IOPadIOVss'}

# Pad sides from the requirements: the ADC's pads on the west and south
# sides beside the southwest corner, outputs and AGC on the east side and the
# east half of the south side, scan chains on the west side, all other
# signals on the north side
ADC_PORTS = r'if_[ab]_[pn]|adc_vref[pn]|avdd\[\d\]|avss\[\d\]'
OUTPUT_PORTS = r'fwd_clk|sym_[ab]_\w+(\[\d\])?|agc_[ab]'
SCAN_PORTS = r'scan_(in|out)\[\d\]'
ADC_CORNER_REACH_UM = 900.0


def lef_macros(paths):
    """Size and output pins of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
                macros[macro] = {'size': None, 'outputs': set()}
            elif words[:1] == ['SIZE'] and macro:
                macros[macro]['size'] = (float(words[1]), float(words[3]))
            elif words[:1] == ['PIN'] and macro:
                pin = words[1]
            elif words[:2] == ['DIRECTION', 'OUTPUT'] and macro and pin:
                macros[macro]['outputs'].add(pin)
            elif words[:1] == ['END'] and len(words) > 1 and words[1] == pin:
                pin = None
    # An output pad drives its bond pad, whose pin the LEF gives as INOUT
    for name, macro in macros.items():
        if name.startswith('sg13g2_IOPadOut'):
            macro['outputs'].add('pad')
    return macros


# DEF orientations as matrices on (x, y)
ORIENT_MATRICES = {
    'N': ((1, 0), (0, 1)), 'S': ((-1, 0), (0, -1)), 'W': ((0, -1), (1, 0)), 'E': ((0, 1), (-1, 0)),
    'FN': ((-1, 0), (0, 1)), 'FS': ((1, 0), (0, -1)), 'FW': ((0, -1), (-1, 0)), 'FE': ((0, 1), (1, 0)),
}


def combined_orient(outer, inner):
    """Orientation at the chip of a macro turned inner inside a block turned outer."""
    a, b = ORIENT_MATRICES[outer], ORIENT_MATRICES[inner]
    product = tuple(tuple(sum(a[row][k] * b[k][column] for k in range(2)) for column in range(2)) for row in range(2))
    return next(name for name, matrix in ORIENT_MATRICES.items() if matrix == product)


def box(component, size, margin=0.0):
    x, y = component['at']
    width, height = size
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x - margin, y - margin, x + width + margin, y + height + margin)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def side_of(point, die):
    x, y = point
    distances = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
    return min(distances, key=distances.get)


def trace_chain(layout, macros, scan_in, scan_out, lane_length):
    """Flops from scan_out back to scan_in, through the pads and any lane."""
    driver_of = {}
    net_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst not in ('PIN', '*') and pin in macros.get(layout.components[inst]['master'], {}).get('outputs', ()):
                driver_of.setdefault(net, (inst, pin))
    net = net_of.get(('PIN', scan_out))
    count = 0
    seen = set()
    while net is not None:
        if ('PIN', scan_in) in layout.nets[net]:
            return count, None
        if net not in driver_of:
            return count, f'net {net} has no driver'
        inst, pin = driver_of[net]
        if inst in seen:
            return count, f'loop at {inst}'
        seen.add(inst)
        master = layout.components[inst]['master']
        if master in SCAN_FLOPS:
            count += 1
            net = net_of.get((inst, 'SCD'))
        elif master == LANE:
            count += lane_length
            net = net_of.get((inst, 'scan_in'))
        else:
            outputs = macros[master]['outputs']
            inputs = sorted(pin for (name, pin) in net_of if name == inst and pin not in outputs)
            net = net_of.get((inst, inputs[0])) if len(inputs) == 1 else None
            if len(inputs) != 1:
                return count, f'{inst} ({master}) has {len(inputs)} inputs on the chain'
    return count, 'chain ends open'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lane-lef', default='build/demod_chip/lane/ffe_lane.lef')
    parser.add_argument('--lane-figures', default='build/ffe_lane/reports/place.figures')
    parser.add_argument('--lane-def', default='build/ffe_lane/eco.def',
                        help='the lane\'s layout, for the orientation of its SRAMs at the chip')
    parser.add_argument('--lanes', type=int, help='the number of lanes that the chip must hold')
    parser.add_argument('--pending', default='signoff/pending')
    args = parser.parse_args()

    layout = Layout(args.def_file)
    # Nets that reach a pad stand among the special nets: their connections
    # join the others, and only supply nets give the grid's layers
    layout.supply_layers = set()
    for text in statements(open(args.def_file).read().splitlines(), 'SPECIALNETS'):
        name = text.split()[1]
        use = re.search(r'\+ USE (\S+)', text)
        if use and use.group(1) in ('POWER', 'GROUND'):
            for layer, width in re.findall(r'(?:ROUTED|NEW) (\S+) (\d+)', text):
                if int(width) > 0:
                    layout.supply_layers.add(layer)
        else:
            layout.nets[name] = re.findall(r'\( (\S+) (\S+) \)', text.split('+')[0])
            layout.wire_layers.update(re.findall(r'(?:ROUTED|NEW) (\S+)', text))
    macros = lef_macros(LEFS + [args.lane_lef])
    design = re.search(r'^DESIGN (\S+) ;', open(args.def_file).read(), re.M)
    report = Report(design.group(1) if design else 'demod_chip', read_pending(args.pending))
    die = layout.die
    rows = [(float(words[3]) / layout.units, float(words[4]) / layout.units) for words in layout.rows]
    core = (min(x for x, _ in rows), min(y for _, y in rows))
    core_right = max(float(words[3]) / layout.units + int(words[7]) * float(words[11]) / layout.units
                     for words in layout.rows)
    core_top = max(y for _, y in rows) + 3.78

    def placed(master):
        return [(name, component) for name, component in layout.components.items()
                if component['master'] == master and component['at'] is not None]

    def size(master):
        return macros[master]['size']

    def standard_cell(master):
        return master.startswith('sg13g2_') and not master.startswith(('sg13g2_IOPad', 'sg13g2_Filler', 'sg13g2_Corner',
                                                                      'sg13g2_fill', 'sg13g2_decap'))

    # Utilization of the free core: the core less the ADC with its keep-out
    # and every SRAM and lane with its halo
    def clipped(area_box):
        x1, y1 = max(area_box[0], core[0]), max(area_box[1], core[1])
        x2, y2 = min(area_box[2], core_right), min(area_box[3], core_top)
        return max(0.0, x2 - x1) * max(0.0, y2 - y1)

    blocked = 0.0
    for component in layout.components.values():
        master = component['master']
        if master in (ADC, SRAM, LANE) and component['at']:
            blocked += clipped(box(component, size(master), ADC_KEEP_OUT_UM if master == ADC else HALO_UM))
    free_core = (core_right - core[0]) * (core_top - core[1]) - blocked
    cell_area = sum(size(component['master'])[0] * size(component['master'])[1]
                    for component in layout.components.values() if standard_cell(component['master']))
    utilization = 100.0 * cell_area / free_core
    report.item('utilization', abs(utilization - UTILIZATION_PCT) <= UTILIZATION_SPREAD_PCT,
                f'{utilization:.1f}% of the free core ({cell_area:.0f} um2 of cells in {free_core:.0f} um2), '
                f'target {UTILIZATION_PCT:.0f}% within {UTILIZATION_SPREAD_PCT} points')

    # ADC: one, R0, in the core's southwest corner, with nothing of the core within its keep-out
    adcs = placed(ADC)
    report.item('adc_count', len(adcs) == 1, f'{len(adcs)} ADC')
    if len(adcs) != 1:
        return finish(report)
    adc_name, adc = adcs[0]
    at_corner = abs(adc['at'][0] - core[0]) < 0.01 and abs(adc['at'][1] - core[1]) < 0.01
    report.item('adc_place', adc['orient'] == 'N' and at_corner,
                f'{adc_name} at ({adc["at"][0]:.2f}, {adc["at"][1]:.2f}) turned {adc["orient"]}, core from '
                f'({core[0]:.2f}, {core[1]:.2f})')
    adc_keep_out = box(adc, size(ADC), ADC_KEEP_OUT_UM)
    intruders = [name for name, component in layout.components.items()
                 if standard_cell(component['master']) and component['at']
                 and overlaps(box(component, size(component['master'])), adc_keep_out)]
    report.item('adc_keep_out', not intruders, f'{len(intruders)} cells within {ADC_KEEP_OUT_UM:.0f} um of the ADC '
                f'{intruders[:3] if intruders else ""}')

    # SRAMs and lanes: inside the core, on the grid, turned R0 or MX, flush with
    # a side of the core, and clear of every other macro and cell by their halos
    blocks = [(name, component) for name, component in placed(SRAM) + placed(LANE)]
    srams = placed(SRAM)
    lanes = placed(LANE)
    report.item('sram_count', len(srams) == SRAM_COUNT, f'{len(srams)} SRAMs at the chip, {SRAM_COUNT} planned')
    report.item('lane_count', 1 <= len(lanes) <= 2 and args.lanes in (None, len(lanes)), f'{len(lanes)} FFE lanes'
                + (f', {args.lanes} planned' if args.lanes not in (None, len(lanes)) else ''))

    # Orientation: SRAMs face their logic, R0 or MX at the chip and inside a
    # lane, and R180 inside an east lane, which is the west lane mirrored east
    # to west
    lane_srams = []
    if lanes:
        if os.path.exists(args.lane_def):
            lane_srams = [(name, component['orient']) for name, component in Layout(args.lane_def).components.items()
                          if component['master'] == SRAM]
        else:
            report.item('lane_layout', False, f'no lane layout {args.lane_def} for the orientation of its SRAMs')
    west = [component for name, component in lanes if abs(component['at'][0] - core[0]) < 0.01]
    faults = []
    for name, component in blocks:
        x1, y1, x2, y2 = box(component, size(component['master']))
        east = (component['master'] == LANE and len(lanes) == 2 and len(west) == 1
                and abs(x2 - core_right) <= 0.5 and component is not west[0])
        if east:
            if component['orient'] != MIRRORED_EAST_WEST.get(west[0]['orient']):
                faults.append(f'{name} turned {component["orient"]}, not the west lane mirrored east to west')
        elif component['orient'] not in MACRO_ORIENTS:
            faults.append(f'{name} turned {component["orient"]}')
        if component['master'] == LANE:
            allowed = EAST_LANE_SRAM_ORIENTS if east else MACRO_ORIENTS
            for sram_name, sram_orient in lane_srams:
                turned = combined_orient(component['orient'], sram_orient)
                if turned not in allowed:
                    faults.append(f'{name}/{sram_name} turned {turned} at the chip')
        if x1 < core[0] - 1e-6 or y1 < core[1] - 1e-6 or x2 > core_right + 1e-6 or y2 > core_top + 1e-6:
            faults.append(f'{name} outside the core')
        if abs(x1 - core[0]) > 0.01 and abs(x2 - core_right) > 0.5:
            faults.append(f'{name} on neither side of the core')
        for value in (x1, y1):
            if abs(value / GRID_UM - round(value / GRID_UM)) > 1e-6:
                faults.append(f'{name} off the manufacturing grid')
        for other_name, other in blocks + adcs:
            if other_name != name and overlaps(box(component, size(component['master'])),
                                               box(other, size(other['master']))):
                faults.append(f'{name} overlaps {other_name}')
    report.item('macros', not faults, f'{len(blocks)} SRAMs and lanes placed ' + (f'{faults[:3]}' if faults else 'legally'))
    halo_faults = []
    for name, component in blocks:
        halo = box(component, size(component['master']), HALO_UM - 0.01)
        for cell_name, cell in layout.components.items():
            if standard_cell(cell['master']) and cell['at'] and overlaps(box(cell, size(cell['master'])), halo):
                halo_faults.append(f'{cell_name} by {name}')
    report.item('macro_halos', not halo_faults, f'{len(halo_faults)} cells within {HALO_UM:.0f} um of an SRAM or lane '
                f'{halo_faults[:2] if halo_faults else ""}')

    # Pads: each signal pad on its side, supply pads on every side
    side_faults = []
    for pin_name, shapes in layout.pins.items():
        if shapes[0]['use'] in ('POWER', 'GROUND') or shapes[0]['at'] is None:
            continue
        side = side_of(shapes[0]['at'], die)
        x, y = shapes[0]['at']
        if re.fullmatch(ADC_PORTS, pin_name):
            along = (y - die[1]) if side == 'west' else (x - die[0])
            good = side in ('west', 'south') and along < ADC_CORNER_REACH_UM
        elif re.fullmatch(OUTPUT_PORTS, pin_name):
            good = side == 'east' or (side == 'south' and x > (die[0] + die[2]) / 2)
        elif re.fullmatch(SCAN_PORTS, pin_name):
            good = side == 'west'
        else:
            good = side == 'north'
        if not good:
            side_faults.append(f'{pin_name} on the {side} side')
    signal_pins = sum(1 for shapes in layout.pins.values() if shapes[0]['use'] not in ('POWER', 'GROUND'))
    report.item('pad_sides', not side_faults, f'{signal_pins - len(side_faults)} of {signal_pins} signal pads on their '
                f'sides {side_faults[:3] if side_faults else ""}')
    supply_sides = {}
    for name, component in layout.components.items():
        if component['master'] in SUPPLY_PADS and component['at']:
            centre = box(component, size(component['master']))
            point = ((centre[0] + centre[2]) / 2, (centre[1] + centre[3]) / 2)
            supply_sides.setdefault(side_of(point, die), set()).add(component['master'])
    short = [side for side in ('north', 'east', 'south', 'west') if supply_sides.get(side, set()) != SUPPLY_PADS]
    report.item('supply_pads', not short, 'core and pad supplies on every side' if not short
                else f'sides without every kind of supply pad: {short}')

    # Layers of the grid and of any signal wire
    report.item('supply_layers', layout.supply_layers <= SUPPLY_LAYERS and {'Metal5', 'TopMetal1', 'TopMetal2'}
                <= layout.supply_layers, f'grid on {sorted(layout.supply_layers)}')
    above = {layer for layer in layout.wire_layers if 'Metal' in layer} - SIGNAL_LAYERS
    report.item('signal_layers', not above,
                f'signal wires on {sorted(layer for layer in layout.wire_layers if "Metal" in layer) or "none yet"}')

    # Scan: every flop a scan flop, four chains of about equal length through the lanes
    masters = [component['master'] for component in layout.components.values()]
    plain = sum(1 for master in masters if master in PLAIN_FLOPS)
    scan = sum(1 for master in masters if master in SCAN_FLOPS)
    report.item('scan_flops', plain == 0 and scan > 0, f'{scan} scan flops, {plain} plain flops')
    lane_length = 0
    if os.path.exists(args.lane_figures):
        for line in open(args.lane_figures):
            words = line.split()
            if words[:1] == ['scan_chain_flops']:
                lane_length = int(words[1])
    report.item('lane_chain', lane_length > 0 or not lanes, f'{lane_length} flops in the lane\'s own chain')
    lengths = []
    for scan_in, scan_out in CHAINS:
        length, problem = trace_chain(layout, macros, scan_in, scan_out, lane_length)
        lengths.append(length)
        report.item(f'chain_{scan_out}', problem is None, f'{length} flops from {scan_in} to {scan_out}'
                    + (f', {problem}' if problem else ''))
    total = scan + lane_length * len(lanes)
    report.item('chains_complete', sum(lengths) == total, f'{sum(lengths)} of {total} scan flops in chains')
    mean = sum(lengths) / len(lengths)
    spread = (max(lengths) - min(lengths)) / mean if mean else 1.0
    report.item('chains_balanced', spread <= CHAIN_SPREAD,
                f'{"/".join(str(length) for length in lengths)}, longest and shortest {100 * spread:.1f}% of the mean apart')
    return finish(report)


if __name__ == '__main__':
    sys.exit(main())
