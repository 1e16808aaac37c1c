"""Double-precision twins of the circle and phi-z fits."""

import math
from dataclasses import dataclass, field

from . import drift

POS_SCALE = 1.0 / 65536.0
MEV_PER_CM = 3.0  # pT = 0.3 B R with B = 2 T, R = |(a, b)| / 2


@dataclass
class FloatCircle:
    a: float = 0.0
    b: float = 0.0
    pt: float = 0.0
    ok: bool = False
    first: tuple = (0.0, 0.0)
    points: list = field(default_factory=list)
    sides: list = field(default_factory=list)


def _solve(points, weights):
    sxx = sxy = syy = sxr = syr = 0.0
    for (x, y), w in zip(points, weights):
        rho = x * x + y * y
        sxx += w * x * x
        sxy += w * x * y
        syy += w * y * y
        sxr += w * x * rho
        syr += w * y * rho
    det = sxx * syy - sxy * sxy
    if not det > 0.0:
        return None
    a = (sxy * syr - syy * sxr) / det
    b = (sxy * sxr - sxx * syr) / det
    return a, b


def fit_circle_float(hits):
    hits = [hit for hit in hits if hit[3] == 0]
    result = FloatCircle()
    if not hits:
        return result
    wires = [(x * POS_SCALE, y * POS_SCALE) for x, y, _, _ in hits]
    radii = [drift.clamped_radius_cm(t) for _, _, t, _ in hits]
    weights = [1.0 / (r * r) for r in radii]

    first = _solve(wires, weights)
    if first is None:
        return result
    a, b = first
    result.first = first

    # move each wire onto its drift circle, on the side of the fitted circle
    cx, cy = -a / 2.0, -b / 2.0
    points = []
    for (x, y), radius in zip(wires, radii):
        residual = x * x + y * y + a * x + b * y
        side = 1.0 if residual < 0.0 else -1.0
        ex, ey = x - cx, y - cy
        norm = math.hypot(ex, ey)
        points.append((x + side * radius * ex / norm, y + side * radius * ey / norm))
        result.sides.append(int(side))

    second = _solve(points, weights)
    if second is None:
        return result
    result.a, result.b = second
    result.pt = MEV_PER_CM * math.hypot(*second)
    result.points = points
    result.ok = True
    return result


@dataclass
class FloatPhiz:
    k: float = 0.0
    phi0: float = 0.0
    ok: bool = False
    first: tuple = (0.0, 0.0)
    points: list = field(default_factory=list)
    sides: list = field(default_factory=list)


def _sector(x, y):
    if 3.0 * y * y < x * x:
        return 0 if x > 0 else 3
    if y > 0:
        return 1 if x >= 0 else 2
    return 5 if x >= 0 else 4


def _wrap(angle):
    return (angle + math.pi) % (2.0 * math.pi) - math.pi


def _line(points, weights, z_ref):
    sw = sz = szz = sf = szf = 0.0
    for (z, phi), w in zip(points, weights):
        zc = z - z_ref
        sw += w
        sz += w * zc
        szz += w * zc * zc
        sf += w * phi
        szf += w * zc * phi
    det = sw * szz - sz * sz
    if not det > 0.0:
        return None
    k = (sw * szf - sz * sf) / det
    phi0 = (szz * sf - sz * szf) / det - k * z_ref
    return k, phi0


def fit_phiz_float(circle, stereo_hits):
    """circle: a FloatCircle; z in cm, phi in rad, K in rad/cm."""
    result = FloatPhiz()
    if not circle.ok:
        return result
    a, b = circle.a, circle.b
    cx, cy = -a / 2.0, -b / 2.0
    radius = math.hypot(a, b) / 2.0
    tan_stereo = math.tan(math.radians(2.9))
    origin = math.atan2(b, a)

    points, weights, shifts = [], [], []
    for x, y, t, code in stereo_hits:
        if code not in (1, 2):
            continue
        x, y = x * POS_SCALE, y * POS_SCALE
        sector = _sector(x, y)
        angle = math.radians(60.0 * sector)
        nx, ny = math.cos(angle), math.sin(angle)
        ex, ey = x - cx, y - cy
        q = ex * nx + ey * ny
        p = ey * nx - ex * ny
        square = radius * radius - q * q
        if square < 0.0:
            continue
        lateral = math.copysign(math.sqrt(square), p) if p != 0.0 else math.sqrt(square)
        tau = tan_stereo if code == 1 else -tan_stereo
        z = (lateral - p) / tau
        if abs(z) > 80.0:
            continue
        phi = _wrap(math.atan2(lateral, q) + angle - origin)
        drift_radius = drift.clamped_radius_cm(t)
        points.append((z, phi))
        weights.append(1.0 / drift_radius ** 2)
        shifts.append(drift_radius * radius / (tan_stereo * abs(lateral)) if lateral else 0.0)
    if len(points) < 2:
        return result

    szz = sum(w * z * z for (z, _), w in zip(points, weights))
    if not szz > 0.0:
        return result
    k = sum(w * z * phi for (z, phi), w in zip(points, weights)) / szz
    result.first = (k, 0.0)
    moved = []
    for (z, phi), shift in zip(points, shifts):
        residual = phi - k * z
        side = 1 if (residual >= 0) == (k >= 0) else -1
        moved.append((z + side * shift, phi))
        result.sides.append(side)
    second = _line(moved, weights, points[0][0])
    if second is None:
        return result
    result.k, result.phi0 = second
    result.points = moved
    result.ok = True
    return result
