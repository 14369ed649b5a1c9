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
--cases CHIP it writes the chip's revision-B cases with model/gen_cases.py,
each a longer record of a released case.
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
# windows before the codes start over. The derivative's qam64 has the same
# fault: from zeros its signal loss ends 7 us after the codes start over, and
# from the random starts of seeds 1 and 3, whose trellis sync comes 80 us
# later in both releases, channel B loses its lock on the restarted codes.
# Since a channel leaves TIMING only once its timing loop holds the rate
# offset in the integrator, channels lock up to a few lock windows later:
# adjacent then locks about 20 us before its 30,500 samples end, in dp_reset's
# plain record channel A does not lock again after the reset before the codes
# run out, and the echo records of 45,000 samples end before channel A locks
# after dp_reset's reset or on the derivative. A channel leaves TIMING eight
# lock windows after timing lock, so the one-lane chip's blind record of
# 60,500 samples ends before either channel locks: it takes the derivative's
# length and lock wait. The derivative's qam64 record of 45,000 samples then
# ended in its signal-loss step from the random starts of seeds 1 and 3, so
# it has 60,000.
LONGER_CASES = {'demod_chip': {'qam64': 45000, 'carrier_echo': 60000, 'adjacent': 45000, 'plain': 90000,
                               'blind': 100000},
                'demod_chip_2l': {'qam64': 60000, 'carrier_echo': 60000, 'adjacent': 45000, 'plain': 90000}}
# bench settings that a longer record changes
LONGER_BENCH = {'demod_chip': {'blind': {'blind_cycles': 190000}}}
# Longer records that continue the released one, whose samples they repeat
# before their own. A new record of the whole length has other noise, and the
# released qam64 holds the only stretch of the bench's records where a 7-bit
# metric would change a decoded word (channel A, about 310 us in), which the
# decoder check must see on some run.
CONTINUED_CASES = {'qam64'}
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


def continued_transmit(released_samples, released_transmit):
    """model/gen_cases.py's transmit for a record that continues the released one: the released
    words and noise come from the case's own generator as before, and the added words from a
    second one, so the first released_samples codes are the released record's. The model's
    training record (seed_offset 1) stays the released one, and so do the converged taps."""
    import numpy as np
    import gen_cases
    import j83b_signal as signal
    import j83b_tcm as tcm

    def word_count(spec, samples):
        groups = signal.symbols_needed(spec, samples) // tcm.SYMBOLS_PER_GROUP + 1
        return -(-groups * tcm.GROUP_BITS[spec.qam] // tcm.WORD_BITS)

    def transmit(spec, samples, seed_offset=0):
        if seed_offset != 0:
            return released_transmit(spec, samples, seed_offset)
        rng = np.random.default_rng(spec.seed)
        words = rng.integers(0, 2**tcm.WORD_BITS, word_count(spec, released_samples))
        added = np.random.default_rng([spec.seed, samples])
        words = np.concatenate([words, added.integers(0, 2**tcm.WORD_BITS,
                                                      word_count(spec, samples) - len(words))])
        sym_i, sym_q = tcm.TcmEncoder(spec.qam).encode_words(words)
        symbols = sym_i + 1j * sym_q
        sent = len(symbols) // tcm.SYMBOLS_PER_GROUP * tcm.GROUP_BITS[spec.qam] // tcm.WORD_BITS
        scale = 2 if spec.qam == 64 else 1
        analog = signal.adc_signal(spec, symbols * scale, samples, rng)
        codes, clipped = signal.adc_codes(analog)
        return gen_cases.Transmission(words[:sent], symbols, codes, clipped)

    return transmit


def case_table(chip):
    """The chip's revision-B cases by name: each the released case with a longer record."""
    from dataclasses import replace
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))
    import gen_cases
    lanes = 1 if chip == 'demod_chip' else 2
    released = gen_cases.cases_for(lanes)
    return {name: replace(released[name], samples=samples,
                          bench=LONGER_BENCH.get(chip, {}).get(name, released[name].bench))
            for name, samples in LONGER_CASES[chip].items()}


def generate_case(chip, name, output):
    """Writes one revision-B case of the chip into output/name; returns model/gen_cases.py's
    line and failures. A continued record takes the released record's words and noise first."""
    table = case_table(chip)
    import gen_cases
    lanes = 1 if chip == 'demod_chip' else 2
    released_transmit = gen_cases.transmit
    released_samples = gen_cases.cases_for(lanes)[name].samples
    gen_cases.transmit = (continued_transmit(released_samples, released_transmit) if name in CONTINUED_CASES
                          else released_transmit)
    try:
        return gen_cases.generate(name, output=output, ffe_lanes=lanes, table={name: table[name]})
    finally:
        gen_cases.transmit = released_transmit


def write_cases(chip):
    """The chip's revision-B cases, written into the committed folder."""
    failed = 0
    for name in case_table(chip):
        line, failures = generate_case(chip, name, REFERENCES[chip])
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
