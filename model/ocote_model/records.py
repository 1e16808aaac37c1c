"""Record words, CRC and decision."""

from dataclasses import dataclass, field

TRACK_WORDS = {'A': 4, 'B': 3}
VARIANT_CODE = {'A': 0, 'B': 1}
MAX_TRACKS = 16
WORD_NS = 20

# record flags
TIMEOUT = 1 << 0
OVERFLOW = 1 << 1
COLLECT_LIMIT = 1 << 2
PAGE_FULL = 1 << 3
CLOCK_LOSS = 1 << 4
RESYNC = 1 << 5
TRACK_LIMIT = 1 << 6
ENG_RESET = 1 << 7
T0_LOST = 1 << 8
SHARED = 1 << 9
STORE_FULL = 1 << 10

FLAG_NAMES = ('TIMEOUT', 'OVERFLOW', 'COLLECT_LIMIT', 'PAGE_FULL', 'CLOCK_LOSS',
              'RESYNC', 'TRACK_LIMIT', 'ENG_RESET', 'T0_LOST', 'SHARED', 'STORE_FULL')

# track flags
FIT_FAIL = 1 << 0
PHIZ_FAIL = 1 << 1
PASS = 1 << 2


def crc16(data, crc=0xFFFF):
    """CRC-16/CCITT-FALSE over bytes."""
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def word_bytes(words):
    out = bytearray()
    for word in words:
        out += (word & 0xFFFFFFFF).to_bytes(4, 'big')
    return bytes(out)


@dataclass
class TrackFields:
    """Fields of one track entry, already in their record widths."""
    a: int = 0            # 24 bits, two's complement
    b: int = 0
    pt: int = 0           # 16 bits
    k: int = 0            # 16 bits, two's complement
    phi0: int = 0
    residual: int = 0
    flags: int = 0
    axial: int = 0
    stereo: int = 0


@dataclass
class DecisionConfig:
    pt_threshold: int = 400
    z_window: int = 20
    pass_threshold: int = 1


@dataclass
class Record:
    sequence: int
    t0: int
    flags: int = 0
    variant: str = 'A'
    tracks: list = field(default_factory=list)
    pass_count: int = 0
    decision: int = 0

    def words(self):
        header = [((self.sequence & 0xFFFF) << 16) | (self.flags & 0xFFFF),
                  ((self.t0 & 0x3FFFF) << 14) | (len(self.tracks) << 9)
                  | (self.pass_count << 4) | (self.decision << 3)
                  | (VARIANT_CODE[self.variant] << 2)]
        body = []
        for track in self.tracks:
            body += track_words(self.variant, track)
        words = header + body
        return words + [crc16(word_bytes(words)) << 16]

    def word_times(self):
        return len(self.words()) + 2


def track_words(variant, track):
    counts = (min(track.axial, 15) << 4) | min(track.stereo, 15)
    words = [((track.a & 0xFFFFFF) << 8) | (track.flags & 0xFF),
             ((track.b & 0xFFFFFF) << 8) | counts]
    if variant == 'A':
        words += [((track.pt & 0xFFFF) << 16) | (track.k & 0xFFFF),
                  ((track.phi0 & 0xFFFF) << 16) | (track.residual & 0xFFFF)]
    else:
        words += [((track.pt & 0xFFFF) << 16) | (track.residual & 0xFFFF)]
    return words


def passes(variant, track, config):
    if track.flags & FIT_FAIL:
        return False
    if track.pt < config.pt_threshold:
        return False
    if variant == 'A':
        if track.flags & PHIZ_FAIL:
            return False
        # phi0 in 2^-12 rad and k in 2^-16 rad/cm: |z0| <= z_window cm
        return 16 * abs(track.phi0) <= config.z_window * abs(track.k)
    return True


def decide(record, config):
    """Sets PASS on each track, the pass count and the decision bit."""
    count = 0
    for track in record.tracks:
        if passes(record.variant, track, config):
            track.flags |= PASS
            count += 1
        else:
            track.flags &= ~PASS
    record.pass_count = min(count, 31)
    record.decision = int(count >= config.pass_threshold)
    return record


def parse(words, variant):
    """Record words back to a Record; raises ValueError on a bad CRC."""
    if crc16(word_bytes(words[:-1])) != words[-1] >> 16 or words[-1] & 0xFFFF:
        raise ValueError("record CRC mismatch")
    sequence, flags = words[0] >> 16, words[0] & 0xFFFF
    t0 = words[1] >> 14
    count = (words[1] >> 9) & 0x1F
    record = Record(sequence, t0, flags, variant,
                    pass_count=(words[1] >> 4) & 0x1F, decision=(words[1] >> 3) & 1)
    if (words[1] >> 2) & 1 != VARIANT_CODE[variant]:
        raise ValueError("record variant mismatch")
    size = TRACK_WORDS[variant]
    if len(words) != 3 + count * size:
        raise ValueError("record length does not match its track count")
    for index in range(count):
        chunk = words[2 + index * size: 2 + (index + 1) * size]
        track = TrackFields(a=_signed(chunk[0] >> 8, 24), flags=chunk[0] & 0xFF,
                            b=_signed(chunk[1] >> 8, 24), axial=(chunk[1] >> 4) & 0xF,
                            stereo=chunk[1] & 0xF, pt=chunk[2] >> 16)
        if variant == 'A':
            track.k = _signed(chunk[2] & 0xFFFF, 16)
            track.phi0 = _signed(chunk[3] >> 16, 16)
            track.residual = chunk[3] & 0xFFFF
        else:
            track.residual = chunk[2] & 0xFFFF
        record.tracks.append(track)
    return record


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value
