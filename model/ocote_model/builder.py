"""Window builder: T0 scheduler, lane hold, matching and in-band close."""

import bisect
from collections import deque
from dataclasses import dataclass, field

from .lanes import KIND_HIT, MESSAGE_NS, MSG_T0

CYCLE_NS = 8
WINDOW_NS = 200

FLAG_COLLECT_LIMIT = 1


@dataclass
class BuilderConfig:
    hold_ns: int = 1500
    future_limit_ns: int = 32
    collect_limit_ns: int = 10000
    collecting_slots: int = 32
    live_limit: int = 64
    tag_ring: int = 128
    beats_per_cycle: int = 2
    lookup_cycles: int = 4
    lane_receive_ns: int = 64       # slot end to lane FIFO write, in clk_exp
    mark_decode_ns: int = 48        # T0 message end to scheduler
    open_cycles: int = 2
    # 'mark': an empty FIFO releases to the last time mark, as specified.
    # 'word': to the last word taken, mark or hit, since a lane is in time order.
    release_rule: str = 'word'    # or 'mark', the first draft's rule


@dataclass
class Window:
    sequence: int
    tag: int
    t0: int
    mark_ns: int                    # T0 event reaches the scheduler
    slot: int = -1
    overflow: bool = False
    t0_lost_before: bool = False
    opened_ns: int = 0
    closed_ns: int = -1
    close_flags: int = 0
    hits: list = field(default_factory=list)    # generator hits, buffer order
    late: int = 0
    early: int = 0


@dataclass
class BuilderReport:
    windows: list = field(default_factory=list)
    stamp_delays: list = field(default_factory=list)
    peak_collecting: int = 0
    peak_live: int = 0
    late_hits: int = 0
    early_hits: int = 0
    overflow_hits: int = 0
    future_drops: int = 0
    lost_t0s: int = 0
    overflows: int = 0
    hit_copies: int = 0


class _LaneState:
    def __init__(self, lane, receive_ns, rule):
        self.words = lane.words
        self.arrive = [word.done_ns() + receive_ns for word in lane.words]
        self.next = 0           # first word not yet consumed
        self.mark = None        # release point of an empty FIFO
        self.rule = rule

    def head(self, now):
        if self.next < len(self.words) and self.arrive[self.next] <= now:
            return self.words[self.next]
        return None

    def release_point(self, now):
        word = self.head(now)
        if word is not None:
            return word.stamp
        return self.mark


