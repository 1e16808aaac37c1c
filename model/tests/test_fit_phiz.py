import math
import os
import random
import statistics
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tools'))

from fit_tracks import accepted, committed_scan  # noqa: E402
from ocote_model import circle_fit, float_fit, phiz_fit  # noqa: E402
from ocote_model.geometry import default_geometry  # noqa: E402
from ocote_model.phiz_fit import (FLAG_CIRCLE, FLAG_FAIL, FLAG_FEW_HITS,  # noqa: E402
                                  FLAG_SINGULAR, cordic_angle, cordic_scale, fit_phiz_fixed,
                                  sector_of, track_values)


def test_cordic_matches_atan2():
    # vectors of about the work radius, as the crossings and the origin give them
    rng = random.Random(11)
    worst = 0.0
    for _ in range(3000):
        angle = rng.uniform(-math.pi, math.pi)
        rw = rng.randrange(1 << 23, 1 << 24)
        length = rw * rng.uniform(0.9999, 1.0)
        x, y = int(length * math.cos(angle)), int(length * math.sin(angle))
        error = abs(cordic_angle(y, x, cordic_scale(rw)) / 2 ** 22 - math.atan2(y, x))
        worst = max(worst, min(error, 2 * math.pi - error))
    assert worst < 2 ** -19


def test_second_term_is_the_product_in_2_16():
    # wz * value / 2^16 rounded half up, for the full ranges of the second pass
    rng = random.Random(5)
    for _ in range(20000):
        wz = rng.randrange(-(1 << 34), 1 << 34)
        value = rng.randrange(-(1 << 17), 1 << 17)
        error = (phiz_fit.second_term(wz, value) << 16) - wz * value
        assert -(1 << 15) < error <= 1 << 15


def test_sector_rule_matches_geometry():
    for straw in default_geometry().straws:
        assert sector_of(straw.x_fixed >> 5, straw.y_fixed >> 5) == straw.sector


def test_crossing_matches_the_wire():
    # a known circle, and every stereo straw whose layer meets it
    a, b = -180.0, 90.0
    circle = circle_fit.CircleResult(a=round(a * 65536), b=round(b * 65536))
    circle.root = circle_fit.radius_root(circle.a, circle.b)
    cx, cy, radius = -a / 2, -b / 2, math.hypot(a, b) / 2
    checked = 0
    for straw in default_geometry().straws:
        if straw.stereo_code == 0:
            continue
        found = phiz_fit.crossing(straw.x_fixed >> 5, straw.y_fixed >> 5, straw.stereo_code,
                                  track_values(circle.a, circle.b, circle.root))
        if found is None:
            continue
        z = found.z / 512
        x = straw.x_fixed / 65536 + z * straw.tan_skew * straw.ux
        y = straw.y_fixed / 65536 + z * straw.tan_skew * straw.uy
        assert math.hypot(x - cx, y - cy) == pytest.approx(radius, abs=1e-4)
        checked += 1
    assert checked > 100


@pytest.fixture(scope='module')
def pairs():
    _, tracks = committed_scan()
    found = []
    for track in tracks[:600]:
        if not accepted(track):
            continue
        fixed_circle = circle_fit.fit_circle_fixed(track['hits'])
        double_circle = float_fit.fit_circle_float(track['hits'])
        stereo = [hit for hit in track['hits'] if hit[3]]
        fixed = fit_phiz_fixed(fixed_circle, stereo)
        double = float_fit.fit_phiz_float(double_circle, stereo)
        if fixed.ok and double.ok:
            found.append((fixed, double))
    return found


def test_fixed_follows_double(pairs):
    assert len(pairs) > 500
    errors = [abs(fixed.k / 2 ** 24 - double.k) / abs(double.k) for fixed, double in pairs]
    within = sum(1 for error in errors if error <= 0.01) / len(errors)
    print(f'phi-z: {len(pairs)} tracks, K median error {statistics.median(errors):.2e}, '
          f'{within:.3f} within 1%')
    assert statistics.median(errors) < 2e-3
    assert within > 0.95
    assert sum(1 for fixed, double in pairs if fixed.sides == double.sides) > 0.99 * len(pairs)


def test_flags():
    good = circle_fit.CircleResult(a=-180 << 16, b=90 << 16)
    good.root = circle_fit.radius_root(good.a, good.b)
    assert fit_phiz_fixed(circle_fit.CircleResult(flags=1), []).flags == FLAG_FAIL | FLAG_CIRCLE
    assert fit_phiz_fixed(good, []).flags == FLAG_FAIL | FLAG_FEW_HITS
    off = [(-30 << 16, -10 << 16, 60, 1)] * 3
    result = fit_phiz_fixed(good, off)
    assert result.flags == FLAG_FAIL | FLAG_FEW_HITS and result.dropped == 3

    straws = [s for s in default_geometry().straws if s.stereo_code]
    for straw in straws:
        hit = (straw.x_fixed, straw.y_fixed, 40, straw.stereo_code)
        if phiz_fit.crossing(hit[0] >> 5, hit[1] >> 5, hit[3], track_values(good.a, good.b, good.root)):
            result = fit_phiz_fixed(good, [hit, hit])
            assert result.flags == FLAG_FAIL | FLAG_SINGULAR
            break
    else:
        pytest.fail('no stereo straw meets the test circle')
