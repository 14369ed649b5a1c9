#!/usr/bin/env python3
"""Writes the revision-B design files of both chips from the released ones.

Revision B's RTL and bench are the released files with the patches of
eco/rev_b applied in a copy (make rev-b-sources), so its design files name
that copy: every rtl/ and tb/ path of the released design file, moved under
build/rev_b, and the revision field's tie cells before the register file.
The bench takes its cases from the released folders and its reference words
from a revision-B folder beside them. With --check, the committed files must
equal what it writes. With --decoder CHIP, it runs scripts/decoder_check.py
on revision B of that chip instead, with the arguments that follow, and with
--cases CHIP it writes the chip's revision-B cases with model/gen_cases.py.
"""

import argparse
import json
import os
import sys

COPY = 'build/rev_b/'
ADDED = {'rtl/regfile.sv': ['rtl/revision_ties.sv']}
CHIPS = ['demod_chip', 'demod_chip_2l']
# reference words and ERR_MEAN records of the revision-B bench, in decoded/
REFERENCES = {'demod_chip': 'tests/cases_revb', 'demod_chip_2l': 'tests/cases_revb_2l'}
# Longer records of released cases, in samples, where revision B's later
# lock leaves too little of the released one. With one lane, channel B of
# qam64 locks about 60 us later than in release 1.1, so the signal loss that
# follows its decoding window runs past the end of the 30,000 samples, and
# the echo run's relock with UNLOCK_LEVEL at 0 comes too late to hold its four
# windows before the codes start over. The derivative's echo record is
# already 45,000 samples long.
LONGER_CASES = {'demod_chip': {'qam64': 45000, 'carrier_echo': 45000}, 'demod_chip_2l': {}}
# the revision field's tie cells, which the decoder check's stand-ins lack
TIE_MODELS = ['$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v',
              '$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v']


def moved(path):
    return COPY + path if path.startswith(('rtl/', 'tb/')) else path


def revision_b(design, chip):
    files = []
    for path in design['files']:
        files += [moved(added) for added in ADDED.get(path, [])]
        files.append(moved(path))
    design = dict(design)
    design['files'] = files
    bench = dict(design['bench'])
    bench['files'] = [moved(path) for path in bench['files']]
    bench['data'] = bench['data'] + [REFERENCES[chip]]
    design['bench'] = bench
    design['flow'] = dict(design['flow'])
    design['flow']['sdc'] = [moved(path) if path.startswith('constraints/') else path
                             for path in design['flow']['sdc']]
    return design


def decoder_check(chip, arguments):
    """The decoder check on the revision-B copy, with the bench's revision-B references."""
    sys.path.insert(0, 'scripts')
    import decoder_check as check
    design = json.load(open(f'designs/{chip}_eco1.json'))
    check.chip_design = lambda name: design
    check.reference_dir = lambda name: os.path.join(check.ROOT, REFERENCES[chip], 'decoded')
    check.KIT_MODELS = check.KIT_MODELS + TIE_MODELS
    sys.argv = ['decoder_check.py', '--chip', chip, '--out', f'build/rev_b_bench/decoder_{chip}'] + arguments
    return check.main()


def write_cases(chip):
    """The chip's revision-B cases, each the released case with a longer record."""
    from dataclasses import replace
    sys.path.insert(0, 'model')
    import gen_cases
    lanes = 1 if chip == 'demod_chip' else 2
    failed = 0
    for name, samples in LONGER_CASES[chip].items():
        table = {name: replace(gen_cases.cases_for(lanes)[name], samples=samples)}
        line, failures = gen_cases.generate(name, output=REFERENCES[chip], ffe_lanes=lanes, table=table)
        print(line)
        for failure in failures:
            print(f'FAIL {name}: {failure}')
        failed += bool(failures)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--check', action='store_true', help='compare with the committed files')
    parser.add_argument('--decoder', choices=CHIPS, help='run the decoder check on revision B of this chip')
    parser.add_argument('--cases', choices=CHIPS, help="write this chip's revision-B cases")
    args, rest = parser.parse_known_args()
    if args.decoder:
        return decoder_check(args.decoder, rest)
    if args.cases:
        return write_cases(args.cases)
    if rest:
        parser.error(f'unknown arguments {rest}')
    failed = 0
    for chip in CHIPS:
        design = revision_b(json.load(open(f'designs/{chip}.json')), chip)
        text = json.dumps(design, indent=2) + '\n'
        path = f'designs/{chip}_eco1.json'
        if args.check:
            try:
                same = open(path).read() == text
            except FileNotFoundError:
                same = False
            print(f"{'PASS' if same else 'FAIL'} {path} {'equals' if same else 'differs from'} what the generator writes")
            failed += not same
        else:
            with open(path, 'w') as out:
                out.write(text)
            print(f'wrote {path}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
