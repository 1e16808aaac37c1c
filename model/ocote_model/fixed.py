"""Integer helpers for the fixed-point model."""

import math

POS_FRAC = 16
POS_BITS = 24
GRID_SHIFT = 5


def to_fixed(value, frac_bits=POS_FRAC):
    # nearest, ties up; used only when tables and vectors are made
    return int(math.floor(value * (1 << frac_bits) + 0.5))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def check(value, bits, what='value'):
    """value, or OverflowError when it does not fit the signed width."""
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f'{what} {value} does not fit {bits} signed bits')
    return value


def check_unsigned(value, bits, what='value'):
    if not 0 <= value < (1 << bits):
        raise OverflowError(f'{what} {value} does not fit {bits} unsigned bits')
    return value
