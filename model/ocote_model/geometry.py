"""Straw geometry: six planar sectors of close-packed 10 mm straws."""

import math
from dataclasses import dataclass
from functools import lru_cache

from .fixed import GRID_SHIFT, POS_BITS, POS_FRAC, to_fixed, to_unsigned

STRAW_PITCH_CM = 1.01
STRAW_RADIUS_CM = 0.5
LAYER_SPACING_CM = STRAW_PITCH_CM * math.sqrt(3.0) / 2.0
FIRST_APOTHEM_CM = 16.0
OUTER_RADIUS_CM = 39.5
FIRST_LAYER_TUBES = 15
STEREO_ANGLE_DEG = 2.9
WIRE_HALF_LENGTH_CM = 75.0

N_SECTORS = 6
N_LAYERS = 27
MAX_TUBES = 64
SECTOR_SLOTS = 8
LAYER_SLOTS = 32
ABSENT_BASE = 0xFFF
TABLE_DEPTH = 4096

STEREO_CODE = {'axial': 0, 'stereo+': 1, 'stereo-': 2}
POS_FRAC_GRID = POS_FRAC - GRID_SHIFT
TAN_SKEW = math.tan(math.radians(STEREO_ANGLE_DEG))

STEREO = range(8, 16)


def layer_kind(layer):
    if layer in STEREO:
        return 'stereo+' if (layer - 8) % 4 < 2 else 'stereo-'
    if 0 <= layer < N_LAYERS:
        return 'axial'
    raise ValueError(f"no layer {layer}")


def tube_id(sector, layer, tube):
    return (sector << 11) | (layer << 6) | tube


def split_tube_id(value):
    return (value >> 11) & 0x7, (value >> 6) & 0x1F, value & 0x3F


@dataclass(frozen=True)
class Straw:
    tube_id: int
    sector: int
    layer: int
    tube: int
    x_cm: float
    y_cm: float
    stereo_code: int
    ux: float
    uy: float
    tan_skew: float
    dense: int
    x_fixed: int
    y_fixed: int

    def wire_at(self, z_cm):
        shift = z_cm * self.tan_skew
        return self.x_cm + shift * self.ux, self.y_cm + shift * self.uy


def _layer_tubes(layer):
    # A close-packed trapezoid gains one straw per layer, and the outer
    # cylinder then takes them away two at a time to keep the parity.
    count = FIRST_LAYER_TUBES + layer
    apothem = FIRST_APOTHEM_CM + layer * LAYER_SPACING_CM
    while count > 0 and (math.hypot(apothem, (count - 1) * STRAW_PITCH_CM / 2)
                         + STRAW_RADIUS_CM > OUTER_RADIUS_CM):
        count -= 2
    return min(count, MAX_TUBES)


def _on_grid(value_cm):
    # Wire positions sit on a 2^-11 cm grid, so the fitter's 18-bit position
    # operand carries them exactly. The five low bits of x and y are zero.
    return to_fixed(value_cm, POS_FRAC_GRID) << GRID_SHIFT


class Geometry:
    def __init__(self):
        self._tubes = [_layer_tubes(layer) for layer in range(N_LAYERS)]
        self._base = {}
        self.straws = []
        self.by_id = {}

        dense = 0
        for sector in range(N_SECTORS):
            azimuth = math.radians(60.0 * sector)
            nx, ny = math.cos(azimuth), math.sin(azimuth)
            ux, uy = -ny, nx
            for layer in range(N_LAYERS):
                self._base[(sector, layer)] = dense
                kind = layer_kind(layer)
                skew = {'axial': 0.0, 'stereo+': TAN_SKEW, 'stereo-': -TAN_SKEW}[kind]
                apothem = self.layer_radius_cm(layer)
                for tube in range(self._tubes[layer]):
                    lateral = self.half_pos(layer, tube) * STRAW_PITCH_CM / 2
                    x = apothem * nx + lateral * ux
                    y = apothem * ny + lateral * uy
                    straw = Straw(tube_id(sector, layer, tube), sector, layer, tube,
                                  x, y, STEREO_CODE[kind], ux, uy, skew, dense,
                                  _on_grid(x), _on_grid(y))
                    self.straws.append(straw)
                    self.by_id[straw.tube_id] = straw
                    dense += 1

        if dense > TABLE_DEPTH:
            raise ValueError(f"{dense} straws exceed the dense range")

    def n_tubes(self, sector, layer):
        if not (0 <= sector < N_SECTORS and 0 <= layer < N_LAYERS):
            return 0
        return self._tubes[layer]

    def layer_radius_cm(self, layer):
        return FIRST_APOTHEM_CM + layer * LAYER_SPACING_CM

    def base(self, sector, layer):
        return self._base[(sector, layer)]

    def half_pos(self, layer, tube):
        return 2 * tube - (self._tubes[layer] - 1)

    def straw(self, sector, layer, tube):
        return self.by_id[tube_id(sector, layer, tube)]

    def table_words(self):
        # the RAM is 4,096 deep, rows past the last straw read as invalid
        words = []
        for straw in self.straws:
            x = to_unsigned(straw.x_fixed, POS_BITS)
            y = to_unsigned(straw.y_fixed, POS_BITS)
            words.append((1 << 50) | (straw.stereo_code << 48) | (y << 24) | x)
        return words + [0] * (TABLE_DEPTH - len(words))

    def base_table(self):
        table = [ABSENT_BASE] * (SECTOR_SLOTS * LAYER_SLOTS)
        for (sector, layer), base in self._base.items():
            table[sector * LAYER_SLOTS + layer] = base
        return table

    def base_words(self):
        # Base-table RAM word: {row length mod 64, dense base}. A length of 0
        # stands for 64 tubes, and an absent row keeps length 0.
        words = []
        for index, base in enumerate(self.base_table()):
            sector, layer = divmod(index, LAYER_SLOTS)
            length = 0 if base == ABSENT_BASE else self.n_tubes(sector, layer) % 64
            words.append((length << 12) | base)
        return words


@lru_cache(maxsize=1)
def default_geometry():
    return Geometry()
