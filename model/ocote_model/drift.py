"""Drift relation and the fitter's drift table."""

import math

MAX_RADIUS_CM = 0.5
MIN_RADIUS_CM = 0.025
MAX_DRIFT_NS = 200
TABLE_SIZE = 256

RADIUS_FRAC = 15
WEIGHT_BITS = 17
WEIGHT_MAX = (1 << WEIGHT_BITS) - 1


def radius_cm(time_ns):
    """Drift radius for a time, before the clamp.

    The drift velocity falls from 1.6 times the mean at the wire to 0.4 times
    it at the wall.
    """
    u = min(max(time_ns, 0.0), MAX_DRIFT_NS) / MAX_DRIFT_NS
    return MAX_RADIUS_CM * (1.6 * u - 0.6 * u * u)


def drift_ns(radius):
    """Inverse of radius_cm for 0 <= radius <= 0.5 cm."""
    r = min(max(radius, 0.0), MAX_RADIUS_CM) / MAX_RADIUS_CM
    u = (1.6 - math.sqrt(1.6 * 1.6 - 2.4 * r)) / 1.2
    return u * MAX_DRIFT_NS


def clamped_radius_cm(time_ns):
    return max(radius_cm(time_ns), MIN_RADIUS_CM)


def table_entry(time_ns):
    radius = clamped_radius_cm(time_ns)
    radius_fixed = int(math.floor(radius * (1 << RADIUS_FRAC) + 0.5))
    scaled = (MIN_RADIUS_CM / radius) ** 2 * (1 << WEIGHT_BITS)
    weight_fixed = min(int(math.floor(scaled + 0.5)), WEIGHT_MAX)
    return radius_fixed, weight_fixed


def table():
    """256 entries of (radius, weight): radius in 2^-15 cm, weight 17 bits."""
    return [table_entry(index) for index in range(TABLE_SIZE)]


def table_words():
    return [(weight_fixed << 15) | radius_fixed for radius_fixed, weight_fixed in table()]


_TABLE = table()


def lookup(time_ns):
    return _TABLE[time_ns & 0xFF]
