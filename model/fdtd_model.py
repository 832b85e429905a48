"""Bit-exact reference model of the Grayling-FDTD block."""

from dataclasses import dataclass, field

import numpy as np

# Point data
P_BITS = 24
C_BITS = 14
D_BITS = 12
M_BITS = 31
P_MASK = (1 << P_BITS) - 1
C_MASK = (1 << C_BITS) - 1
SOURCE_BIT = 14
RECEIVER_BIT = 15

# Slice and record limits
TILES = 8
PROFILE_ENTRIES = 32
PROFILE_RESET = 2048
MAX_SIZE = 1024
STEP_BITS = 20
STEP_MASK = (1 << STEP_BITS) - 1
COORD_MASK = (1 << 10) - 1

# Streams
IN_BITS = 256
OUT_BITS = 192
POINTS_PER_BEAT = 4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_even(value, bits):
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    return quotient + (remainder > half) + ((remainder == half) & (quotient & 1))


def saturate_signed(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def saturate_unsigned(value, bits):
    high = (1 << bits) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, 0, high)
    return min(max(value, 0), high)


# One point, term by term

@dataclass
class LaneTerms:
    laplacian: int
    product: int
    scaled: int
    base: int
    update: int
    damped: int
    new: int


def lane(p, p_old, s1, s2, c, d, source):
    """Update of one point, with the source sample already gated by its flag."""
    laplacian = 16 * s1 - s2 - 60 * p
    product = laplacian * c
    scaled = saturate_signed(round_half_even(product, C_BITS), M_BITS)
    base = 2 * p - p_old + source
    update = scaled + base
    damped = update * d
    new = saturate_signed(round_half_even(damped, 11), P_BITS)
    return LaneTerms(laplacian, product, scaled, base, update, damped, new)


def damping_factor(profile, x, y, width, height):
    edge_x = min(x, width - 1 - x, PROFILE_ENTRIES - 1)
    edge_y = min(y, height - 1 - y, PROFILE_ENTRIES - 1)
    product = profile[edge_x] * profile[edge_y]
    return saturate_unsigned(round_half_even(product, 11), D_BITS)


def point_step(p, p_old, model, profile, source, x, y):
    """Scalar update of point (x, y) of an H x W slice held as lists of rows."""
    height = len(p)
    width = len(p[0])

    def read(column, row):
        if 0 <= column < width and 0 <= row < height:
            return p[row][column]
        return 0

    s1 = read(x - 1, y) + read(x + 1, y) + read(x, y - 1) + read(x, y + 1)
    s2 = read(x - 2, y) + read(x + 2, y) + read(x, y - 2) + read(x, y + 2)
    word = model[y][x]
    gated_source = source if (word >> SOURCE_BIT) & 1 else 0
    d = damping_factor(profile, x, y, width, height)
    return lane(p[y][x], p_old[y][x], s1, s2, word & C_MASK, d, gated_source).new


# Whole slice, vectorised

def damping_plane(profile, width, height):
    table = np.array(profile, dtype=np.int64)
    columns = np.arange(width)
    rows = np.arange(height)
    edge_x = np.minimum(np.minimum(columns, width - 1 - columns), PROFILE_ENTRIES - 1)
    edge_y = np.minimum(np.minimum(rows, height - 1 - rows), PROFILE_ENTRIES - 1)
    product = table[edge_y][:, None] * table[edge_x][None, :]
    return saturate_unsigned(round_half_even(product, 11), D_BITS)


def tile_step(p, p_old, model, d, source):
    """New p of one step on an H x W slice of int64 arrays."""
    height, width = p.shape
    padded = np.zeros((height + 4, width + 4), dtype=np.int64)
    padded[2:-2, 2:-2] = p

    # Neighbour sums, zero outside the slice
    s1 = (padded[2:-2, 1:-3] + padded[2:-2, 3:-1]
          + padded[1:-3, 2:-2] + padded[3:-1, 2:-2])
    s2 = (padded[2:-2, 0:-4] + padded[2:-2, 4:]
          + padded[0:-4, 2:-2] + padded[4:, 2:-2])

    c = model & C_MASK
    gated_source = ((model >> SOURCE_BIT) & 1) * source
    laplacian = 16 * s1 - s2 - 60 * p
    scaled = saturate_signed(round_half_even(laplacian * c, C_BITS), M_BITS)
    update = scaled + 2 * p - p_old + gated_source
    return saturate_signed(round_half_even(update * d, 11), P_BITS)


def trace_records(new, model, step):
    """Records of one tile in raster order."""
    rows, columns = np.nonzero((model >> RECEIVER_BIT) & 1)
    records = []
    for y, x in zip(rows.tolist(), columns.tolist()):
        record = (step & STEP_MASK) << 44
        record |= (y & COORD_MASK) << 34
        record |= (x & COORD_MASK) << 24
        record |= int(new[y, x]) & P_MASK
        records.append(record)
    return records


