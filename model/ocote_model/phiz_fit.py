"""Bit-exact phi-z fit over the stereo hits, two passes."""

import math
from dataclasses import dataclass, field
from math import isqrt

from . import drift
from .circle_fit import GRID_SHIFT
from .fixed import check, check_unsigned
from .float_fit import fit_phiz_float  # noqa: F401  (double-precision twin)

MAX_HITS = 16
WORK_BITS = 24
ROOT_MIN = 1 << 19
ANGLE_FRAC = 22
Z_FRAC = 9
Z_LIMIT = 80 << Z_FRAC
RATIO_FRAC = 12
RATIO_MAX = (1 << 14) - 1
RESULT_LIMIT = 1 << 31

H_HIGH = 113511            # round(2^34 sqrt(3) / 2), bits 33:17
H_LOW = 89355              # bits 16:0
INV_TAN = 80856            # round(2^12 / tan(2.9 deg))
PI = 13176795              # round(pi * 2^22)
TWO_PI = 26353589          # round(2 pi * 2^22)
SECTOR_ANGLE = [0, 4392265, 8784530, PI, -8784530, -4392265]   # s * pi/3, wrapped

CORDIC_STEPS = 8
CORDIC_DROP = WORK_BITS - 22   # input bits dropped, so the datapath is 24 bits
ATAN = [int(math.floor(math.atan(2.0 ** -i) * (1 << ANGLE_FRAC) + 0.5))
        for i in range(CORDIC_STEPS)]
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 4.0 ** -i) for i in range(CORDIC_STEPS))
CORDIC_SCALE = int(math.floor(2.0 ** (38 + CORDIC_DROP) / CORDIC_GAIN))

PHI_SIDE_SHIFT = 7         # phi in 2^-15 rad for the first line and the side
FIRST_WZ_SHIFT = 16        # w z rounded to 18 bits for the first line
SECOND_SHIFT = 8           # Szz and Szf of the second line in 2^-16, Sz and Sf in 2^-8
PHI_CENTRED_SHIFT = 5      # phi - phi_r in 2^-17 rad for the second line
RECIPROCAL_ONE = (1 << 33) - 1

FLAG_FAIL = 0x01
FLAG_CIRCLE = 0x02
FLAG_FEW_HITS = 0x04
FLAG_SINGULAR = 0x08
FLAG_OVERFLOW = 0x10


@dataclass
class Track:
    """Per-track values of the crossing, from the circle."""
    shift: int
    rw: int
    aw: int
    bw: int
    scale: int
    origin: int


@dataclass
class Crossing:
    z: int
    phi: int
    ratio: int
    sector: int


@dataclass
class PhizResult:
    k: int = 0
    phi0: int = 0
    flags: int = 0
    first_k: int = 0
    dropped: int = 0
    crossings: list = field(default_factory=list)
    points: list = field(default_factory=list)
    sides: list = field(default_factory=list)

    @property
    def ok(self):
        return not self.flags & FLAG_FAIL

    @property
    def k_record(self):
        return max(-32768, min(32767, self.k >> 8))

    @property
    def phi0_record(self):
        return max(-32768, min(32767, self.phi0 >> 10))


def sector_of(x, y):
    """Sector of a wire from its grid position, by exact comparisons."""
    if 3 * y * y < x * x:
        return 0 if x > 0 else 3
    if y > 0:
        return 1 if x >= 0 else 2
    return 5 if x >= 0 else 4


def cordic_scale(rw):
    """Per-track factor that turns the CORDIC's last y into an angle, on the top 14 bits of rw."""
    return (CORDIC_SCALE >> 10) // (rw >> 10)


