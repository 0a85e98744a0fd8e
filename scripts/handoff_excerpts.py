# ============================================================================
# handoff_excerpts.py
# Excerpts of the hand-off reports for the run records
# ============================================================================

import argparse
import glob
import os
import re
import sys


def read(path):
    with open(path) as stream:
        return stream.read()


def worst_paths(report):
    """(check, group, slack, start, end) of the first path of each group."""
    found = []
    for section in re.split(r"\n=+\nWorst ", report)[1:]:
        heading, _, body = section.partition("\n")
        match = re.match(r"(setup|hold) paths of each path group", heading)
        if not match:
            continue
        for path in re.split(r"\n(?=Startpoint: )", body):
            start = re.search(r"^Startpoint: (\S+)", path, re.M)
            end = re.search(r"^Endpoint: (\S+)", path, re.M)
            group = re.search(r"^Path Group: (.+?)\s*$", path, re.M)
            slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
            if start and end and group and slack:
                found.append((match.group(1), group.group(1), float(slack.group(1)), start.group(1), end.group(1)))
    seen, first = set(), []
    for row in found:
        if (row[0], row[1]) not in seen:
            seen.add((row[0], row[1]))
            first.append(row)
    return first


def main():
    parser = argparse.ArgumentParser(description="Write excerpts of the hand-off reports")
    parser.add_argument("--handoff", required=True, help="build/handoff")
    parser.add_argument("--run", required=True, help="run number, such as 010")
    parser.add_argument("--out", required=True, help="folder of the excerpts")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    header = "Excerpt of run %s, written by make handoff-excerpts from %s\n" % (options.run, options.handoff)

    # Worst path of each group, mode and corner, at each level and flat
    reports = sorted(glob.glob(os.path.join(options.handoff, "*", "timing", "*.rpt")))
    reports = [path for path in reports if not path.endswith(".boundary.rpt")]
    if not reports:
        sys.exit("no timing reports under " + options.handoff)
    lines = [header, "%-24s %-5s %-10s %9s  %s" % ("report", "check", "group", "slack_ps", "worst path")]
    for path in reports:
        rows = worst_paths(read(path))
        if not rows:
            sys.exit("no paths read from " + path)
        for check, group, slack, start, end in rows:
            lines.append("%-24s %-5s %-10s %9.1f  %s -> %s" % (os.path.basename(path)[:-4], check, group, slack, start, end))
    with open(os.path.join(options.out, "%s_timing.txt" % options.run), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Verdict lines of the clock-layer reports and of the view checks, and
    # the note of each graded view
    lines = [header]
    for path in sorted(glob.glob(os.path.join(options.handoff, "*", "*_clock_layers.log"))):
        lines.append(os.path.basename(path))
        lines += [line for line in read(path).splitlines() if re.match(r"(PASS|FAIL) |Clock layer check", line)]
        lines.append("")
    with open(os.path.join(options.out, "%s_clock_layers.txt" % options.run), "w") as stream:
        stream.write("\n".join(lines))

    lines = [header]
    for path in sorted(glob.glob(os.path.join(options.handoff, "*", "*_liberty_check.txt"))):
        lines.append(os.path.basename(path))
        lines += [line for line in read(path).splitlines() if line.strip()]
        lines.append("")
    for path in sorted(glob.glob(os.path.join(options.handoff, "*", "*_graded.txt"))):
        lines += read(path).splitlines() + [""]
    with open(os.path.join(options.out, "%s_liberty.txt" % options.run), "w") as stream:
        stream.write("\n".join(lines))


if __name__ == "__main__":
    main()