# Configuration

@dataclass
class Config:
    width: int = MAX_SIZE
    height: int = MAX_SIZE
    step_base: int = 0
    sources: list = field(default_factory=lambda: [0] * TILES)
    profile: list = field(default_factory=lambda: [PROFILE_RESET] * PROFILE_ENTRIES)

    def copy(self):
        return Config(self.width, self.height, self.step_base,
                      list(self.sources), list(self.profile))

    def apply(self, data):
        kind = data >> 254
        if kind == 0:
            self.width = data & 0x7FC
            self.height = (data >> 16) & 0x7FF
            self.step_base = (data >> 32) & STEP_MASK
        elif kind == 1:
            self.sources = [to_signed(data >> (24 * k), P_BITS) for k in range(TILES)]
        else:
            first = 16 * (kind - 2)
            for i in range(16):
                self.profile[first + i] = (data >> (12 * i)) & 0xFFF

    def check_size(self):
        if self.width % 4 or not 8 <= self.width <= MAX_SIZE:
            raise ValueError(f"unsupported slice width {self.width}")
        if not 1 <= self.height <= MAX_SIZE:
            raise ValueError(f"unsupported slice height {self.height}")


# One pass of eight steps

@dataclass
class PassResult:
    config: Config
    new: np.ndarray
    replaced: np.ndarray
    records: list


def run_pass(p, p_old, model, config):
    """Eight steps from the input plane, with one list of records for each tile."""
    d = damping_plane(config.profile, config.width, config.height)
    records = []
    for tile in range(TILES):
        new = tile_step(p, p_old, model, d, config.sources[tile])
        step = (config.step_base + tile + 1) & STEP_MASK
        records.append(trace_records(new, model, step))
        p_old = p
        p = new
    return PassResult(config, p, p_old, records)


# Beats

def pack_points(p, p_old, model):
    """Input beats of a frame from H x W planes, raster order."""
    words = (p.astype(np.int64) & P_MASK) | ((p_old.astype(np.int64) & P_MASK) << 24)
    words = words.astype(object) | (model.astype(object) << 48)
    beats = []
    for row in words:
        for b in range(0, len(row), POINTS_PER_BEAT):
            data = 0
            for i in range(POINTS_PER_BEAT):
                data |= int(row[b + i]) << (64 * i)
            beats.append(data)
    return beats


def unpack_points(beats, width, height):
    words = np.zeros(width * height, dtype=np.uint64)
    for b, data in enumerate(beats):
        for i in range(POINTS_PER_BEAT):
            words[POINTS_PER_BEAT * b + i] = (data >> (64 * i)) & ((1 << 64) - 1)
    words = words.reshape(height, width)
    p = sign_extend(words & np.uint64(P_MASK))
    p_old = sign_extend((words >> np.uint64(24)) & np.uint64(P_MASK))
    model = (words >> np.uint64(48)).astype(np.int64)
    return p, p_old, model


def sign_extend(field_words):
    value = field_words.astype(np.int64)
    return np.where(value >= 1 << (P_BITS - 1), value - (1 << P_BITS), value)


def pack_output(new, replaced):
    words = (new & P_MASK) | ((replaced & P_MASK) << 24)
    beats = []
    for row in words.tolist():
        for b in range(0, len(row), POINTS_PER_BEAT):
            data = 0
            for i in range(POINTS_PER_BEAT):
                data |= row[b + i] << (48 * i)
            beats.append(data)
    return beats


# Block at its ports

@dataclass
class Frame:
    config: Config
    out_beats: list
    records: list


class Block:
    """Takes input beats in order and collects the frames they make."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.config = Config()
        self.pending = []
        self.frames = []

    def beat(self, tag, data):
        if tag:
            if self.pending:
                raise ValueError("configuration beat inside a frame")
            self.config.apply(data)
            return
        if not self.pending:
            self.config.check_size()
            self.frame_config = self.config.copy()
        self.pending.append(data)
        size = self.frame_config.width * self.frame_config.height // POINTS_PER_BEAT
        if len(self.pending) == size:
            self.finish_frame()

    def finish_frame(self):
        config = self.frame_config
        p, p_old, model = unpack_points(self.pending, config.width, config.height)
        result = run_pass(p, p_old, model, config)
        out_beats = pack_output(result.new, result.replaced)
        self.frames.append(Frame(config, out_beats, result.records))
        self.pending = []

    def run(self, beats):
        for tag, data in beats:
            self.beat(tag, data)
        if self.pending:
            raise ValueError("stream ends inside a frame")
        return self.frames
