#!/usr/bin/env python3
"""Stimulus and expected answers of the engine testbench, from the model."""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..')
sys.path.insert(0, os.path.join(ROOT, 'model'))

from ocote_model import circle_fit, phiz_fit, records  # noqa: E402
from ocote_model.finder import Finder, corner, position  # noqa: E402
from ocote_model.generator import GeneratorConfig, HelixGenerator  # noqa: E402
from ocote_model.geometry import default_geometry, tube_id  # noqa: E402
from ocote_model.stream import track_fields  # noqa: E402

GEOMETRY = default_geometry()
FINDER = Finder(GEOMETRY)
TUBES = [GEOMETRY.n_tubes(0, layer) for layer in range(27)]

PAGES = 32
PAGE_HITS = 64
WINDOW_NS = 200
CYCLE_NS = 8
ENGINES_A = 5

# header status bits
PAGE_FULL = 1 << 1
TRACK_LIMIT = 1 << 2
SHARED = 1 << 3
COLLECT_LIMIT = 1 << 4


class Window:
    def __init__(self, number, tag, t0, shared=False, collect_limit=False):
        self.number = number
        self.tag = tag
        self.t0 = t0
        self.shared = shared
        self.collect_limit = collect_limit
        self.hits = []          # (tube_id, time_ns) in buffer order
        self.kept = None        # hits that find a page, None for all
        self.tracks = 0
        self.candidates = 0

    def answer(self):
        hits = self.hits if self.kept is None else self.hits[:self.kept]
        found = FINDER.run([straw for straw, _ in hits])
        tracks = []
        for candidate in found.tracks:
            fit_input = []
            for index in candidate.hits:
                straw, time = hits[index]
                wire = GEOMETRY.by_id[straw]
                fit_input.append((wire.x_fixed, wire.y_fixed, time - self.t0, wire.stereo_code))
            circle = circle_fit.fit_circle_fixed(fit_input)
            phiz = None
            if circle.ok:
                phiz = phiz_fit.fit_phiz_fixed(circle, [hit for hit in fit_input if hit[3] != 0])
            tracks.append(track_fields('A', candidate, circle, phiz))
        status = 0
        if self.kept is not None and self.kept < len(self.hits):
            status |= PAGE_FULL
        if found.track_limit:
            status |= TRACK_LIMIT
        if self.shared:
            status |= SHARED
        if self.collect_limit:
            status |= COLLECT_LIMIT
        self.tracks = len(tracks)
        self.candidates = len(found.candidates)
        words = [(self.tag << 25) | (status << 17) | (len(tracks) << 12)]
        for track in tracks:
            words += records.track_words('A', track)
        return words


