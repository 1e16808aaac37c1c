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
sys.path.insert(0, str(ROOT / 'model'))

from ocote_model.generator import GeneratorConfig, HelixGenerator  # noqa: E402
from ocote_model.geometry import default_geometry  # noqa: E402
from ocote_model.lanes import (N_LANES, LaneConfig, TimingConfig, lane_of, lane_symbols,  # noqa: E402
                               run_lane, run_timing, timing_symbols)

# The monitor's return wait drops from 1 ms to 5 us, so that clk_exp and the
# lane sides leave reset about 12 us into the run
RETURN_CYCLES = 450

# Stimulus on the experiment timebase, which starts with the simulation. The
# first T0 comes while clk_exp is still in reset, the first record leaves
# about 1.7 us after its T0, and the run ends at END_NS.
STREAM_NS = 32000
END_NS = 30000
T0S_NS = [9000, 13000, 15000, 17000, 19000, 21000, 23000, 25000]
SYNC_EVERY_NS = 2000

# Handshakes between the units that the run reports
LINKS = ['lane_fifo_valid', 'wb_hit_valid', 'wb_evt_valid', 't0evt_valid', 'rb_valid', 'rec_valid', 'out_valid']

# Register request: the ID, SCRATCH, and one register behind every bridge
BOARD_MAC = bytes([0x02, 0x00, 0x4F, 0x43, 0x00, 0x01])
HOST_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x10])
BOARD_IP, HOST_IP = 0xC0A80A14, 0xC0A80A01
BOARD_PORT, HOST_PORT = 0x4F43, 0x4000
SEQUENCE = 0x0123
SCRATCH_VALUE = 0x5A5A00FF
OPERATIONS = [
    (False, 0x000000, 0),              # ID
    (True, 0x00000C, SCRATCH_VALUE),   # SCRATCH
    (False, 0x00000C, 0),
    (False, 0x010000, 0),              # timing receiver, clk_exp
    (False, 0x020000, 0),              # lane 0
    (False, 0x020800, 0),              # lane 8
    (False, 0x100010, 0),              # merger, clk_eng
    (False, 0x110000, 0),              # framer, sclk_out
    (False, 0x120000, 0),              # spy buffer, clk_sdram
]


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def request_frame():
    payload = SEQUENCE.to_bytes(2, 'big') + bytes([0x01, 0x00])
    for write, address, data in OPERATIONS:
        payload += bytes([int(write)]) + address.to_bytes(3, 'big') + data.to_bytes(4, 'big')
    ip = bytearray([0x45, 0]) + (28 + len(payload)).to_bytes(2, 'big') + bytes([0x12, 0x34, 0x40, 0, 64, 17, 0, 0])
    ip += HOST_IP.to_bytes(4, 'big') + BOARD_IP.to_bytes(4, 'big')
    total = sum(int.from_bytes(ip[at:at + 2], 'big') for at in range(0, 20, 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    ip[10:12] = (~total & 0xFFFF).to_bytes(2, 'big')
    udp = HOST_PORT.to_bytes(2, 'big') + BOARD_PORT.to_bytes(2, 'big') + (8 + len(payload)).to_bytes(2, 'big') + b'\0\0'
    frame = BOARD_MAC + HOST_MAC + b'\x08\x00' + bytes(ip) + udp + payload
    frame += bytes(max(0, 60 - len(frame)))
    frame += crc32(frame).to_bytes(4, 'little')
    return bytes([0x55] * 7 + [0xD5]) + frame


def check_reply(path, variant):
    """Problems with the board's reply to the register request, or none."""
    if not path.exists():
        return ['no frame left the RGMII transmit pins']
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    unknown = [line for line in lines if any(digit not in '0123456789abcdef' for digit in line)]
    if unknown:
        return [f'a frame from the board has unknown bits: {unknown[0]}']
    frames = [bytes.fromhex(line) for line in lines]
    if len(frames) != 1:
        return [f'{len(frames)} frames left the RGMII transmit pins, one reply expected']
    wire = frames[0]
    start = 0
    while start < len(wire) and wire[start] == 0x55:
        start += 1
    if start < 7 or start >= len(wire) or wire[start] != 0xD5:
        return ['reply without preamble and SFD']
    frame, fcs = wire[start + 1:-4], wire[-4:]
    if crc32(frame).to_bytes(4, 'little') != fcs:
        return ['reply with a bad FCS']
    if frame[:6] != HOST_MAC or frame[12:14] != b'\x08\x00' or frame[23] != 17:
        return ['reply is not an IPv4 UDP frame to the host']
    length = int.from_bytes(frame[38:40], 'big')
    payload = frame[42:34 + length]
    if int.from_bytes(payload[:2], 'big') != SEQUENCE or len(payload) != 4 + 8 * len(OPERATIONS):
        return ['reply does not answer the request']
    problems = []
    expected_data = {0: 0x0C07E000 | (variant == 'B'), 2: SCRATCH_VALUE}
    for index, (write, address, _) in enumerate(OPERATIONS):
        answer = payload[4 + 8 * index:12 + 8 * index]
        data = int.from_bytes(answer[4:], 'big')
        if answer[0]:
            problems.append(f'{"write" if write else "read"} of {address:06x} answered an error')
        elif index in expected_data and data != expected_data[index]:
            problems.append(f'read of {address:06x} gave {data:08x}, expected {expected_data[index]:08x}')
    return problems


def write_stimulus(out, variant):
    """Lane and timing-link bits, one line per bit time, and the request frame."""
    geometry = default_geometry()
    generator = HelixGenerator(GeneratorConfig(variant=variant), seed=7, geometry=geometry)
    events = [generator.event(t0) for t0 in T0S_NS]
    by_lane = [[] for _ in range(N_LANES)]
    for event in events:
        for hit in event.hits:
            by_lane[lane_of(hit.tube_id)].append(hit)
    config = LaneConfig(lead_in_ns=2000)
    lanes = [lane_symbols(run_lane(number, hits, config, STREAM_NS)) for number, hits in enumerate(by_lane)]
    link = timing_symbols(run_timing(T0S_NS, TimingConfig(sync_first_ns=1000, sync_every_ns=SYNC_EVERY_NS),
                                     STREAM_NS))

    with open(out / 'lanes.hex', 'w') as handle:
        for symbol in range(len(lanes[0])):
            for bit in range(9, -1, -1):
                handle.write(f'{sum((lanes[lane][symbol] >> bit & 1) << lane for lane in range(N_LANES)):04x}\n')
    with open(out / 'link.hex', 'w') as handle:
        for code in link:
            for bit in range(9, -1, -1):
                handle.write(f'{code >> bit & 1:x}\n')
    (out / 'request.hex').write_text(''.join(f'1{byte:02x}\n' for byte in request_frame()))
    return sum(len(event.hits) for event in events)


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
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in ('vvp.log', 'reply.txt'):
        (out / old).unlink(missing_ok=True)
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
    parameters['TCLK_RETURN_CYCLES'] = RETURN_CYCLES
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
        # every wire loses its name but the ports, the domain resets, the
        # reset synchronizers' chains and the handshakes the run reports
        f'rename -hide w:* x:* %d w:rst_*_n %d reset_sync*/w:chain %d {" ".join(f"ocote_top/w:{name} %d" for name in LINKS)}\n'
        f'write_verilog -noattr {netlist}\n')
    if run(['yosys', '-q', '-s', str(script)], out / 'yosys.log'):
        print(f'FAIL xcheck: Yosys could not elaborate the top, see {out}/yosys.log')
        print((out / 'yosys.log').read_text()[-2000:])
        return 1

    variant = parameters.get('VARIANT', '"A"').strip('"')
    hits = write_stimulus(out, variant)
    print(f'xcheck: {len(T0S_NS)} T0 marks and {hits} hits on the pins, timing-clock return wait '
          f'{RETURN_CYCLES} clk_eng cycles')

    image = out / 'xcheck.vvp'
    models = [str(path.relative_to(ROOT)) for path in sorted(ROOT.glob('sim/ecp5/*.sv'))]
    if run(['iverilog', '-g2012', '-o', str(image), '-s', 'tb_xcheck', 'tb/top/tb_xcheck.sv',
            str(netlist)] + models, out / 'iverilog.log'):
        print(f'FAIL xcheck: Icarus could not compile, see {out}/iverilog.log')
        print((out / 'iverilog.log').read_text()[-2000:])
        return 1

    log = out / 'vvp.log'
    simulated = time.time()
    run(['vvp', '-n', str(image), f'+stimulus={out}', f'+end_ns={END_NS}'], log)
    text = log.read_text()
    print(text, end='')
    print(f'xcheck: elaboration and compile took {simulated - started:.0f} s, the run {time.time() - simulated:.0f} s')

    # The simulation's own verdict, then the register reply it captured
    failures = [line.split('fail:', 1)[1].strip() for line in text.splitlines()
                if line.startswith('xcheck result: fail:')]
    if not any(line.startswith('xcheck result: ') for line in text.splitlines()):
        failures.append('the simulation ended without a result')
    problems = check_reply(out / 'reply.txt', variant)
    for problem in problems:
        print(f'xcheck: register access: {problem}')
    if not problems:
        print(f'xcheck: register access: {len(OPERATIONS)} operations answered, ID and SCRATCH read back')
    failures += [f'register access: {problem}' for problem in problems]
    if failures:
        print(f'FAIL xcheck: {"; ".join(failures)}')
        return 1
    print('PASS xcheck: every domain out of reset, no unknown control output while T0s, hits and a '
          'register access were handled')
    return 0


if __name__ == '__main__':
    sys.exit(main())
