#!/usr/bin/env python3
"""Writes every vector set under tests/cases/ from the model.

The output depends only on the model and the fixed seeds below, so a rerun after a
model change rewrites the cases and git shows what moved.
"""
import argparse
import math
import random
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from rast_model.lane import CORDIC_GAIN, RECIP_VALUE, evaluate, pixel_center  # noqa: E402
from rast_model.profile import ramp_profile, scale_profile  # noqa: E402
from rast_model.record import Record, make_segment  # noqa: E402
from rast_model.tile import BLOCK_COLUMNS, BLOCK_ROWS, BLOCK_SIZE, render  # noqa: E402
from rast_model.vectors import (  # noqa: E402
    REQUEST_DIGITS,
    lane_request,
    profile_words,
    record_beats,
    words_profile,
    write_hex,
)

CASES = ROOT / "tests" / "cases"
KIND_CAPSULES = 0
KIND_QUADRATICS = 1
KIND_MIXED = 2
WORKLOAD_RECORDS = 2048
WORKLOAD_BLOCKS = 3
RAMP_HALF_WIDTH = 2.0
RAMP_OFFSETS = (-0.25, 0.0, 0.25)
RECIP_ENTRIES = len(RECIP_VALUE)
FRACTION_BITS = 9
TILE_BLOCKS = BLOCK_COLUMNS * BLOCK_ROWS
LANES = BLOCK_SIZE * BLOCK_SIZE


def capsule(start, end, half_width, paint, **flags):
    return make_segment([start, end], half_width, paint, 0, **flags)


def quadratic(start, control, end, half_width, paint, **flags):
    return make_segment([start, control, end], half_width, paint, 1, **flags)


def marker(paint, tile_end=0):
    return Record(paint=paint, block_x0=1, block_x1=0, path_end=1, tile_end=tile_end)


def premultiplied(rng, alpha=None):
    if alpha is None:
        alpha = rng.choice([255, 255, rng.randint(1, 254)])
    red, green, blue = (rng.randint(0, alpha) for _ in range(3))
    return red | (green << 8) | (blue << 16) | (alpha << 24)


def random_profile(rng, low_px=-3.0, high_px=4.0):
    # steps of at most 700 levels per px keep every slope inside its 16-bit register
    cuts = sorted(rng.uniform(low_px, high_px) for _ in range(14))
    points = [(low_px - 0.5, 255.0)]
    for cut in cuts + [high_px + 0.5]:
        last_px, last_level = points[-1]
        reach = 700.0 * (cut - last_px)
        points.append((cut, rng.uniform(max(0.0, last_level - reach), min(255.0, last_level + reach))))
    return scale_profile(points)


def raw_profile(rng):
    # most breakpoints where stroke distances fall, a few far out
    breakpoints = sorted(rng.sample(range(-4000, 12000), 13) + rng.sample(range(-32768, 32768), 3))
    values = [rng.randint(0, 65535) for _ in range(16)]
    slopes = [rng.randint(-32768, 32767) for _ in range(16)]
    return breakpoints, values, slopes


def extreme_profile():
    breakpoints = [-32768, -20000, -4000, -1000, -300, -100, -10, -1, 0, 1, 10, 100, 300, 1000, 4000, 32767]
    values = [65535, 0, 65535, 32768, 0, 65535, 127, 128, 383, 384, 65408, 65407, 1, 0, 65535, 0]
    slopes = [-32768, 32767, -32768, 32767, 0, -1, 1, -32768, 32767, -300, 300, -32768, 32767, 12, -12, 32767]
    return breakpoints, values, slopes


def sweep_profile():
    # a steep edge around distance 0, then wide segments out to the last breakpoint's reach
    breakpoints = [-32768, -211, -105, 0, 105, 211, 600, 1500, 3000, 5000, 8000, 12000, 16000, 20000, 24000, 32767]
    values = [65535, 65535, 49600, 32700, 16400, 0, 7500, 11700, 28100, 14500, 40300, 18400, 32500, 16500, 38800, 8000]
    slopes = [0, -9600, -10300, -9900, -9917, 1234, 300, 700, -290, 413, -350, 181, -205, 357, 100, 52]
    return breakpoints, values, slopes


