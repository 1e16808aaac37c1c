"""Helix tracks from the target in a 2 T solenoid, with Poisson T0s."""

import math
from dataclasses import dataclass, field

import numpy as np

from . import drift
from .geometry import (N_LAYERS, STRAW_RADIUS_CM, WIRE_HALF_LENGTH_CM,
                       default_geometry)

CM_PER_MEV = 1.0 / 6.0  # R = pT / (0.3 B) with B = 2 T

VARIANT_RATE_MHZ = {'A': 1.0, 'B': 2.0}
VARIANT_HITS_PER_EVENT = {'A': 150.0, 'B': 75.0}


@dataclass
class GeneratorConfig:
    variant: str = 'A'
    pt_min_mev: float = 200.0
    pt_max_mev: float = 2000.0
    pt_spectrum: str = 'flat'          # flat in pT, or 'inverse' (flat in 1/pT)
    cot_theta_max: float = 1.0
    z0_sigma_cm: float = 1.0
    straw_efficiency: float = 0.98
    noise_fraction: float = 0.05       # share of all hits that are noise
    hits_per_event: float = 0.0        # 0 takes the variant's rated load
    tracks_per_event: float = 0.0      # 0 derives it from hits_per_event
    t0_rate_mhz: float = 0.0           # 0 takes the variant's rate

    def rate_mhz(self):
        return self.t0_rate_mhz or VARIANT_RATE_MHZ[self.variant]

    def event_hits(self):
        return self.hits_per_event or VARIANT_HITS_PER_EVENT[self.variant]


@dataclass
class Track:
    track_id: int
    event: int
    charge: int
    pt_mev: float
    phi0: float
    cot_theta: float
    z0_cm: float
    hit_layers: set = field(default_factory=set)

    def radius_cm(self):
        return self.pt_mev * CM_PER_MEV


@dataclass
class Hit:
    tube_id: int
    time_ns: int          # absolute experiment time, ns
    track_id: int         # -1 for noise
    event: int
    dca_cm: float = 0.0


@dataclass
class Event:
    index: int
    t0_ns: int
    tracks: list
    hits: list


class _StrawArrays:
    def __init__(self, geometry):
        straws = geometry.straws
        self.ids = np.array([s.tube_id for s in straws])
        self.layer = np.array([s.layer for s in straws])
        self.x = np.array([s.x_cm for s in straws])
        self.y = np.array([s.y_cm for s in straws])
        self.ux = np.array([s.ux for s in straws])
        self.uy = np.array([s.uy for s in straws])
        self.skew = np.array([s.tan_skew for s in straws])
        self.r = np.hypot(self.x, self.y)


def track_crossings(track, arrays):
    """Straws whose wire passes within a straw radius of the helix.

    Returns (index, dca_cm) pairs. The helix is taken on its outgoing half
    turn only, and stereo wires are moved to the track's z at the straw.
    """
    radius = track.radius_cm()
    side = -track.charge
    cx = -side * radius * math.sin(track.phi0)
    cy = side * radius * math.cos(track.phi0)

    # the track reaches cylinder radius r after an arc of 2R asin(r / 2R)
    reach = np.clip(arrays.r / (2.0 * radius), 0.0, 1.0)
    arc = 2.0 * radius * np.arcsin(reach)
    z = track.z0_cm + arc * track.cot_theta
    x = arrays.x + z * arrays.skew * arrays.ux
    y = arrays.y + z * arrays.skew * arrays.uy
    for _ in range(2):
        r = np.hypot(x, y)
        arc = 2.0 * radius * np.arcsin(np.clip(r / (2.0 * radius), 0.0, 1.0))
        z = track.z0_cm + arc * track.cot_theta
        x = arrays.x + z * arrays.skew * arrays.ux
        y = arrays.y + z * arrays.skew * arrays.uy

    # the distance in x-y times cos(stereo angle) stands for the distance to
    # the tilted wire, which is good to a few microns at 2.9 degrees
    dca = np.abs(np.hypot(x - cx, y - cy) - radius)
    dca = dca * np.sqrt(1.0 - arrays.skew ** 2 / (1.0 + arrays.skew ** 2))

    # keep the outgoing branch: the wire lies on the start direction's side
    # of the line from the origin to the centre
    dx, dy = math.cos(track.phi0), math.sin(track.phi0)
    outgoing = (x * cy - y * cx) * (dx * cy - dy * cx) > 0.0
    inside = (np.hypot(x, y) < 2.0 * radius) & (np.abs(z) < WIRE_HALF_LENGTH_CM)
    chosen = np.nonzero((dca < STRAW_RADIUS_CM) & inside & outgoing)[0]
    return [(int(i), float(dca[i])) for i in chosen]


