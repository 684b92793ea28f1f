from dataclasses import dataclass

from .fixed import wrap, unsigned
from .lane import CORDIC_GAIN

FIELDS = [
    ("ax", 0, 16, True),
    ("ay", 16, 16, True),
    ("bx", 32, 16, True),
    ("by", 48, 16, True),
    ("cx", 64, 16, True),
    ("cy", 80, 16, True),
    ("kaa", 96, 24, True),
    ("kab", 120, 24, True),
    ("kbb", 144, 24, True),
    ("seed_m", 168, 16, False),
    ("seed_sh", 184, 6, False),
    ("half_width", 190, 16, False),
    ("paint", 206, 32, False),
    ("block_x0", 238, 4, False),
    ("block_x1", 242, 4, False),
    ("block_y0", 246, 3, False),
    ("block_y1", 249, 3, False),
    ("quad", 252, 1, False),
    ("path_end", 253, 1, False),
    ("tile_end", 254, 1, False),
]


@dataclass
class Record:
    ax: int = 0
    ay: int = 0
    bx: int = 0
    by: int = 0
    cx: int = 0
    cy: int = 0
    kaa: int = 0
    kab: int = 0
    kbb: int = 0
    seed_m: int = 0
    seed_sh: int = 0
    half_width: int = 0
    paint: int = 0
    block_x0: int = 0
    block_x1: int = 0
    block_y0: int = 0
    block_y1: int = 0
    quad: int = 0
    path_end: int = 0
    tile_end: int = 0

    def pack(self):
        word = 0
        for name, low, bits, _ in FIELDS:
            word |= unsigned(getattr(self, name), bits) << low
        return word

    @classmethod
    def unpack(cls, word):
        rec = cls()
        for name, low, bits, signed in FIELDS:
            value = (word >> low) & ((1 << bits) - 1)
            setattr(rec, name, wrap(value, bits) if signed else value)
        return rec

    def blocks(self):
        for block_y in range(self.block_y0, self.block_y1 + 1):
            for block_x in range(self.block_x0, self.block_x1 + 1):
                yield block_x, block_y


def to_raw(value_px):
    return int(round(value_px * 32))


def seed_scale(dx, dy):
    length2 = dx * dx + dy * dy
    if length2 == 0:
        return 0, 0
    shift = 0
    while (1 << (14 + shift)) // length2 < (1 << 15):
        shift += 1
    return (1 << (14 + shift)) // length2, shift


def make_segment(points, half_width_px, paint, quad, path_end=0, tile_end=0, bounds=None):
    """Binner-side record from control points in pixels (tile-relative)."""
    raw = [(to_raw(x), to_raw(y)) for x, y in points]
    if quad:
        (x0, y0), (x1, y1), (x2, y2) = raw
        ax, ay = x0 - 2 * x1 + x2, y0 - 2 * y1 + y2
        bx, by = 2 * (x1 - x0), 2 * (y1 - y0)
    else:
        (x0, y0), (x1, y1) = raw
        ax, ay = 0, 0
        bx, by = x1 - x0, y1 - y0
    cx, cy = x0, y0
    dx, dy = ax + bx, ay + by
    seed_m, seed_sh = seed_scale(dx, dy)
    rec = Record(
        ax=ax, ay=ay, bx=bx, by=by, cx=cx, cy=cy,
        kaa=(2 * (ax * ax + ay * ay)) >> 6,
        kab=(3 * (ax * bx + ay * by)) >> 6,
        kbb=(bx * bx + by * by) >> 6,
        seed_m=seed_m, seed_sh=seed_sh,
        half_width=int(round(half_width_px * 256 * CORDIC_GAIN)),
        paint=paint, quad=int(quad), path_end=path_end, tile_end=tile_end,
    )
    if bounds is None:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        margin = half_width_px + 1.0
        low_x, high_x = min(xs) - margin, max(xs) + margin
        low_y, high_y = min(ys) - margin, max(ys) + margin
        if high_x < 0 or low_x >= 64 or high_y < 0 or low_y >= 32:
            bounds = (1, 0, 1, 0)
        else:
            bounds = (
                int(max(0, low_x) // 4), int(min(63, high_x) // 4),
                int(max(0, low_y) // 4), int(min(31, high_y) // 4),
            )
    rec.block_x0, rec.block_x1, rec.block_y0, rec.block_y1 = bounds
    return rec
