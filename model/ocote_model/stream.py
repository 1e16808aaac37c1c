"""Rated-load stream: generator, lanes, builder, engines, merger and scoring."""

import math
from collections import Counter
from dataclasses import dataclass, field

from . import circle_fit, float_fit, phiz_fit, records
from .builder import BuilderConfig, WindowBuilder
from .finder import Finder
from .generator import GeneratorConfig, HelixGenerator, layer_run
from .geometry import default_geometry
from .lanes import (N_LANES, LaneConfig, TimingConfig, lane_of, run_lane,
                    run_timing)

ENGINES = {'A': 5, 'B': 7}
ENG_NS = 1000.0 / 90.0


@dataclass
class CoreConfig:
    engines: int = 0                 # 0 takes the variant's count
    pages: int = 32
    page_hits: int = 64
    windows_per_engine: int = 8
    engine_rule: str = 'windows'     # fewest unfinished first, or 'pages'
    deadline_cycles: int = 1638
    t0_crossing_ns: int = 400        # X3 and the scheduler
    close_crossing_ns: int = 100     # X6
    retire_crossing_ns: int = 200    # X4
    expire_margin_cycles: int = 8
    # processing estimate in clk_eng cycles, see doc/model.rst
    base_cycles: int = 16
    map_ports: int = 2
    cycles_per_axial: int = 3
    cycles_per_fit: int = 5
    cycles_per_stereo: int = 3


@dataclass
class StreamConfig:
    variant: str = 'A'
    windows: int = 2000
    seed: int = 1
    generator: GeneratorConfig = None
    lanes: LaneConfig = field(default_factory=LaneConfig)
    timing: TimingConfig = field(default_factory=TimingConfig)
    builder: BuilderConfig = field(default_factory=BuilderConfig)
    core: CoreConfig = field(default_factory=CoreConfig)
    decision: records.DecisionConfig = None
    match_fraction: float = 0.7
    pt_tolerance: float = 0.2
    tail_ns: int = 30000

    def __post_init__(self):
        if self.generator is None:
            self.generator = GeneratorConfig(variant=self.variant)
        if self.decision is None:
            self.decision = records.DecisionConfig(pt_threshold=400, z_window=20,
                                                   pass_threshold=1)


def fit_hits(window, candidate, geometry):
    hits = []
    for index in candidate.hits:
        hit = window.hits[index]
        straw = geometry.by_id[hit.tube_id]
        hits.append((straw.x_fixed, straw.y_fixed, hit.time_ns - window.t0,
                     straw.stereo_code))
    return hits


def _saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit - 1, min(limit, value))


def track_fields(variant, candidate, circle, phiz):
    fields = records.TrackFields(axial=candidate.axial, stereo=candidate.stereo)
    if not circle.ok:
        fields.flags |= records.FIT_FAIL
        return fields
    fields.a = _saturate(circle.a >> 8, 24)
    fields.b = _saturate(circle.b >> 8, 24)
    fields.pt = circle.pt
    if variant == 'A':
        if phiz is None or not phiz.ok:
            fields.flags |= records.PHIZ_FAIL
        else:
            fields.k = phiz.k_record
            fields.phi0 = phiz.phi0_record
    return fields


@dataclass
class WindowResult:
    window: object
    finder: object = None
    circles: list = field(default_factory=list)
    floats: list = field(default_factory=list)
    phiz: list = field(default_factory=list)
    record: object = None
    cycles: int = 0
    engine: int = -1
    shared: bool = False
    page_full: bool = False
    close_ns: int = -1
    done_ns: int = -1
    sent_ns: int = -1
    timeout: bool = False
    deadline: float = 0.0
    pages: int = 0
    sent_record: object = None


