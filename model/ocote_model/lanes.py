"""Hit lanes and timing link: concentrator queueing, slots and 8b/10b symbols."""

import heapq
from dataclasses import dataclass, field

from .geometry import N_LAYERS, split_tube_id

N_LANES = 16
SLOT_NS = 80             # four symbols at 500 Mb/s
IDLE_EVERY = 256
MESSAGE_NS = 160         # four symbols at 250 Mb/s
TIME_BITS = 18
TIME_MASK = (1 << TIME_BITS) - 1

KIND_HIT = 0
KIND_MARK = 1
KIND_IDLE = 2

K28_1 = 0x3C
K28_3 = 0x7C
K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD

# 8b/10b, RD- codes, abcdei and fghj with a as the most significant bit
CODE_6B = [
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
]
CODE_4B = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110]
CODE_4B_ALT7 = 0b0111
CODE_4B_K = [0b1011, 0b0110, 0b1010, 0b1100, 0b1101, 0b0101, 0b1001, 0b0111]
CODE_6B_K28 = 0b001111
K_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)


def _ones(value):
    return bin(value).count('1')


def _alternates(code, width):
    # unbalanced codes and the two balanced ones that still follow disparity
    return 2 * _ones(code) != width or code == (0b111000 if width == 6 else 0b1100)


def _block(code, width, disparity):
    """Code for the current running disparity, and the disparity after it."""
    if disparity > 0 and _alternates(code, width):
        code ^= (1 << width) - 1
    if 2 * _ones(code) != width:
        disparity = -disparity
    return code, disparity


def encode_symbol(byte, control, disparity):
    """Returns (10-bit code, new disparity); disparity is -1 or +1."""
    low, high = byte & 0x1F, byte >> 5
    if control:
        if byte not in K_CODES:
            raise ValueError(f"no control character {byte:#x}")
        six, disparity = _block(CODE_6B_K28 if low == 28 else CODE_6B[low], 6, disparity)
        four = CODE_4B_K[high] ^ (0xF if disparity > 0 else 0)
        if 2 * _ones(four) != 4:
            disparity = -disparity
        return (six << 4) | four, disparity

    six, disparity = _block(CODE_6B[low], 6, disparity)
    if high == 7 and ((disparity < 0 and low in (17, 18, 20))
                      or (disparity > 0 and low in (11, 13, 14))):
        four = CODE_4B_ALT7 ^ (0xF if disparity > 0 else 0)
        return (six << 4) | four, -disparity
    four, disparity = _block(CODE_4B[high], 4, disparity)
    return (six << 4) | four, disparity


class Encoder:
    def __init__(self):
        self.disparity = -1

    def symbol(self, byte, control=False):
        code, self.disparity = encode_symbol(byte, control, self.disparity)
        return code


def _decode_tables():
    six_to_five = {}
    for value, code in enumerate(CODE_6B):
        six_to_five[code] = value
        if _alternates(code, 6):
            six_to_five[code ^ 0x3F] = value
    four_to_three = {}
    for value, code in enumerate(CODE_4B):
        four_to_three[code] = value
        if _alternates(code, 4):
            four_to_three[code ^ 0xF] = value
    four_to_three[CODE_4B_ALT7] = 7
    four_to_three[CODE_4B_ALT7 ^ 0xF] = 7
    return six_to_five, four_to_three


