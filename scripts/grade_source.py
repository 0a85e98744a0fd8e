#!/usr/bin/env python3
# ============================================================================
# grade_source.py
# Sources of a speed grade: release 1.4's patched copy at the grade's clock
# ============================================================================
"""Makes the patched copy of the sources with scripts/eco_source.py, then
writes the grade's clock periods and constraints into the copy's
design.json, and writes the partition's design file for the grade beside
it (designs/reader.json of the project, its paths pointing into the copy
and its bench runs those of the copy's top).
The project's own files are never touched.

    grade_source.py --out DIR --patches P... --clock clk_core=1.0
                    --partition-design designs/reader.json --grade 1ghz
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f'GRADE SOURCE FAIL: {message}')
    sys.exit(1)


def set_clocks(design, periods, name):
    """Sets period_ns and target_ns of each named clock; every named clock
    must stand in the design, and no other clock changes."""
    found = set()
    for clock in design.get('clocks', []):
        if clock['port'] in periods:
            clock['period_ns'] = periods[clock['port']]
            clock['target_ns'] = periods[clock['port']]
            found.add(clock['port'])
    missing = sorted(set(periods) - found)
    if missing:
        fail(f'{name} has no clock {", ".join(missing)}')


def set_flow_constraints(design, grade, name):
    """Names the grade's constraints in the design's flow entry:
    constraints/LEVEL.MODE.sdc becomes constraints/LEVEL_GRADE.MODE.sdc,
    which must exist."""
    flow = design.get('flow')
    if not flow or not flow.get('sdc'):
        fail(f'{name} names no flow constraints')
    graded = []
    for sdc in flow['sdc']:
        path = Path(sdc)
        level, _, mode = path.name.partition('.')
        if not mode:
            fail(f'{name}: {sdc} is not named LEVEL.MODE.sdc')
        grade_path = path.with_name(f'{level}_{grade}.{mode}')
        if not grade_path.exists():
            fail(f'{name}: the grade has no {grade_path}')
        graded.append(grade_path.as_posix())
    flow['sdc'] = graded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--patches', nargs='+', required=True)
    parser.add_argument('--clock', action='append', required=True,
                        help='PORT=PERIOD_NS, once a clock that the grade changes')
    parser.add_argument('--partition-design', required=True)
    parser.add_argument('--grade', required=True, help='suffix of the grade\'s constraints, such as 1ghz')
    args = parser.parse_args()

    periods = {}
    for entry in args.clock:
        port, _, period = entry.partition('=')
        try:
            periods[port] = float(period)
        except ValueError:
            fail(f'no period in --clock {entry}')
        if periods[port] <= 0:
            fail(f'period of {port} is not positive')

    # The patched copy, as the releases' own rules make it
    result = subprocess.run([sys.executable, 'scripts/eco_source.py', '--out', args.out,
                             '--patches', *args.patches], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f'the patched copy was not made: {result.stdout.strip()} {result.stderr.strip()}')

    out = Path(args.out)
    design_path = out / 'design.json'
    design = json.loads(design_path.read_text())
    set_clocks(design, periods, 'the top')
    set_flow_constraints(design, args.grade, 'the top')
    design_path.write_text(json.dumps(design, indent=1) + '\n')

    # The partition's design file: its RTL and bench from the copy
    partition = json.loads(Path(args.partition_design).read_text())
    prefix = f'{out.as_posix()}/'
    partition['files'] = [prefix + name for name in partition['files']]
    partition['model'] = prefix + partition['model']
    bench = partition['bench']
    bench['files'] = [prefix + name for name in bench['files']]
    bench['inc'] = [prefix + name for name in bench['inc']]
    # The partition is tested through the top's bench, here release 1.4's
    # RTL and bench, so it runs release 1.4's list of bench runs, whose
    # cases follow release 1.4's acquisition rule
    bench['plusargs'] = list(design['bench']['plusargs'])
    set_clocks(partition, periods, 'the partition')
    set_flow_constraints(partition, args.grade, 'the partition')
    partition_path = out / 'designs' / Path(args.partition_design).name
    partition_path.parent.mkdir(exist_ok=True)
    partition_path.write_text(json.dumps(partition, indent=1) + '\n')

    changed = ', '.join(f'{port} {period:g} ns' for port, period in sorted(periods.items()))
    print(f'Grade source: {design_path} and {partition_path} at {changed}')


if __name__ == '__main__':
    main()
