"""Bit-exact track finder on the occupancy map."""

from dataclasses import dataclass, field

from .geometry import N_LAYERS, N_SECTORS, default_geometry, split_tube_id, tube_id

SEED_LAYER = 0
FIRST_STEREO = 8
FIRST_OUTER = 16
NORMAL_REACH = 6
WIDE_REACH = 24
CORNER_BASE = 73
CORNER_STEP = 4
LEVERS = ((4, 2), (2, 1), (1, 0))
MAX_SEEDS = 32
MAX_TRACKS = 16
MIN_AXIAL = 3
MIN_STEREO = 2
MISS_LIMIT = 2
MAP_ROWS = 256
ROW_STRIDE = 32

END_LAYERS = 'end'
END_MISSES = 'misses'


def stereo_sign(layer):
    if not FIRST_STEREO <= layer < FIRST_OUTER:
        return 0
    return 1 if (layer - FIRST_STEREO) % 4 < 2 else -1


def corner(layer):
    return CORNER_BASE + CORNER_STEP * layer


def position(tubes, tube):
    # twice the half-pitch position, so a slope over two layers stays whole
    return 4 * tube - 2 * (tubes - 1)


@dataclass
class Candidate:
    seed: int                       # hit index of the seed
    hits: list                      # hit indices, layer order
    straws: list                    # (sector, layer, tube), layer order
    axial: int = 0
    stereo: int = 0
    stop_layer: int = N_LAYERS
    stop: str = END_LAYERS
    reads: int = 0
    kept: bool = False
    drop: str = ''

    def layers(self):
        return [layer for _, layer, _ in self.straws]


@dataclass
class FinderResult:
    candidates: list = field(default_factory=list)   # every seed run, seed order
    tracks: list = field(default_factory=list)       # kept, at most MAX_TRACKS
    track_limit: bool = False
    seeds: int = 0
    reads: int = 0


class OccupancyMap:
    """Tube bits per row (sector * 32 + layer) and the straw-to-hit index."""

    def __init__(self, tube_ids):
        self.rows = [0] * MAP_ROWS
        self.index = {}
        for number, straw in enumerate(tube_ids):
            if straw in self.index:
                continue
            sector, layer, tube = split_tube_id(straw)
            self.rows[sector * ROW_STRIDE + layer] |= 1 << tube
            self.index[straw] = number

    def row(self, sector, layer):
        return self.rows[sector * ROW_STRIDE + layer]


class Finder:
    def __init__(self, geometry=None):
        self.geometry = geometry or default_geometry()
        self.tubes = [self.geometry.n_tubes(0, layer) for layer in range(N_LAYERS)]

    def search(self, occupancy, sector, layer, target, reach):
        """Nearest marked straw within reach of target, in sector's frame.

        Returns ((distance, position, sector, tube) or None, row reads).
        """
        tubes = self.tubes[layer]
        edge = 2 * (tubes - 1)
        shift = corner(layer)
        frames = [(sector, 0)]
        if target + reach >= shift - edge:
            frames.append(((sector + 1) % N_SECTORS, shift))
        if target - reach <= edge - shift:
            frames.append(((sector - 1) % N_SECTORS, -shift))

        best = None
        for frame_sector, offset in frames:
            bits = occupancy.row(frame_sector, layer)
            for tube in range(tubes):
                if not bits >> tube & 1:
                    continue
                here = position(tubes, tube) + offset
                distance = abs(here - target)
                if distance > reach:
                    continue
                if best is None or (distance, here) < best[:2]:
                    best = (distance, here, frame_sector, tube)
        return best, len(frames)

    def follow(self, occupancy, seed_straw):
        sector, _, seed_tube = seed_straw
        anchor_layer = SEED_LAYER
        anchor = position(self.tubes[SEED_LAYER], seed_tube)
        slope = 0
        history = {SEED_LAYER: anchor}
        offset = None
        outer_seen = False
        misses = 0
        straws = [seed_straw]
        axial, stereo = 1, 0
        reads = 0
        stop, stop_layer = END_LAYERS, N_LAYERS

        for layer in range(SEED_LAYER + 1, N_LAYERS):
            sign = stereo_sign(layer)
            projected = anchor + slope * (layer - anchor_layer)
            target, reach = projected, NORMAL_REACH
            if sign and offset is None:
                reach = WIDE_REACH
            elif sign:
                target = projected + sign * offset
            elif layer >= FIRST_OUTER and not outer_seen:
                reach = WIDE_REACH

            found, row_reads = self.search(occupancy, sector, layer, target, reach)
            reads += row_reads
            if found is None:
                misses += 1
                if misses == MISS_LIMIT:
                    stop, stop_layer = END_MISSES, layer
                    break
                continue
            misses = 0
            _, here, found_sector, found_tube = found

            # a hit in the neighbour moves the whole state into its frame
            if found_sector != sector:
                step = 1 if here > 0 else -1
                anchor -= step * corner(anchor_layer)
                history = {key: value - step * corner(key) for key, value in history.items()}
                slope -= step * CORNER_STEP
                projected -= step * corner(layer)
                here -= step * corner(layer)
                sector = found_sector

            straws.append((sector, layer, found_tube))
            if sign:
                stereo += 1
                offset = sign * (here - projected)
                continue

            axial += 1
            for lever, shift in LEVERS:
                if layer - lever in history:
                    slope = (here - history[layer - lever]) >> shift
                    break
            history[layer] = here
            anchor, anchor_layer = here, layer
            if layer >= FIRST_OUTER:
                outer_seen = True

        hits = [occupancy.index[tube_id(*straw)] for straw in straws]
        return Candidate(hits[0], hits, straws, axial, stereo, stop_layer, stop, reads)

    def seeds(self, occupancy):
        found = []
        for sector in range(N_SECTORS):
            bits = occupancy.row(sector, SEED_LAYER)
            for tube in range(self.tubes[SEED_LAYER]):
                if bits >> tube & 1:
                    found.append((sector, SEED_LAYER, tube))
        return found

    def run(self, tube_ids):
        occupancy = OccupancyMap(tube_ids)
        result = FinderResult()

        seeds = self.seeds(occupancy)
        result.seeds = len(seeds)
        if len(seeds) > MAX_SEEDS:
            result.track_limit = True
            seeds = seeds[:MAX_SEEDS]

        # retire in seed order, so interleaving cannot change the outcome
        owned = set()
        for seed in seeds:
            candidate = self.follow(occupancy, seed)
            result.reads += candidate.reads
            result.candidates.append(candidate)
            if candidate.axial < MIN_AXIAL or candidate.stereo < MIN_STEREO:
                candidate.drop = 'short'
                continue
            shared = sum(1 for hit in candidate.hits[1:] if hit in owned)
            if 2 * shared > len(candidate.hits) - 1:
                candidate.drop = 'duplicate'
                continue
            if len(result.tracks) == MAX_TRACKS:
                candidate.drop = 'limit'
                result.track_limit = True
                continue
            candidate.kept = True
            result.tracks.append(candidate)
            owned.update(candidate.hits)
        return result
