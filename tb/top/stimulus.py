#!/usr/bin/env python3
"""Run the model for each top-level testbench case and write its stimulus folder."""

import argparse
import json
import os
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(ROOT / 'model' / 'tools'))

from ocote_model.builder import BuilderConfig, WindowBuilder  # noqa: E402
from ocote_model.generator import GeneratorConfig, HelixGenerator  # noqa: E402
from ocote_model.geometry import default_geometry  # noqa: E402
from ocote_model.lanes import (KIND_HIT, MSG_SYNC, N_LANES, SLOT_NS, LaneConfig,  # noqa: E402
                               TimingConfig, lane_of, run_lane, run_timing)
from ocote_model.stream import (Core, CoreConfig, StreamConfig, StreamReport,  # noqa: E402
                                score)
from run_stream import write_outputs  # noqa: E402

LEAD_IN_NS = 20000
TAIL_NS = 30000

# Records may differ from the model for a while after a disturbance: the
# time-sync period and a collect limit after an exp reset, a record's drain
# after an out or eng reset, and the 1 ms relock wait plus lane retraining
# after a clock loss or a lane-side reset.
RETRAIN_NS = 3000000
EXEMPT_NS = {'exp': 40000, 'sclk_l': RETRAIN_NS, 'sclk_r': RETRAIN_NS, 'out': 25000, 'eng': 25000,
             'eth': 0, 'eth_rx': 0, 'sdram': 0}
LIVE_FLAG = {'exp': 'RESYNC', 'eng': 'ENG_RESET'}
# One register request waits for the reply of the one before, so a reset over
# the register bus lasts at least one round trip (about 3.5 us), and the
# request that clears it keeps the bus for about 12 us with its reads. Resets
# closer than this to another reset of the case are forced instead.
REGISTER_SPACING_NS = 15000
DECISION = StreamConfig().decision
MERGER_DEADLINE = 0x100000
# A T0 mark leaves this long after its T0 and may then wait for the slot grid
# and a time-sync, 320 ns at most, and take its own 160 ns. 520 keeps delivery
# within the 1 µs that the T0 hold rests on. A later mark, as in a burst of
# T0s, races the hold, and the model does not time that race to the cycle, so
# its record is compared by T0 only.
MARK_LATENCY_NS = 520
MARK_BOUND_NS = 1000
# Engine cycles a window may take from its close to its answer (specification, Rated load and budgets)
ENGINE_BUDGET = {'A': 450, 'B': 315}


def make_events(case, variant, geometry):
    """T0s and hits of every segment, one after the other."""
    events = []
    start = LEAD_IN_NS
    generators = {}
    next_track = next_event = 0
    for segment in case['segments']:
        key = (segment.get('tracks_per_event', 0.0), segment.get('seed', 1))
        config = GeneratorConfig(variant=variant,
                                 tracks_per_event=segment.get('tracks_per_event', 0.0),
                                 t0_rate_mhz=segment.get('rate_mhz', 0.0))
        generator = generators.get(key)
        if generator is None:
            generator = HelixGenerator(config, seed=segment.get('seed', 1), geometry=geometry)
            generators[key] = generator
        generator.config = config
        generator.next_track, generator.next_event = next_track, next_event
        start += segment.get('gap_ns', 0)
        if segment['kind'] == 'poisson':
            chunk = generator.stream(segment['windows'], start_ns=start)
        else:
            chunk = []
            for repeat in range(segment.get('repeat', 1)):
                base = start + repeat * segment.get('period_ns', 0)
                chunk += [generator.event(base + offset) for offset in segment['t0s']]
        next_track, next_event = generator.next_track, generator.next_event
        if chunk:
            start = chunk[-1].t0_ns
        events += chunk
    events.sort(key=lambda event: event.t0_ns)
    for index in range(1, len(events)):
        if events[index].t0_ns <= events[index - 1].t0_ns:
            sys.exit(f"{case['name']}: two T0s in one ns")
    return events


def silence(lane, start, end):
    """The concentrator sends nothing but idle from start to end."""
    lane.words = [word for word in lane.words
                  if not start <= word.slot * SLOT_NS < end]


def future_stamp(lane, at_ns):
    """Bit 16 of one hit stamp flips, so the hit looks 65.5 us ahead."""
    for word in lane.words:
        if word.kind == KIND_HIT and word.slot * SLOT_NS >= at_ns and not word.value >> 16 & 1:
            word.value ^= 1 << 16
            word.stamp += 1 << 16
            return word.slot
    sys.exit(f'no hit word for a future stamp on lane {lane.number} after {at_ns} ns')


def bad_sync(timing, index, offset):
    syncs = [position for position, message in enumerate(timing.messages) if message[1] == MSG_SYNC]
    position = syncs[index]
    slot, kind, value = timing.messages[position]
    timing.messages[position] = (slot, kind, (value + offset) & 0x3FFFF)
    return slot


