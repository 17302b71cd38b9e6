# =============================================================================
# pge_model.py    Transaction-level reference model of the engine
# =============================================================================

from collections import Counter
from dataclasses import dataclass, field

# =============================================================================
# Sizes and codes
# =============================================================================

TYPE_POINT  = 0
TYPE_VOXEL  = 1
TYPE_CONFIG = 2
TYPE_FRAME  = 3

EMPTY = "EMPTY"
LOAD  = "LOAD"
QUERY = "QUERY"

BANKS        = 8
ROWS         = 256
BANK_POINTS  = 1024
VOXEL_POINTS = 127
CHANNELS     = 16
INPUTS       = 15
FEATURES     = 12
MAX_K        = 32
WORD_FRAME   = 16
WORD_QUERY   = 17

# Walk offsets (dx, dy, dz), nearest voxels first
WALK = [
    (0, 0, 0),
    (-1, 0, 0), (1, 0, 0), (0, -1, 0), (0, 1, 0), (0, 0, -1), (0, 0, 1),
    (-1, -1, 0), (1, -1, 0), (-1, 1, 0), (1, 1, 0),
    (-1, 0, -1), (1, 0, -1), (-1, 0, 1), (1, 0, 1),
    (0, -1, -1), (0, 1, -1), (0, -1, 1), (0, 1, 1),
    (-1, -1, -1), (1, -1, -1), (-1, 1, -1), (1, 1, -1),
    (-1, -1, 1), (1, -1, 1), (-1, 1, 1), (1, 1, 1),
]

# =============================================================================
# Bit helpers
# =============================================================================


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def sat8(value):
    return max(-128, min(127, value))


# =============================================================================
# Beat and word encoders
# =============================================================================


def ingest_beat(kind, payload):
    return (kind << 128) | (payload & ((1 << 128) - 1))


def point_beat(x, y, z, features, flags=0):
    payload = x | (y << 10) | (z << 20) | (flags << 30)
    for i, feature in enumerate(features):
        payload |= (feature & 0xFF) << (32 + 8 * i)
    return ingest_beat(TYPE_POINT, payload)


def voxel_beat(vx, vy, vz):
    return ingest_beat(TYPE_VOXEL, vx | (vy << 8) | (vz << 16))


def config_beat(word, value):
    return ingest_beat(TYPE_CONFIG, word | (value << 8))


def frame_start_beat():
    return ingest_beat(TYPE_FRAME, 0)


def frame_end_beat(no_queries=False):
    return ingest_beat(TYPE_FRAME, 1 | (int(no_queries) << 1))


def weight_value(row):
    value = 0
    for j, weight in enumerate(row):
        value |= (weight & 0xFF) << (8 * j)
    return value


def frame_value(seed, voxel_shift, grid):
    gx, gy, gz = grid
    return seed | (voxel_shift << 24) | (gx << 32) | (gy << 40) | (gz << 48)


def query_value(radius2, k, scale, requant_shift):
    return radius2 | (k << 16) | (scale << 32) | (requant_shift << 48)


def query_beat(x, y, z, ident, last=False, flag0=0):
    return x | (y << 10) | (z << 20) | (flag0 << 30) | (int(last) << 31) | (ident << 32)


def decode_row(row):
    return {
        "features": [signed(bits(row, 8 * c, 8), 8) for c in range(CHANNELS)],
        "id": bits(row, 128, 12),
        "flags": bits(row, 140, 2),
        "empty": bits(row, 142, 1),
        "truncated": bits(row, 143, 1),
        "partial": bits(row, 144, 1),
    }


# =============================================================================
# Hash
# =============================================================================


def pack_key(vx, vy, vz):
    return vx | (vy << 8) | (vz << 16)


def voxel_hash(key, seed):
    k = key ^ seed
    kx = bits(k, 0, 8)
    ky = bits(k, 8, 8)
    kz = bits(k, 16, 8)
    ky_turned = (bits(ky, 0, 2) << 1) | bits(ky, 2, 1)
    kz_turned = (bits(kz, 0, 1) << 2) | bits(kz, 1, 2)
    bank = bits(kx, 0, 3) ^ ky_turned ^ kz_turned
    row = ((bits(ky, 0, 4) ^ bits(kz, 4, 4)) << 4) | (bits(kx, 3, 4) ^ bits(kz, 0, 4))
    tag = (kz << 5) | (bits(ky, 4, 4) << 1) | bits(kx, 7, 1)
    return bank, row, tag


# =============================================================================
# Configuration
# =============================================================================


@dataclass
class Geometry:
    seed: int = 0
    voxel_shift: int = 2
    grid: tuple = (255, 255, 255)


