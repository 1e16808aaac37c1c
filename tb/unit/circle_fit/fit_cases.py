#!/usr/bin/env python3
"""Extra fit vectors for the fitter testbenches, written from the model at run time.

usage: fit_cases.py OUTDIR

Writes into OUTDIR, in the format of tests/cases/fit_*_vectors.txt:
  extra_circle_vectors.txt, extra_phiz_vectors.txt    directed cases, rate tracks and runs
  table_circle_vectors.txt, table_phiz_vectors.txt    every committed track and a pT
                                                      saturation track, fitted with
                                                      the second drift table
  drift_table_b.hex                                   that table, one word a line
"""

import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
sys.path.insert(0, os.path.join(ROOT, 'model', 'tools'))

import fit_tracks  # noqa: E402
import gen_fit_vectors  # noqa: E402
from ocote_model import circle_fit, drift, phiz_fit  # noqa: E402
from ocote_model.geometry import default_geometry  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases')
GRID = 2048


def on_grid(value_cm):
    return int(round(value_cm * GRID)) * 32


def read_tracks():
    """(note, hits) of every committed track, axial hits first."""
    tracks = {}
    for name in ('fit_circle_vectors.txt', 'fit_phiz_vectors.txt'):
        with open(os.path.join(CASES, name)) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith('#'):
                    continue
                if words[0] == 'track':
                    index = int(words[1])
                    tracks.setdefault(index, [' '.join(words[2:]), []])
                elif words[0] == 'hit':
                    tracks[index][1].append(tuple(int(word) for word in words[1:5]))
    return [tuple(tracks[index]) for index in sorted(tracks)]


def arc(radius, angle, distances, time, inside=0.0):
    """Wires at the given distances from the origin on a circle through it."""
    cx, cy = radius * math.cos(angle), radius * math.sin(angle)
    base = math.atan2(-cy, -cx)
    hits = []
    for distance in distances:
        turn = base + 2 * math.asin(distance / (2 * radius))
        hits.append((on_grid(cx + (radius - inside) * math.cos(turn)),
                     on_grid(cy + (radius - inside) * math.sin(turn)), time, 0))
    return hits


def line_track(radius, angle, slope, z0, time):
    """Axial hits on a circle, and stereo+ wires placed so that their crossings
    roughly follow phi = (z - z0) * slope."""
    tan = math.tan(math.radians(2.9))
    cx, cy = radius * math.cos(angle), radius * math.sin(angle)
    base = math.atan2(-cy, -cx)
    hits = arc(radius, angle, [16 + i for i in range(8)] + [31 + i for i in range(11)], 40)
    for distance in [23.5 + 0.9 * i for i in range(8)]:
        phase = 2 * math.asin(distance / (2 * radius))
        px = cx + radius * math.cos(base + phase)
        py = cy + radius * math.sin(base + phase)
        z = phase / slope + z0
        normal = math.radians(60 * (round(math.degrees(math.atan2(py, px)) / 60) % 6))
        hits.append((on_grid(px + math.sin(normal) * z * tan), on_grid(py - math.cos(normal) * z * tan),
                     time, 1))
    return hits


def fit(hits):
    circle = circle_fit.fit_circle_fixed(hits)
    phiz = phiz_fit.fit_phiz_fixed(circle, [hit for hit in hits if hit[3] != 0])
    return circle, phiz


def phiz_overflow():
    """A low-pT helix whose phi-z fit sets OVERFLOW, found by a fixed search."""
    geometry = default_geometry()
    for trial in range(300):
        rng = random.Random(trial)
        helix = fit_tracks.Helix(rng.uniform(0.06, 0.2), rng.uniform(-3, 3), rng.choice((-1, 1)),
                                 rng.uniform(-3, 3))
        hits, _ = fit_tracks.make_hits(helix, rng, geometry)
        try:
            circle, phiz = fit(hits)
        except ArithmeticError:
            continue
        if circle.ok and phiz.flags & phiz_fit.FLAG_OVERFLOW:
            return hits
    sys.exit('fit_cases.py: no track with a phi-z OVERFLOW found')


def phiz_left_shift():
    """A helix whose reduced numerator of K or phi0 is shifted left, found by a fixed search."""
    geometry = default_geometry()
    plain = phiz_fit.normalize_signed
    shifts = []

    def watched(value):
        result = plain(value)
        shifts.append(result[1])
        return result

    phiz_fit.normalize_signed = watched
    try:
        for trial in range(1264, 1400):
            rng = random.Random(trial)
            pt = rng.uniform(0.08, 3.0)
            cot_theta = rng.uniform(-3, 3)
            helix = fit_tracks.Helix(pt, rng.uniform(-3, 3), rng.choice((-1, 1)), cot_theta)
            hits, _ = fit_tracks.make_hits(helix, rng, geometry)
            shifts.clear()
            try:
                circle, phiz = fit(hits)
            except ArithmeticError:
                continue
            if phiz.ok and min(shifts, default=0) < 0:
                return hits
    finally:
        phiz_fit.normalize_signed = plain
    sys.exit('fit_cases.py: no track with a left-shifted numerator found')


