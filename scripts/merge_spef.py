#!/usr/bin/env python3
"""Joins a block's SPEF into its top's, for flat timing of both netlists."""

import argparse
import re
import sys

REFERENCE = re.compile(r"\*(\d+)")


class SpefError(Exception):
    pass


def read_spef(path):
    """Header lines, name map, port lines and D_NET blocks of one SPEF."""
    header, name_map, ports, nets = [], {}, [], []
    section = "header"
    with open(path) as spef:
        for line in spef:
            text = line.rstrip("\n")
            if text.startswith("*NAME_MAP"):
                section = "map"
                continue
            if text.startswith("*PORTS"):
                section = "ports"
                continue
            if text.startswith("*D_NET"):
                section = "net"
                nets.append([text])
                continue
            if section == "header":
                if text:
                    header.append(text)
            elif section == "map":
                if text:
                    index, name = text.split(None, 1)
                    name_map[int(index[1:])] = name
            elif section == "ports":
                if text:
                    ports.append(text)
            elif text or nets[-1][-1] != "*END":
                nets[-1].append(text)
    if not nets:
        raise SpefError(f"{path}: no D_NET")
    for block in nets:
        if block[-1] != "*END":
            raise SpefError(f"{path}: {block[0]} has no *END")
    return header, name_map, ports, nets


