#!/usr/bin/env python3
"""Writes a copy of a routed netlist with the reset pin of one flop tied inactive, a bad input for
tools/reset_xcheck.sh. The flop is the first whose name starts with the given prefix."""

import re
import sys

source, target, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

flop = re.compile(r'sg13g2_s?dfrbp\w*\s+\\?' + re.escape(prefix) + r'\S*\s*\([^;]*?\.RESET_B\(([^()]*)\)', re.S)
match = flop.search(text)
if match is None:
    sys.exit(f'no flop with a reset named {prefix}* in {source}')
with open(target, 'w') as out:
    out.write(text[:match.start(1)] + "1'b1" + text[match.end(1):])
print(f'tied RESET_B of {prefix}* (was {match.group(1).strip()}) to 1')