def clean(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)


def fitted_registers(profile):
    registers = profile_words(profile)
    if words_profile(registers) != tuple(profile):
        raise ValueError("profile does not fit its registers")
    return registers


def write_top_case(output, name, records, profile, clear_color, kind, blocks_per_record=0):
    # the model sees exactly the bits that the link and the ring carry
    records = [Record.unpack(rec.pack()) for rec in records]
    registers = fitted_registers(profile)
    beats = [beat for rec in records for beat in record_beats(rec)]
    tiles = render(records, registers, clear_color)
    evaluations = sum(1 for rec in records for _ in rec.blocks())

    folder = output / "top" / name
    folder.mkdir(parents=True)
    write_hex(folder / "beats.hex", beats, 32)
    write_hex(folder / "profile.hex", registers, 8)
    write_hex(folder / "clear.hex", [clear_color], 8)
    write_hex(folder / "tiles.hex", [beat for tile in tiles for beat in tile], 32)
    write_hex(folder / "meta.hex", [len(beats), len(tiles), evaluations, kind, blocks_per_record], 8)
    return "top/%s: %d records, %d evaluations, %d tiles" % (name, len(records), evaluations, len(tiles))


def write_lane_case(output, name, requests, profile):
    folder = output / "lane" / name
    folder.mkdir(parents=True)
    registers = fitted_registers(profile)
    lines, expected = [], []
    for rec, block_x, block_y, lane_x, lane_y in requests:
        rec = Record.unpack(rec.pack())
        lines.append(lane_request(rec, block_x, block_y, lane_x, lane_y))
        expected.append(evaluate(rec, block_x, block_y, lane_x, lane_y, profile))
    write_hex(folder / "requests.hex", lines, REQUEST_DIGITS)
    write_hex(folder / "expected.hex", expected, 2)
    write_hex(folder / "profile.hex", registers, 8)
    quadratics = sum(rec.quad for rec, *_ in requests)
    return "lane/%s: %d requests (%d quadratic)" % (name, len(requests), quadratics)


def ramp_strokes(pixel_x, pixel_y):
    """Capsules whose edge lies at each ramp offset from the pixel center, in four orientations.

    The axis is 32 px long, so the seed projection is exact and only the magnitude and
    the profile shape the result.
    """
    strokes = []
    for vertical in (0, 1):
        for side in (1, -1):
            for offset in RAMP_OFFSETS:
                across = side * (RAMP_HALF_WIDTH + offset)
                if vertical:
                    ends = [(pixel_x + across, pixel_y - 16.0), (pixel_x + across, pixel_y + 16.0)]
                else:
                    ends = [(pixel_x - 16.0, pixel_y + across), (pixel_x + 16.0, pixel_y + across)]
                strokes.append(capsule(ends[0], ends[1], RAMP_HALF_WIDTH, 0xFFFFFFFF))
    return strokes


def stroke_near(rng, pixel_x, pixel_y, quad, reach_px):
    half_width = rng.choice([rng.uniform(0.25, 1.0), rng.uniform(1.0, 4.0), rng.uniform(4.0, 12.0)])
    angle = rng.uniform(0.0, 2.0 * math.pi)
    across = rng.uniform(0.0, half_width + reach_px)
    base_x = pixel_x + across * math.cos(angle)
    base_y = pixel_y + across * math.sin(angle)
    along_x, along_y = -math.sin(angle), math.cos(angle)
    before = rng.uniform(-4.0, 24.0)
    after = rng.uniform(-4.0, 24.0)
    if before + after < 0:
        before = -after
    start = (base_x - before * along_x, base_y - before * along_y)
    end = (base_x + after * along_x, base_y + after * along_y)
    if not quad:
        return capsule(start, end, half_width, 0)
    bend = rng.uniform(-20.0, 20.0)
    middle = ((start[0] + end[0]) / 2 + bend * math.cos(angle), (start[1] + end[1]) / 2 + bend * math.sin(angle))
    return quadratic(start, middle, end, half_width, 0)