def cordic_angle(y, x, scale):
    """Angle of (x, y) in 2^-22 rad: 8 vectoring steps, then y over the known length.

    (x, y) must have a length close to rw, and scale is cordic_scale(rw).
    """
    x >>= CORDIC_DROP
    y >>= CORDIC_DROP
    angle = 0
    # the quarter turn negates by ones' complement, one LSB off
    if x < 0:
        if y >= 0:
            x, y, angle = y, ~x, PI >> 1
        else:
            x, y, angle = ~y, x, -(PI >> 1)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        check(x, 24, 'cordic x')
        check(y, 24, 'cordic y')
    check(y, 18, 'cordic residual')
    return angle + ((y * scale + (1 << 15)) >> 16)


def wrap(angle):
    return (angle + PI) % TWO_PI - PI


def scale_by(value, shift):
    """value >> shift, or value << -shift."""
    return value >> shift if shift >= 0 else value << -shift


def track_values(a, b, root):
    """Work shift, scaled radius and centre, CORDIC factor and origin angle."""
    shift = root.bit_length() - WORK_BITS
    rw = scale_by(root, shift)
    aw, bw = scale_by(a, shift), scale_by(b, shift)
    scale = cordic_scale(rw)
    return Track(shift, rw, aw, bw, scale, cordic_angle(bw, aw, scale))


def times_h(value):
    """value * sqrt(3) / 2 on three products, the low by low one left out."""
    high, low = value >> 17, value & 0x1FFFF
    return high * H_HIGH + ((low * H_HIGH + high * H_LOW) >> 17)


def rotate(ex, ey, sector):
    """(q, p) of the centre offset in the sector frame, work units."""
    group, negate = sector % 3, sector >= 3
    if group == 0:
        q, p = ex, ey
    else:
        exh, eyh = times_h(ex), times_h(ey)
        if group == 1:
            q, p = (ex >> 1) + eyh, (ey >> 1) - exh
        else:
            q, p = (ex >> 1) - eyh, (ey >> 1) + exh
    # ones' complement for sector 2, the mirror of sector 5 and those past pi
    if (group == 2) != negate:
        q, p = ~q, ~p
    return q, p