class Core:
    """Engines and record merger, timed by a per-window estimate."""

    def __init__(self, config, variant, decision, geometry):
        self.config = config
        self.variant = variant
        self.decision = decision
        self.geometry = geometry
        self.finder = Finder(geometry)
        count = config.engines or ENGINES[variant]
        self.free_at = [0.0] * count
        self.free_pages = [config.pages] * count
        self.engine_windows = [[] for _ in range(count)]
        self.window_capacity = count * config.windows_per_engine
        self.results = {}            # sequence -> WindowResult
        self.queue = []              # merger entries in T0 order
        self.busy_until = 0.0
        self.pending_retire = []     # (time, tag)

    # window life

    def open(self, window, now):
        result = WindowResult(window)
        self.results[window.sequence] = result
        arrival = now + self.config.t0_crossing_ns
        result.deadline = arrival + self.config.deadline_cycles * ENG_NS
        self.queue.append(result)
        if window.overflow:
            return
        engines = range(len(self.free_at))
        clear = [engine for engine in engines
                 if len(self.engine_windows[engine]) < self.config.windows_per_engine
                 and not any(abs(other.window.t0 - window.t0) < 200
                             and other.window.closed_ns < 0
                             for other in self.engine_windows[engine])]
        pool = clear or list(engines)
        if self.config.engine_rule == 'windows':
            result.engine = min(pool, key=lambda engine: (len(self.engine_windows[engine]),
                                                          -self.free_pages[engine], engine))
        else:
            result.engine = max(pool, key=lambda engine: (self.free_pages[engine], -engine))
        result.shared = not clear
        self.engine_windows[result.engine].append(result)

    def hit(self, window, hit, now):
        result = self.results[window.sequence]
        if len(window.hits) % self.config.page_hits == 0:
            if self.free_pages[result.engine] == 0:
                result.page_full = True
                return False
            self.free_pages[result.engine] -= 1
            result.pages += 1
        return True

    def close(self, window, now):
        result = self.results[window.sequence]
        result.close_ns = now
        self.process(result)
        config = self.config
        cycles = result.cycles
        start = max(now + config.close_crossing_ns, self.free_at[result.engine])
        result.done_ns = start + cycles * ENG_NS
        self.free_at[result.engine] = result.done_ns

    def process(self, result):
        window = result.window
        config = self.config
        found = self.finder.run([hit.tube_id for hit in window.hits])
        result.finder = found
        flags = 0
        if window.close_flags:
            flags |= records.COLLECT_LIMIT
        if result.page_full:
            flags |= records.PAGE_FULL
        if found.track_limit:
            flags |= records.TRACK_LIMIT
        if result.shared:
            flags |= records.SHARED
        if window.t0_lost_before:
            flags |= records.T0_LOST
        record = records.Record(window.sequence, window.t0, flags, self.variant)
        cycles = config.base_cycles + -(-found.reads // config.map_ports)
        last_stereo = 0
        for candidate in found.tracks:
            hits = fit_hits(window, candidate, self.geometry)
            circle = circle_fit.fit_circle_fixed(hits)
            floating = float_fit.fit_circle_float(hits)
            phiz = None
            if self.variant == 'A' and circle.ok:
                stereo = [hit for hit in hits if hit[3] != 0]
                phiz = phiz_fit.fit_phiz_fixed(circle, stereo)
            result.phiz.append(phiz)
            result.circles.append(circle)
            result.floats.append(floating)
            record.tracks.append(track_fields(self.variant, candidate, circle, phiz))
            cycles += config.cycles_per_axial * candidate.axial + config.cycles_per_fit
            last_stereo = candidate.stereo
        if self.variant == 'A' and found.tracks:
            cycles += config.cycles_per_stereo * last_stereo + config.cycles_per_fit
        records.decide(record, self.decision)
        result.record = record
        result.cycles = cycles

    # merger

    def _word_times(self, result, now):
        # an unfinished entry counts as its 3-word timeout record
        if result.window.overflow or not 0 <= result.done_ns <= now:
            return 5
        return result.record.word_times()

    def retired(self, now):
        config = self.config
        margin = config.expire_margin_cycles * ENG_NS
        while self.queue:
            head = self.queue[0]
            window = head.window
            backlog = (max(0.0, self.busy_until - now)
                       + sum(self._word_times(entry, now) for entry in self.queue)
                       * records.WORD_NS)
            ready = window.overflow or (0 <= head.done_ns <= now)
            if not head.timeout:
                if ready and not window.overflow:
                    # the result is counted at its full size before it is taken
                    head.timeout = now + backlog > head.deadline
                elif not ready:
                    head.timeout = now + backlog + margin > head.deadline
            if self.busy_until > now or not (ready or head.timeout):
                break

            self.queue.pop(0)
            if window.overflow:
                flags = records.OVERFLOW | (records.T0_LOST if window.t0_lost_before else 0)
                head.record = records.Record(window.sequence, window.t0, flags, self.variant)
                records.decide(head.record, self.decision)
                head.sent_record = head.record
            elif head.timeout:
                # only the T0 event's flags are known without the result
                flags = records.TIMEOUT | (records.T0_LOST if window.t0_lost_before else 0)
                head.sent_record = records.Record(window.sequence, window.t0, flags,
                                                  self.variant)
                records.decide(head.sent_record, self.decision)
            else:
                head.sent_record = head.record
            head.sent_ns = now
            self.busy_until = now + head.sent_record.word_times() * records.WORD_NS
            core_done = head.done_ns if head.done_ns >= 0 else self.busy_until
            if not window.overflow:
                self._release(head)
            self.pending_retire.append((max(self.busy_until, core_done)
                                        + config.retire_crossing_ns, window.tag))

        out = [tag for when, tag in self.pending_retire if when <= now]
        if out:
            self.pending_retire = [(when, tag) for when, tag in self.pending_retire
                                   if when > now]
        return out

    def _release(self, result):
        # pages come back when the engine is done with the window
        self.free_pages[result.engine] += result.pages
        self.engine_windows[result.engine].remove(result)


@dataclass
class Miss:
    sequence: int
    track: int
    reason: str
    pt_mev: float


@dataclass
class StreamReport:
    config: StreamConfig
    builder: object
    results: list
    events: list
    findable: int = 0
    matched: int = 0
    found: int = 0
    fakes: int = 0
    misses: list = field(default_factory=list)
    accepted: int = 0
    pt_within: int = 0
    pt_worst: float = 0.0
    timeouts: int = 0
    lanes: list = field(default_factory=list)
    timing: object = None


def run_stream(config):
    geometry = default_geometry()
    generator = HelixGenerator(config.generator, seed=config.seed, geometry=geometry)
    events = generator.stream(config.windows, start_ns=config.lanes.lead_in_ns)
    end_ns = events[-1].t0_ns + config.tail_ns

    by_lane = [[] for _ in range(N_LANES)]
    for event in events:
        for hit in event.hits:
            by_lane[lane_of(hit.tube_id)].append(hit)
    lanes = [run_lane(number, hits, config.lanes, end_ns)
             for number, hits in enumerate(by_lane)]
    timing = run_timing([event.t0_ns for event in events], config.timing, end_ns)

    core = Core(config.core, config.variant, config.decision, geometry)
    builder = WindowBuilder(config.builder).run(lanes, timing, core, end_ns)

    results = [core.results[window.sequence] for window in builder.windows]
    report = StreamReport(config, builder, results, events, lanes=lanes, timing=timing)
    score(report)
    return report


def _owner(hits, indices):
    counts = Counter(hits[index].track_id for index in indices)
    return counts.most_common(1)[0]


def score(report):
    config = report.config
    by_t0 = {event.t0_ns: event for event in report.events}
    tracks = {track.track_id: track for event in report.events for track in event.tracks}

    for result in report.results:
        window = result.window
        if result.timeout:
            report.timeouts += 1
        event = by_t0.get(window.t0)
        found = {}
        if result.finder is not None and not result.timeout:
            for candidate, circle, floating in zip(result.finder.tracks, result.circles,
                                                   result.floats):
                if circle.ok and floating.ok:
                    report.accepted += 1
                    error = abs(circle.pt - floating.pt) / floating.pt
                    report.pt_worst = max(report.pt_worst, error)
                    if error <= 0.01:
                        report.pt_within += 1
                owner, count = _owner(window.hits, candidate.hits)
                if owner < 0 or count < config.match_fraction * len(candidate.hits):
                    report.fakes += 1
                    continue
                found.setdefault(owner, []).append((candidate, circle))

        if event is None:
            continue
        for track in event.tracks:
            axial, stereo = layer_run(track.hit_layers)
            if axial < 3 or stereo < 2:
                continue
            report.findable += 1
            reason = _verdict(result, track, found.get(track.track_id, []), config)
            if track.track_id in found:
                report.matched += 1
            if reason is None:
                report.found += 1
            else:
                report.misses.append(Miss(window.sequence, track.track_id, reason,
                                          track.pt_mev))
    report.tracks = tracks
    return report


def _verdict(result, track, matches, config):
    window = result.window
    if window.overflow:
        return 'window overflow'
    if result.timeout:
        return 'timeout'
    for candidate, circle in matches:
        if not circle.ok:
            continue
        if abs(circle.pt - track.pt_mev) <= config.pt_tolerance * track.pt_mev:
            return None
    if matches:
        candidate, circle = matches[0]
        if not circle.ok:
            return 'failed fit'
        return f'pT off ({circle.pt} MeV/c fitted)'

    hits = window.hits
    seeded = [candidate for candidate in (result.finder.candidates if result.finder else [])
              if hits[candidate.seed].track_id == track.track_id]
    if not seeded:
        mine = [index for index, hit in enumerate(hits)
                if hit.track_id == track.track_id and (hit.tube_id >> 6) & 0x1F == 0]
        if not mine:
            return 'no seed (layer-0 hit lost)'
        return 'no seed (straw taken by another hit)'
    candidate = seeded[0]
    if candidate.drop == 'short':
        return f'lost at layer {candidate.stop_layer}'
    if candidate.drop == 'duplicate':
        return 'dropped as duplicate'
    if candidate.drop == 'limit':
        return 'track limit'
    for index, layer in zip(candidate.hits, candidate.layers()):
        if hits[index].track_id != track.track_id:
            return f'taken over at layer {layer}'
    return 'mixed candidate'


def percentile(values, fraction):
    if not values:
        return 0.0
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.floor(fraction * len(ordered))))]