def random_fields(rng, quad):
    rec = Record()
    for name in ("ax", "ay", "bx", "by", "cx", "cy"):
        setattr(rec, name, rng.randint(-32768, 32767))
    for name in ("kaa", "kab", "kbb"):
        setattr(rec, name, rng.randint(-(1 << 23), (1 << 23) - 1))
    rec.seed_m = rng.randint(0, 65535)
    rec.seed_sh = rng.randint(0, 63)
    rec.half_width = rng.randint(0, 65535)
    rec.quad = quad
    return rec


def far_stroke(rng, quad):
    def corner():
        return (rng.choice([-1023.9, 1023.9, rng.uniform(-1024.0, 1023.9)]),
                rng.choice([-1023.9, 1023.9, rng.uniform(-1024.0, 1023.9)]))

    half_width = rng.choice([0.0, rng.uniform(0.0, 2.0), 155.0])
    if quad:
        return quadratic(corner(), corner(), corner(), half_width, 0)
    if rng.random() < 0.2:
        point = corner()
        return capsule(point, point, half_width, 0)
    return capsule(corner(), corner(), half_width, 0)


def short_line(rng, pixel_x, pixel_y, divisor_bits):
    """Quadratic with its control point midway, so its Newton divisor is kbb alone.

    The chord is sized so that kbb has the given bit length (1 to 7), which puts the
    normalizing shift and the step's range check at their small-exponent end.
    """
    while True:
        length = math.sqrt(rng.uniform(1 << (divisor_bits - 1), 1 << divisor_bits) / 16.0)
        angle = rng.uniform(0.0, 2.0 * math.pi)
        along_x, along_y = math.cos(angle), math.sin(angle)
        half_width = rng.uniform(0.3, 2.0)
        along = rng.uniform(-0.5, 1.5) * length
        across = half_width + rng.uniform(-1.0, 1.0)
        start = (pixel_x - along * along_x - across * along_y, pixel_y - along * along_y + across * along_x)
        middle = (start[0] + along_x * length / 2, start[1] + along_y * length / 2)
        end = (start[0] + along_x * length, start[1] + along_y * length)
        rec = quadratic(start, middle, end, half_width, 0)
        if rec.ax == 0 and rec.ay == 0 and rec.kbb.bit_length() == divisor_bits:
            return rec


def held_quadratic(rng, block_x, block_y, lane_x, lane_y, divisor, t_target, profile):
    """Quadratic whose first Newton pass alone moves t, from 0 towards t_target.

    The seed is 0, kbb is the first pass's divisor and kaa = -kbb, so the divisor is
    negative beyond t = 0.577 and the second and third passes keep t. A t_target
    above 1 gives a step beyond the step's range. The axis passes a few raw units
    from the pixel where t settles, and the half width puts the pixel on the
    profile's edge, so that one unit of t shows in the coverage.
    """
    px, py = pixel_center(block_x, block_y, lane_x, lane_y)
    settled = min(t_target, 1.0)
    axis_x = min(32000, int(round(math.sqrt(64.0 * divisor * t_target / settled))))
    reach = int(round(axis_x * settled)) + rng.randint(-24, 24)
    rec = Record(bx=axis_x, cx=px - reach, cy=py, kaa=-divisor, kbb=divisor, quad=1)
    trace = {}
    evaluate(rec, block_x, block_y, lane_x, lane_y, profile, trace)
    rec.half_width = min(65535, max(0, trace["magnitude"] + rng.randint(-150, 150)))
    return rec


def table_divisor(entry, fraction, exponent):
    return (((64 + entry) << FRACTION_BITS) + fraction) << (exponent - 15)


def range_divisor(rng):
    """Divisor and target for a first step of any size from 2^14 to about 2^38, at any exponent."""
    exponent = rng.randint(0, 22)
    divisor = rng.randrange(1 << exponent, 1 << (exponent + 1))
    room = (1 << 24) // divisor
    t_target = 2.0 ** rng.uniform(0.0, math.log2(max(room, 2)) - 0.1)
    return divisor, max(0.62, t_target)


