#!/usr/bin/env python3
# ============================================================================
# plant_keepout_wire.py
# Routed DEF with one signal wire planted inside the monitor keep-out
# ============================================================================

# Bad input for the floorplan check: the first routed signal net of the DEF
# gets one more M4 segment, drawn from the given point (in DEF units) a few
# microns east. The net stays as it was otherwise.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--x", type=int, required=True)
    parser.add_argument("--y", type=int, required=True)
    args = parser.parse_args()

    planted = None
    in_nets = False
    lines = []
    with open(args.def_in) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            if in_nets and planted is None and "+ ROUTED" in line:
                line = line.rstrip("\n") + "\n      NEW M4 ( %d %d ) ( %d * )\n" % (args.x, args.y, args.x + 4000)
                planted = len(lines) + 1
            lines.append(line)
    if planted is None:
        sys.exit("no routed net found")
    with open(args.out, "w") as out:
        out.writelines(lines)
    print("planted an M4 wire at (%d %d) on line %d" % (args.x, args.y, planted))


if __name__ == "__main__":
    main()