class Case:
    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.windows = []
        self.ops = []
        self.options = []
        self.pages_timed = False
        self.next_tag = rng.randrange(128)

    def window(self, t0, **flags):
        window = Window(len(self.windows), self.next_tag, t0 & 0x3FFFF, **flags)
        self.next_tag = (self.next_tag + 1) % 128
        self.windows.append(window)
        return window

    def op(self, *fields):
        self.ops.append(' '.join(str(field) for field in fields))

    def open(self, window):
        self.op('open', window.number)

    def close(self, window, with_last=None):
        if with_last is None:
            with_last = self.rng.random() < 0.5
        self.op('close', window.number, int(with_last))

    def cycle(self, beats):
        """beats: one or two (straw, time, windows) tuples, beat 0 first.

        A single beat goes on beat 0 or beat 1 at random, so that both
        halves of the command are used alone.
        """
        slots = [None, None]
        if len(beats) == 2:
            slots = list(beats)
        elif self.rng.random() < 0.3:
            slots[1] = beats[0]
        else:
            slots[0] = beats[0]
        fields = [sum(1 << index for index, beat in enumerate(slots) if beat)]
        members = {}
        for index, beat in enumerate(slots):
            if beat is None:
                fields += [self.rng.randrange(1 << 14), self.rng.randrange(1 << 18),
                           self.rng.randrange(1 << 24), self.rng.randrange(1 << 24),
                           self.rng.randrange(4)]
                continue
            straw, time, windows = beat
            wire = GEOMETRY.by_id[straw]
            fields += [straw, time & 0x3FFFF, wire.x_fixed & 0xFFFFFF, wire.y_fixed & 0xFFFFFF,
                       wire.stereo_code]
            for window in windows:
                members[window.number] = members.get(window.number, 0) | (1 << index)
                window.hits.append((straw, time))
        fields.append(len(members))
        for number, mask in members.items():
            fields += [number, mask]
        self.op('cycle', *fields)

    def send_hits(self, window, hits, single=0.1, gap=0.05):
        """One window's hits in bus cycles of one or two beats."""
        queue = list(hits)
        while queue:
            count = 1 if (len(queue) == 1 or self.rng.random() < single) else 2
            self.cycle([(straw, time, [window]) for straw, time in queue[:count]])
            del queue[:count]
            if self.rng.random() < gap:
                self.op('gap', self.rng.randrange(1, 6))

    def alone(self, window, hits, single=0.1):
        """Open, hits, close, and wait for the answer."""
        self.open(window)
        self.send_hits(window, hits, single)
        self.close(window)
        self.op('wait_answer', window.number)
        self.op('gap', self.rng.randrange(2, 40))

    def write_alternatives(self, out, window):
        """The answers of a window whose pages run out, one per page it got."""
        full = window.kept, window.tracks, window.candidates
        for pages in range((len(window.hits) + PAGE_HITS - 1) // PAGE_HITS):
            window.kept = pages * PAGE_HITS
            words = window.answer()
            out.write(f'alt {window.number} {window.kept} {len(words)} '
                      + ' '.join(f'{word:08x}' for word in words) + '\n')
        window.kept, window.tracks, window.candidates = full

    def write(self, folder):
        with open(os.path.join(folder, f'{self.name}.txt'), 'w') as out:
            out.write(f'# engine testbench case {self.name}, written by engine_cases.py\n')
            for option in self.options:
                out.write(f'option {option}\n')
            if self.pages_timed:
                out.write('option pages\n')
            for window in self.windows:
                words = window.answer()
                out.write(f'window {window.number} {window.tag} {window.t0} {int(window.shared)} '
                          f'{int(window.collect_limit)} {len(window.hits)} {window.tracks} '
                          f'{window.candidates}\n')
                out.write(f'expect {window.number} {len(words)} '
                          + ' '.join(f'{word:08x}' for word in words) + '\n')
                if self.pages_timed:
                    self.write_alternatives(out, window)
            for line in self.ops:
                out.write(line + '\n')
            out.write('end\n')


# Windows from the model's generator at rated load

def rated_events(count, seed, **config):
    generator = HelixGenerator(GeneratorConfig(variant='A', **config), seed=seed,
                               geometry=GEOMETRY)
    return generator.stream(count, start_ns=20000)


def window_hits(events, t0):
    """Every hit of every event within the window, in time order."""
    hits = [(hit.time_ns, hit.tube_id) for event in events for hit in event.hits
            if 0 <= hit.time_ns - t0 < WINDOW_NS]
    hits.sort()
    return [(straw, time) for time, straw in hits]


def case_rated_single(rng, seed):
    """Rated windows one at a time, for the cycle count."""
    case = Case('rated_single', rng)
    case.options.append('measure')
    events = rated_events(100, seed)
    for event in events:
        window = case.window(event.t0_ns)
        case.alone(window, window_hits(events, event.t0_ns))
    return case


def case_rated_stream(rng, seed, name='rated_stream', stall=70, windows=80):
    """One engine's share of a rated stream, windows overlapping in time."""
    case = Case(name, rng)
    case.options.append(f'ready {stall}')
    case.pages_timed = True
    events = rated_events(ENGINES_A * windows, seed + 100)
    mine = events[rng.randrange(ENGINES_A)::ENGINES_A]
    start = mine[0].t0_ns
    timeline = []           # (cycle, rank within the cycle, kind, payload)
    last_t0 = None
    for event in mine:
        shared = last_t0 is not None and event.t0_ns - last_t0 < WINDOW_NS
        last_t0 = event.t0_ns
        window = case.window(event.t0_ns, shared=shared, collect_limit=rng.random() < 0.2)
        hits = window_hits(events, event.t0_ns)
        opened = (event.t0_ns - start) // CYCLE_NS + 2
        timeline.append((opened, 0, 'open', window))
        latest = opened
        for straw, time in hits:
            arrive = (time - start + 1500 + rng.randrange(400)) // CYCLE_NS
            latest = max(latest, arrive)
            timeline.append((arrive, 1, 'hit', (straw, time, window)))
        close = max(latest + 2, (event.t0_ns - start + 2800 + rng.randrange(600)) // CYCLE_NS)
        timeline.append((close, 2, 'close', window))
    timeline.sort(key=lambda item: (item[0], item[1]))

    # at most two beats a bus cycle; a hit in two windows goes once for each
    now = 0
    index = 0
    while index < len(timeline):
        cycle, _, kind, payload = timeline[index]
        if cycle > now:
            case.op('gap', cycle - now)
            now = cycle
        if kind == 'open':
            case.open(payload)
            index += 1
        elif kind == 'close':
            case.close(payload, False)
            index += 1
        else:
            beats = []
            while (index < len(timeline) and timeline[index][2] == 'hit'
                   and timeline[index][0] <= now and len(beats) < 2):
                straw, time, window = timeline[index][3]
                beats.append((straw, time, [window]))
                index += 1
            case.cycle(beats)
        now += 1
    case.op('wait_idle')
    return case


def case_throughput(rng, seed):
    """Rated windows written as fast as the engine takes them."""
    case = Case('throughput', rng)
    case.pages_timed = True
    events = rated_events(60, seed + 800)
    for event in events:
        window = case.window(event.t0_ns)
        case.open(window)
        case.send_hits(window, window_hits(events, event.t0_ns), gap=0.0)
        case.close(window)
    case.op('wait_idle')
    return case


# Directed windows

def edge_track(sector, p0, slope, direction, tolerance=8):
    """Straws along a straight line in the frame of a sector, taking the
    neighbour's straws where they lie nearer."""
    straws = []
    for layer in range(27):
        target = p0 + slope * layer
        tubes = TUBES[layer]
        best = None
        for frame, offset in ((sector, 0), ((sector + direction) % 6, direction * corner(layer))):
            for tube in range(tubes):
                distance = abs(position(tubes, tube) + offset - target)
                if best is None or distance < best[0]:
                    best = (distance, frame, tube)
        if best[0] <= tolerance:
            straws.append(tube_id(best[1], layer, best[2]))
    return straws


def crosses(straws):
    found = FINDER.run(straws)
    return any(len({sector for sector, _, _ in candidate.straws}) > 1 for candidate in found.tracks)


def case_edges(rng, seed):
    """Tracks that cross into the next or previous sector, and tracks along an edge."""
    case = Case('edges', rng)
    picks = []
    for sector in range(6):
        for direction in (1, -1):
            options = [(slope, p0) for slope in (4, 5, 6) for p0 in range(-26, 27, 2)
                       if crosses(edge_track(sector, p0, direction * slope, direction))]
            slope, p0 = options[(sector * 7 + direction) % len(options)]
            picks.append(edge_track(sector, p0, direction * slope, direction))
    # every crossing track alone, then in pairs with a rated event
    events = rated_events(6, seed + 200)
    for number, straws in enumerate(picks):
        t0 = 50000 + number * 3000
        window = case.window(t0)
        hits = [(straw, t0 + rng.randrange(200)) for straw in straws]
        if number % 2:
            event = events[number // 2]
            hits += [(hit.tube_id, hit.time_ns - event.t0_ns + t0) for hit in event.hits
                     if 0 <= hit.time_ns - event.t0_ns < WINDOW_NS]
            hits.sort(key=lambda hit: hit[1])
        case.alone(window, hits)
    # tracks hugging the last and first tubes without crossing
    for sector in (0, 5):
        t0 = 90000 + sector * 1000
        window = case.window(t0)
        hits = []
        for layer in range(27):
            for tube in (0, TUBES[layer] - 1):
                hits.append((tube_id(sector, layer, tube), t0 + rng.randrange(200)))
        case.alone(window, hits)
    return case


def case_no_candidates(rng, seed):
    case = Case('no_candidates', rng)
    t0 = 30000
    # no hit at all
    case.alone(case.window(t0), [])
    # noise only: a few straws, no layer-0 seed
    hits = [(tube_id(rng.randrange(6), layer, rng.randrange(TUBES[layer])), t0 + 4000 + rng.randrange(200))
            for layer in rng.sample(range(1, 27), 12)]
    case.alone(case.window(t0 + 4000), hits)
    # seeds that all stop short
    t0 += 8000
    hits = [(tube_id(sector, 0, tube), t0 + rng.randrange(200)) for sector in range(6)
            for tube in (2, 9)]
    hits += [(tube_id(sector, 1, 3), t0 + rng.randrange(200)) for sector in range(6)]
    case.alone(case.window(t0), hits)
    # one hit
    t0 += 4000
    case.alone(case.window(t0), [(tube_id(3, 0, 7), t0 + 17)])
    # a window whose hits all repeat one straw
    t0 += 4000
    case.alone(case.window(t0), [(tube_id(1, 0, 5), t0 + k) for k in range(0, 200, 3)])
    return case


def dense_event(rng, seed, tracks, t0):
    generator = HelixGenerator(GeneratorConfig(variant='A', tracks_per_event=tracks,
                                               noise_fraction=0.0), seed=seed, geometry=GEOMETRY)
    event = generator.event(t0)
    return sorted(((hit.tube_id, hit.time_ns) for hit in event.hits), key=lambda hit: hit[1])


def case_track_limit(rng, seed):
    """Windows with 16 tracks, more than 16 candidates, and more than 32 seeds."""
    case = Case('track_limit', rng)
    wanted = {16: None, 17: None}
    trial = seed * 1000
    while any(value is None for value in wanted.values()) and trial < seed * 1000 + 1000:
        trial += 1
        hits = dense_event(rng, trial, 30, 40000)
        found = FINDER.run([straw for straw, _ in hits])
        kept = len(found.tracks)
        if found.seeds > 32:
            continue
        if kept == 16 and not found.track_limit and wanted[16] is None:
            wanted[16] = hits
        elif found.track_limit and wanted[17] is None:
            wanted[17] = hits
    if wanted[16] is None or wanted[17] is None:
        raise SystemExit('track_limit: no dense event with 16 or with 17 candidates found')
    # the 17 candidates again, with layer-0 noise up to 36 seeds
    crowded = list(wanted[17])
    seeded = {straw for straw, _ in crowded if (straw >> 6) & 0x1F == 0}
    while len(seeded) < 36:
        straw = tube_id(rng.randrange(6), 0, rng.randrange(TUBES[0]))
        if straw not in seeded:
            seeded.add(straw)
            crowded.append((straw, 40000 + rng.randrange(200)))
    crowded.sort(key=lambda hit: hit[1])
    for number, hits in enumerate((wanted[16], wanted[17], crowded)):
        t0 = 40000 + number * 10000
        shifted = [(straw, time - 40000 + t0) for straw, time in hits]
        case.alone(case.window(t0), shifted)
    return case


def case_page_full(rng, seed):
    case = Case('page_full', rng)
    case.op('wait_idle')
    events = rated_events(3, seed + 300)

    # one window beyond the buffer, the pair at hits 2047 and 2048 split
    event = events[0]
    t0 = event.t0_ns
    real = window_hits(events, t0)
    layers = [rng.randrange(1, 27) for _ in range(30)]
    noise = [tube_id(rng.randrange(6), layer, rng.randrange(TUBES[layer])) for layer in layers]
    pad = [(noise[k % len(noise)], t0 + rng.randrange(200)) for k in range(PAGES * PAGE_HITS - 120)]
    hits = pad + real
    window = case.window(t0)
    window.kept = PAGES * PAGE_HITS
    case.open(window)
    case.send_hits(window, hits[:1], single=1.0)
    case.send_hits(window, hits[1:], single=0.0, gap=0.0)
    case.close(window)
    case.op('wait_answer', window.number)
    case.op('wait_idle')

    # two windows at once, the second one runs out
    first = case.window(events[1].t0_ns)
    second = case.window(events[2].t0_ns)
    first_hits = window_hits(events, first.t0)
    first_hits += [(noise[k % len(noise)], first.t0 + rng.randrange(200))
                   for k in range(1000 - len(first_hits))]
    second_hits = [(noise[k % len(noise)], second.t0 + rng.randrange(200)) for k in range(900)]
    second_hits += window_hits(events, second.t0)
    second_hits += [(noise[k % len(noise)], second.t0 + rng.randrange(200)) for k in range(100)]
    second.kept = (PAGES - (len(first_hits) + PAGE_HITS - 1) // PAGE_HITS) * PAGE_HITS
    case.open(first)
    case.open(second)
    case.send_hits(first, first_hits)
    case.send_hits(second, second_hits)
    case.close(first)
    case.close(second)
    case.op('wait_idle')

    # the pages are back: a full window of 2,048 fits again
    third = case.window(t0 + 40000)
    hits = [(straw, time + 40000) for straw, time in pad[:PAGES * PAGE_HITS - len(real)]] + \
           [(straw, time + 40000) for straw, time in real]
    case.alone(third, hits, single=0.0)
    case.op('wait_idle')
    return case


def case_shared(rng, seed):
    """Overlapping windows in one engine, beats written once per window."""
    case = Case('shared', rng)
    events = rated_events(30, seed + 400)
    for trial in range(3):
        base = events[trial * 10].t0_ns
        offsets = [0, 100] if trial < 2 else [0, 60, 150]
        windows = [case.window(base + offset, shared=number > 0)
                   for number, offset in enumerate(offsets)]
        # two events' hits at each T0
        source = []
        for number, offset in enumerate(offsets):
            event = events[trial * 10 + number + 1]
            source += [(hit.tube_id, hit.time_ns - event.t0_ns + base + offset) for hit in event.hits
                       if 0 <= hit.time_ns - event.t0_ns < WINDOW_NS]
        source.sort(key=lambda hit: hit[1])
        for window in windows:
            case.open(window)
        queue = list(source)
        while queue:
            count = 1 if (len(queue) == 1 or rng.random() < 0.2) else 2
            beats = []
            for straw, time in queue[:count]:
                beats.append((straw, time, [w for w in windows if 0 <= time - w.t0 < WINDOW_NS]))
            beats = [beat for beat in beats if beat[2]]
            if beats:
                case.cycle(beats)
            del queue[:count]
        for window in windows:
            case.close(window)
        for window in windows:
            case.op('wait_answer', window.number)
        case.op('gap', 50)
    case.op('wait_idle')
    return case


def case_aborts(rng, seed):
    case = Case('aborts', rng)
    events = rated_events(14, seed + 500)

    def rated(number):
        event = events[number]
        return case.window(event.t0_ns), window_hits(events, event.t0_ns)

    # while collecting: the acknowledgment comes at the close
    window, hits = rated(0)
    case.open(window)
    case.op('abort', window.number, 'open', 20)
    case.send_hits(window, hits)
    case.op('gap', 200)
    case.close(window)
    case.op('wait_answer', window.number)

    # soon after the close, and well into the fits
    for number, delay in ((1, 3), (2, 300), (3, 700)):
        window, hits = rated(number)
        case.op('abort', window.number, 'close', delay)
        case.alone(window, hits)

    # after the header has been taken: ignored
    for number, delay in ((4, 0), (5, 1), (6, 2), (7, 6)):
        window, hits = rated(number)
        case.op('abort', window.number, 'take', delay)
        case.alone(window, hits)

    # after the last word, and for a tag no window holds
    window, hits = rated(8)
    case.op('abort', window.number, 'last', 3)
    case.alone(window, hits)
    case.op('abort_tag', (window.tag + 64) % 128, 5)
    case.op('gap', 100)

    # two windows in the engine, the older one aborted while the younger is marked
    first, first_hits = rated(9)
    second, second_hits = rated(10)
    case.open(first)
    case.open(second)
    case.send_hits(first, first_hits)
    case.send_hits(second, second_hits)
    case.op('abort', first.number, 'close', 40)
    case.close(first)
    case.close(second)
    case.op('wait_answer', first.number)
    case.op('wait_answer', second.number)

    # an abort while the header waits on msg_ready
    window, hits = rated(11)
    case.op('hold', window.number, 40)
    case.op('abort', window.number, 'offer', 8)
    case.alone(window, hits)
    case.op('wait_idle')
    return case


def case_abort_sweep(rng, seed):
    """Aborts at random times after the close and around the header."""
    case = Case('abort_sweep', rng)
    case.options.append('ready 80')
    events = rated_events(80, seed + 600)
    for number, event in enumerate(events):
        window = case.window(event.t0_ns)
        hits = window_hits(events, event.t0_ns)
        if number % 2:
            case.op('abort', window.number, 'close', rng.randrange(3000))
        else:
            hold = rng.randrange(4, 12)
            case.op('hold', window.number, hold)
            case.op('abort', window.number, 'offer', hold - rng.randrange(-1, 4))
        case.alone(window, hits)
    case.op('wait_idle')
    return case


def case_reset_eng(rng, seed):
    """Resets in mid-traffic with the shell's flush around them."""
    case = Case('reset_eng', rng)
    case.options.append('ready 15')
    events = rated_events(80, seed + 700)
    stream = iter(events)

    def fresh():
        event = next(stream)
        return case.window(event.t0_ns), window_hits(events, event.t0_ns)

    def write(window, hits):
        case.open(window)
        case.send_hits(window, hits)
        case.close(window)

    # clk_eng resets in both flush orders, then a clk_exp reset
    for order, cycles, flush in (('shell', 12, 40), ('core', 6, 30), ('shell', 4, 24), ('exp', 5, 30)):
        for _ in range(3):
            write(*fresh())
        # the reset lands while the next windows are written, or in the
        # middle of a message
        delay = -1 if order == 'core' or cycles == 12 else rng.randrange(20, 250)
        case.op('reset', order, cycles, flush, delay)
        for _ in range(3):
            write(*fresh())
        case.op('wait_reset')
        # the first window after the flush goes out as soon as there is room
        write(*fresh())
        case.op('abort_tag', rng.randrange(128), 0)
        for _ in range(2):
            window, hits = fresh()
            write(window, hits)
            case.op('wait_answer', window.number)
        case.op('wait_idle')

    # rst_eng alone on an idle engine, transfers right after it
    for cycles in (4, 9):
        window, hits = fresh()
        case.op('reset', 'bare', cycles, (window.tag + 64) % 128, 0)
        case.op('wait_reset')
        write(window, hits)
        case.op('wait_idle')
    return case


def case_busy_reset(rng, seed):
    """Windows in the back end at a reset or flush, then BUSY on an empty engine."""
    case = Case('busy_reset', rng)
    events = rated_events(20, seed + 900)
    stream = iter(events)

    def write():
        event = next(stream)
        window = case.window(event.t0_ns)
        case.open(window)
        case.send_hits(window, window_hits(events, event.t0_ns))
        case.close(window)
        return window

    for order, cycles, flush in (('shell', 8, 30), ('core', 5, 30), ('exp', 5, 30)):
        for _ in range(4):
            write()
        case.op('gap', 400)
        case.op('busy_moving', 100)
        case.op('reset', order, cycles, flush, 0)
        case.op('wait_reset')
        case.op('busy_still', 900)
        window = write()
        case.op('wait_answer', window.number)
        case.op('wait_idle')
        case.op('busy_still', 900)
    return case


CASES = {
    'rated_single': case_rated_single,
    'rated_stream': case_rated_stream,
    'stalls': lambda rng, seed: case_rated_stream(rng, seed + 50, 'stalls', 20, 30),
    'throughput': case_throughput,
    'edges': case_edges,
    'no_candidates': case_no_candidates,
    'track_limit': case_track_limit,
    'page_full': case_page_full,
    'shared': case_shared,
    'aborts': case_aborts,
    'abort_sweep': case_abort_sweep,
    'reset_eng': case_reset_eng,
    'busy_reset': case_busy_reset,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('outdir')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--only', nargs='*')
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)
    for name, build in CASES.items():
        if args.only and name not in args.only:
            continue
        case = build(random.Random(f'{name}-{args.seed}'), args.seed)
        case.write(args.outdir)
        hits = [len(window.hits) for window in case.windows]
        tracks = [window.tracks for window in case.windows]
        seeds = [window.candidates for window in case.windows]
        count = max(1, len(case.windows))
        print(f'{name}: {len(case.windows)} windows, {sum(hits) / count:.1f} hits, '
              f'{sum(seeds) / count:.2f} candidates and {sum(tracks) / count:.2f} tracks a window')


if __name__ == '__main__':
    main()