def offset_capsule(rng, block_x, block_y, lane_x, lane_y, distance, radius_px):
    """Point capsule radius_px from the pixel, with the half width that gives about the wanted distance."""
    pixel_x = BLOCK_SIZE * block_x + lane_x + 0.5
    pixel_y = BLOCK_SIZE * block_y + lane_y + 0.5
    angle = rng.uniform(0.0, 2.0 * math.pi)
    point = (pixel_x + radius_px * math.cos(angle), pixel_y + radius_px * math.sin(angle))
    rec = capsule(point, point, 0.0, 0)
    trace = {}
    evaluate(rec, block_x, block_y, lane_x, lane_y, ramp_profile(), trace)
    rec.half_width = min(65535, max(0, trace["magnitude"] - distance))
    return rec


def lane_group(rng, lane_x, lane_y, count, make):
    requests = []
    for _ in range(count):
        block_x, block_y = rng.randrange(BLOCK_COLUMNS), rng.randrange(BLOCK_ROWS)
        pixel_x = BLOCK_SIZE * block_x + lane_x + 0.5
        pixel_y = BLOCK_SIZE * block_y + lane_y + 0.5
        quad = int(rng.random() < 0.5)
        requests.append((make(pixel_x, pixel_y, quad), block_x, block_y, lane_x, lane_y))
    return requests


