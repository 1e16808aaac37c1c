"""Bit-exact circle fit through the origin, two passes."""

from dataclasses import dataclass, field
from math import isqrt

from . import drift
from .fixed import check, check_unsigned
from .float_fit import fit_circle_float  # noqa: F401  (double-precision twin)

MAX_HITS = 32
GRID_SHIFT = 5
RHO_LIMIT = 1 << 34
OPERAND_BITS = 28
SOLVE_SHIFT = 22
AB_LIMIT = 1 << 31
PT_MAX = 0xFFFF

FLAG_SINGULAR = 0x01
FLAG_OVERFLOW = 0x02
FLAG_RANGE = 0x04
FLAG_PASS2 = 0x08
FLAG_PT_SATURATED = 0x10
FAILED = FLAG_SINGULAR | FLAG_OVERFLOW | FLAG_RANGE

# low bits dropped from every term, and the accumulator width, checked on
# every addition
TERM_SHIFT = 12
SUM_BITS = 45


@dataclass
class Sums:
    sxx: int = 0
    sxy: int = 0
    syy: int = 0
    sxr: int = 0
    syr: int = 0

    def as_tuple(self):
        return self.sxx, self.sxy, self.syy, self.sxr, self.syr


@dataclass
class CircleResult:
    a: int = 0
    b: int = 0
    pt: int = 0
    flags: int = 0
    root: int = 0
    first_a: int = 0
    first_b: int = 0
    first_root: int = 0
    sums: list = field(default_factory=list)
    points: list = field(default_factory=list)
    sides: list = field(default_factory=list)

    @property
    def ok(self):
        return not self.flags & FAILED

    @property
    def a_record(self):
        return self.a >> 8

    @property
    def b_record(self):
        return self.b >> 8


def _sat18(value):
    return max(-131071, min(131071, value))


def grid(hit):
    """X and Y operands of a hit, or None when it is 64 cm or more out."""
    x, y = hit[0] >> GRID_SHIFT, hit[1] >> GRID_SHIFT
    if not (-(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)):
        return None
    return x, y


def accumulate(points, weights):
    """Moment sums over (X, Y) operands. Returns (sums, rho list), sums None on RANGE."""
    sums = Sums()
    rhos = []
    for (x, y), w in zip(points, weights):
        if not (-(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)):
            return None, rhos
        xx = x * x
        yy = y * y
        rho = xx + yy
        if rho >= RHO_LIMIT:
            return None, rhos
        wy = check(w * y, 35, 'wy')
        wxx = check(w * xx, 52, 'wxx')
        wyy = check(w * yy, 52, 'wyy')
        wr = check((wxx + wyy) >> 17, 35, 'wr')
        xwy = check(x * wy, 52, 'xwy')
        xwr = check(x * wr, 52, 'xwr')
        ywr = check(y * wr, 52, 'ywr')
        sums.sxx = check(sums.sxx + (wxx >> TERM_SHIFT), SUM_BITS, 'Sxx')
        sums.syy = check(sums.syy + (wyy >> TERM_SHIFT), SUM_BITS, 'Syy')
        sums.sxy = check(sums.sxy + (xwy >> TERM_SHIFT), SUM_BITS, 'Sxy')
        sums.sxr = check(sums.sxr + (xwr >> TERM_SHIFT), SUM_BITS, 'Sxr')
        sums.syr = check(sums.syr + (ywr >> TERM_SHIFT), SUM_BITS, 'Syr')
        rhos.append(rho)
    return sums, rhos


def _divide(numerator, det):
    quotient = (abs(numerator) << (SOLVE_SHIFT + 1)) // det
    magnitude = (quotient + 1) >> 1
    if magnitude >= AB_LIMIT:
        return None
    return -magnitude if numerator < 0 else magnitude