class Decoder:
    """Table decoder that also checks running disparity and code validity."""

    def __init__(self):
        self.six, self.four = _decode_tables()
        self.disparity = None
        self.errors = 0

    def _check(self, code, width):
        balance = 2 * _ones(code) - width
        if balance not in (-2, 0, 2):
            return False
        if self.disparity is not None and balance and (balance > 0) == (self.disparity > 0):
            return False
        if balance:
            self.disparity = 1 if balance > 0 else -1
        elif width == 6 and code in (0b111000, 0b000111) and self.disparity is not None:
            if (code == 0b111000) != (self.disparity < 0):
                return False
        elif width == 4 and code in (0b1100, 0b0011) and self.disparity is not None:
            if (code == 0b1100) != (self.disparity < 0):
                return False
        return True

    def symbol(self, code):
        """Returns (byte, control) or None for a code or disparity error."""
        six, four = code >> 4, code & 0xF
        ok = self._check(six, 6)
        ok = self._check(four, 4) and ok
        if not ok:
            self.errors += 1
            return None
        if six in (0b001111, 0b110000):
            # the fghj of K28 is the complement of the table after 001111
            table_form = four ^ 0xF if six == 0b001111 else four
            high = CODE_4B_K.index(table_form) if table_form in CODE_4B_K else None
            if high is None:
                self.errors += 1
                return None
            return 0x1C | (high << 5), True
        if four in (0b0111, 0b1000) and six in (0b111010, 0b000101, 0b110110, 0b001001,
                                                0b101110, 0b010001, 0b011110, 0b100001):
            return self.six[six] | 0xE0, True
        low = self.six.get(six)
        high = self.four.get(four)
        if low is None or high is None:
            self.errors += 1
            return None
        return low | (high << 5), False


# lanes

def lane_of(tube_id):
    """Concentrator lane of a straw.

    Consecutive layers of a sector go to consecutive lanes, so a track's hits
    spread over all sixteen lanes, about two words per lane, and no lane takes
    a whole track as a burst.
    """
    sector, layer, _ = split_tube_id(tube_id)
    return (sector * N_LAYERS + layer) % N_LANES


@dataclass
class LaneWord:
    kind: int
    stamp: int           # ns, full width; the lane carries the low 18 bits
    value: int           # 32-bit word as sent
    slot: int            # slot number on the lane
    hit: object = None

    def done_ns(self):
        return (self.slot + 1) * SLOT_NS


def hit_word(tube_id, stamp):
    return (tube_id << 18) | (stamp & TIME_MASK)


@dataclass
class LaneConfig:
    front_end_ns: int = 100      # stamp to concentrator queue
    mark_every_ns: int = 1000
    lead_in_ns: int = 20000      # idle only, for training


@dataclass
class Lane:
    number: int
    words: list = field(default_factory=list)     # hits and marks, slot order
    slots: int = 0
    idles: int = 0
    forced_idles: int = 0
    max_queue: int = 0


