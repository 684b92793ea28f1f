from .fixed import mul255, wrap
from .lane import PROFILE_SEGMENTS, evaluate

TILE_WIDTH = 64
TILE_HEIGHT = 32
BLOCK_SIZE = 4
BLOCK_COLUMNS = TILE_WIDTH // BLOCK_SIZE
BLOCK_ROWS = TILE_HEIGHT // BLOCK_SIZE
LANES = BLOCK_SIZE * BLOCK_SIZE
PIXELS_PER_BEAT = 4
BEATS_PER_TILE = TILE_WIDTH * TILE_HEIGHT // PIXELS_PER_BEAT


def profile_from_registers(registers):
    """Lane profile (breakpoints, values, slopes) from ring register words by address."""
    breakpoints, values, slopes = [], [], []
    for j in range(PROFILE_SEGMENTS):
        word = registers[2 * j]
        breakpoints.append(wrap(word & 0xFFFF, 16))
        slopes.append(wrap(word >> 16, 16))
        values.append(registers[2 * j + 1] & 0xFFFF)
    return breakpoints, values, slopes


def block_index(block_x, block_y):
    return block_y * BLOCK_COLUMNS + block_x


def block_coverage(rec, block_x, block_y, profile):
    coverage = []
    for k in range(LANES):
        lane_x, lane_y = k % BLOCK_SIZE, k // BLOCK_SIZE
        coverage.append(evaluate(rec, block_x, block_y, lane_x, lane_y, profile))
    return coverage


def split_rgba(color):
    return [(color >> (8 * i)) & 0xFF for i in range(4)]


def join_rgba(channels):
    return sum(value << (8 * i) for i, value in enumerate(channels))


def blend(destination, paint, coverage):
    """Premultiplied source-over of paint scaled by coverage onto one pixel."""
    source = [mul255(channel, coverage) for channel in split_rgba(paint)]
    inverse = 255 - source[3]
    out = [min(255, s + mul255(d, inverse)) for s, d in zip(source, split_rgba(destination))]
    return join_rgba(out)


class Tile:
    def __init__(self, registers, clear_color):
        self.profile = profile_from_registers(registers)
        self.clear_color = clear_color
        self.pixels = [clear_color] * (TILE_WIDTH * TILE_HEIGHT)
        self.accumulator = {}
        self.evaluations = 0

    def walk(self, rec):
        for block_x, block_y in rec.blocks():
            fresh = block_coverage(rec, block_x, block_y, self.profile)
            index = block_index(block_x, block_y)
            held = self.accumulator.get(index, [0] * LANES)
            self.accumulator[index] = [max(a, b) for a, b in zip(held, fresh)]
            self.evaluations += 1

    def composite(self, paint):
        for index in sorted(self.accumulator):
            block_x, block_y = index % BLOCK_COLUMNS, index // BLOCK_COLUMNS
            for k, coverage in enumerate(self.accumulator[index]):
                x = BLOCK_SIZE * block_x + k % BLOCK_SIZE
                y = BLOCK_SIZE * block_y + k // BLOCK_SIZE
                position = y * TILE_WIDTH + x
                self.pixels[position] = blend(self.pixels[position], paint, coverage)
        self.accumulator = {}

    def stream(self):
        beats = []
        for n in range(BEATS_PER_TILE):
            first = n * PIXELS_PER_BEAT
            word = 0
            for k in range(PIXELS_PER_BEAT):
                word |= self.pixels[first + k] << (32 * k)
            beats.append(word)
        self.pixels = [self.clear_color] * (TILE_WIDTH * TILE_HEIGHT)
        return beats

    def take(self, rec):
        """Process one record in link order; returns the streamed beats at a tile end, else None."""
        self.walk(rec)
        if rec.path_end or rec.tile_end:
            self.composite(rec.paint)
        if rec.tile_end:
            return self.stream()
        return None


def render(records, registers, clear_color):
    """Streamed tiles for records in link order, the lane profile registers by address and the clear color."""
    tile = Tile(registers, clear_color)
    tiles = []
    for rec in records:
        beats = tile.take(rec)
        if beats is not None:
            tiles.append(beats)
    return tiles