def units(header):
    return {line.split()[0]: line.split()[1:] for line in header
            if line.split()[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER")}


def sections(block):
    """CONN, CAP and RES lines of one D_NET."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:-1]:
        if line in parts:
            current = line
        elif current is None:
            raise SpefError(f"{block[0]}: line before *CONN: {line!r}")
        elif line:
            parts[current].append(line)
    return parts


def renumber(text, offset):
    return REFERENCE.sub(lambda match: f"*{int(match.group(1)) + offset}", text)


def instance_ports(netlist, instance):
    """Top net on each bit of the instance's ports, from a flat Verilog netlist."""
    text = open(netlist).read()
    escaped = re.escape(instance)
    found = re.search(rf"\n\s*\S+\s+\\?{escaped}\s+\((.*?)\);", text, re.S)
    if not found:
        raise SpefError(f"no instance {instance} in {netlist}")
    connections = {}
    for port, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", found.group(1)):
        expression = expression.strip()
        if not expression:
            continue
        if expression.startswith("{"):
            bits = [bit.strip() for bit in expression.strip("{}").split(",")]
            for number, bit in enumerate(bits):
                connections[f"{port}[{len(bits) - 1 - number}]"] = bit
        else:
            connections[port] = expression
    return {port: spef_name(net) for port, net in connections.items() if "'" not in net}


def spef_name(verilog):
    """A netlist's net name as SPEF writes it."""
    if verilog.startswith("\\"):
        name = verilog[1:].strip()
        return re.sub(r"([^\w\[\]])", r"\\\1", name)
    return verilog


def merge(top_path, block_path, instance, out_path, netlist=None):
    top_header, top_map, top_ports, top_nets = read_spef(top_path)
    block_header, block_map, _, block_nets = read_spef(block_path)
    if units(top_header) != units(block_header):
        raise SpefError("the two SPEFs differ in units or dividers")

    # The block's names go below the instance's name, after the top's indices
    escaped = instance.replace(".", "\\.")
    instance_index = [index for index, name in top_map.items() if name == escaped]
    if len(instance_index) != 1:
        raise SpefError(f"no single entry for {instance} in the top's name map")
    instance_index = instance_index[0]
    offset = max(top_map) + 1
    merged_map = dict(top_map)
    for index, name in block_map.items():
        merged_map[index + offset] = f"{escaped}/{name}"

    # Block nets that reach one of its ports, by port
    block_by_port = {}
    inner = []
    for block in block_nets:
        parts = sections(block)
        port_lines = [line for line in parts["*CONN"] if line.startswith("*P ")]
        if len(port_lines) > 1:
            raise SpefError(f"block net {block[0]} reaches {len(port_lines)} ports")
        if port_lines:
            block_by_port[port_lines[0].split()[1]] = (block, parts)
        else:
            inner.append((block, None))

    # Each port becomes one inner node of the joined net, named after the top
    # net that reaches it, or after the block's net where the top leaves it open
    pin_prefix = f"*{instance_index}:"
    junction = {}
    top_pins = {}
    for block in top_nets:
        parts = sections(block)
        pins = [line.split()[1][len(pin_prefix):] for line in parts["*CONN"]
                if line.startswith("*I ") and line.split()[1].startswith(pin_prefix)]
        for pin in pins:
            if pin in top_pins:
                raise SpefError(f"port {pin} reached by two top nets")
            top_pins[pin] = block[0].split()[1]
    # A block net behind a port that the top reaches with no wire of its own
    # still takes the top net's name, which the flat netlist gives it
    outside = instance_ports(netlist, instance) if netlist else {}
    owner = {}
    for pin in block_by_port:
        if pin in top_pins:
            owner[pin] = top_pins[pin]
        elif pin in outside:
            owner[pin] = outside[pin]
        else:
            owner[pin] = renumber(block_by_port[pin][0][0].split()[1], offset)
    for number, pin in enumerate(sorted(set(top_pins) | set(block_by_port))):
        junction[pin] = f"{owner.get(pin, top_pins.get(pin))}:{900000 + number}"
    top_nodes = {f"{pin_prefix}{pin}": node for pin, node in junction.items()}

    # Inner nodes of a block net behind a port take the owning net's name,
    # numbered apart from that net's own nodes
    renamed = {}
    for number, pin in enumerate(sorted(block_by_port)):
        inside = renumber(block_by_port[pin][0][0].split()[1], offset)
        renamed[inside] = (owner[pin], 1000000 + 10000 * number)

    def node(word):
        match = re.fullmatch(r"(\*\d+):(\d+)", word)
        if match and match.group(1) in renamed:
            net, base = renamed[match.group(1)]
            return f"{net}:{base + int(match.group(2))}"
        return word

    def top_line(line):
        return " ".join(node(top_nodes.get(word, word)) for word in line.split())

    def block_line(line):
        return " ".join(node(junction.get(word, word)) for word in renumber(line, offset).split())

    def numbered(caps, resistors):
        lines = ["*CAP"] + [f"{count} {line}" for count, line in enumerate(caps, 1)]
        return lines + ["*RES"] + [f"{count} {line}" for count, line in enumerate(resistors, 1)] + ["*END"]

    out_nets = []
    joined = 0
    for block in top_nets:
        parts = sections(block)
        head = block[0].split()
        conn = [line for line in parts["*CONN"]
                if not (line.startswith("*I ") and line.split()[1].startswith(pin_prefix))]
        pins = [line.split()[1][len(pin_prefix):] for line in parts["*CONN"]
                if line.startswith("*I ") and line.split()[1].startswith(pin_prefix)]
        caps = [top_line(line.split(None, 1)[1]) for line in parts["*CAP"]]
        resistors = [top_line(line.split(None, 1)[1]) for line in parts["*RES"]]
        total = float(head[2])
        for pin in pins:
            if pin not in block_by_port:
                # the block leaves this input unused: the pin stays a bare node
                continue
            joined += 1
            inside, inside_parts = block_by_port[pin]
            total += float(inside[0].split()[2])
            conn += [renumber(line, offset) for line in inside_parts["*CONN"] if not line.startswith("*P ")]
            caps += [block_line(line.split(None, 1)[1]) for line in inside_parts["*CAP"]]
            resistors += [block_line(line.split(None, 1)[1]) for line in inside_parts["*RES"]]
        out_nets.append([f"*D_NET {head[1]} {total:.6g}", "*CONN", *conn] + numbered(caps, resistors))

    # Block nets inside, and those behind ports that no top wire reaches
    unjoined = 0
    for pin in sorted(set(block_by_port) - set(top_pins)):
        inner.append((block_by_port[pin][0], owner[pin]))
        unjoined += 1
    for block, name in inner:
        parts = sections(block)
        head = block[0].split()
        conn = [renumber(line, offset) for line in parts["*CONN"] if not line.startswith("*P ")]
        caps = [block_line(line.split(None, 1)[1]) for line in parts["*CAP"]]
        resistors = [block_line(line.split(None, 1)[1]) for line in parts["*RES"]]
        name = name or renumber(head[1], offset)
        out_nets.append([f"*D_NET {name} {head[2]}", "*CONN", *conn] + numbered(caps, resistors))

    with open(out_path, "w") as out:
        out.write("\n".join(top_header) + "\n\n*NAME_MAP\n")
        for index in sorted(merged_map):
            out.write(f"*{index} {merged_map[index]}\n")
        out.write("\n*PORTS\n" + "\n".join(top_ports) + "\n\n")
        for block in out_nets:
            out.write("\n".join(block) + "\n\n")

    # The joined nets by name, for timing through the block's edge
    with open(f"{out_path}.boundary", "w") as out:
        for net in sorted({top_pins[pin] for pin in top_pins if pin in block_by_port}):
            name = merged_map[int(net[1:])] if net.startswith("*") else net
            out.write(name.replace("\\", "") + "\n")
    return joined, unjoined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("block")
    parser.add_argument("instance")
    parser.add_argument("out")
    parser.add_argument("--top-netlist", help="names the top nets on the instance's pins that have no wire")
    args = parser.parse_args()
    try:
        joined, unjoined = merge(args.top, args.block, args.instance, args.out, args.top_netlist)
    except (SpefError, OSError, ValueError, IndexError) as error:
        print(f"merge_spef: {error}", file=sys.stderr)
        return 1
    print(f"merge_spef: {joined} nets joined across {args.instance}'s pins, {unjoined} block ports left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