def run_case(case, variant, outdir):
    geometry = default_geometry()
    config = StreamConfig(variant=variant, windows=0, seed=1,
                          lanes=LaneConfig(lead_in_ns=LEAD_IN_NS),
                          timing=TimingConfig(mark_latency_ns=case.get('mark_latency_ns', MARK_LATENCY_NS)),
                          builder=BuilderConfig(release_rule='word'),
                          core=CoreConfig(engine_rule='windows'))
    if 'deadline_cycles' in case:
        config.core.deadline_cycles = case['deadline_cycles']
    events = make_events(case, variant, geometry)
    end_ns = events[-1].t0_ns + TAIL_NS
    end_ns += sum(stall[2] for stall in case.get('stall', []))

    by_lane = [[] for _ in range(N_LANES)]
    for event in events:
        for hit in event.hits:
            by_lane[lane_of(hit.tube_id)].append(hit)
    lanes = [run_lane(number, hits, config.lanes, end_ns) for number, hits in enumerate(by_lane)]
    timing = run_timing([event.t0_ns for event in events], config.timing, end_ns)

    notes = []
    if timing.max_latency_ns > MARK_BOUND_NS:
        notes.append(f'T0 marks up to {timing.max_latency_ns} ns after their T0')
    for item in case.get('silent', []):
        silence(lanes[item['lane']], item['start_ns'], item['start_ns'] + item['length_ns'])
        notes.append(f"lane {item['lane']} silent for {item['length_ns']} ns from {item['start_ns']} ns")
    for item in case.get('future_stamp', []):
        slot = future_stamp(lanes[item['lane']], item['at_ns'])
        notes.append(f"lane {item['lane']} future stamp in slot {slot}")
    for item in case.get('bad_sync', []):
        slot = bad_sync(timing, item['index'], item['offset_ns'])
        notes.append(f"time-sync {item['index']} moved by {item['offset_ns']} ns in link slot {slot}")

    core = Core(config.core, variant, config.decision, geometry)
    builder = WindowBuilder(config.builder).run(lanes, timing, core, end_ns)
    results = [core.results[window.sequence] for window in builder.windows]
    report = StreamReport(config, builder, results, events, lanes=lanes, timing=timing)
    score(report)

    command = f"tb/top/stimulus.py case {case['name']}"
    write_outputs(report, str(outdir), variant, command,
                  mark_bound_ns=MARK_BOUND_NS + config.builder.mark_decode_ns)
    write_config(case, variant, outdir, end_ns)
    flags = sum(1 for result in results if result.sent_record.flags)
    return (f"{case['name']}: {len(results)} windows, {flags} with flags, "
            f"{builder.late_hits} late and {builder.early_hits} early hits, "
            f"{builder.future_drops} future drops, end {end_ns / 1000:.1f} us"
            + ''.join(f'; {note}' for note in notes))


def write_config(case, variant, outdir, end_ns):
    lines = [f"# generated by tb/top/stimulus.py from the case {case['name']}",
             f"name {case['name']}", f'variant {variant}', f'end_ns {end_ns}',
             'covers ' + ' '.join(case.get('covers', [])),
             f'decision {DECISION.pt_threshold} {DECISION.z_window} {DECISION.pass_threshold}']
    mask = 0
    for name in case.get('exact_flags', []):
        mask |= 1 << ['TIMEOUT', 'OVERFLOW', 'COLLECT_LIMIT', 'PAGE_FULL', 'CLOCK_LOSS', 'RESYNC',
                      'TRACK_LIMIT', 'ENG_RESET', 'T0_LOST', 'SHARED', 'STORE_FULL'].index(name)
    lines.append(f'exact_flags {mask:x}')
    if 'deadline_cycles' in case:
        lines.append(f"register {MERGER_DEADLINE:06x} {case['deadline_cycles']:x}")
    if case.get('compare') == 'order':
        lines.append('compare order')
    if case.get('engine_budget'):
        lines.append(f'engine_budget {ENGINE_BUDGET[variant]}')
    for lane, start, length in case.get('stall', []):
        lines.append(f'stall {lane} {start} {length}')
    for lane, start, count in case.get('errors', []):
        lines.append(f'errors {lane} {start} {count}')
    resets = case.get('reset', [])
    for item in resets:
        domain = item['domain']
        exempt = item.get('exempt_ns', EXEMPT_NS[domain])
        # The first T0 after any flush carries RESYNC, a clk_eng reset included
        resync = int(domain in ('exp', 'eng'))
        crowded = any(other is not item and abs(other['at_ns'] - item['at_ns']) < REGISTER_SPACING_NS
                      for other in resets)
        path = 'force' if crowded and domain not in ('eth', 'eth_rx') else 'register'
        lines.append(f"reset {domain} {item['at_ns']} {item['length_ns']} {exempt} "
                     f"{LIVE_FLAG.get(domain, 'none')} {resync} {path}")
    for item in case.get('clock_loss', []):
        exempt = item.get('exempt_ns', 1000000 + RETRAIN_NS + 40000)
        lines.append(f"clock_loss {item['at_ns']} {item['length_ns']} {exempt} CLOCK_LOSS 1")
    (Path(outdir) / 'case.cfg').write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('cases', help='JSON case list')
    parser.add_argument('--out', required=True)
    parser.add_argument('--only', nargs='*', help='case names, all by default')
    parser.add_argument('--variant', default='A')
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    with open(args.cases) as handle:
        cases = json.load(handle)['cases']
    names = {case['name'] for case in cases}
    for name in args.only or []:
        if name not in names:
            sys.exit(f'no case {name} in {args.cases}')
    jobs = []
    for case in cases:
        if args.only and case['name'] not in args.only:
            continue
        outdir = Path(args.out) / case['name']
        os.makedirs(outdir, exist_ok=True)
        jobs.append((case, args.variant, outdir))
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for line in pool.map(run_case, *zip(*jobs)):
            print(line)

if __name__ == '__main__':
    main()
