#!/usr/bin/env python3
# ============================================================================
# dual_source.py
# Sources of the two-reader derivative
# ============================================================================
"""Makes release 1.4's patched copy of the sources with the derivative's
patches after it (scripts/eco_source.py), then names the derivative's top,
macros and layout settings in the copy's design.json. The project's own
files are never touched.

    dual_source.py --out DIR --patches P...
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

TOP     = 'bourgeon_eq_dual'
MACROS  = ['fakeregfile_32x46', 'fakeregfile_64x64', 'fakeram7_64x256', 'reader']
CONFIG  = 'flow/bourgeon_eq_dual/config.mk'


def fail(message):
    print(f'DUAL SOURCE FAIL: {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--patches', nargs='+', required=True)
    args = parser.parse_args()

    result = subprocess.run([sys.executable, 'scripts/eco_source.py', '--out', args.out,
                             '--patches', *args.patches], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f'the patched copy was not made: {result.stdout.strip()} {result.stderr.strip()}')

    out = Path(args.out)
    if not (out / 'rtl' / 'top' / f'{TOP}.sv').exists():
        fail(f'the patches leave no rtl/top/{TOP}.sv')
    if (out / 'rtl' / 'top' / 'bourgeon_eq.sv').exists():
        fail('the four-reader top is still in the copy')

    design_path = out / 'design.json'
    design = json.loads(design_path.read_text())
    design['top'] = TOP
    design['macros'] = MACROS
    design['flow']['config'] = CONFIG
    design_path.write_text(json.dumps(design, indent=1) + '\n')
    print(f'Dual source: {design_path} names {TOP}')


if __name__ == '__main__':
    main()