class WindowBuilder:
    def __init__(self, config=None):
        self.config = config or BuilderConfig()

    def run(self, lanes, timing, core, end_ns):
        """Runs the builder to end_ns.

        core.open(window, now) is told of every accepted T0, core.hit(window,
        hit, now) of every hit copy (it returns False when the hit is lost for
        pages), core.close(window, now) of every close, and core.retired(now)
        returns the tags whose records have left and whose core part is done.
        """
        config = self.config
        report = BuilderReport()
        states = [_LaneState(lane, config.lane_receive_ns, config.release_rule)
                  for lane in lanes]

        marks = [(MESSAGE_NS * (slot + 1) + config.mark_decode_ns, value)
                 for slot, kind, value in timing.messages if kind == MSG_T0]
        t0_by_low = {}
        for t0 in timing.t0_sent:
            t0_by_low.setdefault(t0 & 0x3FFFF, []).append(t0)
        mark_index = 0

        all_t0s = sorted(timing.t0_sent)
        by_t0 = {}               # T0 -> Window once its mark has arrived
        unmarked = {}            # T0 -> hits released before its mark
        collecting = {}          # slot -> Window
        in_use = set()           # tags not yet retired
        live = set()             # tags of opened windows not yet retired
        pipeline = deque()       # (exit cycle, stamp, hit, mask windows)
        live_bound = min(config.live_limit, getattr(core, 'window_capacity', config.live_limit))
        sequence = 0
        lost_pending = False

        cycles = end_ns // CYCLE_NS
        for cycle in range(cycles):
            now = cycle * CYCLE_NS

            for tag in core.retired(now):
                in_use.discard(tag)
                live.discard(tag)

            # T0 marks
            while mark_index < len(marks) and marks[mark_index][0] <= now:
                _, low = marks[mark_index]
                mark_index += 1
                t0 = t0_by_low[low].pop(0)
                tag = sequence % config.tag_ring
                if tag in in_use:
                    report.lost_t0s += 1
                    lost_pending = True
                    by_t0[t0] = None
                    continue
                window = Window(sequence, tag, t0, now, t0_lost_before=lost_pending,
                                early=unmarked.pop(t0, 0))
                lost_pending = False
                sequence = (sequence + 1) & 0xFFFF
                in_use.add(tag)
                free = [slot for slot in range(config.collecting_slots) if slot not in collecting]
                if free and len(live) < live_bound:
                    window.slot = free[0]
                    window.opened_ns = now + config.open_cycles * CYCLE_NS
                    collecting[window.slot] = window
                    live.add(tag)
                    core.open(window, now)
                else:
                    window.overflow = True
                    report.overflows += 1
                    core.open(window, now)
                by_t0[t0] = window
                report.windows.append(window)
            report.peak_collecting = max(report.peak_collecting, len(collecting))
            report.peak_live = max(report.peak_live, len(live))

            # lane heads: marks pass at once, hits wait for the hold
            due = []
            for number, state in enumerate(states):
                while True:
                    word = state.head(now)
                    if word is None:
                        break
                    if word.stamp > now + config.future_limit_ns:
                        report.future_drops += 1
                        state.next += 1
                        continue
                    if word.kind != KIND_HIT:
                        state.mark = word.stamp
                        state.next += 1
                        continue
                    if word.stamp + config.hold_ns <= now:
                        due.append((word.stamp, number))
                    break
            due.sort()
            for stamp, number in due[:config.beats_per_cycle]:
                state = states[number]
                word = state.words[state.next]
                state.next += 1
                if state.rule == 'word':
                    state.mark = word.stamp
                report.stamp_delays.append(state.arrive[state.next - 1] - word.stamp)
                targets = []
                low = bisect.bisect_right(all_t0s, stamp - WINDOW_NS)
                high = bisect.bisect_right(all_t0s, stamp)
                for t0 in all_t0s[low:high]:
                    if t0 not in by_t0:
                        unmarked[t0] = unmarked.get(t0, 0) + 1
                        report.early_hits += 1
                        continue
                    window = by_t0[t0]
                    if window is None or window.overflow:
                        report.overflow_hits += 1
                    elif window.closed_ns >= 0:
                        window.late += 1
                        report.late_hits += 1
                    elif now < window.opened_ns:
                        window.early += 1
                        report.early_hits += 1
                    else:
                        targets.append(window)
                pipeline.append((cycle + config.lookup_cycles, stamp, word.hit, targets))

            while pipeline and pipeline[0][0] <= cycle:
                _, _, hit, targets = pipeline.popleft()
                for window in targets:
                    if core.hit(window, hit, now):
                        window.hits.append(hit)
                        report.hit_copies += 1

            # in-band close, or the collect limit
            if collecting:
                points = [state.release_point(now) for state in states]
                trained = [point for point in points if point is not None]
                floor = min(trained) if trained else None
                oldest = min((entry[1] for entry in pipeline), default=None)
                for slot in sorted(collecting):
                    window = collecting[slot]
                    end = window.t0 + WINDOW_NS
                    done = (floor is not None and floor >= end
                            and (oldest is None or oldest >= end))
                    if not done and now - window.t0 >= config.collect_limit_ns:
                        window.close_flags |= FLAG_COLLECT_LIMIT
                        done = True
                    if done:
                        window.closed_ns = now
                        del collecting[slot]
                        core.close(window, now)

        report.unclosed = len(collecting)
        report.unsent_marks = len(marks) - mark_index
        return report