class Config:

    def __init__(self):
        self.weights = [[0] * INPUTS for _ in range(CHANNELS)]
        self.pending = Geometry()
        self.radius2 = 0
        self.k = 1
        self.scale = 0
        self.requant_shift = 0

    def write(self, word, value):
        if word < CHANNELS:
            self.weights[word] = [signed(bits(value, 8 * j, 8), 8) for j in range(INPUTS)]
        elif word == WORD_FRAME:
            shift = min(max(bits(value, 24, 3), 2), 5)
            grid = (bits(value, 32, 8), bits(value, 40, 8), bits(value, 48, 8))
            self.pending = Geometry(bits(value, 0, 24), shift, grid)
        elif word == WORD_QUERY:
            self.radius2 = bits(value, 0, 16)
            self.k = min(max(bits(value, 16, 6), 1), MAX_K)
            self.scale = bits(value, 32, 16)
            self.requant_shift = bits(value, 48, 5)


# =============================================================================
# Bank
# =============================================================================


@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    start: int = 0
    count: int = 0


@dataclass
class OpenVoxel:
    row: int
    tag: int
    start: int
    count: int = 0
    lost: bool = False


class Bank:

    def __init__(self, events):
        self.events = events
        self.points = [0] * BANK_POINTS
        self.ways = [[Way(), Way()] for _ in range(ROWS)]
        self.overflow = [False] * ROWS
        self.write_pointer = 0
        self.voxel = None

    def frame_start(self):
        self.ways = [[Way(), Way()] for _ in range(ROWS)]
        self.overflow = [False] * ROWS
        self.write_pointer = 0
        self.voxel = None

    def frame_end(self):
        self.close_voxel()

    def open_voxel(self, row, tag):
        self.close_voxel()
        self.voxel = OpenVoxel(row, tag, self.write_pointer)

    def store_point(self, record):
        voxel = self.voxel
        if voxel.count == VOXEL_POINTS:
            voxel.lost = True
            self.events["point lost, voxel full"] += 1
        elif self.write_pointer == BANK_POINTS:
            voxel.lost = True
            self.events["point lost, bank full"] += 1
        else:
            self.points[self.write_pointer] = record
            self.write_pointer += 1
            voxel.count += 1
            self.events["point stored"] += 1

    def close_voxel(self):
        voxel = self.voxel
        if voxel is None:
            return
        self.voxel = None
        ways = self.ways[voxel.row]
        entry = Way(True, voxel.tag, voxel.start, voxel.count)

        # Duplicate, free way or full row
        dropped = False
        if any(way.valid and way.tag == voxel.tag for way in ways):
            dropped = True
            self.events["voxel dropped, duplicate"] += 1
        elif not ways[0].valid:
            ways[0] = entry
        elif not ways[1].valid:
            ways[1] = entry
        else:
            dropped = True
            self.events["voxel dropped, row full"] += 1

        if dropped:
            self.drop_voxel(voxel)
        if dropped or voxel.lost:
            self.overflow[voxel.row] = True
        if voxel.lost:
            self.events["voxel kept with lost points"] += 1

    def drop_voxel(self, voxel):
        self.write_pointer = voxel.start

    def lookup(self, row, tag):
        for way in self.ways[row]:
            if way.valid and way.tag == tag:
                return True, self.overflow[row], way.start, way.count
        return False, self.overflow[row], 0, 0

    def read(self, address):
        return self.points[address]


# =============================================================================
# Lane
# =============================================================================


@dataclass
class WalkStep:
    index: int
    key: tuple
    bank: int
    row: int
    tag: int
    hit: bool = False
    overflow: bool = False
    count: int = 0
    accepted: int = 0


@dataclass
class QueryResult:
    query: int
    row: int
    accepted: list
    steps: list = field(default_factory=list)


