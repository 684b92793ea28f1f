import math
import random

from rast_model.lane import CORDIC_GAIN, T_ONE, coverage, cordic_magnitude, evaluate
from rast_model.profile import profile_registers, ramp_profile
from rast_model.record import make_segment
from rast_model.tile import profile_from_registers

RAMP_OFFSETS = (-0.25, 0.0, 0.25)
RAMP_HALF_WIDTH = 2.0
FLAT_PROFILE = ([0] * 16, [0] * 16, [0] * 16)


def ramp_coverage(offset, vertical, side):
    block_x, block_y, lane_x, lane_y = 5, 3, 1, 2
    pixel_x = 4 * block_x + lane_x + 0.5
    pixel_y = 4 * block_y + lane_y + 0.5
    across = side * (RAMP_HALF_WIDTH + offset)
    if vertical:
        ends = [(pixel_x + across, pixel_y - 16.0), (pixel_x + across, pixel_y + 16.0)]
    else:
        ends = [(pixel_x - 16.0, pixel_y + across), (pixel_x + 16.0, pixel_y + across)]
    rec = make_segment(ends, RAMP_HALF_WIDTH, 0, 0)
    return evaluate(rec, block_x, block_y, lane_x, lane_y, ramp_profile())


def test_ramp_registers():
    breakpoints, values, slopes = ramp_profile()
    assert (breakpoints[0], breakpoints[1]) == (-211, 211)
    assert (values[0], values[1]) == (65280, 0)
    assert (slopes[0], slopes[1]) == (-9910, 0)
    registers = profile_registers(ramp_profile())
    assert registers[0] == 0xD94AFF2D
    assert registers[1] == 0xFF00
    assert profile_from_registers(registers) == ramp_profile()


def test_ramp_with_edge_below_pixel():
    assert [ramp_coverage(offset, False, 1) for offset in RAMP_OFFSETS] == [191, 127, 63]


def test_ramp_other_orientations():
    for vertical, side in ((False, -1), (True, 1), (True, -1)):
        assert [ramp_coverage(offset, vertical, side) for offset in RAMP_OFFSETS] == [190, 127, 63]


def test_ramp_near_ideal():
    ideal = [255 * (0.5 - offset) for offset in RAMP_OFFSETS]
    for vertical in (False, True):
        for side in (1, -1):
            for offset, target in zip(RAMP_OFFSETS, ideal):
                assert abs(ramp_coverage(offset, vertical, side) - target) <= 2


def cordic_error(ox, oy):
    return cordic_magnitude(ox, oy) - CORDIC_GAIN * 8 * math.hypot(ox, oy)


def test_cordic_small_offsets():
    for ox in range(-64, 65):
        for oy in range(-64, 65):
            assert -1.0 <= cordic_error(ox, oy) <= 2.0


def test_cordic_full_range():
    rng = random.Random(3)
    edges = [-(1 << 17), (1 << 17) - 1, 0, 1, -1]
    for _ in range(20000):
        ox = rng.choice(edges + [rng.randint(-(1 << 17), (1 << 17) - 1)])
        oy = rng.randint(-(1 << 17), (1 << 17) - 1)
        assert -1.0 <= cordic_error(ox, oy) <= 2.0


def curve_point(rec, t):
    return (rec.ax * t + rec.bx) * t + rec.cx, (rec.ay * t + rec.by) * t + rec.cy


def nearest_distance(rec, px, py):
    def distance(t):
        x, y = curve_point(rec, t)
        return math.hypot(x - px, y - py)

    steps = 256
    best = min(range(steps + 1), key=lambda i: distance(i / steps))
    low, high = max(0, best - 1) / steps, min(steps, best + 1) / steps
    return min(distance(low + (high - low) * i / steps) for i in range(steps + 1)) / 32


CURVES = [
    [(4.0, 4.0), (30.0, 28.0), (60.0, 6.0)],
    [(2.0, 30.0), (20.0, 2.0), (40.0, 30.0)],
    [(5.0, 20.0), (32.0, 20.0), (58.0, 4.0)],
    [(8.0, 2.0), (56.0, 16.0), (8.0, 30.0)],
]


def test_newton_reaches_nearest_point():
    # three passes from the chord seed land within 0.02 px of the nearest point
    # for every pixel within 3 px of these curves
    rng = random.Random(4)
    for points in CURVES:
        rec = make_segment(points, 1.0, 0, 1)
        checked = 0
        for _ in range(400):
            x, y = rng.randrange(64), rng.randrange(32)
            px, py = 32 * x + 16, 32 * y + 16
            nearest = nearest_distance(rec, px, py)
            if nearest > 3.0:
                continue
            steps = {}
            evaluate(rec, x // 4, y // 4, x % 4, y % 4, FLAT_PROFILE, trace=steps)
            qx, qy = curve_point(rec, steps["t"] / T_ONE)
            assert math.hypot(qx - px, qy - py) / 32 - nearest <= 0.02
            checked += 1
        assert checked > 40


def test_capsule_distance():
    # seed truncation and CORDIC together stay within 0.07 px of the exact distance
    rng = random.Random(5)
    for _ in range(3000):
        start = (rng.uniform(-8.0, 72.0), rng.uniform(-8.0, 40.0))
        end = (rng.uniform(-8.0, 72.0), rng.uniform(-8.0, 40.0))
        rec = make_segment([start, end], 1.0, 0, 0)
        x, y = rng.randrange(64), rng.randrange(32)
        steps = {}
        evaluate(rec, x // 4, y // 4, x % 4, y % 4, FLAT_PROFILE, trace=steps)
        exact = nearest_distance(rec, 32 * x + 16, 32 * y + 16) - rec.half_width / (256 * CORDIC_GAIN)
        assert abs(steps["distance"] / (256 * CORDIC_GAIN) - exact) <= 0.07


def test_profile_segments_and_rounding():
    breakpoints = [-100 + 20 * j for j in range(16)]
    values = [256 * j + 127 for j in range(16)]
    slopes = [0] * 15 + [64]
    profile = (breakpoints, values, slopes)
    assert coverage(-5000, profile) == 0
    assert coverage(-100, profile) == 0
    assert coverage(-81, profile) == 0
    assert coverage(-80, profile) == 1
    assert coverage(199, profile) == 14
    assert coverage(200, profile) == 15
    assert coverage(201, profile) == 16
    assert coverage(1 << 20, profile) == 255
