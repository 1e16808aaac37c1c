#!/usr/bin/env python3
"""Show that each record check fails on a corrupted record, then passes again."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path


def lines(path):
    return Path(path).read_text().splitlines()


def data_lines(path):
    return [index for index, line in enumerate(lines(path)) if line and not line.startswith('#')]


def write(path, content):
    Path(path).write_text('\n'.join(content) + '\n')


def flip_track_bit(folder):
    """The a field of the first track of an exact record loses its low bit."""
    path = folder / 'records.txt'
    content = lines(path)
    for index in data_lines(path):
        fields = content[index].split()
        if fields[1] == '1' and len(fields) > 5:
            fields[4] = f'{int(fields[4], 16) ^ 0x100:08x}'
            content[index] = ' '.join(fields)
            write(path, content)
            return f'record {fields[0]}: track 0 a'
    sys.exit('selftest: no exact record with tracks')


def drop_expected(folder):
    """One expected record is deleted, so the record sent for it is extra."""
    path = folder / 'records.txt'
    content = lines(path)
    index = data_lines(path)[4]
    sequence = content[index].split()[0]
    del content[index]
    write(path, content)
    return f'record {sequence} removed from the expected list'


def add_expected(folder):
    """An expected record that is never sent, as if the design stopped early."""
    records = folder / 'records.txt'
    windows = folder / 'windows.txt'
    content = lines(records)
    last = content[data_lines(records)[-1]].split()
    sequence = (int(last[0], 16) + 1) & 0xFFFF
    words = [int(word, 16) for word in last[2:]]
    words[0] = sequence << 16 | (words[0] & 0xFFFF)
    content.append(f'{sequence:04x} 1 ' + ' '.join(f'{word:08x}' for word in words))
    write(records, content)
    window_lines = lines(windows)
    fields = window_lines[data_lines(windows)[-1]].split()
    fields[0] = str(sequence)
    window_lines.append(' '.join(fields))
    write(windows, window_lines)
    return f'record {sequence:04x} added to the expected list'


def corrupt_crc(folder):
    """A sent record carries a wrong CRC."""
    path = folder / 'records.txt'
    content = lines(path)
    index = data_lines(path)[2]
    fields = content[index].split()
    fields[-1] = f'{int(fields[-1], 16) ^ 0x00010000:08x}'
    content[index] = ' '.join(fields)
    write(path, content)
    return f'record {fields[0]} sent with a wrong CRC'


def delay_record(folder):
    """A sent record leaves 20 us after the model's send time."""
    path = folder / 'windows.txt'
    content = lines(path)
    index = data_lines(path)[3]
    fields = content[index].split()
    fields[9] = str(int(fields[9]) + 20000)
    content[index] = ' '.join(fields)
    write(path, content)
    return f'record {int(fields[0]):04x} sent 20 us late'


# corruption, whether it applies to the expected or the sent records, and the
# text the checker must print
CHECKS = [
    ('field', flip_track_bit, 'expected', 'differs from the model'),
    ('extra', drop_expected, 'expected', 'matches no expected record'),
    ('missing', add_expected, 'expected', 'never arrived'),
    ('crc', corrupt_crc, 'sent', 'CRC word'),
    ('deadline', delay_record, 'sent', 'after its T0 (limit 20 us)'),
]


def run(checker, expected, sent, log):
    result = subprocess.run([checker, '--loopback', '--loopback-source', str(sent), str(expected)],
                            capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--checker', required=True)
    parser.add_argument('--case', required=True)
    parser.add_argument('--work', required=True)
    args = parser.parse_args()

    case = Path(args.case)
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    failures = 0

    for name, corrupt, side, text in CHECKS:
        folder = work / name
        shutil.copytree(case, folder)
        what = corrupt(folder)
        expected, sent = (folder, case) if side == 'expected' else (case, folder)
        code, output = run(args.checker, expected, sent, work / f'{name}.log')
        caught = code != 0 and text in output
        first = next((line for line in output.splitlines() if line.startswith('ERROR')), 'no error printed')
        print(f"{'PASS' if caught else 'FAIL'} check {name}: {what}: "
              f"{'caught' if caught else 'not caught'} ({first})")
        failures += not caught

    code, output = run(args.checker, case, case, work / 'restored.log')
    print(f"{'PASS' if code == 0 else 'FAIL'} check restored: the unchanged records pass")
    failures += code != 0
    total = len(CHECKS) + 1
    print(f'checker self-test: {total - failures} passed, {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
