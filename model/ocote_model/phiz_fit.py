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
CORDIC_STEPS = 24
CORDIC_GUARD = 4
CORDIC_INPUT_BITS = 28
ANGLE_FRAC = 22
Z_FRAC = 9
Z_LIMIT = 80 << Z_FRAC
RATIO_MAX = (1 << 17) - 1
K_SHIFT = 11
RESULT_LIMIT = 1 << 31

INV_TAN = 80856            # round(2^12 / tan(2.9 deg))
HALF_SQRT3 = 14878203147   # round(2^34 * sqrt(3) / 2)
PI = 13176795              # round(pi * 2^22)
TWO_PI = 26353589          # round(2 pi * 2^22)
ATAN = [int(math.floor(math.atan(2.0 ** -i) * (1 << ANGLE_FRAC) + 0.5))
        for i in range(CORDIC_STEPS)]
SECTOR_ANGLE = [0, 4392265, 8784530, PI, -8784530, -4392265]   # s * pi/3, wrapped

# sector normal (cos, sin) in 2^-34
SECTOR_AXES = [(1 << 34, 0), (1 << 33, HALF_SQRT3), (-(1 << 33), HALF_SQRT3),
               (-(1 << 34), 0), (-(1 << 33), -HALF_SQRT3), (1 << 33, -HALF_SQRT3)]

FLAG_FAIL = 0x01
FLAG_CIRCLE = 0x02
FLAG_FEW_HITS = 0x04
FLAG_SINGULAR = 0x08
FLAG_OVERFLOW = 0x10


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


def cordic_atan2(y, x):
    """Angle of (x, y) in 2^-22 rad, by 24 vectoring steps."""
    angle = 0
    if x < 0:
        if y >= 0:
            x, y, angle = y, -x, PI >> 1
        else:
            x, y, angle = -y, x, -(PI >> 1)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        check(x, 31, 'cordic x')
        check(y, 31, 'cordic y')
    return angle


def origin_angle(a, b):
    """Angle of (a, b), the direction from the circle centre to the origin."""
    scale = max(abs(a), abs(b)).bit_length() - CORDIC_INPUT_BITS
    if scale >= 0:
        return cordic_atan2(b >> scale, a >> scale)
    return cordic_atan2(b << -scale, a << -scale)


def wrap(angle):
    return (angle + PI) % TWO_PI - PI


def _quotient(numerator, det, exponent):
    """round(numerator * 2^exponent / det), half away from zero, det > 0."""
    magnitude = abs(numerator)
    if exponent + 1 >= 0:
        q = (magnitude << (exponent + 1)) // det
    else:
        q = magnitude // (det << (-exponent - 1))
    value = (q + 1) >> 1
    if value >= RESULT_LIMIT:
        return None
    return -value if numerator < 0 else value


