#!/usr/bin/env python3
"""Four-state run of the elaborated top in Icarus: no unknown control output after reset."""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def run(command, log, cwd=ROOT):
    with open(log, 'w') as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cfg', required=True, help='folder written by configure.py')
    parser.add_argument('--out', required=True)
    parser.add_argument('--extra', nargs='*', default=[], help='files that replace units by module name')
    args = parser.parse_args()

    for tool in ('yosys', 'yosys-config', 'iverilog', 'vvp'):
        if shutil.which(tool) is None:
            print(f'FAIL xcheck: {tool} is not installed')
            return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Icarus does not take every construct of the RTL, so Yosys elaborates it
    # first and Icarus simulates the written Verilog with the ECP5 models. The
    # simulation branch of the RTL is kept (SYNTHESIS undefined), as in Verilator.
    replaced = {Path(extra).stem for extra in args.extra}
    sources = [str(path.relative_to(ROOT)) for path in sorted(ROOT.glob('rtl/*/*.sv'))
               if path.stem not in replaced] + args.extra
    cells = subprocess.run(['yosys-config', '--datdir'], capture_output=True, text=True,
                           check=True).stdout.strip() + '/ecp5/cells_bb.v'
    parameters = json.loads((Path(args.cfg) / 'top_parameters.json').read_text())
    overrides = ' '.join(f'-G {name}={value}' for name, value in parameters.items())
    netlist = out / 'ocote_top.v'
    script = out / 'elaborate.ys'
    script.write_text(
        f'read_slang --keep-hierarchy -U SYNTHESIS -v {cells} -v flow/ecp5_bb.sv {overrides} --top ocote_top '
        f'{" ".join(sources)}\n'
        'hierarchy -top ocote_top\n'
        'proc\n'
        'bwmuxmap\n'
        # Element names of unpacked arrays collide in the written Verilog, so
        # every wire but the ports and the domain resets loses its name
        'rename -hide w:* x:* %d w:rst_*_n %d\n'
        f'write_verilog -noattr {netlist}\n')
    if run(['yosys', '-q', '-s', str(script)], out / 'yosys.log'):
        print(f'FAIL xcheck: Yosys could not elaborate the top, see {out}/yosys.log')
        print((out / 'yosys.log').read_text()[-2000:])
        return 1

    image = out / 'xcheck.vvp'
    models = [str(path.relative_to(ROOT)) for path in sorted(ROOT.glob('sim/ecp5/*.sv'))]
    if run(['iverilog', '-g2012', '-o', str(image), '-s', 'tb_xcheck', 'tb/top/tb_xcheck.sv',
            str(netlist)] + models, out / 'iverilog.log'):
        print(f'FAIL xcheck: Icarus could not compile, see {out}/iverilog.log')
        print((out / 'iverilog.log').read_text()[-2000:])
        return 1

    log = out / 'vvp.log'
    run(['vvp', '-n', str(image)], log)
    text = log.read_text()
    print(text, end='')
    print(f'xcheck: elaboration, compile and run took {time.time() - started:.0f} s')
    return 0 if any(line.startswith('PASS xcheck') for line in text.splitlines()) else 1


if __name__ == '__main__':
    sys.exit(main())
