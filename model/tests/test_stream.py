import json
import os
import random

import pytest

from ocote_model import lanes, records
from ocote_model.builder import FLAG_COLLECT_LIMIT, BuilderConfig, WindowBuilder
from ocote_model.generator import Hit
from ocote_model.geometry import tube_id
from ocote_model.stream import StreamConfig, run_stream

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'tests', 'cases')


def test_8b10b_known_codes():
    assert lanes.encode_symbol(lanes.K28_5, True, -1) == (0b0011111010, 1)
    assert lanes.encode_symbol(lanes.K28_5, True, 1) == (0b1100000101, -1)
    assert lanes.encode_symbol(lanes.K28_1, True, -1)[0] == 0b0011111001
    assert lanes.encode_symbol(lanes.K28_3, True, -1)[0] == 0b0011110011
    assert lanes.encode_symbol(lanes.K27_7, True, -1)[0] == 0b1101101000
    assert lanes.encode_symbol(0xB5, False, -1) == (0b1010101010, -1)       # D21.5
    assert lanes.encode_symbol(0x00, False, -1) == (0b1001110100, -1)       # D0.0
    assert lanes.encode_symbol(0xF1, False, -1)[0] == 0b1000110111          # D17.7 alt
    assert lanes.encode_symbol(0x07, False, 1)[0] == 0b0001110100           # D7.0


def test_8b10b_stream_properties():
    rng = random.Random(5)
    chars = [(rng.randrange(256), False) for _ in range(5000)]
    chars += [(code, True) for code in lanes.K_CODES] * 20
    rng.shuffle(chars)
    encoder, decoder = lanes.Encoder(), lanes.Decoder()
    bits = ''
    for byte, control in chars:
        code = encoder.symbol(byte, control)
        bits += format(code, '010b')
        assert decoder.symbol(code) == (byte, control)
    assert decoder.errors == 0
    runs = [len(run) for run in bits.replace('01', '0 1').replace('10', '1 0').split()]
    assert max(runs) <= 5
    assert abs(bits.count('1') - bits.count('0')) <= 2

    # a flipped bit shows up as a code or disparity error further on
    encoder = lanes.Encoder()
    codes = [encoder.symbol(byte, control) for byte, control in chars[:400]]
    for position in range(20, 380, 18):
        broken = list(codes)
        broken[position] ^= 1 << (position % 10)
        decoder = lanes.Decoder()
        for code in broken:
            decoder.symbol(code)
        assert decoder.errors > 0


def make_hits(count, seed):
    rng = random.Random(seed)
    hits = []
    for index in range(count):
        time = 20000 + rng.randrange(40000)
        straw = tube_id(rng.randrange(6), rng.randrange(27), rng.randrange(10))
        hits.append(Hit(straw, time, index, 0))
    return hits


def test_lane_round_trip():
    hits = make_hits(400, 3)
    config = lanes.LaneConfig()
    lane = lanes.run_lane(4, hits, config, 80000)
    slots, errors = lanes.decode_slots(lanes.lane_symbols(lane))
    assert errors == 0 and len(slots) == lane.slots

    sent = [(word.kind, word.value) for word in lane.words]
    got = [slot for slot in slots if slot is not None and slot[0] != lanes.KIND_IDLE]
    assert got == sent
    stamps = [word.stamp for word in lane.words if word.kind == lanes.KIND_HIT]
    assert stamps == sorted(stamps) and len(stamps) == 400
    assert {word.value >> 18 for word in lane.words if word.kind == lanes.KIND_HIT} == \
        {hit.tube_id for hit in hits}

    # idle at least every 256 slots, a mark within a microsecond of quiet
    last_idle = -1
    last_word = None
    by_slot = {word.slot: word for word in lane.words}
    for slot, entry in enumerate(slots):
        if entry[0] == lanes.KIND_IDLE:
            assert slot - last_idle <= lanes.IDLE_EVERY
            last_idle = slot
        elif slot * lanes.SLOT_NS >= config.lead_in_ns:
            last_word = slot
        if by_slot.get(slot) is None and last_word is not None and slot > last_word:
            assert (slot - last_word) * lanes.SLOT_NS <= config.mark_every_ns + lanes.SLOT_NS


