#!/usr/bin/env python3
# ============================================================================
# eco_source.py
# Patched copy of the sources for an ECO
# ============================================================================
"""Copies the frozen RTL, testbench, model and design.json into a folder,
applies the ECO's patches there, and writes the copy's design.json with its
paths pointing into the copy. The frozen files are never touched."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ('rtl', 'tb', 'model', 'design.json')


def fail(message):
    print(f'ECO SOURCE FAIL: {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--patches', nargs='+', required=True)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if not source.exists():
            fail(f'{name} is missing')
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # Patches
    for patch in args.patches:
        result = subprocess.run(['patch', '-p1', '--forward', '--no-backup-if-mismatch', '-d', str(out),
                                 '-i', str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or list(out.rglob('*.rej')):
            fail(f'{patch} does not apply: {result.stderr.strip()}')

    # The model's generator finds the cases beside its own folder: the
    # copy's tests/ is the project's, so a check compares the committed files
    (out / 'tests').symlink_to(Path('tests').resolve())

    # The copy's design.json names the copy's files; its bench cases stay
    # under tests/cases, where the bench reads them
    design_path = out / 'design.json'
    design = json.loads(design_path.read_text())
    prefix = f'{out.as_posix()}/'
    design['files'] = [prefix + name for name in design['files']]
    design['model'] = prefix + design['model']
    bench = design['bench']
    bench['files'] = [prefix + name for name in bench['files']]
    bench['inc'] = [prefix + name for name in bench['inc']]
    design_path.write_text(json.dumps(design, indent=1) + '\n')
    print(f'ECO source: {len(args.patches)} patches applied in {out}')


if __name__ == '__main__':
    main()