def crossing(x, y, code, a, b, root):
    """Crossing of a stereo wire with the helix cylinder, or None if there is none."""
    sector = sector_of(x, y)
    cos_n, sin_n = SECTOR_AXES[sector]
    ex = check((x << 6) + a, 34, 'ex')
    ey = check((y << 6) + b, 34, 'ey')
    q = check((ex * cos_n + ey * sin_n) >> 34, 35, 'q')
    p = check((ey * cos_n - ex * sin_n) >> 34, 35, 'p')

    shift = max(0, root.bit_length() - WORK_BITS)
    rw = root >> shift
    qw = q >> shift
    pw = p >> shift
    square = rw * rw - qw * qw
    if square < 0:
        return None
    lateral = check_unsigned(isqrt(square), 24, 'W')
    if pw < 0:
        lateral = -lateral
    zeta = check(lateral - pw, 28, 'zeta')

    product = zeta * INV_TAN
    if code == 2:
        product = -product
    drop = 12 + 17 - Z_FRAC - shift
    z = (product + (1 << (drop - 1))) >> drop
    if abs(z) > Z_LIMIT:
        return None

    gamma = cordic_atan2(lateral << CORDIC_GUARD, qw << CORDIC_GUARD)
    ratio = RATIO_MAX if lateral == 0 else min((rw << 15) // abs(lateral), RATIO_MAX)
    return Crossing(z, gamma + SECTOR_ANGLE[sector], ratio, sector)


def solve_origin(points, weights):
    """Weighted line phi = K z through the origin. Returns (K, flags)."""
    szz = szf = 0
    for (z, phi), w in zip(points, weights):
        wz = check(w * z, 35, 'wz')
        szz = check(szz + check(wz * z, 52, 'wzz'), 56, 'Szz')
        szf = check(szf + check(wz * phi, 59, 'wzf'), 63, 'Szf')
    if szz <= 0:
        return 0, FLAG_SINGULAR
    shift = max(0, szz.bit_length() - 34)
    k = _quotient(szf >> shift, szz >> shift, K_SHIFT)
    if k is None:
        return 0, FLAG_OVERFLOW
    return k, 0


def solve(points, weights, z_ref):
    """Weighted line phi = K z + phi0. Returns (K, phi0, flags)."""
    sw = sz = szz = sf = szf = 0
    for (z, phi), w in zip(points, weights):
        zc = check(z - z_ref, 18, 'zc')
        wz = check(w * zc, 35, 'wz')
        sw = check_unsigned(sw + w, 21, 'Sw')
        sz = check(sz + wz, 39, 'Sz')
        szz = check(szz + check(wz * zc, 52, 'wzz'), 56, 'Szz')
        sf = check(sf + check(w * phi, 42, 'wf'), 46, 'Sf')
        szf = check(szf + check(wz * phi, 59, 'wzf'), 63, 'Szf')

    shift_z = max(0, (szz.bit_length() - 33) // 2)
    szz_n = szz >> (2 * shift_z)
    sz_n = sz >> shift_z
    shift_f = max(0, max(abs(sf), abs(szf >> shift_z)).bit_length() - 34)
    sf_n = sf >> shift_f
    szf_n = szf >> (shift_z + shift_f)
    for value in (szz_n, sz_n, sf_n, szf_n):
        check(value, 35, 'S\'')

    det = check(sw * szz_n - sz_n * sz_n, 70, 'D')
    if det <= 0:
        return 0, 0, FLAG_SINGULAR
    num_k = check(sw * szf_n - sz_n * sf_n, 70, 'Nk')
    num_0 = check(szz_n * sf_n - sz_n * szf_n, 70, 'N0')
    k = _quotient(num_k, det, K_SHIFT + shift_f - shift_z)
    phi0c = _quotient(num_0, det, shift_f)
    if k is None or phi0c is None:
        return 0, 0, FLAG_OVERFLOW
    phi0 = phi0c - ((k * z_ref) >> 11)
    if not -RESULT_LIMIT <= phi0 < RESULT_LIMIT:
        return 0, 0, FLAG_OVERFLOW
    return k, phi0, 0


def fit_phiz_fixed(circle, stereo_hits):
    """circle: a CircleResult; stereo_hits: (x24, y24, drift_ns, stereo_code)."""
    result = PhizResult()
    hits = [hit for hit in stereo_hits if hit[3] in (1, 2)]
    if not circle.ok or circle.root < (1 << 15):
        result.flags = FLAG_FAIL | FLAG_CIRCLE
        return result
    if len(hits) > MAX_HITS:
        result.flags = FLAG_FAIL | FLAG_FEW_HITS
        return result

    a, b, root = circle.a, circle.b, circle.root
    origin = origin_angle(a, b)

    points = []
    weights = []
    shifts = []
    for x, y, t, code in hits:
        x, y = x >> GRID_SHIFT, y >> GRID_SHIFT
        found = None
        if -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17):
            found = crossing(x, y, code, a, b, root)
        result.crossings.append(found)
        if found is None:
            result.dropped += 1
            continue
        radius, weight = drift.lookup(t)
        points.append((found.z, wrap(found.phi - origin)))
        weights.append(weight)
        m1 = check_unsigned((radius * found.ratio) >> 15, 17, 'm1')
        shifts.append((m1 * INV_TAN + (1 << (26 - Z_FRAC))) >> (27 - Z_FRAC))
    if len(points) < 2:
        result.flags = FLAG_FAIL | FLAG_FEW_HITS
        return result

    # The first line passes through the origin, as the circle does. A free
    # first line is too loose over the stereo layers to pick the sides.
    k, flags = solve_origin(points, weights)
    if flags:
        result.flags = FLAG_FAIL | flags
        return result
    result.first_k = k

    # each point moves to the end of its ellipse on the side of the first line
    moved = []
    for (z, phi), shift in zip(points, shifts):
        residual = phi - ((k * z) >> 11)
        side = 1 if (residual >= 0) == (k >= 0) else -1
        moved.append((z + side * shift, phi))
        result.sides.append(side)
    result.points = moved

    k, phi0, flags = solve(moved, weights, points[0][0])
    if flags:
        result.flags = FLAG_FAIL | flags
        return result
    result.k, result.phi0 = k, phi0
    return result
