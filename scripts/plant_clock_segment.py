#!/usr/bin/env python3
# ============================================================================
# plant_clock_segment.py
# Routed DEF with one clock wire planted beside a cell
# ============================================================================

import argparse
import re
import sys


# ----------------------------------------------------------------------------
# Cell sizes from LEF
# ----------------------------------------------------------------------------

def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# ----------------------------------------------------------------------------
# Planted segment
# ----------------------------------------------------------------------------

# The segment runs east from the centre of the net's driving cell along a
# horizontal layer and its shape ends the given distance past the cell's
# outline
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--layer", required=True, help="horizontal routing layer")
    parser.add_argument("--width", type=float, required=True, help="wire width, um")
    parser.add_argument("--beyond", type=float, required=True,
                        help="how far the wire's shape reaches past the outline, um")
    args = parser.parse_args()

    lines = open(args.def_in).read().split("\n")
    units = 1000
    for line in lines:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
            break

    # Driver of the net, from its connection list
    net_line = None
    for number, line in enumerate(lines):
        if re.match(r"\s*- %s " % re.escape(args.net), line):
            net_line = number
            break
    if net_line is None:
        sys.exit("net %s not found" % args.net)
    driver = None
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", lines[net_line]):
        if pin in ("Y", "GCLK"):
            driver = inst
    if driver is None:
        sys.exit("no driver found on the first line of %s" % args.net)

    # Driver's outline
    place = None
    for line in lines:
        found = re.match(r"\s*- %s (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \)" % re.escape(driver), line)
        if found:
            place = (found.group(1), int(found.group(3)), int(found.group(4)))
            break
    if place is None:
        sys.exit("component %s not found" % driver)
    master, x0, y0 = place
    sizes = cell_sizes(args.lef)
    if master not in sizes:
        sys.exit("no size for %s" % master)
    width = round(sizes[master][0] * units)
    height = round(sizes[master][1] * units)

    # The shape of a wire reaches half its width past its end point
    half = round(args.width * units / 2)
    y = y0 + height // 2
    start = x0 + width // 2
    end = x0 + width + round(args.beyond * units) - half

    # The segment joins the net's routing as one more NEW item
    for number in range(net_line, len(lines)):
        if number > net_line and re.match(r"\s*- ", lines[number]):
            sys.exit("net %s has no routing" % args.net)
        if "+ ROUTED" in lines[number]:
            lines.insert(number + 1, "      NEW %s ( %d %d ) ( %d * )" % (args.layer, start, y, end))
            break
    else:
        sys.exit("net %s has no routing" % args.net)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("Planted on %s: %s from %.3f to %.3f at y %.3f, %.3f um past %s (%s)" % (
        args.net, args.layer, start / units, (end + half) / units, y / units,
        args.beyond, driver, master))


if __name__ == "__main__":
    main()
