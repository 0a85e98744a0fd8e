# ============================================================================
# scale_liberty.py
# Liberty copy with scaled cell delays
# ============================================================================

import gzip
import re
import sys

NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
DELAY_TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")


def scale_quoted(text, factor):
    def scale_string(match):
        return '"' + NUMBER.sub(lambda number: "%.6g" % (float(number.group(0)) * factor), match.group(1)) + '"'
    return re.sub(r'"([^"]*)"', scale_string, text)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_liberty.py FACTOR INPUT OUTPUT")
    factor = float(sys.argv[1])
    source, target = sys.argv[2], sys.argv[3]
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as stream:
        lines = stream.read().split("\n")

    # Only the values of cell_rise and cell_fall tables change: slews,
    # checks, indexes and power stay as the library gives them
    tables = 0
    in_table = False
    depth = 0
    for number, line in enumerate(lines):
        if DELAY_TABLE.match(line):
            in_table = True
            tables += 1
        if not in_table:
            continue
        head, mark, tail = line.partition("values") if depth == 0 else ("", "", line)
        if depth == 0 and not mark:
            continue
        lines[number] = head + mark + scale_quoted(tail, factor)
        bare = re.sub(r'"[^"]*"', "", tail)
        depth += bare.count("(") - bare.count(")")
        if depth <= 0:
            depth = 0
            in_table = False

    if tables == 0:
        sys.exit("no cell_rise or cell_fall table in " + source)
    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    print("%s: %d delay tables scaled by %g" % (target, tables, factor))


if __name__ == "__main__":
    main()
