#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Share of SLVT cells at each level and overall
# ============================================================================

import argparse
import gzip
import re
import sys

LIMIT_PERCENT = 32.0
PARTITION_INSTANCES = 4
PARTITION_MASTER = "reader"

STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


# ----------------------------------------------------------------------------
# Cell masters of a DEF or netlist
# ----------------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def def_masters(path):
    masters = []
    declared = None
    in_components = False
    with open_text(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"COMPONENTS declares {declared}, {len(masters)} parsed")
    return masters


def verilog_masters(path):
    masters = []
    modules = 0
    with open_text(path) as text:
        for line in text:
            if line.startswith("module "):
                modules += 1
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                masters.append(match.group(1))
    if modules != 1:
        raise ValueError(f"{modules} modules, one flat module expected")
    return masters


def masters_of(path):
    if re.search(r"\.def(\.gz)?$", path):
        return def_masters(path)
    if re.search(r"\.s?v(\.gz)?$", path):
        return verilog_masters(path)
    raise ValueError("neither a DEF nor a Verilog netlist")


def count_cells(masters):
    standard = [master for master in masters if STANDARD_CELL.match(master) and not PHYSICAL_ONLY.match(master)]
    slvt = sum(1 for master in standard if master.endswith("_ASAP7_75t_SL"))
    return len(standard), slvt


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

class Verdicts:
    def __init__(self):
        self.failures = 0

    def report(self, passed, item, detail):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL':4}  {item:36} {detail}")


def share_text(cells, slvt):
    return f"{100.0 * slvt / cells:5.2f}% ({slvt} of {cells} cells)"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level")
    parser.add_argument("--partition", required=True, help="partition's final DEF or netlist")
    parser.add_argument("--top", help="top's final DEF or netlist; without it only the partition is judged")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest share in percent")
    parser.add_argument("--partitions", type=int, default=PARTITION_INSTANCES, help="partition instances of the top")
    arguments = parser.parse_args()
    verdicts = Verdicts()

    levels = [("reader", arguments.partition)]
    if arguments.top:
        levels.append(("bourgeon_eq", arguments.top))

    counts = {}
    partition_instances = 0
    for level, path in levels:
        try:
            masters = masters_of(path)
        except (OSError, ValueError) as error:
            verdicts.report(False, f"{level} cells", f"{path}: {error}")
            continue
        cells, slvt = count_cells(masters)
        if cells == 0:
            verdicts.report(False, f"{level} cells", f"{path}: no standard cells found")
            continue
        counts[level] = (cells, slvt)
        if level == "bourgeon_eq":
            partition_instances = masters.count(PARTITION_MASTER)
        verdicts.report(100.0 * slvt / cells <= arguments.limit, f"{level} SLVT share", share_text(cells, slvt))

    # The whole design counts each partition instance with its own cells
    if arguments.top:
        if "reader" in counts and "bourgeon_eq" in counts:
            verdicts.report(partition_instances == arguments.partitions, "partition instances in the top",
                            f"{partition_instances} of {PARTITION_MASTER}, {arguments.partitions} expected")
            cells = counts["bourgeon_eq"][0] + partition_instances * counts["reader"][0]
            slvt = counts["bourgeon_eq"][1] + partition_instances * counts["reader"][1]
            verdicts.report(100.0 * slvt / cells <= arguments.limit, "whole design SLVT share", share_text(cells, slvt))
        else:
            verdicts.report(False, "whole design SLVT share", "a level could not be counted")
    else:
        verdicts.report(False, "whole design SLVT share", "no top given")

    if verdicts.failures:
        print(f"SLVT share check failed: {verdicts.failures} items, limit {arguments.limit:g}%")
        return 1
    print(f"SLVT share check passed, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  slvt share check                   {type(error).__name__}: {error}")
        sys.exit(1)
