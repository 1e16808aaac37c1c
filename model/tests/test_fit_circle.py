import math
import random

import pytest

from ocote_model import circle_fit, drift
from ocote_model.circle_fit import (FLAG_OVERFLOW, FLAG_PT_SATURATED, FLAG_RANGE,
                                    FLAG_SINGULAR, fit_circle_fixed, pt_mev)
from ocote_model.float_fit import fit_circle_float

CM = 1 << 16


def on_grid(value_cm):
    return int(round(value_cm * 2048)) * 32


def circle_hits(radius, phi, drift_ns=60, count=12, jitter=None):
    """Wires on a circle through the origin, from 16 to 40 cm out."""
    cx, cy = radius * math.sin(phi), -radius * math.cos(phi)
    start = math.atan2(-cy, -cx)
    hits = []
    for i in range(count):
        r = 16.0 + 24.0 * i / (count - 1)
        angle = start - 2 * math.asin(r / (2 * radius))
        offset = jitter[i] if jitter else 0.0
        hits.append((on_grid(cx + (radius + offset) * math.cos(angle)),
                     on_grid(cy + (radius + offset) * math.sin(angle)), drift_ns, 0))
    return hits, (-2 * cx, -2 * cy)


def test_drift_table():
    table = drift.table()
    assert len(table) == 256
    radii = [entry[0] for entry in table]
    weights = [entry[1] for entry in table]
    assert all(a <= b for a, b in zip(radii, radii[1:]))
    assert all(a >= b for a, b in zip(weights, weights[1:]))
    assert radii[0] == round(drift.MIN_RADIUS_CM * 2 ** 15) and weights[0] == 131071
    assert radii[200] == 16384 and table[255] == table[200]
    assert weights[200] == 328
    for word, (radius, weight) in zip(drift.table_words(), table):
        assert word >> 32 == 0 and word & 0x7FFF == radius and word >> 15 == weight
    assert drift.drift_ns(drift.radius_cm(123.0)) == pytest.approx(123.0)


def test_first_pass_recovers_a_circle():
    hits, (a, b) = circle_hits(120.0, 0.7)
    fit = fit_circle_fixed(hits)
    assert fit.ok
    assert fit.first_a / CM == pytest.approx(a, abs=0.05)
    assert fit.first_b / CM == pytest.approx(b, abs=0.05)


def test_second_pass_puts_points_on_the_track():
    # wires alternately inside and outside the track by their drift radius
    radius = drift.table()[150][0] / 2 ** 15
    jitter = [radius if i % 2 else -radius for i in range(12)]
    hits, (a, b) = circle_hits(60.0, -2.0, drift_ns=150, jitter=jitter)
    fit = fit_circle_fixed(hits)
    assert fit.ok
    assert fit.sides == [1 if i % 2 == 0 else -1 for i in range(12)]
    assert fit.a / CM == pytest.approx(a, abs=0.02)
    assert fit.b / CM == pytest.approx(b, abs=0.02)
    assert fit.pt == pytest.approx(3 * 120.0, abs=1)


def test_fixed_follows_double():
    rng = random.Random(3)
    for _ in range(20):
        jitter = [rng.uniform(-0.4, 0.4) for _ in range(14)]
        hits, _ = circle_hits(rng.uniform(40, 400), rng.uniform(-3, 3), count=14, jitter=jitter)
        hits = [(x, y, rng.randrange(200), 0) for x, y, _, _ in hits]
        fixed, double = fit_circle_fixed(hits), fit_circle_float(hits)
        assert fixed.ok and double.ok
        assert fixed.sides == double.sides
        assert abs(fixed.pt - double.pt) <= 0.002 * double.pt + 0.5


def test_singular_and_overflow():
    line = [(on_grid(16.0 + 2 * i), 0, 50, 0) for i in range(6)]
    assert fit_circle_fixed(line).flags == FLAG_SINGULAR
    # a bend of 2e-5 / cm puts the centre beyond 32,768 cm
    phi = 0.3
    nearly = [(on_grid(r * math.cos(phi) - 2e-5 * r * r * math.sin(phi)),
               on_grid(r * math.sin(phi) + 2e-5 * r * r * math.cos(phi)), 150, 0)
              for r in range(16, 42, 2)]
    assert fit_circle_fixed(nearly).flags == FLAG_OVERFLOW


def test_range():
    hits, _ = circle_hits(100.0, 0.0)
    assert fit_circle_fixed(hits[:0]).flags == FLAG_RANGE
    assert fit_circle_fixed(hits * 3).flags == FLAG_RANGE
    far = [(64 * CM, hits[0][1], 10, 0)] + hits[1:]
    assert fit_circle_fixed(far).flags == FLAG_RANGE
    corner = [(46 * CM, 46 * CM, 10, 0)] + hits[1:]
    assert fit_circle_fixed(corner).flags == FLAG_RANGE


def test_stereo_hits_are_ignored():
    hits, _ = circle_hits(150.0, 1.0)
    stereo = [(x + CM, y, t, 1 + i % 2) for i, (x, y, t, _) in enumerate(hits[:4])]
    assert fit_circle_fixed(hits + stereo) == fit_circle_fixed(hits)


def test_pt_rounding_and_saturation():
    assert pt_mev(0) == (0, 0)
    assert pt_mev((1 << 16) // 3) == (1, 0)
    root_1gev = round(1000 / 3 * 2 ** 16)
    assert pt_mev(root_1gev) == (1000, 0)
    assert pt_mev(root_1gev * 70) == (0xFFFF, FLAG_PT_SATURATED)


def test_widest_sums_fit():
    # 32 hits of full weight at the corner of the allowed range
    edge = (1 << 17) - 1
    points = [(edge * 7 // 10, -(edge * 7 // 10))] * 32
    sums, _ = circle_fit.accumulate(points, [drift.WEIGHT_MAX] * 32)
    assert sums is not None
    assert circle_fit.solve(sums)[2] in (0, FLAG_SINGULAR)


def test_width_check_catches_a_narrow_accumulator(monkeypatch):
    edge = (1 << 17) - 1
    points = [(edge * 7 // 10, -(edge * 7 // 10))] * 32
    monkeypatch.setattr(circle_fit, 'SUM_BITS', circle_fit.SUM_BITS - 3)
    with pytest.raises(OverflowError):
        circle_fit.accumulate(points, [drift.WEIGHT_MAX] * 32)


def test_record_fields_fit():
    for a in (-(1 << 31) + 1, -1, 0, (1 << 31) - 1):
        fit = circle_fit.CircleResult(a=a, b=-a)
        assert -(1 << 23) <= fit.a_record < (1 << 23)
        assert -(1 << 23) <= fit.b_record < (1 << 23)