def crossing(x, y, code, track):
    """Crossing of a stereo wire with the helix cylinder, or None if there is none."""
    sector = sector_of(x, y)
    ex = scale_by(x << 6, track.shift) + track.aw
    ey = scale_by(y << 6, track.shift) + track.bw
    if not (-(1 << 25) <= ex < (1 << 25) and -(1 << 25) <= ey < (1 << 25)):
        return None
    q, p = rotate(ex, ey, sector)
    if not -(1 << 24) <= q < (1 << 24):
        return None

    square = track.rw * track.rw - q * q
    if square < 0:
        return None
    root = check_unsigned(isqrt(square), WORK_BITS, 'W')
    # L = -W by ones' complement, one work unit off
    lateral = root if p >= 0 else ~root
    # zeta in 2^-14 cm, rounded
    zeta = (((lateral - p) << (track.shift + 4)) + 64) >> 7
    if not -(1 << 17) <= zeta < (1 << 17):
        return None
    slope = INV_TAN if code == 1 else -INV_TAN
    z = (zeta * slope + (1 << 16)) >> 17
    if abs(z) > Z_LIMIT:
        return None

    gamma = cordic_angle(lateral, q, track.scale)
    # R / W from the top 14 bits of both
    top = root >> 10
    ratio = RATIO_MAX if top == 0 else min(((track.rw >> 10) << RATIO_FRAC) // top, RATIO_MAX)
    return Crossing(z, gamma + SECTOR_ANGLE[sector], ratio, sector)


def normalize_first(szz, szf):
    """Szz and Szf shifted together until both fit 18 bits signed."""
    while szz >= (1 << 17) or not -(1 << 17) <= szf < (1 << 17):
        szz >>= 1
        szf >>= 1
    return szz, szf


def first_line(points, weights):
    """Sums of the line phi = K1 z through the origin. Returns (A, B, flags), K1 = B / A."""
    szz = szf = 0
    for (z, phi), w in zip(points, weights):
        # w z in 2^-16, so that each term is one product
        wz = check((w * z + (1 << (FIRST_WZ_SHIFT - 1))) >> FIRST_WZ_SHIFT, 18, 'wz1')
        szz = check(szz + wz * z, 37, 'Szz1')
        szf = check(szf + wz * (phi >> PHI_SIDE_SHIFT), 38, 'Szf1')
    if szz <= 0:
        return 0, 0, FLAG_SINGULAR
    szz, szf = normalize_first(szz, szf)
    return szz, szf, 0


def heaviest(weights):
    """Index of the first kept hit of the largest weight, the centre of the second line."""
    best = 0
    for index, w in enumerate(weights):
        if w > weights[best]:
            best = index
    return best


def side_of(z, phi, slope_den, slope_num):
    residual = (phi >> PHI_SIDE_SHIFT) * slope_den - z * slope_num
    return 1 if (residual >= 0) == (slope_num >= 0) else -1


def scaled(value, exponent):
    """floor(value * 2^exponent), or None when it cannot fit 32 bits."""
    if value == 0:
        return 0
    if exponent >= 0:
        return None
    result = value >> -exponent
    return result if -RESULT_LIMIT <= result < RESULT_LIMIT else None


def normalize_signed(value):
    """value shifted until it is in 2^16..2^17 in magnitude (left or right), and the shift."""
    shift = 0
    if value == 0:
        return 0, 0
    while not -(1 << 17) <= value < (1 << 17):
        value >>= 1
        shift += 1
    while -(1 << 16) <= value < (1 << 16):
        value <<= 1
        shift -= 1
    return value, shift


def second_term(wz, value):
    """wz * value in 2^-16: the product with the high part of wz exact, the one with its low part rounded."""
    high, low = wz >> 17, wz & 0x1FFFF
    shift = 2 * SECOND_SHIFT
    return ((high * value) << (17 - shift)) + ((low * value + (1 << (shift - 1))) >> shift)


def reduce_sums(sw, sz, szz, sf, szf):
    """The five sums brought to 18 bits with shifts for the weight, z and phi."""
    while sw >= (1 << 17):
        sw, sz, szz, sf, szf = sw >> 1, sz >> 1, szz >> 1, sf >> 1, szf >> 1
    shift_z = 0
    while szz >= (1 << 17):
        szz, sz, szf = szz >> 2, sz >> 1, szf >> 1
        shift_z += 1
    shift_f = 0
    while not (-(1 << 17) <= sf < (1 << 17) and -(1 << 17) <= szf < (1 << 17)):
        sf, szf = sf >> 1, szf >> 1
        shift_f += 1
    return sw, sz, szz, sf, szf, shift_z, shift_f


def solve(points, weights, z_ref, phi_ref):
    """Weighted line phi = K z + phi0 on the moved points. Returns (K, phi0, flags)."""
    sw = sz = szz = sf = szf = 0
    for (z, phi), w in zip(points, weights):
        zc = check(z - z_ref, 18, 'zc')
        phc = (phi - phi_ref) >> PHI_CENTRED_SHIFT
        if not -(1 << 17) <= phc < (1 << 17):
            return 0, 0, FLAG_OVERFLOW
        wz = check(w * zc, 35, 'wz')
        sw = check_unsigned(sw + w, 21, 'Sw')
        sz = check(sz + wz, 39, 'Sz')
        szz = check(szz + second_term(wz, zc), 41, 'Szz')
        sf = check(sf + check(w * phc, 35, 'wf'), 39, 'Sf')
        szf = check(szf + second_term(wz, phc), 41, 'Szf')

    # Szz and Szf are in 2^-16, so Sz and Sf drop 8 bits to keep the scales
    # of the products in D, Nk and N0 alike
    sz >>= SECOND_SHIFT
    sf >>= SECOND_SHIFT
    sw, sz, szz, sf, szf, shift_z, shift_f = reduce_sums(sw, sz, szz, sf, szf)
    if not -(1 << 17) <= sz < (1 << 17):
        return 0, 0, FLAG_OVERFLOW

    # D against its first product, so that a determinant lost in the rounding
    # of the reduced sums counts as singular
    product = sw * szz
    det = product - sz * sz
    if det < (1 << 16) or det <= product >> 14:
        return 0, 0, FLAG_SINGULAR
    num_k = sw * szf - sz * sf
    num_0 = szz * sf - sz * szf

    det_shift = det.bit_length() - 17
    reciprocal = RECIPROCAL_ONE // (det >> det_shift)
    num_k, k_shift = normalize_signed(num_k)
    num_0, phic_shift = normalize_signed(num_0)
    k = scaled(num_k * reciprocal, k_shift - det_shift + shift_f - shift_z - 17)
    phic = scaled(num_0 * reciprocal, phic_shift - det_shift + shift_f + SECOND_SHIFT - 28)
    if k is None or phic is None:
        return 0, 0, FLAG_OVERFLOW
    phi0 = phi_ref + phic - ((k * z_ref) >> 11)
    if not -RESULT_LIMIT <= phi0 < RESULT_LIMIT:
        return 0, 0, FLAG_OVERFLOW
    return k, phi0, 0


def first_slope(slope_den, slope_num):
    """K1 in 2^-24 rad/cm, for reference only."""
    if slope_den == 0:
        return 0
    q = (abs(slope_num) << 19) // slope_den
    value = (q + 1) >> 1
    return -value if slope_num < 0 else value


def fit_phiz_fixed(circle, stereo_hits):
    """circle: a CircleResult; stereo_hits: (x24, y24, drift_ns, stereo_code)."""
    result = PhizResult()
    hits = [hit for hit in stereo_hits if hit[3] in (1, 2)]
    if not circle.ok or circle.root < ROOT_MIN:
        result.flags = FLAG_FAIL | FLAG_CIRCLE
        return result
    if len(hits) > MAX_HITS:
        result.flags = FLAG_FAIL | FLAG_FEW_HITS
        return result

    track = track_values(circle.a, circle.b, circle.root)

    points = []
    weights = []
    shifts = []
    for x, y, t, code in hits:
        x, y = x >> GRID_SHIFT, y >> GRID_SHIFT
        found = None
        if -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17):
            found = crossing(x, y, code, track)
        result.crossings.append(found)
        if found is None:
            result.dropped += 1
            continue
        radius, weight = drift.lookup(t)
        points.append((found.z, wrap(found.phi - track.origin)))
        weights.append(weight)
        m1 = check_unsigned((radius * found.ratio) >> RATIO_FRAC, 17, 'm1')
        shifts.append((m1 * INV_TAN + (1 << 17)) >> 18)
    if len(points) < 2:
        result.flags = FLAG_FAIL | FLAG_FEW_HITS
        return result

    # The first line passes through the origin, as the circle does. A free
    # first line is too loose over the stereo layers to pick the sides.
    slope_den, slope_num, flags = first_line(points, weights)
    if flags:
        result.flags = FLAG_FAIL | flags
        return result
    result.first_k = first_slope(slope_den, slope_num)

    # each point moves to the end of its ellipse on the side of the first line
    moved = []
    for (z, phi), shift in zip(points, shifts):
        side = side_of(z, phi, slope_den, slope_num)
        moved.append((z + side * shift, phi))
        result.sides.append(side)
    result.points = moved

    # The second line is centred on the heaviest hit, which keeps the 18-bit
    # determinant well away from cancellation. Its z is taken before the move.
    centre = heaviest(weights)
    k, phi0, flags = solve(moved, weights, points[centre][0], points[centre][1])
    if flags:
        result.flags = FLAG_FAIL | flags
        return result
    result.k, result.phi0 = k, phi0
    return result
