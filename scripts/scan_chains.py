#!/usr/bin/env python3
"""Trace the chip's scan chains through its routed netlist and the lane's."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTIONS = ("input", "output", "inout")
KEYWORDS = {"wire", "reg", "logic", "signed", "input", "output", "inout", "module", "endmodule"}

SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
LATCH = re.compile(r"sg13g2_dl[hl]")
INPUT_PAD = re.compile(r"sg13g2_IOPadIn$")
OUTPUT_PAD = re.compile(r"sg13g2_IOPadOut")


class TraceError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def output_pins(paths):
    """Output pins of every module in the given model files, by module."""
    outputs = {}
    declaration = re.compile(r"\boutput\b\s*(?:wire|reg|logic)?\s*(?:signed)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+)")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = outputs.setdefault(body.group(1), set())
            for match in declaration.finditer(body.group(2)):
                for name in re.split(r"[\s,]+", match.group(1)):
                    if name and name not in KEYWORDS:
                        names.add(name)
    return outputs


class Netlist:
    """One flat module: its ports, instances and, per net, the pins on it."""

    def __init__(self, path):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.pins_on = {}
        stream = tokens(path)
        for token in stream:
            if token == "module":
                self.name = next(stream)
                self._skip(stream)
            elif token in DIRECTIONS:
                self._declaration(token, stream)
            elif token == "wire":
                self._skip(stream)
            elif token == "endmodule":
                break
            else:
                self._instance(token, stream)
        if self.name is None:
            raise TraceError(f"{path}: no module")

    @staticmethod
    def _skip(stream):
        for token in stream:
            if token == ";":
                return

    def _declaration(self, direction, stream):
        words = []
        for token in stream:
            if token == ";":
                break
            words.append(token)
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            words = words[close + 1:]
        for name in words:
            if name == ",":
                continue
            if width is None:
                self.ports[name] = direction
            else:
                for bit in width:
                    self.ports[f"{name}[{bit}]"] = direction

    def _instance(self, master, stream):
        name = next(stream)
        if next(stream) != "(":
            raise TraceError(f"instance {name} of {master}: no pin list")
        pins = {}
        depth = 1
        pin = None
        for token in stream:
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token == "." and depth == 1:
                pin = next(stream)
                pins[pin] = []
            elif token in ("{", "}", ","):
                continue
            elif pin is not None and depth == 2:
                pins[pin].append(token)
        if next(stream) != ";":
            raise TraceError(f"instance {name}: no ';'")
        self.instances[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                self.pins_on.setdefault(net, []).append((name, pin))

    def net_of(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            raise TraceError(f"{instance}/{pin} is not joined to one net")
        return nets[0]

    def driver(self, net, outputs):
        drivers = []
        for instance, pin in self.pins_on.get(net, []):
            master = self.instances[instance][0]
            if pin in outputs.get(master, ()):
                drivers.append((instance, pin))
        if len(drivers) > 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def scan_flops(self):
        return {name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master)}


def trace(netlist, outputs, net, is_start, blocks):
    """Follow a chain back from net until is_start(net, driver) holds.

    Returns the flops in shift order from the chain's input, each block
    counted by its own chain, the latches passed, the blocks crossed and the
    number of inverters on the way."""
    flops = []
    latches = []
    crossed = []
    inverters = 0
    seen = set()
    while True:
        driver = netlist.driver(net, outputs)
        if is_start(net, driver):
            break
        if driver is None:
            raise TraceError(f"net {net} has no driver")
        instance, pin = driver
        if instance in seen:
            raise TraceError(f"chain loops at {instance}")
        seen.add(instance)
        master = netlist.instances[instance][0]
        if SCAN_FLOP.match(master):
            if pin != "Q":
                raise TraceError(f"chain leaves {instance} at {pin}, which inverts")
            flops.append(instance)
            net = netlist.net_of(instance, "SCD")
        elif BUFFER.match(master):
            net = netlist.net_of(instance, "A")
        elif INVERTER.match(master):
            inverters += 1
            net = netlist.net_of(instance, "A")
        elif LATCH.match(master):
            latches.append(instance)
            net = netlist.net_of(instance, "D")
        elif master in blocks and pin == "scan_out":
            crossed.append(instance)
            flops.append((instance, blocks[master]))
            net = netlist.net_of(instance, "scan_in")
        else:
            raise TraceError(f"chain passes through {instance} ({master}) at {pin}")
    flops.reverse()
    return flops, latches, crossed, inverters


def length_of(flops):
    return sum(element[1] if isinstance(element, tuple) else 1 for element in flops)


def read_figures(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "scan_chain_flops":
                return [int(value) for value in words[1].split("/")]
    raise TraceError(f"{path}: no scan_chain_flops line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chip", help="routed netlist of the chip")
    parser.add_argument("lane", help="routed netlist of the hardened lane")
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and macro models, for the output pins")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--figures", help="the layout's placement figures, whose chain lengths must match")
    parser.add_argument("--lane-figures", help="the lane's placement figures, whose chain length must match")
    parser.add_argument("--order", help="write each chain's flops in shift order to this file")
    args = parser.parse_args()

    try:
        outputs = output_pins(args.models)
        lane = Netlist(args.lane)
        chip = Netlist(args.chip)
        outputs[lane.name] = {port for port, direction in lane.ports.items() if direction == "output"}

        # Lane segment, scan_in to scan_out
        lane_flops, lane_latches, _, lane_inverters = trace(lane, outputs, "scan_out",
                                                            lambda net, driver: net == "scan_in", {})
        lane_length = len(lane_flops)
        lane_off = lane.scan_flops() - set(lane_flops)
        print(f"lane {lane.name}: {lane_length} flops, {len(lane_latches)} lock-up latches, "
              f"{lane_inverters} inverters, {len(lane_off)} scan flops off the chain")

        # Chip chains, pad to pad
        lengths = []
        on_chain = set()
        lanes_crossed = []
        orders = []
        failures = 0
        if lane_inverters % 2:
            print(f"lane {lane.name}: its chain inverts")
            failures += 1
        for chain in range(args.chains):
            out_pads = [name for name, _ in chip.pins_on.get(f"scan_out[{chain}]", [])
                        if OUTPUT_PAD.match(chip.instances[name][0])]
            in_pads = [name for name, _ in chip.pins_on.get(f"scan_in[{chain}]", [])
                       if INPUT_PAD.match(chip.instances[name][0])]
            if len(out_pads) != 1 or len(in_pads) != 1:
                raise TraceError(f"chain {chain}: no single pad on scan_in[{chain}] and scan_out[{chain}]")

            def is_start(net, driver, pad=in_pads[0]):
                if driver is not None and INPUT_PAD.match(chip.instances[driver[0]][0]) and driver[0] != pad:
                    raise TraceError(f"starts at {driver[0]}, not at {pad}")
                return driver is not None and driver[0] == pad

            try:
                flops, latches, crossed, inverters = trace(chip, outputs, chip.net_of(out_pads[0], "c2p"),
                                                           is_start, {lane.name: lane_length})
            except TraceError as error:
                print(f"chain {chain}: {error}")
                lengths.append(-1)
                orders.append([])
                failures += 1
                continue
            length = length_of(flops)
            lengths.append(length)
            lanes_crossed += crossed
            on_chain.update(element for element in flops if not isinstance(element, tuple))
            orders.append(flops)
            segment = f", lane segment {lane_length} ({', '.join(crossed)})" if crossed else ""
            print(f"chain {chain}: {length} flops{segment}, {len(latches)} lock-up latches, {inverters} inverters")
            if inverters % 2:
                print(f"chain {chain}: inverts between scan_in[{chain}] and scan_out[{chain}]")
                failures += 1

        off_chain = chip.scan_flops() - on_chain
        lane_instances = [name for name, (master, _) in chip.instances.items() if master == lane.name]
        print(f"chip: {len(chip.scan_flops())} scan flops, {len(off_chain)} off every chain; "
              f"{len(lanes_crossed)} of {len(lane_instances)} lanes on a chain")
        for name in sorted(off_chain)[:10]:
            print(f"  off every chain: {name}")
        if off_chain or lane_off or sorted(lanes_crossed) != sorted(lane_instances):
            failures += 1

        if args.figures:
            reported = read_figures(args.figures)
            print(f"layout reports {'/'.join(map(str, reported))}")
            if reported != lengths:
                print(f"traced lengths {'/'.join(map(str, lengths))} differ from the layout's")
                failures += 1

        if args.lane_figures:
            reported = read_figures(args.lane_figures)
            print(f"lane layout reports {'/'.join(map(str, reported))}")
            if reported != [lane_length]:
                print(f"traced lane segment {lane_length} differs from the lane layout's")
                failures += 1

        if args.order:
            with open(args.order, "w") as handle:
                for chain, flops in enumerate(orders):
                    for element in flops:
                        name = f"{element[0]} (lane, {element[1]})" if isinstance(element, tuple) else element
                        handle.write(f"{chain} {name}\n")
    except (TraceError, OSError, ValueError, StopIteration) as error:
        print(f"FAIL scan trace: {error}")
        return 1

    print(f"lengths {' '.join(map(str, lengths))}")
    if failures:
        print("FAIL scan trace")
        return 1
    print(f"PASS scan trace: chains {'/'.join(map(str, lengths))} flops long")
    return 0


if __name__ == "__main__":
    sys.exit(main())
