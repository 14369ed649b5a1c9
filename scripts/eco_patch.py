#!/usr/bin/env python3
"""Functional ECO: the cones that a resynthesized netlist changes, patched into a routed one.

Both netlists are simulated from the same random values at the registers,
macros, pads and ports, and every net gets a signature. An endpoint (a
register's or macro's input pin, or an output port) whose signature differs
from the routed netlist's is changed. Its cone is copied from the
resynthesized netlist back to the first nets whose signatures equal a net of
the routed one, which it reuses, so only the new logic is added. Cells of the
routed netlist that then drive nothing are removed. The result is a Tcl script
of database edits, and equivalence with the resynthesized netlist is proved
afterwards on the whole layout: a signature match only proposes a cut.
"""

import argparse
import fnmatch
import os
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(1000000)
WIDTH = 16384
MASK = (1 << WIDTH) - 1
SKIPPED = ('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna')
TIES = {'sg13g2_tiehi': ('L_HI', MASK), 'sg13g2_tielo': ('L_LO', 0)}


def read_lef(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'MACRO':
                macro, pin = fields[1], None
                pins[macro]
            elif fields[0] == 'PIN' and macro:
                pin = fields[1]
                pins[macro].setdefault(pin, 'inout')
            elif fields[0] == 'DIRECTION' and macro and pin and pins[macro][pin] != 'supply':
                pins[macro][pin] = fields[1].lower()
            elif fields[0] == 'USE' and macro and pin and fields[1] in ('POWER', 'GROUND'):
                pins[macro][pin] = 'supply'
    return pins


def groups(text, kind):
    """(name, body) of every group of a kind at the top of a Liberty text."""
    found = []
    depth = 0
    index = 0
    head = re.compile(r'\b' + kind + r'\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
    while index < len(text):
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            match = head.match(text, index)
            if match:
                level, end = 1, match.end()
                while level:
                    level += {'{': 1, '}': -1}.get(text[end], 0)
                    end += 1
                found.append((match.group(1), text[match.end():end - 1]))
                index = end
                continue
        index += 1
    return found


def top_level(body):
    """The body with every nested group taken out."""
    out, depth = [], 0
    for char in body:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            out.append(char)
    return ''.join(out)


def read_functions(path):
    """Combinational output functions of the library's cells, as Python expressions."""
    text = open(path).read()
    library = text[text.index('{') + 1:]
    functions = {}
    for cell, body in groups(library, 'cell'):
        if re.search(r'\b(ff|latch|statetable)\s*\(', body):
            continue
        for pin, pin_body in groups(body, 'pin'):
            attributes = top_level(pin_body)
            direction = re.search(r'direction\s*:\s*"?(\w+)', attributes)
            function = re.search(r'function\s*:\s*"([^"]*)"', attributes)
            if direction and direction.group(1) == 'output' and function:
                expression = function.group(1).replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
                functions.setdefault(cell, {})[pin] = expression
    return functions


def parse(path):
    """Instances {name: (cell, {pin: net})} and ports {name: direction} of a flat netlist."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = re.findall(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:\[\]]', text)
    name = lambda token: token[1:] if token.startswith('\\') else token
    instances, ports = {}, {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ('input', 'output', 'inout'):
            index += 1
            bits = None
            if tokens[index] == '[':
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                bits = range(min(high, low), max(high, low) + 1)
                index += 5
            while True:
                port = name(tokens[index])
                for bit in bits if bits is not None else [None]:
                    ports[port if bit is None else f'{port}[{bit}]'] = token
                index += 1
                if tokens[index] == ';':
                    break
                index += 1
            index += 1
        elif token in ('wire', 'module'):
            while tokens[index] != ';':
                index += 1
            index += 1
        elif token == 'endmodule':
            index += 1
        elif token == 'assign':
            raise SystemExit(f'{path}: an assign statement, which this script does not read')
        else:
            cell, instance = token, name(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ')':
                if tokens[index] == ',':
                    index += 1
                    continue
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == ')':
                    pins[pin] = None
                elif tokens[index] == '{':
                    bits = []
                    index += 1
                    while tokens[index] != '}':
                        if tokens[index] != ',':
                            bits.append(name(tokens[index]))
                        index += 1
                    index += 1
                    for position, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - position}]'] = bit
                else:
                    pins[pin] = name(tokens[index])
                    index += 1
                index += 1
            instances[instance] = (cell, pins)
            index += 2
    return instances, ports


class Design:
    def __init__(self, path, directions, functions, seed):
        self.path = path
        self.instances, self.ports = parse(path)
        self.directions = directions
        self.functions = functions
        self.seed = seed
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (cell, pins) in self.instances.items():
            if cell.startswith(SKIPPED):
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(cell, pin) == 'output':
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.values = {}

    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise SystemExit(f'{self.path}: no LEF view of {cell}')
        if pin in pins:
            return pins[pin]
        base = pin.split('[')[0]
        for name, direction in pins.items():
            if name.split('[')[0] == base:
                return direction
        raise SystemExit(f'{self.path}: {cell} has no pin {pin}')

    def is_leaf(self, cell, pin):
        return cell not in self.functions or pin not in self.functions[cell]

    @staticmethod
    def random_value(key, seed):
        """Random bits, one in 2, 4, 8 and 32 set or clear by turns in eight blocks, so that
        counters and comparators also reach their rare values (a full count, an equal pair)."""
        generator = random.Random(f'{seed}:{key}')
        block = WIDTH // 8
        value = 0
        for index, words in enumerate([1, 1, 2, 2, 3, 3, 5, 5]):
            bits = generator.getrandbits(block)
            for _ in range(words - 1):
                other = generator.getrandbits(block)
                bits = bits & other if index % 2 == 0 else bits | other
            value |= bits << (index * block)
        return value

    def leaf_key(self, net):
        """The name under which a net's value is shared between the designs."""
        if net not in self.driver:
            return ('port', net)
        instance, pin = self.driver[net]
        return ('pin', instance, pin)

    def value(self, net):
        """Signature of a net, evaluated without recursion."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b") or current.startswith("0'b"):
                self.values[current] = MASK if current.endswith('1') else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = self.random_value(('port', current), self.seed)
                stack.pop()
                continue
            instance, pin = driver
            cell, pins = self.instances[instance]
            if cell in TIES:
                self.values[current] = TIES[cell][1]
                stack.pop()
                continue
            if self.is_leaf(cell, pin):
                self.values[current] = self.random_value(('pin', instance, pin), self.seed)
                stack.pop()
                continue
            inputs = {name: net_name for name, net_name in pins.items()
                      if net_name is not None and self.direction(cell, name) != 'output'}
            missing = [net_name for net_name in inputs.values() if net_name not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 * len(self.instances) + 10:
                    raise SystemExit(f'{self.path}: a combinational loop through {instance}')
                continue
            scope = {name: self.values[net_name] for name, net_name in inputs.items()}
            self.values[current] = eval(self.functions[cell][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def endpoints(design):
    """Input pins of leaf cells, and output ports, with their nets."""
    points = {}
    for instance, (cell, pins) in design.instances.items():
        if cell.startswith(SKIPPED) or cell in TIES:
            continue
        if cell in design.functions and all(pin in design.functions[cell] for pin, net in pins.items()
                                            if design.direction(cell, pin) == 'output'):
            continue
        for pin, net in pins.items():
            if net is not None and design.direction(cell, pin) not in ('output', 'supply'):
                points[(instance, pin)] = net
    for port, direction in design.ports.items():
        if direction == 'output':
            points[('port', port)] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--routed', required=True, help='netlist of the routed start')
    parser.add_argument('--target', required=True, help='netlist resynthesized from the changed RTL')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--prefix', default='eco1_', help='prefix of added cells and nets')
    parser.add_argument('--scan-cell', default='sg13g2_sdfrbpq_1', help='scan flop that replaces an added flop')
    parser.add_argument('--seed', default='1')
    parser.add_argument('--force', nargs='*', default=[],
                        help='INSTANCE/PIN patterns of endpoints whose cones are copied even where they match')
    parser.add_argument('--keep', nargs='*', default=[],
                        help='instance patterns of the target that are added even where nothing reads them')
    parser.add_argument('--ignore', nargs='*', default=[],
                        help='INSTANCE/PIN patterns of endpoints that the layout rewired, such as scan')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = read_lef(args.lef)
    functions = read_functions(args.liberty)
    routed = Design(args.routed, directions, functions, args.seed)
    target = Design(args.target, directions, functions, args.seed)

    # Endpoints whose signature changed, and those that are new
    ignored = lambda key: any(fnmatch.fnmatchcase(f'{key[0]}/{key[1]}', pattern) for pattern in args.ignore)
    routed_points = {key: net for key, net in endpoints(routed).items() if not ignored(key)}
    target_points = {key: net for key, net in endpoints(target).items() if not ignored(key)}
    changed, added_points = [], []
    for key, net in sorted(target_points.items()):
        if key[0] == 'port':
            if key not in routed_points:
                raise SystemExit(f'output port {key[1]} is not in the routed netlist')
        if key in routed_points:
            forced = any(fnmatch.fnmatchcase(f'{key[0]}/{key[1]}', pattern) for pattern in args.force)
            if forced or target.value(net) != routed.value(routed_points[key]):
                changed.append(key)
        else:
            instance = key[0]
            if instance in routed.instances:
                raise SystemExit(f'{instance}.{key[1]}: a pin that the routed cell lacks')
            added_points.append(key)

    # Nets of the routed netlist by signature, for the cuts. A signature that
    # is constant, or nearly so, says too little to be taken.
    by_value = {}
    for net in list(routed.driver) + [port for port, direction in routed.ports.items() if direction == 'input']:
        value = routed.value(net)
        ones = bin(value).count('1')
        if WIDTH // 64 <= ones <= WIDTH - WIDTH // 64:
            by_value.setdefault(value, []).append(net)

    def routed_net(value):
        candidates = by_value.get(value)
        if not candidates:
            return None
        return min(candidates, key=lambda net: (routed.leaf_key(net)[0] != 'pin', len(net), net))

    # Cones copied back to the cuts
    new_cells = {}
    new_nets = set()
    net_map = {}

    # Nets that a kept cell reaches are copied, never taken from the routed
    # netlist, so that the kept cells stay in the logic that reads them
    kept_reach = set()
    queue = [net for instance, (cell, pins) in target.instances.items()
             if any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.keep)
             for pin, net in pins.items() if net is not None and target.direction(cell, pin) == 'output']
    while queue:
        net = queue.pop()
        if net in kept_reach:
            continue
        kept_reach.add(net)
        for instance, pin in target.loads.get(net, []):
            cell, pins = target.instances[instance]
            if cell in functions:
                queue.extend(out for out_pin, out in pins.items()
                             if out is not None and target.direction(cell, out_pin) == 'output')

    def patch_net(net):
        if net in net_map:
            return net_map[net]
        value = target.value(net)
        reuse = None if net in kept_reach else routed_net(value)
        if reuse is not None:
            net_map[net] = reuse
            return reuse
        driver = target.driver.get(net)
        if driver is None:
            raise SystemExit(f'{net}: an input of the target that the routed netlist lacks')
        instance, pin = driver
        cell, pins = target.instances[instance]
        if target.is_leaf(cell, pin) and cell not in TIES and instance in routed.instances:
            own = routed.instances[instance][1].get(pin)
            if own is None:
                raise SystemExit(f'{instance}.{pin}: an output that the routed cell leaves open')
            net_map[net] = own
            return own
        name = net if not net.startswith('_') and net not in routed.driver and net not in routed.loads \
            else args.prefix + re.sub(r'[^\w]', '_', net).strip('_')
        net_map[net] = name
        new_nets.add(name)
        new_name = instance if instance.startswith('u_') else args.prefix + instance.strip('_')
        if new_name not in new_cells:
            new_cells[new_name] = [cell, {}]
            for input_pin, input_net in pins.items():
                if input_net is None:
                    continue
                if target.direction(cell, input_pin) == 'output':
                    continue
                new_cells[new_name][1][input_pin] = patch_net(input_net)
        new_cells[new_name][1][pin] = name
        return name

    # An added register takes the clock and reset nets of the routed register
    # whose name shares the longest start with its own and whose target
    # register has the same clock and reset, so that it hangs on a leaf of
    # the tree rather than wherever a net of the same signature is
    def sibling_net(instance, pin):
        cell, pins = target.instances[instance]
        wanted = pins[pin]
        best, best_length = None, -1
        for other, (other_cell, other_pins) in target.instances.items():
            if other == instance or other not in routed.instances or other_pins.get(pin) != wanted:
                continue
            length = len(os.path.commonprefix([instance, other]))
            if length > best_length:
                best, best_length = other, length
        if best is None:
            return None
        return routed.instances[best][1].get(pin)

    for instance, pin in list(added_points):
        cell = target.instances[instance][0]
        if pin in ('CLK', 'RESET_B') and cell not in functions:
            own = sibling_net(instance, pin)
            if own is None:
                raise SystemExit(f'{instance}.{pin}: no routed register shares its net')
            new_cells.setdefault(instance, [cell, {}])[1][pin] = own
            added_points.remove((instance, pin))

    rewired = []
    for key in changed + added_points:
        instance, pin = key
        net = target_points[key]
        if instance == 'port':
            raise SystemExit(f'output port {pin} changed: not handled')
        if instance in routed.instances:
            rewired.append((instance, pin, routed_points[key], patch_net(net)))
        else:
            cell, pins = target.instances[instance]
            if instance not in new_cells:
                new_cells[instance] = [cell, {}]
            new_cells[instance][1][pin] = patch_net(net)
    for instance, (cell, pins) in target.instances.items():
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.keep) and instance not in new_cells:
            new_cells[instance] = [cell, {}]
            for pin, net in pins.items():
                if net is not None and target.direction(cell, pin) != 'output':
                    new_cells[instance][1][pin] = patch_net(net)
        if instance in new_cells:
            for pin, net in pins.items():
                if net is not None and target.direction(cell, pin) == 'output' and pin not in new_cells[instance][1]:
                    new_cells[instance][1][pin] = patch_net(net)

    # Cells of the routed netlist that nothing reads any more
    loads = {net: set(pins) for net, pins in routed.loads.items()}
    for instance, pin, old, new in rewired:
        loads[old].discard((instance, pin))
    for cell, pins in new_cells.values():
        for pin, net in pins.items():
            loads.setdefault(net, set())
            if target.direction(cell, pin) != 'output':
                loads[net].add(('new', pin))
    removed = set()
    queue = [old for _, _, old, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in routed.ports or net not in routed.driver:
            continue
        instance, _ = routed.driver[net]
        cell, pins = routed.instances[instance]
        if instance in removed or not (cell in functions and all(
                pin in functions[cell] for pin, out in pins.items() if out is not None
                and routed.direction(cell, pin) == 'output')):
            continue
        if any(loads.get(out) for pin, out in pins.items()
               if out is not None and routed.direction(cell, pin) == 'output'):
            continue
        removed.add(instance)
        for pin, input_net in pins.items():
            if input_net is not None and routed.direction(cell, pin) != 'output':
                loads[input_net].discard((instance, pin))
                queue.append(input_net)

    # Database edits. The database writes a name's brackets escaped, as the
    # routed netlist's names read back.
    db_name = lambda name: name.replace('[', '\\[').replace(']', '\\]')
    new_nets = {db_name(net) for net in new_nets}
    new_cells = {db_name(instance): [cell, {pin: db_name(net) for pin, net in pins.items()}]
                 for instance, (cell, pins) in new_cells.items()}
    rewired = [(db_name(instance), pin, db_name(old), db_name(new)) for instance, pin, old, new in rewired]
    removed_names = sorted(removed)
    removed = {db_name(instance) for instance in removed}
    with open(args.tcl, 'w') as out:
        out.write(f'# Written by scripts/eco_patch.py from {args.routed} and {args.target}\n')
        out.write(f'# {len(changed)} endpoints changed, {len(added_points)} pins of added cells, '
                  f'{len(new_cells)} cells added, {len(removed)} removed\n')
        out.write('set eco_nets {\n')
        for net in sorted(new_nets):
            out.write(f'    {{{net}}}\n')
        out.write('}\nset eco_cells {\n')
        for instance in sorted(new_cells):
            cell, pins = new_cells[instance]
            flop = cell not in functions
            master = args.scan_cell if flop and 'dfrbp' in cell else cell
            connections = ' '.join(f'{pin} {{{net}}}' for pin, net in sorted(pins.items()))
            out.write(f'    {{{{{instance}}} {master} {{{connections}}}}}\n')
        out.write('}\nset eco_rewired {\n')
        for instance, pin, old, new in rewired:
            out.write(f'    {{{{{instance}}} {pin} {{{old}}} {{{new}}}}}\n')
        out.write('}\nset eco_removed {\n')
        for instance in sorted(removed):
            out.write(f'    {{{instance}}}\n')
        out.write('}\n')

    with open(args.report, 'w') as out:
        out.write(f'changed endpoints: {len(changed)}\n')
        for key in changed:
            out.write(f'  {key[0]} {key[1]}\n')
        out.write(f'added cells: {len(new_cells)}\n')
        for instance in sorted(new_cells):
            out.write(f'  {instance} {new_cells[instance][0]}\n')
        out.write(f'removed cells: {len(removed)}\n')
        for instance in removed_names:
            out.write(f'  {instance} {routed.instances[instance][0]}\n')
    print(f'{len(changed)} endpoints changed, {len(new_cells)} cells added, {len(removed)} removed')


if __name__ == '__main__':
    main()
