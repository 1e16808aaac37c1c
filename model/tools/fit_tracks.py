#!/usr/bin/env python3
"""Helix tracks from the origin and the straws they cross, for fit tests."""

import argparse
import hashlib
import json
import math
import os
import random
import sys
from functools import lru_cache

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from ocote_model import drift  # noqa: E402
from ocote_model.geometry import (N_LAYERS, STRAW_RADIUS_CM,  # noqa: E402
                                  WIRE_HALF_LENGTH_CM, default_geometry)

FIELD_T = 2.0
RESOLUTION_CM = 0.015


class Helix:
    def __init__(self, pt_gev, phi0, charge, cot_theta):
        self.pt = pt_gev
        self.phi0 = phi0
        self.charge = charge
        self.cot_theta = cot_theta
        self.radius = pt_gev / (0.003 * FIELD_T)
        # positive tracks turn clockwise in a field along +z
        self.cx = charge * self.radius * math.sin(phi0)
        self.cy = -charge * self.radius * math.cos(phi0)
        self.alpha0 = math.atan2(-self.cy, -self.cx)

    def point(self, turn):
        angle = self.alpha0 - self.charge * turn
        return (self.cx + self.radius * math.cos(angle),
                self.cy + self.radius * math.sin(angle),
                self.radius * turn * self.cot_theta)

    def turn_towards(self, x, y):
        angle = math.atan2(y - self.cy, x - self.cx)
        return ((self.alpha0 - angle) * self.charge) % (2 * math.pi)

    @property
    def a(self):
        return -2 * self.cx

    @property
    def b(self):
        return -2 * self.cy


def _line_distance(point, straw):
    px, py, pz = point
    dx, dy = straw.tan_skew * straw.ux, straw.tan_skew * straw.uy
    norm = math.sqrt(dx * dx + dy * dy + 1.0)
    dx, dy, dz = dx / norm, dy / norm, 1.0 / norm
    rx, ry, rz = px - straw.x_cm, py - straw.y_cm, pz
    along = rx * dx + ry * dy + rz * dz
    qx, qy, qz = rx - along * dx, ry - along * dy, rz - along * dz
    return math.sqrt(qx * qx + qy * qy + qz * qz), along * dz


def crossing(helix, straw):
    """(distance, z, turn) of closest approach of the helix to the wire, or None."""
    if straw.tan_skew == 0.0:
        turn = helix.turn_towards(straw.x_cm, straw.y_cm)
        if turn >= math.pi:
            return None
        dist = abs(math.hypot(straw.x_cm - helix.cx, straw.y_cm - helix.cy) - helix.radius)
        return dist, helix.point(turn)[2], turn

    turn = helix.turn_towards(straw.x_cm, straw.y_cm)
    for _ in range(4):
        z = helix.point(turn)[2]
        x, y = straw.wire_at(z)
        turn = helix.turn_towards(x, y)
    if turn >= math.pi:
        return None

    # golden-section refinement of the true 3D closest approach
    span = 4.0 / helix.radius
    low, high = turn - span, turn + span
    ratio = (math.sqrt(5.0) - 1.0) / 2.0
    for _ in range(40):
        left = high - ratio * (high - low)
        right = low + ratio * (high - low)
        if _line_distance(helix.point(left), straw)[0] < _line_distance(helix.point(right), straw)[0]:
            high = right
        else:
            low = left
    turn = (low + high) / 2
    dist, z = _line_distance(helix.point(turn), straw)
    if abs(z) > WIRE_HALF_LENGTH_CM:
        return None
    return dist, z, turn


def crossed_straws(helix, geometry=None):
    geometry = geometry or default_geometry()
    found = []
    for straw in geometry.straws:
        coarse = abs(math.hypot(straw.x_cm - helix.cx, straw.y_cm - helix.cy) - helix.radius)
        if coarse > 4.5:
            continue
        hit = crossing(helix, straw)
        if hit is not None and hit[0] < STRAW_RADIUS_CM:
            found.append((straw, hit))
    return found


def make_hits(helix, rng, geometry=None):
    """One straw per layer in layer order, the earliest drift time winning."""
    per_layer = {}
    for straw, (dist, z, turn) in crossed_straws(helix, geometry):
        measured = min(max(dist + rng.gauss(0.0, RESOLUTION_CM), 0.0), drift.MAX_RADIUS_CM)
        time = min(int(math.floor(drift.drift_ns(measured) + 0.5)), drift.MAX_DRIFT_NS - 1)
        entry = (time, straw.tube_id, straw, dist, z)
        if straw.layer not in per_layer or entry[:2] < per_layer[straw.layer][:2]:
            per_layer[straw.layer] = entry
    hits = []
    truth = []
    for layer in range(N_LAYERS):
        if layer in per_layer:
            time, _, straw, dist, z = per_layer[layer]
            hits.append((straw.x_fixed, straw.y_fixed, time, straw.stereo_code))
            truth.append({'tube_id': straw.tube_id, 'distance_cm': dist, 'z_cm': z})
    return hits, truth


def scan(seed, count, pt_low=0.2, pt_high=3.0, cot_limit=1.0):
    """Deterministic track list: pT uniform over the scan, azimuth, charge and dip random."""
    rng = random.Random(seed)
    geometry = default_geometry()
    tracks = []
    for index in range(count):
        pt = pt_low + (pt_high - pt_low) * (index + rng.random()) / count
        phi0 = rng.uniform(-math.pi, math.pi)
        charge = rng.choice((-1, 1))
        cot_theta = rng.uniform(-cot_limit, cot_limit)
        helix = Helix(pt, phi0, charge, cot_theta)
        hits, truth = make_hits(helix, rng, geometry)
        tracks.append({'pt': pt, 'phi0': phi0, 'charge': charge, 'cot_theta': cot_theta,
                       'hits': hits, 'truth': truth})
    return tracks


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'tests', 'cases')


def settings(name='fit_ptbar_tracks.json'):
    with open(os.path.join(CASES, name)) as handle:
        return json.load(handle)


def digest(tracks):
    return hashlib.sha256(json.dumps([track['hits'] for track in tracks]).encode()).hexdigest()


@lru_cache(maxsize=2)
def committed_scan(name='fit_ptbar_tracks.json'):
    """The committed scan settings and the tracks they regenerate."""
    spec = settings(name)
    tracks = scan(spec['seed'], spec['count'], spec['pt_low_gev'], spec['pt_high_gev'],
                  spec['cot_theta_limit'])
    return spec, tracks


def accepted(track):
    axial = sum(1 for hit in track['hits'] if hit[3] == 0)
    return axial >= 3 and len(track['hits']) - axial >= 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=10)
    parser.add_argument('--digest', action='store_true',
                        help='print the digest of the committed scan and stop')
    parser.add_argument('--out')
    args = parser.parse_args()
    if args.digest:
        print(digest(committed_scan()[1]))
        return
    tracks = scan(args.seed, args.count)
    text = json.dumps(tracks, indent=1)
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    else:
        print(text)


if __name__ == '__main__':
    main()
