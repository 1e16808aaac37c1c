#!/usr/bin/env python3
"""Run the top-level testbench on every case folder of a stimulus set."""

import argparse
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--bin', required=True)
    parser.add_argument('--cases', required=True, help='folder of case folders')
    parser.add_argument('--out', required=True)
    parser.add_argument('--only', nargs='*')
    parser.add_argument('--jobs', default='4')
    parser.add_argument('--seed', default='1')
    parser.add_argument('--prefix-us', default='4500')
    args = parser.parse_args()

    folders = sorted(path.parent for path in Path(args.cases).glob('*/case.cfg'))
    if args.only:
        folders = [folder for folder in folders if folder.name in args.only]
    if not folders:
        print(f'FAIL no case folders under {args.cases}')
        return 1
    if not Path(args.bin).exists():
        print(f'FAIL no testbench binary {args.bin}')
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob('*.cov.dat'):
        old.unlink()
    command = [args.bin, '--out', str(out), '--jobs', args.jobs, '--seed', args.seed,
               '--prefix-us', args.prefix_us] + [str(folder) for folder in folders]
    started = time.time()
    with open(out / 'run.log', 'w') as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            log.write(line)
        code = process.wait()
    print(f'top testbench wall time {time.time() - started:.0f} s')

    # Every case must have reported, and the binary must agree
    text = (out / 'run.log').read_text()
    verdicts = sum(1 for folder in folders
                   if f'PASS {folder.name}\n' in text or f'FAIL {folder.name}' in text)
    if verdicts != len(folders):
        print(f'FAIL only {verdicts} of {len(folders)} cases reported')
        return 1
    passed = sum(1 for folder in folders if f'PASS {folder.name}\n' in text)
    print(f'{passed} passed, {len(folders) - passed} failed')
    return 1 if code else 0


if __name__ == '__main__':
    sys.exit(main())