class HelixGenerator:
    def __init__(self, config=None, seed=1, geometry=None):
        self.config = config or GeneratorConfig()
        self.geometry = geometry or default_geometry()
        self.rng = np.random.default_rng(seed)
        self.arrays = _StrawArrays(self.geometry)
        self.next_track = 0
        self.next_event = 0
        self.mean_tracks = self.config.tracks_per_event or self._size_tracks()

    def _size_tracks(self):
        # calibrate the track count on a private sample so that tracks and
        # noise together give the rated hits per event
        sample = np.random.default_rng(12345)
        saved, self.rng = self.rng, sample
        hits = [len(self._track_hits(self._make_track(0), 0)) for _ in range(400)]
        self.rng = saved
        self.next_track = 0
        per_track = float(np.mean(hits))
        signal = self.config.event_hits() * (1.0 - self.config.noise_fraction)
        return signal / per_track

    def _make_track(self, event):
        config = self.config
        rng = self.rng
        if config.pt_spectrum == 'inverse':
            inverse = rng.uniform(1.0 / config.pt_max_mev, 1.0 / config.pt_min_mev)
            pt = 1.0 / inverse
        else:
            pt = rng.uniform(config.pt_min_mev, config.pt_max_mev)
        track = Track(self.next_track, event, int(rng.choice((-1, 1))), pt,
                      rng.uniform(-math.pi, math.pi),
                      rng.uniform(-config.cot_theta_max, config.cot_theta_max),
                      rng.normal(0.0, config.z0_sigma_cm))
        self.next_track += 1
        return track

    def _track_hits(self, track, t0):
        hits = []
        for index, dca in track_crossings(track, self.arrays):
            if self.rng.random() >= self.config.straw_efficiency:
                continue
            time = t0 + int(math.floor(drift.drift_ns(dca)))
            hits.append(Hit(int(self.arrays.ids[index]), time, track.track_id,
                            track.event, dca))
            track.hit_layers.add(int(self.arrays.layer[index]))
        return hits

    def event(self, t0):
        config = self.config
        index = self.next_event
        self.next_event += 1
        tracks = [self._make_track(index)
                  for _ in range(self.rng.poisson(self.mean_tracks))]
        hits = []
        for track in tracks:
            hits.extend(self._track_hits(track, t0))

        # noise straws fire anywhere in the event's 200 ns
        noise = self.rng.poisson(config.event_hits() * config.noise_fraction)
        for _ in range(noise):
            straw = int(self.rng.integers(len(self.arrays.ids)))
            time = t0 + int(self.rng.integers(drift.MAX_DRIFT_NS))
            hits.append(Hit(int(self.arrays.ids[straw]), time, -1, index))
        return Event(index, t0, tracks, hits)

    def stream(self, count, start_ns=0):
        """Events at Poisson T0s, mean gap 1 / rate, starting after start_ns."""
        mean_gap = 1000.0 / self.config.rate_mhz()
        t0 = float(start_ns)
        events = []
        last = None
        for _ in range(count):
            t0 += self.rng.exponential(mean_gap)
            # two T0s in one ns are one T0
            stamp = int(round(t0))
            if last is not None and stamp <= last:
                stamp = last + 1
            last = stamp
            events.append(self.event(stamp))
        return events


def layer_run(layers):
    """Axial and stereo layers a perfect finder could chain from layer 0."""
    if 0 not in layers:
        return 0, 0
    axial = stereo = 0
    misses = 0
    for layer in range(N_LAYERS):
        if layer in layers:
            misses = 0
            if 8 <= layer < 16:
                stereo += 1
            else:
                axial += 1
        else:
            misses += 1
            if misses == 2:
                break
    return axial, stereo