def run_lane(number, hits, config, end_ns):
    """Concentrator queue for one lane: hits go out one per slot in stamp order.

    hits are generator hits of this lane; end_ns ends the stream.
    """
    lane = Lane(number)
    order = sorted(hits, key=lambda hit: (hit.time_ns, hit.tube_id))
    pending = []
    position = 0
    last_word = None
    since_idle = 0
    slots = -(-end_ns // SLOT_NS)
    lead_slots = -(-config.lead_in_ns // SLOT_NS)

    for slot in range(slots):
        now = slot * SLOT_NS
        while position < len(order) and order[position].time_ns + config.front_end_ns <= now:
            heapq.heappush(pending, (order[position].time_ns, order[position].tube_id,
                                     position))
            position += 1
        lane.max_queue = max(lane.max_queue, len(pending))

        if slot < lead_slots or since_idle == IDLE_EVERY - 1:
            if slot >= lead_slots and pending:
                lane.forced_idles += 1
            lane.idles += 1
            since_idle = 0
            continue
        since_idle += 1

        if pending:
            _, _, index = heapq.heappop(pending)
            hit = order[index]
            lane.words.append(LaneWord(KIND_HIT, hit.time_ns,
                                       hit_word(hit.tube_id, hit.time_ns), slot, hit))
            last_word = now
        elif last_word is None or now - last_word >= config.mark_every_ns:
            stamp = now - config.front_end_ns
            lane.words.append(LaneWord(KIND_MARK, stamp, stamp & TIME_MASK, slot))
            last_word = now
        else:
            lane.idles += 1
            since_idle = 0
    lane.slots = slots
    if position < len(order) or pending:
        raise ValueError(f"lane {number}: stream ends before its hits are sent")
    return lane


def lane_symbols(lane):
    """The lane's 10-bit symbol stream, four per slot."""
    encoder = Encoder()
    by_slot = {word.slot: word for word in lane.words}
    symbols = []
    for slot in range(lane.slots):
        word = by_slot.get(slot)
        if word is None:
            symbols.append(encoder.symbol(K28_5, True))
            symbols += [encoder.symbol(0) for _ in range(3)]
            continue
        data = word.value
        if word.kind == KIND_MARK:
            symbols.append(encoder.symbol(K28_1, True))
            symbols += [encoder.symbol((data >> shift) & 0xFF) for shift in (16, 8, 0)]
        else:
            symbols += [encoder.symbol((data >> shift) & 0xFF) for shift in (24, 16, 8, 0)]
    return symbols


def decode_slots(symbols):
    """Decode a lane symbol stream back to (kind, 32-bit value) per slot."""
    decoder = Decoder()
    slots = []
    for start in range(0, len(symbols) - 3, 4):
        chars = [decoder.symbol(code) for code in symbols[start:start + 4]]
        if any(char is None for char in chars):
            slots.append(None)
            continue
        (first, control), rest = chars[0], chars[1:]
        if any(flag for _, flag in rest):
            slots.append(None)
        elif not control:
            value = 0
            for byte, _ in chars:
                value = (value << 8) | byte
            slots.append((KIND_HIT, value))
        else:
            value = 0
            for byte, _ in rest:
                value = (value << 8) | byte
            kind = {K28_5: KIND_IDLE, K28_1: KIND_MARK}.get(first)
            slots.append(None if kind is None else (kind, value))
    return slots, decoder.errors


# timing link

MSG_IDLE = 0
MSG_T0 = 1
MSG_SYNC = 2
MESSAGE_K = {MSG_IDLE: K28_5, MSG_T0: K28_1, MSG_SYNC: K28_3}


@dataclass
class TimingConfig:
    mark_latency_ns: int = 600     # before queueing; the specification bounds the total at 1 µs
    sync_first_ns: int = 1000
    sync_every_ns: int = 16000


@dataclass
class TimingLink:
    messages: list = field(default_factory=list)   # (slot, kind, value), not idles
    slots: int = 0
    t0_sent: dict = field(default_factory=dict)    # T0 -> message slot
    max_latency_ns: int = 0


def run_timing(t0s, config, end_ns):
    """T0 marks go out at T0 plus the latency, queueing behind one another."""
    link = TimingLink()
    link.slots = -(-end_ns // MESSAGE_NS)
    queue = sorted(t0s)
    position = 0
    next_sync = config.sync_first_ns
    for slot in range(link.slots):
        now = slot * MESSAGE_NS
        if now >= next_sync:
            link.messages.append((slot, MSG_SYNC, now & TIME_MASK))
            next_sync += config.sync_every_ns
            continue
        if position < len(queue) and queue[position] + config.mark_latency_ns <= now:
            t0 = queue[position]
            position += 1
            link.messages.append((slot, MSG_T0, t0 & TIME_MASK))
            link.t0_sent[t0] = slot
            link.max_latency_ns = max(link.max_latency_ns, now + MESSAGE_NS - t0)
    if position < len(queue):
        raise ValueError("timing link ends before every T0 mark is sent")
    return link


def timing_symbols(link):
    encoder = Encoder()
    by_slot = {slot: (kind, value) for slot, kind, value in link.messages}
    symbols = []
    for slot in range(link.slots):
        kind, value = by_slot.get(slot, (MSG_IDLE, 0))
        symbols.append(encoder.symbol(MESSAGE_K[kind], True))
        symbols += [encoder.symbol((value >> shift) & 0xFF) for shift in (16, 8, 0)]
    return symbols