def test_timing_link_round_trip():
    t0s = [21000, 21100, 21150, 40000]
    link = lanes.run_timing(t0s, lanes.TimingConfig(mark_latency_ns=700), 60000)
    decoder = lanes.Decoder()
    symbols = lanes.timing_symbols(link)
    marks, syncs = [], []
    for start in range(0, len(symbols), 4):
        chars = [decoder.symbol(code) for code in symbols[start:start + 4]]
        value = (chars[1][0] << 16) | (chars[2][0] << 8) | chars[3][0]
        if chars[0] == (lanes.K28_1, True):
            marks.append((start // 4, value))
        elif chars[0] == (lanes.K28_3, True):
            syncs.append((start // 4, value))
    assert decoder.errors == 0
    assert [value for _, value in marks] == t0s
    for (slot, value) in marks:
        assert slot * lanes.MESSAGE_NS >= value + 700
    assert all(value == slot * lanes.MESSAGE_NS for slot, value in syncs) and syncs


def load_case(name):
    with open(os.path.join(CASES, name)) as handle:
        return json.load(handle)


@pytest.mark.parametrize('name', ['stream_rated_a.json', 'stream_rated_b.json'])
def test_stream_case(name):
    case = load_case(name)
    config = StreamConfig(variant=case['variant'], windows=case['windows'], seed=case['seed'],
                          builder=BuilderConfig(release_rule=case['release_rule']))
    report = run_stream(config)
    windows = len(report.results)
    assert windows == case['windows']
    assert report.findable >= case['min_findable']
    assert report.matched / report.findable >= case['min_matched']
    assert report.fakes / windows <= case['max_fakes_per_window']
    assert report.pt_within / report.accepted >= case['min_pt_within']
    assert report.builder.late_hits == 0 and report.builder.overflows == 0

    # every record is well formed and leaves in sequence order
    sent = sorted(report.results, key=lambda result: result.sent_ns)
    assert [result.window.sequence for result in sent] == list(range(windows))
    for result in sent:
        parsed = records.parse(result.sent_record.words(), case['variant'])
        assert parsed.sequence == result.window.sequence
        assert len(parsed.tracks) <= 16


def test_busy_lane_keeps_idles():
    # 1,000 hits in 40 us is more than a lane can carry, so it sends without pause
    lane = lanes.run_lane(2, make_hits(1000, 8), lanes.LaneConfig(), 140000)
    slots, errors = lanes.decode_slots(lanes.lane_symbols(lane))
    idles = [slot for slot, entry in enumerate(slots) if entry[0] == lanes.KIND_IDLE]
    assert errors == 0 and lane.forced_idles > 0
    assert max(later - earlier for earlier, later in zip(idles, idles[1:])) <= lanes.IDLE_EVERY


class CoreStub:
    def __init__(self):
        self.opened, self.closed = [], []

    def open(self, window, now):
        self.opened.append(window)

    def hit(self, window, hit, now):
        return True

    def close(self, window, now):
        self.closed.append(window)

    def retired(self, now):
        return []


def test_builder_close_and_late_hits():
    t0 = 30000
    quiet = [Hit(tube_id(0, 0, 1), t0 + 50, 0, 0)]
    # 200 hits of one window on one lane take 16 us to send, past the collect limit
    crowded = [Hit(tube_id(1, 0, index % 8), t0 + index % 200, index, 0)
               for index in range(200)]
    config = lanes.LaneConfig()
    lane_list = [lanes.run_lane(0, quiet, config, 60000),
                 lanes.run_lane(1, crowded, config, 60000)]
    timing = lanes.run_timing([t0, t0 + 40000], lanes.TimingConfig(), 80000)
    core = CoreStub()
    report = WindowBuilder(BuilderConfig()).run(lane_list, timing, core, 80000)

    first, second = report.windows
    assert first.close_flags == FLAG_COLLECT_LIMIT
    assert first.closed_ns - t0 == pytest.approx(BuilderConfig().collect_limit_ns, abs=8)
    assert first.late > 0 and len(first.hits) + first.late == 201
    assert report.late_hits == first.late

    # the second window closes in band, soon after its hold
    assert second.close_flags == 0 and second.hits == []
    assert second.closed_ns - second.t0 < 3000


def test_live_windows_stop_at_core_capacity():
    # a core that never answers: the 41st live window of variant A overflows,
    # below the scheduler's own limit of 64
    t0s = [30000 + 300 * index for index in range(50)]
    lane_list = [lanes.run_lane(0, [], lanes.LaneConfig(), 60000)]
    timing = lanes.run_timing(t0s, lanes.TimingConfig(), 60000)
    core = CoreStub()
    core.window_capacity = 40
    report = WindowBuilder(BuilderConfig()).run(lane_list, timing, core, 60000)

    overflowed = [window.sequence for window in report.windows if window.overflow]
    assert BuilderConfig().live_limit == 64
    assert overflowed == list(range(40, 50))
    assert report.peak_live == 40


@pytest.mark.parametrize('rule, limited', [('mark', True), ('word', False)])
def test_release_rule_on_a_steady_lane(rule, limited):
    # hits every 160 ns that reach the board after the hold leave the FIFO
    # empty between words, and the lane never falls quiet long enough to mark
    t0 = 30000
    steady = [Hit(tube_id(2, 3, 0), 21000 + 160 * index, index, 0) for index in range(150)]
    config = lanes.LaneConfig(front_end_ns=2000)
    lane_list = [lanes.run_lane(0, steady, config, 60000)]
    timing = lanes.run_timing([t0], lanes.TimingConfig(), 60000)
    report = WindowBuilder(BuilderConfig(release_rule=rule)).run(lane_list, timing,
                                                                CoreStub(), 60000)
    window = report.windows[0]
    assert (window.close_flags == FLAG_COLLECT_LIMIT) == limited
    assert len(window.hits) == 1 and window.late == 0
