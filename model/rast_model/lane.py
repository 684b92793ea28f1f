from .fixed import wrap, clamp

T_ONE = 1 << 14
NEWTON_PASSES = 3
CORDIC_ITERATIONS = 16
CORDIC_SHIFT = 6
CORDIC_WIDTH = 27
MAGNITUDE_SHIFT = 3
CORDIC_GAIN = 1.0
for _i in range(CORDIC_ITERATIONS):
    CORDIC_GAIN *= (1.0 + 2.0 ** (-2 * _i)) ** 0.5
PROFILE_SEGMENTS = 16
PROFILE_SLOPE_SHIFT = 6


def _reciprocal_tables():
    exact = [((1 << 23) + (64 + i)) // (2 * (64 + i)) for i in range(65)]
    values = [min(65535, exact[i]) for i in range(64)]
    slopes = [exact[i] - exact[i + 1] for i in range(64)]
    return values, slopes


RECIP_VALUE, RECIP_SLOPE = _reciprocal_tables()


def pixel_center(block_x, block_y, lane_x, lane_y):
    return ((4 * block_x + lane_x) * 32 + 16, (4 * block_y + lane_y) * 32 + 16)


def seed(rec, px, py):
    wx = wrap(px - rec.cx, 17)
    wy = wrap(py - rec.cy, 17)
    dx = wrap(rec.ax + rec.bx, 17)
    dy = wrap(rec.ay + rec.by, 17)
    dot = wx * dx + wy * dy
    if dot <= 0:
        t0 = 0
    else:
        t0 = min((dot * rec.seed_m) >> rec.seed_sh, T_ONE)
    aw = rec.ax * wx + rec.ay * wy
    bw = rec.bx * wx + rec.by * wy
    k3 = rec.kaa
    k2 = rec.kab
    k1 = wrap(rec.kbb - (aw >> 5), 32)
    k0 = wrap(-(bw >> 6), 32)
    return t0, (k3, k2, k1, k0)


def newton_pass(t, constants):
    k3, k2, k1, k0 = constants
    k3d = wrap(3 * k3, 32)
    k2d = wrap(2 * k2, 32)
    u3 = wrap(((k3 * t) >> 14) + k2, 32)
    v3 = wrap(((k3d * t) >> 14) + k2d, 32)
    u2 = wrap(((u3 * t) >> 14) + k1, 32)
    gp = wrap(((v3 * t) >> 14) + k1, 32)
    g = wrap(((u2 * t) >> 14) + k0, 32)
    if gp <= 0:
        return t
    exponent = gp.bit_length() - 1
    if exponent <= 15:
        mantissa = gp << (15 - exponent)
    else:
        mantissa = gp >> (exponent - 15)
    index = (mantissa >> 9) & 63
    fraction = mantissa & 511
    reciprocal = RECIP_VALUE[index] - ((RECIP_SLOPE[index] * fraction) >> 9)
    step = clamp((g * reciprocal) >> (exponent + 2), -32768, 32767)
    return clamp(t - step, 0, T_ONE)


def point_offset(rec, t, px, py):
    hx = wrap(((rec.ax * t) >> 14) + rec.bx, 18)
    hy = wrap(((rec.ay * t) >> 14) + rec.by, 18)
    qx = wrap(((hx * t) >> 14) + rec.cx, 18)
    qy = wrap(((hy * t) >> 14) + rec.cy, 18)
    return wrap(qx - px, 18), wrap(qy - py, 18)


def cordic_magnitude(ox, oy):
    x = abs(ox) << CORDIC_SHIFT
    y = oy << CORDIC_SHIFT
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
    # guard bits keep the floor of each shift from biasing the result
    return (x + (1 << (MAGNITUDE_SHIFT - 1))) >> MAGNITUDE_SHIFT


def coverage(distance, profile):
    breakpoints, values, slopes = profile
    segment = 0
    for j in range(PROFILE_SEGMENTS):
        if breakpoints[j] <= distance:
            segment = j
    delta = clamp(distance - breakpoints[segment], 0, 65535)
    level = values[segment] + ((slopes[segment] * delta) >> PROFILE_SLOPE_SHIFT)
    return clamp((level + 128) >> 8, 0, 255)


def evaluate(rec, block_x, block_y, lane_x, lane_y, profile, trace=None):
    px, py = pixel_center(block_x, block_y, lane_x, lane_y)
    t, constants = seed(rec, px, py)
    if trace is not None:
        trace["t0"] = t
        trace["constants"] = constants
    if rec.quad:
        for n in range(NEWTON_PASSES):
            t = newton_pass(t, constants)
            if trace is not None:
                trace["t%d" % (n + 1)] = t
    ox, oy = point_offset(rec, t, px, py)
    magnitude = cordic_magnitude(ox, oy)
    distance = wrap(magnitude - rec.half_width, 25)
    if trace is not None:
        trace.update(t=t, ox=ox, oy=oy, magnitude=magnitude, distance=distance)
    return coverage(distance, profile)