def directed(tracks):
    longest = tracks[0][1]
    axial = [hit for hit in longest if hit[3] == 0]
    stereo = [hit for hit in longest if hit[3] != 0]
    cases = []

    cases.append(('no axial hit', stereo))

    far = arc(35.0, 0.785, [10, 20, 30, 40, 50, 60, 63.9], 199, inside=0.01)
    cases.append(('second pass beyond 64 cm', far + stereo))

    # y = -128 cm + 2^-11 cm, which a fitter that ignored y[23] would take as y = 2^-11 cm
    low = list(axial)
    low[2] = (low[2][0], -(1 << 23) + 32, low[2][2], 0)
    cases.append(('hit beyond 64 cm in y', low + stereo))

    cases.append(('17 stereo hits', axial + stereo * 2 + stereo[:1]))
    cases.append(('16 stereo hits', axial + stereo * 2))
    cases.append(('one stereo hit', axial + stereo[:1]))

    # x = x of stereo hit 3 less 128 cm, so that x[22:0] names a real wire
    outside = list(stereo)
    outside.insert(3, (stereo[3][0] - (1 << 23), stereo[3][1], stereo[3][2], stereo[3][3]))
    cases.append(('stereo hit beyond 64 cm', axial + outside))

    small = arc(3.0, 2.0, [1.0, 2.0, 3.0, 4.0, 5.0, 5.9], 20)
    cases.append(('circle below 4 cm', small + stereo))

    cases.append(('phi-z overflow', phiz_overflow()))
    cases.append(('phi-z numerator shifted left', phiz_left_shift()))
    cases.append(('first circle below 0.25 cm', arc(0.2, 1.0, [0.05 * i for i in range(1, 8)], 0)))

    off = list(axial)
    off[9] = (off[9][0] + 20 * 65536, off[9][1] - 20 * 65536, off[9][2], 0)
    cases.append(('wire 28 cm off the circle', off + stereo))

    # rate tracks: identical candidates for the throughput figures
    for count in (3, 8, 12, 16, 19):
        cases.append((f'rate {count} axial', axial[:count]))
    for count in (2, 4, 8):
        cases.append((f'rate {count} stereo', axial + stereo[:count]))

    # runs of different short candidates, because the per-track stages of the
    # phi-z fitter take a time that depends on the data
    for count in (2, 4):
        for note, hits in tracks:
            kept = [hit for hit in hits if hit[3] != 0][:count]
            if note.startswith('scan') and len(kept) == count:
                cases.append((f'run {count} stereo', [hit for hit in hits if hit[3] == 0] + kept))
    cases.append(('rate failed circle', axial[:2] + [(64 << 16, 0, 50, 0)] + stereo))
    return cases


def second_table():
    """Linear drift relation r = 0.5 cm * t / 200 ns, w = 0 at address 254 and d = 0 at 255."""
    entries = []
    for time in range(drift.TABLE_SIZE):
        radius = max(drift.MAX_RADIUS_CM * min(time, drift.MAX_DRIFT_NS) / drift.MAX_DRIFT_NS,
                     drift.MIN_RADIUS_CM)
        radius_fixed = int(math.floor(radius * (1 << drift.RADIUS_FRAC) + 0.5))
        weight = (drift.MIN_RADIUS_CM / radius) ** 2 * (1 << drift.WEIGHT_BITS)
        entries.append((radius_fixed, min(int(math.floor(weight + 0.5)), drift.WEIGHT_MAX)))
    entries[254] = (1000, 0)
    entries[255] = (0, drift.WEIGHT_MAX)
    return entries


def write(outdir, prefix, cases):
    circle_text = [gen_fit_vectors.CIRCLE_FORMAT.rstrip('\n')]
    phiz_text = [gen_fit_vectors.PHIZ_FORMAT.rstrip('\n')]
    for index, (note, hits) in enumerate(cases):
        circle, phiz = fit(hits)
        circle_text += gen_fit_vectors.circle_lines(index, note, hits, circle)
        phiz_text += gen_fit_vectors.phiz_lines(index, note, hits, circle, phiz)
    for kind, text in (('circle', circle_text), ('phiz', phiz_text)):
        with open(os.path.join(outdir, f'{prefix}_{kind}_vectors.txt'), 'w') as out:
            out.write('\n'.join(text) + '\n')


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    tracks = read_tracks()
    write(outdir, 'extra', directed(tracks))

    # The model reads its table through drift.lookup, so the second table is
    # put in its place for these fits only.
    table = second_table()
    with open(os.path.join(outdir, 'drift_table_b.hex'), 'w') as out:
        for radius, weight in table:
            out.write(f'{(weight << 15) | radius:08x}\n')
    saved = list(drift._TABLE)
    drift._TABLE[:] = table
    try:
        longest = tracks[0][1]
        unweighted = [hit if hit[3] == 0 else hit[:2] + (254,) + hit[3:] for hit in longest]
        write(outdir, 'table', tracks + [
            ('pt saturated, d = 0', arc(13000.0, 0.8, range(16, 42, 2), 255)),
            ('k saturated high, d = 0', line_track(40.0, 0.3, -3.0, 0.5, 255)),
            ('k saturated low, d = 0', line_track(40.0, 0.3, -0.4, 2.0, 255)),
            ('phi0 saturated, d = 0', line_track(40.0, 0.3, 0.2, -70.0, 255)),
            ('stereo weights zero', unweighted)])
    finally:
        drift._TABLE[:] = saved


if __name__ == '__main__':
    main()