def lane_positions(rng):
    positions = [(k % 4, k // 4) for k in range(16)]
    rng.shuffle(positions)
    return positions


def lane_cases(output):
    summaries = []

    # ramp edges at every lane, then strokes near the ramp
    rng = random.Random(101)
    requests = []
    for lane_x, lane_y in lane_positions(rng):
        group = []
        block_x, block_y = rng.randrange(BLOCK_COLUMNS), rng.randrange(BLOCK_ROWS)
        pixel_x = BLOCK_SIZE * block_x + lane_x + 0.5
        pixel_y = BLOCK_SIZE * block_y + lane_y + 0.5
        for rec in ramp_strokes(pixel_x, pixel_y):
            group.append((rec, block_x, block_y, lane_x, lane_y))
        group += lane_group(rng, lane_x, lane_y, 10, lambda x, y, q: stroke_near(rng, x, y, q, 1.0))
        rng.shuffle(group)
        requests += group
    summaries.append(write_lane_case(output, "ramp", requests, ramp_profile()))

    # stroke-shaped profiles
    rng = random.Random(202)
    profile = random_profile(rng)
    requests = []
    for lane_x, lane_y in lane_positions(rng):
        requests += lane_group(rng, lane_x, lane_y, 60, lambda x, y, q: stroke_near(rng, x, y, q, 6.0))
    summaries.append(write_lane_case(output, "random_a", requests, profile))

    # raw register profile, with some records of random fields
    rng = random.Random(303)
    profile = raw_profile(rng)
    requests = []
    for lane_x, lane_y in lane_positions(rng):
        requests += lane_group(
            rng, lane_x, lane_y, 50,
            lambda x, y, q: random_fields(rng, q) if rng.random() < 0.2 else stroke_near(rng, x, y, q, 40.0))
    summaries.append(write_lane_case(output, "random_b", requests, profile))

    # extreme registers, coordinates and field values
    rng = random.Random(404)
    requests = []

    def extreme_request(x, y, quad):
        choice = rng.random()
        if choice < 0.35:
            return random_fields(rng, quad)
        if choice < 0.7:
            return far_stroke(rng, quad)
        return stroke_near(rng, x, y, quad, 4.0)

    for lane_x, lane_y in lane_positions(rng):
        requests += lane_group(rng, lane_x, lane_y, 30, extreme_request)
    summaries.append(write_lane_case(output, "extreme", requests, extreme_profile()))

    # newton passes: every reciprocal entry, small divisors and steps past the range
    rng = random.Random(505)
    entries = [(entry, fraction) for entry in range(RECIP_ENTRIES)
               for fraction in (rng.randrange(1 << FRACTION_BITS), rng.randrange(256, 1 << FRACTION_BITS))]
    rng.shuffle(entries)
    per_lane = len(entries) // LANES
    requests = []
    for lane_x, lane_y in lane_positions(rng):
        group = []
        for _ in range(per_lane):
            entry, fraction = entries.pop()
            divisor = table_divisor(entry, fraction, rng.randint(18, 22))
            block_x, block_y = rng.randrange(BLOCK_COLUMNS), rng.randrange(BLOCK_ROWS)
            t_target = rng.uniform(0.62, 0.95)
            rec = held_quadratic(rng, block_x, block_y, lane_x, lane_y, divisor, t_target, ramp_profile())
            group.append((rec, block_x, block_y, lane_x, lane_y))
        for _ in range(8):
            divisor, t_target = range_divisor(rng)
            block_x, block_y = rng.randrange(BLOCK_COLUMNS), rng.randrange(BLOCK_ROWS)
            rec = held_quadratic(rng, block_x, block_y, lane_x, lane_y, divisor, t_target, ramp_profile())
            group.append((rec, block_x, block_y, lane_x, lane_y))
        for divisor_bits in range(1, 8):
            group += lane_group(rng, lane_x, lane_y, 2, lambda x, y, q: short_line(rng, x, y, divisor_bits))
        rng.shuffle(group)
        requests += group
    summaries.append(write_lane_case(output, "newton", requests, ramp_profile()))
    return summaries


def block_tiles(rng, targets, make):
    """One path a tile, each record confined to its own block, so every pixel shows one result.

    targets are (lane_x, lane_y, item) and make(block_x, block_y, lane_x, lane_y, item) gives
    the record aimed at that lane's pixel.
    """
    records = []
    for first in range(0, len(targets), TILE_BLOCKS):
        blocks = [(block_x, block_y) for block_y in range(BLOCK_ROWS) for block_x in range(BLOCK_COLUMNS)]
        rng.shuffle(blocks)
        for (block_x, block_y), (lane_x, lane_y, item) in zip(blocks, targets[first:first + TILE_BLOCKS]):
            rec = make(block_x, block_y, lane_x, lane_y, item)
            rec.block_x0, rec.block_x1, rec.block_y0, rec.block_y1 = block_x, block_x, block_y, block_y
            rec.paint = 0xFFFFFFFF
            records.append(rec)
        records[-1].path_end = 1
        records[-1].tile_end = 1
    return records


def lane_sweep(rng):
    profile = sweep_profile()
    lanes = [(k % BLOCK_SIZE, k // BLOCK_SIZE) for k in range(LANES)]
    breakpoints = profile[0] + [profile[0][-1] + 65535]
    gain = 256 * CORDIC_GAIN

    # every reciprocal entry in every lane
    targets = [(lane_x, lane_y, entry) for lane_x, lane_y in lanes for entry in range(RECIP_ENTRIES)]
    rng.shuffle(targets)

    def table_record(block_x, block_y, lane_x, lane_y, entry):
        divisor = table_divisor(entry, rng.randrange(256, 1 << FRACTION_BITS), rng.randint(18, 22))
        return held_quadratic(rng, block_x, block_y, lane_x, lane_y, divisor, rng.uniform(0.62, 0.95), profile)

    records = block_tiles(rng, targets, table_record)

    # every profile segment in every lane, then magnitudes up to the CORDIC's far range
    targets = [(lane_x, lane_y, segment) for lane_x, lane_y in lanes for segment in range(16)]
    targets += [(*rng.choice(lanes), -1) for _ in range(TILE_BLOCKS)]
    rng.shuffle(targets)

    def distance_record(block_x, block_y, lane_x, lane_y, segment):
        if segment >= 0:
            distance = rng.randrange(breakpoints[segment], breakpoints[segment + 1])
            reach = rng.uniform(max(0, distance), distance + 65535)
        else:
            reach = gain * rng.choice([rng.uniform(340.0, 388.0), rng.uniform(0.0, 340.0)])
            distance = rng.randrange(max(breakpoints[1], int(reach) - 65535), int(reach) + 1)
        return offset_capsule(rng, block_x, block_y, lane_x, lane_y, distance, reach / gain)

    records += block_tiles(rng, targets, distance_record)

    # small divisors and steps past the range
    targets = [(*rng.choice(lanes), rng.randint(0, 7)) for _ in range(TILE_BLOCKS)]

    def step_record(block_x, block_y, lane_x, lane_y, divisor_bits):
        if divisor_bits == 0:
            divisor, t_target = range_divisor(rng)
            return held_quadratic(rng, block_x, block_y, lane_x, lane_y, divisor, t_target, profile)
        pixel_x = BLOCK_SIZE * block_x + lane_x + 0.5
        pixel_y = BLOCK_SIZE * block_y + lane_y + 0.5
        rec = short_line(rng, pixel_x, pixel_y, divisor_bits)
        trace = {}
        evaluate(rec, block_x, block_y, lane_x, lane_y, profile, trace)
        rec.half_width = min(65535, max(0, trace["magnitude"] + rng.randint(-150, 150)))
        return rec

    records += block_tiles(rng, targets, step_record)
    return records, profile


def random_path(rng, paint, tile_end):
    records = []
    for _ in range(rng.randint(1, 5)):
        quad = rng.random() < 0.5
        x, y = rng.uniform(0.0, 64.0), rng.uniform(0.0, 32.0)
        reach = rng.uniform(1.0, 14.0)
        half_width = rng.uniform(0.3, 3.0)
        points = [(x, y)]
        for _ in range(2 if quad else 1):
            points.append((min(63.9, max(0.0, x + rng.uniform(-reach, reach))),
                           min(31.9, max(0.0, y + rng.uniform(-reach, reach)))))
        rec = make_segment(points, half_width, premultiplied(rng), int(quad))
        records.append(rec)
    if rng.random() < 0.2:
        records.append(marker(paint))
    records[-1].paint = paint
    records[-1].path_end = 1
    records[-1].tile_end = tile_end
    return records


def workload(rng, quad):
    records = []
    for _ in range(WORKLOAD_RECORDS):
        block_x = rng.randrange(BLOCK_COLUMNS - WORKLOAD_BLOCKS + 1)
        block_y = rng.randrange(BLOCK_ROWS)
        left = BLOCK_SIZE * block_x
        top = BLOCK_SIZE * block_y
        start = (left + rng.uniform(0.5, 3.5), top + rng.uniform(0.5, 3.5))
        end = (left + 8.0 + rng.uniform(0.5, 3.5), top + rng.uniform(0.5, 3.5))
        bounds = (block_x, block_x + WORKLOAD_BLOCKS - 1, block_y, block_y)
        half_width = rng.uniform(0.3, 0.9)
        if quad:
            control = (left + 6.0 + rng.uniform(-2.0, 2.0), top + rng.uniform(0.0, 4.0))
            rec = make_segment([start, control, end], half_width, 0x40302010, 1, bounds=bounds)
        else:
            rec = make_segment([start, end], half_width, 0x40302010, 0, bounds=bounds)
        records.append(rec)
    records[-1].path_end = 1
    records[-1].tile_end = 1
    return records


def top_cases(output):
    summaries = []
    ramp = ramp_profile()
    red, green, blue = 0xFF2020E0, 0xC000A000, 0x80602000

    records = [capsule((10.3, 6.7), (41.8, 21.2), 1.5, red, path_end=1, tile_end=1)]
    summaries.append(write_top_case(output, "capsule", records, ramp, 0x80402010, KIND_CAPSULES))

    records = [quadratic((6.0, 28.0), (30.0, -4.0), (58.0, 26.0), 2.0, green, path_end=1, tile_end=1)]
    summaries.append(write_top_case(output, "quadratic", records, ramp, 0, KIND_QUADRATICS))

    # a quadratic on block 5 and a path-end capsule on block 9, then a path on block 5
    records = [
        quadratic((19.0, 1.0), (22.0, 5.0), (25.0, 1.5), 1.0, red, bounds=(5, 5, 0, 0)),
        capsule((36.5, 1.0), (39.5, 3.0), 0.8, red, bounds=(9, 9, 0, 0), path_end=1),
        capsule((19.0, 3.5), (25.0, 0.5), 1.2, blue, bounds=(5, 5, 0, 0), path_end=1, tile_end=1),
    ]
    summaries.append(write_top_case(output, "quad_then_path_end", records, ramp, 0xFF000000, KIND_MIXED))

    records = [
        capsule((1.2, 9.6), (62.7, 11.1), 1.0, red, path_end=1),
        capsule((20.5, 22.0), (27.5, 22.5), 1.0, green, bounds=(5, 6, 5, 5)),
        quadratic((4.0, 26.0), (32.0, 18.0), (60.0, 27.0), 1.5, green, path_end=1, tile_end=1),
    ]
    summaries.append(write_top_case(output, "adjacent_blocks", records, ramp, 0xFF101010, KIND_MIXED))

    records = [
        capsule((30.0, 1.0), (30.0, 30.5), 0.9, blue, bounds=(7, 7, 0, 7)),
        capsule((29.0, 12.0), (30.5, 15.5), 1.0, blue, bounds=(7, 7, 3, 3)),
        capsule((28.5, 13.0), (31.0, 13.0), 0.6, blue, bounds=(7, 7, 3, 3), path_end=1),
        capsule((33.0, 2.0), (34.0, 29.0), 1.0, red, bounds=(8, 8, 0, 7), path_end=1, tile_end=1),
    ]
    summaries.append(write_top_case(output, "vertical_pair", records, ramp, 0, KIND_CAPSULES))

    # one path per ramp offset, each row of pixels at the offset from its edge
    records = []
    for n, offset in enumerate(RAMP_OFFSETS):
        row = 2 + 10 * n
        axis = row + 0.5 + RAMP_HALF_WIDTH + offset
        records.append(capsule((16.0, axis), (48.0, axis), RAMP_HALF_WIDTH, 0xFFFFFFFF, path_end=1))
    records[-1].tile_end = 1
    summaries.append(write_top_case(output, "ramp_edges", records, ramp, 0, KIND_CAPSULES))

    records = [
        capsule((8.0, 8.0), (50.0, 20.0), 2.0, red),
        marker(green),
        capsule((8.0, 24.0), (50.0, 6.0), 1.0, blue, path_end=1),
        marker(red, tile_end=1),
    ]
    summaries.append(write_top_case(output, "marker_path_end", records, ramp, 0xFF303030, KIND_CAPSULES))

    rng = random.Random(505)
    records = []
    for n in range(6):
        records += random_path(rng, premultiplied(rng, alpha=rng.randint(60, 255)), int(n == 5))
    summaries.append(write_top_case(output, "several_paths", records, ramp, 0xFF204060, KIND_MIXED))

    records = [
        capsule((4.0, 4.0), (60.0, 28.0), 2.5, red, path_end=1),
        quadratic((4.0, 28.0), (32.0, 0.0), (60.0, 28.0), 1.0, green, path_end=1, tile_end=1),
        capsule((4.0, 28.0), (60.0, 4.0), 1.5, blue, path_end=1),
        quadratic((10.0, 2.0), (32.0, 40.0), (54.0, 2.0), 0.7, red, path_end=1, tile_end=1),
    ]
    summaries.append(write_top_case(output, "two_tiles", records, ramp, 0xFF402000, KIND_MIXED))

    # the profile ends inside the box margin of a record, so no stroke is cut by its box
    rng = random.Random(606)
    profile = random_profile(rng, -2.0, 0.4)
    records = []
    for _ in range(4):
        paths = rng.randint(4, 8)
        for n in range(paths):
            records += random_path(rng, premultiplied(rng), int(n == paths - 1))
    summaries.append(write_top_case(output, "random", records, profile, premultiplied(rng), KIND_MIXED))

    rng = random.Random(707)
    summaries.append(write_top_case(
        output, "workload_capsule", workload(rng, False), ramp, 0, KIND_CAPSULES, WORKLOAD_BLOCKS))
    summaries.append(write_top_case(
        output, "workload_quad", workload(rng, True), ramp, 0, KIND_QUADRATICS, WORKLOAD_BLOCKS))

    rng = random.Random(808)
    records, profile = lane_sweep(rng)
    summaries.append(write_top_case(output, "lane_sweep", records, profile, 0, KIND_MIXED))
    return summaries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=CASES, help="folder to write instead of tests/cases")
    output = parser.parse_args().output
    for part in ("top", "lane"):
        clean(output / part)
    for line in top_cases(output) + lane_cases(output):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
