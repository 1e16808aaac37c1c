import math

import pytest

from ocote_model import finder as F
from ocote_model.geometry import STRAW_PITCH_CM, default_geometry, tube_id


@pytest.fixture(scope='module')
def finder():
    return F.Finder()


def nearest_tube(finder, layer, target):
    tubes = finder.tubes[layer]
    return min(range(tubes), key=lambda tube: (abs(F.position(tubes, tube) - target),
                                               F.position(tubes, tube)))


def track(finder, sector, path, skip=()):
    """Tube IDs of the straws nearest to path(layer), one per layer."""
    ids = []
    for layer in range(27):
        if layer in skip:
            continue
        target = path(layer)
        if target is None:
            continue
        ids.append(tube_id(sector, layer, nearest_tube(finder, layer, target)))
    return ids


def test_radial_track(finder):
    ids = track(finder, 2, lambda layer: 0)
    result = finder.run(ids)
    assert len(result.tracks) == 1
    found = result.tracks[0]
    assert found.layers() == list(range(27))
    assert (found.axial, found.stereo) == (19, 8)
    assert found.hits == list(range(27))
    assert found.stop == F.END_LAYERS


def test_tie_goes_to_lower_position(finder):
    # layer 1 has straws at P = -2 and 2 around the seed at 0
    seed = nearest_tube(finder, 0, 0)
    low, high = nearest_tube(finder, 1, -2), nearest_tube(finder, 1, 2)
    assert F.position(finder.tubes[1], high) - F.position(finder.tubes[1], low) == 4
    ids = [tube_id(0, 0, seed), tube_id(0, 1, high), tube_id(0, 1, low)]
    candidate = finder.follow(F.OccupancyMap(ids), (0, 0, seed))
    assert candidate.straws[1] == (0, 1, low)


def test_missing_layer(finder):
    ids = track(finder, 1, lambda layer: -8, skip=(5,))
    found = finder.run(ids).tracks[0]
    assert 5 not in found.layers()
    assert found.layers() == [layer for layer in range(27) if layer != 5]


def test_two_missing_layers_stop(finder):
    ids = track(finder, 1, lambda layer: -8, skip=(5, 6))
    result = finder.run(ids)
    candidate = result.candidates[0]
    assert candidate.stop == F.END_MISSES and candidate.stop_layer == 6
    assert candidate.layers() == [0, 1, 2, 3, 4]
    assert candidate.drop == 'short' and not result.tracks


def test_transition_widening(finder):
    # stereo hits sit 16 quarter pitches off the axial line: only the wide
    # search at layer 8 reaches them, and the offset then carries through
    def path(layer):
        sign = F.stereo_sign(layer)
        return 16 * sign
    found = finder.run(track(finder, 3, path)).tracks[0]
    assert found.layers() == list(range(27))

    def too_far(layer):
        return 30 * F.stereo_sign(layer)
    candidate = finder.run(track(finder, 3, too_far)).candidates[0]
    assert candidate.stop_layer == 9 and candidate.stereo == 0


def test_outer_transition_widening(finder):
    # the outer axial layers are 20 quarter pitches off the held projection
    def path(layer):
        return 20 if layer >= 16 else 0
    found = finder.run(track(finder, 4, path)).tracks[0]
    assert found.layers() == list(range(27))

    def jump_after(layer):
        return 20 if layer >= 17 else 0
    candidate = finder.run(track(finder, 4, jump_after)).candidates[0]
    assert candidate.layers()[-1] == 16


def test_corner_matches_geometry():
    geometry = default_geometry()
    for layer in range(27):
        apothem = geometry.layer_radius_cm(layer)
        exact = 8 * apothem * math.tan(math.pi / 6) / STRAW_PITCH_CM
        assert abs(F.corner(layer) - exact) < 0.5

    # the hexagon corner seen from both sectors is one point
    for sector in range(6):
        for layer in (0, 8, 16, 26):
            apothem = geometry.layer_radius_cm(layer)
            here = geometry.straw(sector, layer, 0)
            there = geometry.straw((sector + 1) % 6, layer, 0)
            half = F.corner(layer) / 2
            points = []
            for straw, position in ((here, half), (there, half - F.corner(layer))):
                lateral = position * STRAW_PITCH_CM / 4
                nx, ny = straw.uy, -straw.ux
                points.append((apothem * nx + lateral * straw.ux,
                               apothem * ny + lateral * straw.uy))
            assert math.dist(*points) < 0.2


def test_sector_crossing(finder):
    # a steep track near the counterclockwise edge of sector 0, aimed so that
    # the wide window at layer 8 reaches tube 0 of sector 1 only
    edge = [2 * (tubes - 1) for tubes in finder.tubes]
    aim = F.corner(8) - edge[8] - 20
    assert aim - 4 <= edge[7] and aim - F.WIDE_REACH > -edge[8]
    ids = track(finder, 0, lambda layer: aim - 4 * (8 - layer) if layer < 8 else None)
    ids += [tube_id(1, 8, 0), tube_id(1, 9, 0)]
    result = finder.run(ids)
    found = result.tracks[0]
    assert [sector for sector, _, _ in found.straws] == [0] * 8 + [1] * 2
    assert [tube for _, _, tube in found.straws[8:]] == [0, 0]
    assert found.stereo == 2
    assert result.candidates[0].reads > len(found.straws)

    # without the neighbour row the seed dies at the transition
    alone = finder.run(ids[:8]).candidates[0]
    assert alone.stop_layer == 9


def test_seed_order_and_second_hits(finder):
    first = track(finder, 4, lambda layer: 0)
    second = track(finder, 1, lambda layer: 0)
    # buffer order puts sector 4 first, and repeats one straw of sector 1
    ids = first + second + [second[5]]
    result = finder.run(ids)
    assert [candidate.straws[0][0] for candidate in result.candidates] == [1, 4]
    assert result.tracks[0].hits[5] == len(first) + 5
    assert len(ids) - 1 not in result.tracks[0].hits


def test_duplicate_seed(finder):
    # a track between two straws of every layer fires both, so two seeds
    ids = []
    for layer in range(27):
        tubes = finder.tubes[layer]
        ids += [tube_id(5, layer, tube) for tube in range(tubes)
                if abs(F.position(tubes, tube) - 1) <= 3]
    result = finder.run(ids)
    assert len(result.candidates) == 2
    assert len(result.tracks) == 1
    assert result.candidates[1].drop == 'duplicate'


def test_track_limit(finder):
    ids = []
    for sector in range(6):
        for lateral in (-20, 0, 20):
            ids += track(finder, sector, lambda layer, lateral=lateral: lateral)
    result = finder.run(ids)
    assert len([c for c in result.candidates if not c.drop or c.drop == 'limit']) == 18
    assert len(result.tracks) == F.MAX_TRACKS
    assert result.track_limit


def test_seed_limit(finder):
    ids = [tube_id(sector, 0, tube) for sector in range(6) for tube in range(0, 12, 2)]
    ids += [tube_id(0, 0, 1), tube_id(0, 0, 3)]
    result = finder.run(ids)
    assert result.seeds == 38 and len(result.candidates) == F.MAX_SEEDS
    assert result.track_limit
