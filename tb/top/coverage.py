#!/usr/bin/env python3
"""Line coverage of the RTL from the testbench's Verilator coverage files."""

import argparse
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def read_info(path):
    lines = defaultdict(dict)
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith('SF:'):
            current = line[3:]
        elif line.startswith('DA:') and current:
            number, count = line[3:].split(',')[:2]
            lines[current][int(number)] = max(lines[current].get(int(number), 0), int(count))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', required=True, help='folder with the *.cov.dat files of a run')
    parser.add_argument('--target', type=float, default=90.0)
    parser.add_argument('--enforce', action='store_true', help='fail below the target')
    parser.add_argument('--worst', type=int, default=8)
    args = parser.parse_args()

    run = Path(args.run).resolve()
    data = sorted(run.glob('*.cov.dat'))
    if not data:
        print(f'FAIL coverage: no coverage files in {run}')
        return 1
    if shutil.which('verilator_coverage') is None:
        print('FAIL coverage: verilator_coverage is not installed')
        return 1
    info = run / 'coverage.info'
    merged = subprocess.run(['verilator_coverage', '--write-info', str(info)] + [str(path) for path in data],
                            cwd=ROOT)
    if merged.returncode:
        print('FAIL coverage: verilator_coverage could not merge the coverage files')
        return 1

    files = {name: counts for name, counts in read_info(info).items() if name.startswith('rtl/')}
    if not files:
        print('FAIL coverage: no RTL lines in the coverage data')
        return 1
    total = sum(len(counts) for counts in files.values())
    hit = sum(sum(1 for count in counts.values() if count) for counts in files.values())
    percent = 100.0 * hit / total
    rows = sorted(((100.0 * sum(1 for c in counts.values() if c) / len(counts), name, len(counts))
                   for name, counts in files.items() if counts))

    report = [f'RTL line coverage: {hit} of {total} lines ({percent:.1f}%), target {args.target:.0f}%, '
              f'from {len(data)} case runs in {run}',
              'worst-covered files:']
    report += [f'  {name:40} {share:5.1f}% of {count} lines' for share, name, count in rows[:args.worst]]
    elaborated = set(files)
    absent = sorted(str(path.relative_to(ROOT)) for path in ROOT.glob('rtl/*/*.sv')
                    if str(path.relative_to(ROOT)) not in elaborated)
    if absent:
        report.append(f'RTL files without coverage points (structural, or not in the design) ({len(absent)}): '
                      + ', '.join(absent))
    text = '\n'.join(report)
    print(text)
    (run / 'coverage.txt').write_text(text + '\n')

    if percent < args.target:
        print(f"{'FAIL' if args.enforce else 'note'}: coverage below the {args.target:.0f}% target")
        return 1 if args.enforce else 0
    return 0


if __name__ == '__main__':
    sys.exit(main())