class Lane:

    def __init__(self, banks, geometry, config):
        self.banks = banks
        self.geometry = geometry
        self.config = config

    def neighbour_key(self, key, offset):
        neighbour = tuple(k + d for k, d in zip(key, offset))
        for value, limit in zip(neighbour, self.geometry.grid):
            if value < 0 or value > limit:
                return None
        return neighbour

    def radius_limit(self):
        return min(self.config.radius2, 4 ** self.geometry.voxel_shift)

    def walk(self, key):
        steps = []
        for index, offset in enumerate(WALK):
            neighbour = self.neighbour_key(key, offset)
            if neighbour is None:
                continue
            bank, row, tag = voxel_hash(pack_key(*neighbour), self.geometry.seed)
            steps.append(WalkStep(index, neighbour, bank, row, tag))
        return steps

    def run(self, query):
        shift = self.geometry.voxel_shift
        position = (bits(query, 0, 10), bits(query, 10, 10), bits(query, 20, 10))
        key = tuple(value >> shift for value in position)
        limit = self.radius_limit()
        k = self.config.k

        # Lookups and point reads in walk order
        accepted = []
        taken = []
        partial = False
        for step in self.walk(key):
            bank = self.banks[step.bank]
            step.hit, step.overflow, start, step.count = bank.lookup(step.row, step.tag)
            taken.append(step)
            partial = partial or step.overflow
            for address in range(start, start + step.count):
                record = bank.read(address)
                point = (bits(record, 0, 10), bits(record, 10, 10), bits(record, 20, 10))
                distance = sum((p - q) ** 2 for p, q in zip(point, position))
                if distance <= limit:
                    accepted.append(record)
                    step.accepted += 1
                if len(accepted) == k:
                    break
            if len(accepted) == k:
                break

        features = self.transform(accepted, position)
        row = features
        row |= bits(query, 32, 12) << 128
        row |= bits(query, 30, 2) << 140
        row |= int(not accepted) << 142
        row |= int(len(accepted) == k) << 143
        row |= int(partial) << 144
        return QueryResult(query, row, accepted, taken)

    def pool(self, accepted, position):
        pool = None
        for record in accepted:
            point = (bits(record, 0, 10), bits(record, 10, 10), bits(record, 20, 10))
            inputs = [sat8(p - q) for p, q in zip(point, position)]
            inputs += [signed(bits(record, 32 + 8 * i, 8), 8) for i in range(FEATURES)]
            acc = [sum(w * x for w, x in zip(self.config.weights[c], inputs)) for c in range(CHANNELS)]
            pool = acc if pool is None else [max(a, b) for a, b in zip(pool, acc)]
        return pool

    def transform(self, accepted, position):
        if not accepted:
            return 0
        features = 0
        for c, value in enumerate(self.pool(accepted, position)):
            features |= (requantize(value, self.config.scale, self.config.requant_shift) & 0xFF) << (8 * c)
        return features


def rescale(value, scale, shift):
    rounding = (1 << (shift - 1)) if shift else 0
    return (value * scale + rounding) >> shift


def requantize(value, scale, shift):
    return sat8(rescale(value, scale, shift))


# =============================================================================
# Engine
# =============================================================================


class Engine:

    def __init__(self, queries, bank_class=Bank, lane_class=Lane):
        self.events = Counter()
        self.config = Config()
        self.geometry = Geometry()
        self.banks = [bank_class(self.events) for _ in range(BANKS)]
        self.lane_class = lane_class
        self.phase = EMPTY
        self.steer_bank = None
        self.queries = list(queries)
        self.next_query = 0
        self.query_open = False
        self.group = 0
        self.results = []

    def ingest(self, beat):
        kind = bits(beat, 128, 2)
        payload = bits(beat, 0, 128)

        # FRAME and CONFIG wait for the last query of the frame
        if kind in (TYPE_CONFIG, TYPE_FRAME) and self.phase == QUERY:
            if self.query_open:
                raise ValueError("ingest blocked behind a query phase that never closes")
            self.phase = EMPTY

        if kind == TYPE_CONFIG:
            self.config.write(bits(payload, 0, 5), bits(payload, 8, 120))
        elif kind == TYPE_FRAME and bits(payload, 0, 1) == 0:
            self.frame_start()
        elif kind == TYPE_FRAME:
            self.frame_end(no_queries=bits(payload, 1, 1))
        elif self.phase != LOAD:
            self.events["load beat outside LOAD"] += 1
        elif kind == TYPE_VOXEL:
            key = bits(payload, 0, 24)
            bank, row, tag = voxel_hash(key, self.geometry.seed)
            self.steer_bank = bank
            self.banks[bank].open_voxel(row, tag)
        elif self.steer_bank is None:
            self.events["orphan point"] += 1
        else:
            self.banks[self.steer_bank].store_point(payload)

    def frame_start(self):
        if self.phase == LOAD:
            self.events["frame abandoned"] += 1
        self.geometry = self.config.pending
        self.steer_bank = None
        for bank in self.banks:
            bank.frame_start()
        self.phase = LOAD

    def frame_end(self, no_queries):
        if self.phase != LOAD:
            self.events["frame end outside LOAD"] += 1
            return
        for bank in self.banks:
            bank.frame_end()
        self.steer_bank = None
        if no_queries:
            self.phase = EMPTY
        else:
            self.phase = QUERY
            self.run_queries()

    def run_queries(self):
        lane = self.lane_class(self.banks, self.geometry, self.config)
        accepted = 0
        self.query_open = True
        while self.next_query < len(self.queries):
            query = self.queries[self.next_query]
            self.next_query += 1
            accepted += 1
            self.results.append((self.group, lane.run(query)))
            if bits(query, 31, 1):
                self.query_open = False
                break
        if accepted:
            self.group += 1


def run_model(ingest, queries, bank_class=Bank, lane_class=Lane):
    engine = Engine(queries, bank_class, lane_class)
    for beat in ingest:
        engine.ingest(beat)
    return engine


def expected_rows(ingest, queries):
    engine = run_model(ingest, queries)
    return [(group, result.row) for group, result in engine.results]
