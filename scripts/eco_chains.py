#!/usr/bin/env python3
"""Chain lengths of a revision-B chip, from its released chip's and the flops that its ECO stitched in."""

import argparse
import re
import sys

from scan_chains import INPUT_PAD, OUTPUT_PAD, Netlist, TraceError, output_pins, read_figures, trace

# The ECO stage's log line for each added scan flop (flow/rev_b/edits.tcl)
STITCHED = re.compile(r"^scan: (\S+) shifts into (\S+)$")


def released_chains(chip, lane, outputs, count):
    """Each released chain's flops in shift order, the lane's segment as one entry."""
    lane_flops, _, _, _ = trace(lane, outputs, "scan_out", lambda net, driver: net == "scan_in", {})
    chains = []
    for chain in range(count):
        out_pads = [name for name, _ in chip.pins_on.get(f"scan_out[{chain}]", [])
                    if OUTPUT_PAD.match(chip.instances[name][0])]
        in_pads = [name for name, _ in chip.pins_on.get(f"scan_in[{chain}]", [])
                   if INPUT_PAD.match(chip.instances[name][0])]
        if len(out_pads) != 1 or len(in_pads) != 1:
            raise TraceError(f"chain {chain}: no single pad on scan_in[{chain}] and scan_out[{chain}]")
        flops, _, _, _ = trace(chip, outputs, chip.net_of(out_pads[0], "c2p"),
                               lambda net, driver, pad=in_pads[0]: driver is not None and driver[0] == pad,
                               {lane.name: len(lane_flops)})
        chains.append(flops)
    return chains, len(lane_flops)


def stitched_flops(log):
    """(added flop, flop that it shifts into) of every line, names as in the netlist."""
    pairs = []
    with open(log) as handle:
        for line in handle:
            match = STITCHED.match(line.strip())
            if match:
                pairs.append(tuple(name.replace("\\", "") for name in match.groups()))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released-chip", required=True, help="routed netlist of the released chip")
    parser.add_argument("--released-lane", required=True, help="routed netlist of the released lane")
    parser.add_argument("--released-figures", required=True, help="the released chip's placement figures")
    parser.add_argument("--eco-log", required=True, help="log of the revision-B chip's ECO stage")
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and macro models, for the output pins")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        reported = read_figures(args.released_figures)
        outputs = output_pins(args.models)
        lane = Netlist(args.released_lane)
        chip = Netlist(args.released_chip)
        outputs[lane.name] = {port for port, direction in lane.ports.items() if direction == "output"}
        chains, lane_length = released_chains(chip, lane, outputs, args.chains)
        traced = [sum(lane_length if isinstance(flop, tuple) else 1 for flop in flops) for flops in chains]
        if traced != reported:
            raise TraceError(f"released chains trace {'/'.join(map(str, traced))}, "
                             f"{args.released_figures} reports {'/'.join(map(str, reported))}")

        chain_of = {flop: index for index, flops in enumerate(chains) for flop in flops if not isinstance(flop, tuple)}
        lengths = list(reported)
        pairs = stitched_flops(args.eco_log)
        for added, into in pairs:
            if added in chain_of:
                raise TraceError(f"{added} is stitched in twice or is a released flop")
            if into not in chain_of:
                raise TraceError(f"{added} shifts into {into}, which is on no chain")
            chain_of[added] = chain_of[into]
            lengths[chain_of[added]] += 1
            print(f"chain {chain_of[added]}: {added} shifts into {into}")
    except (TraceError, OSError, ValueError, StopIteration) as error:
        print(f"FAIL chain figures: {error}")
        return 1

    with open(args.out, "w") as out:
        out.write(f"scan_chain_flops {'/'.join(map(str, lengths))}\n")
        out.write(f"stitched_flops {len(pairs)}\n")
    print(f"released chains {'/'.join(map(str, reported))}, {len(pairs)} flops stitched in: "
          f"{'/'.join(map(str, lengths))} ({args.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
