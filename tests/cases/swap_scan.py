#!/usr/bin/env python3
"""Writes a copy of a routed netlist with the scan inputs (SCD) of two scan flops swapped, a bad input for
tools/scan_shift.sh."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# first two scan flops of the netlist, with their SCD connections
flop = re.compile(r'sg13g2_sdf\w+\s+(\\\S+\s|\S+)\s*\(([^;]*?)\.SCD\(([^()]*)\)', re.S)
found = []
for match in flop.finditer(text):
    found.append(match)
    if len(found) == 2:
        break
if len(found) != 2 or found[0].group(3) == found[1].group(3):
    sys.exit(f'no two scan flops with distinct scan inputs in {source}')

first, second = found
swapped = (text[:first.start(3)] + second.group(3) + text[first.end(3):second.start(3)] + first.group(3)
           + text[second.end(3):])
with open(target, 'w') as out:
    out.write(swapped)
print(f'swapped SCD of {first.group(1).strip()} ({first.group(3).strip()}) and {second.group(1).strip()} '
      f'({second.group(3).strip()})')
