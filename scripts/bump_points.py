#!/usr/bin/env python3
# ============================================================================
# bump_points.py
# Supply bump points on the M9 straps of a DEF
# ============================================================================
"""Prints the [power] sources of a sign-off configuration for a top's
bump grid: each rail has a bump every 40 um both ways, on every fourth M9
strap of its net (VDD from the third strap, VSS from the fifth), VSS 20 um
off VDD in y. A bump under its 16 um pad is five points 4 um apart along
the strap; points beyond the strap's ends are dropped.

    bump_points.py DEF
"""

import re
import sys

PITCH = 40.0
PAD_POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)
FIRST_STRAP = {'VDD': 2, 'VSS': 4}
FIRST_Y = {'VDD': 26.76, 'VSS': 44.16}
STRAP = re.compile(r'M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)')


def straps(path):
    found = {'VDD': set(), 'VSS': set()}
    net = None
    started = False
    with open(path) as lines:
        for line in lines:
            if line.startswith('SPECIALNETS'):
                started = True
            if not started:
                continue
            name = re.match(r'\s*- (\S+) ', line)
            if name:
                net = name.group(1)
            shape = STRAP.search(line)
            if shape and net in found and shape.group(2) == shape.group(4):
                found[net].add((int(shape.group(2)) / 1000, int(shape.group(3)) / 1000, int(shape.group(5)) / 1000))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    found = straps(sys.argv[1])
    print('[power]')
    for net in ('VDD', 'VSS'):
        columns = sorted(found[net])
        if len(columns) <= FIRST_STRAP[net]:
            sys.exit(f'BUMP POINTS FAIL: {len(columns)} M9 straps of {net}')
        points = []
        for x, y0, y1 in columns[FIRST_STRAP[net]::4]:
            centre = FIRST_Y[net]
            while centre - 8.0 <= y1:
                points += [(x, centre + step) for step in PAD_POINTS if y0 <= centre + step <= y1]
                centre += PITCH
        rows = [', '.join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points[start:start + 4])
                for start in range(0, len(points), 4)]
        print(f'sources.{net} = [')
        for row in rows:
            print(f'    {row},')
        print(']')


if __name__ == '__main__':
    main()