def solve(sums, operand_bits=OPERAND_BITS):
    """Returns (a, b, flags) with a and b in 2^-16 cm."""
    largest = max(sums.sxx, sums.syy, abs(sums.sxr), abs(sums.syr))
    shift = max(0, largest.bit_length() - (operand_bits - 1))
    sxx, sxy, syy, sxr, syr = (check(value >> shift, operand_bits, 'S\'')
                               for value in sums.as_tuple())

    det = check(sxx * syy - sxy * sxy, 2 * operand_bits, 'D')
    if det <= 0:
        return 0, 0, FLAG_SINGULAR
    num_a = check(sxy * syr - syy * sxr, 2 * operand_bits, 'Na')
    num_b = check(sxy * sxr - sxx * syr, 2 * operand_bits, 'Nb')
    a = _divide(num_a, det)
    b = _divide(num_b, det)
    if a is None or b is None:
        return 0, 0, FLAG_OVERFLOW
    return a, b, 0


def radius_root(a, b):
    """isqrt(a^2 + b^2), which is R in 2^-17 cm."""
    return check_unsigned(isqrt(a * a + b * b), 32, 'root')


def correct(points, rhos, radii, a, b, root):
    """Second-pass points: each wire moved by its drift radius towards the circle."""
    k = root.bit_length() - 16
    scaled = root >> k
    inverse = min((1 << 32) // scaled, (1 << 17) - 1)
    inverse_sq = (inverse * inverse) >> 18

    moved = []
    sides = []
    for (x, y), rho, radius in zip(points, rhos, radii):
        residual = check((rho << 5) + check(a * x, 50, 'ax') + check(b * y, 50, 'by'),
                         52, 'res')
        outward = residual < 0

        # first-order 1/sqrt(1 + t) with t = residual / R^2
        residual_n = _sat18(residual >> (2 * k + 6))
        t = max(-(1 << 14), min(1 << 14, (residual_n * inverse_sq) >> 17))
        g = (1 << 16) - (t >> 1)
        f1 = check_unsigned((radius * g) >> 14, 17, 'f1')
        f2 = check_unsigned((f1 * inverse) >> 17, 17, 'f2')

        ex = _sat18(((x << 6) + a) >> k)
        ey = _sat18(((y << 6) + b) >> k)
        if not outward:
            ex, ey = -ex, -ey
        px = ((x << 6) + ((f2 * ex) >> 15) + 32) >> 6
        py = ((y << 6) + ((f2 * ey) >> 15) + 32) >> 6
        moved.append((px, py))
        sides.append(1 if outward else -1)
    return moved, sides


def pt_mev(root):
    pt = (3 * root + (1 << 15)) >> 16
    if pt > PT_MAX:
        return PT_MAX, FLAG_PT_SATURATED
    return pt, 0


def fit_circle_fixed(hits, operand_bits=OPERAND_BITS):
    """hits: (x24, y24, drift_ns, stereo_code) in finder order; axial ones are used."""
    axial = [hit for hit in hits if hit[3] == 0]
    result = CircleResult()
    if not 1 <= len(axial) <= MAX_HITS:
        result.flags = FLAG_RANGE
        return result

    wires = [grid(hit) for hit in axial]
    if None in wires:
        result.flags = FLAG_RANGE
        return result
    table = [drift.lookup(t) for _, _, t, _ in axial]
    radii = [entry[0] for entry in table]
    weights = [entry[1] for entry in table]

    # first pass
    sums, rhos = accumulate(wires, weights)
    if sums is None:
        result.flags = FLAG_RANGE
        return result
    result.sums.append(sums)
    a, b, flags = solve(sums, operand_bits)
    if flags:
        result.flags = flags
        return result
    root = radius_root(a, b)
    result.first_a, result.first_b, result.first_root = a, b, root
    if root < (1 << 15):
        result.flags = FLAG_RANGE
        return result

    # second pass
    points, sides = correct(wires, rhos, radii, a, b, root)
    result.points, result.sides = points, sides
    sums, _ = accumulate(points, weights)
    if sums is None:
        result.flags = FLAG_RANGE | FLAG_PASS2
        return result
    result.sums.append(sums)
    a, b, flags = solve(sums, operand_bits)
    if flags:
        result.flags = flags | FLAG_PASS2
        return result
    result.a, result.b = a, b
    result.root = radius_root(a, b)
    result.pt, result.flags = pt_mev(result.root)
    return result
