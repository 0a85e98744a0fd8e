#!/usr/bin/env python3
# ============================================================================
# grade_pins_check.py
# The pins of a speed grade's level against the 900 MHz grade's
# ============================================================================
"""Compares the PINS sections of two DEFs of one level, pin by pin: name,
direction, layer shapes, place and orientation must be equal; whether a
pin is PLACED or FIXED is not compared. Prints one PASS or FAIL line an
item and exits 1 on any FAIL. A DEF without a PINS section, or a pin entry
that can't be read, fails.

    grade_pins_check.py --level reader --def GRADE.def --reference 900MHZ.def
"""

import argparse
import re
import sys

PIN_START = re.compile(r'^\s*-\s+(\S+)\s')


def read_pins(path):
    """{name: normalized entry} from the DEF's PINS section."""
    try:
        text = open(path).read()
    except OSError as error:
        return None, f'cannot read {path}: {error}'
    match = re.search(r'^PINS\s+(\d+)\s*;(.*?)^END PINS', text, re.S | re.M)
    if not match:
        return None, f'no PINS section in {path}'
    declared = int(match.group(1))
    pins = {}
    for entry in match.group(2).split(';'):
        entry = ' '.join(entry.split())
        if not entry:
            continue
        start = PIN_START.match(entry)
        if not start:
            return None, f'unread pin entry in {path}: {entry[:80]}'
        normal = re.sub(r'\+ (FIXED|PLACED) ', '+ PLACE ', entry)
        pins[start.group(1)] = normal
    if len(pins) != declared:
        return None, f'{path} declares {declared} pins and holds {len(pins)}'
    return pins, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--reference', required=True)
    args = parser.parse_args()

    pins, error = read_pins(args.def_path)
    reference, reference_error = read_pins(args.reference)
    if error or reference_error:
        print(f'FAIL  {args.level} pins read                {error or reference_error}')
        print('Grade pin check failed')
        return 1

    failed = 0
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    moved = sorted(name for name in set(pins) & set(reference) if pins[name] != reference[name])
    for label, names in (('pins of the reference present', missing), ('no pin beyond the reference', extra),
                         ('every pin at its reference place', moved)):
        status = 'PASS' if not names else 'FAIL'
        failed += status == 'FAIL'
        shown = ' '.join(names[:5]) + (' ...' if len(names) > 5 else '')
        print(f'{status}  {args.level} {label:<34} {len(names)} differ {shown}'.rstrip())
    print(f'{"PASS" if not failed else "FAIL"}  {args.level} pins compared{"":<22} {len(pins)} against {len(reference)}')
    print('Grade pin check ' + ('passed' if not failed else 'failed'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
