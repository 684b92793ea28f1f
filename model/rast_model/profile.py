from .lane import CORDIC_GAIN, PROFILE_SEGMENTS, PROFILE_SLOPE_SHIFT


def scale_profile(points):
    """Register values from an unscaled piecewise-linear profile.

    points: up to 16 (distance_px, coverage) breakpoints, increasing in distance.
    The last point's coverage holds beyond it.
    """
    points = list(points)
    while len(points) < PROFILE_SEGMENTS:
        points.append((points[-1][0] + 1.0, points[-1][1]))
    breakpoints, values, slopes = [], [], []
    for j in range(PROFILE_SEGMENTS):
        distance, level = points[j]
        breakpoints.append(int(round(distance * 256 * CORDIC_GAIN)))
        values.append(int(round(level * 256)))
        if j + 1 < len(points):
            next_distance, next_level = points[j + 1]
            per_px = (next_level - level) * 256 / (next_distance - distance)
        else:
            per_px = 0.0
        slopes.append(int(round(per_px * (1 << PROFILE_SLOPE_SHIFT) / (256 * CORDIC_GAIN))))
    for name, fields, low, high in (("breakpoint", breakpoints, -32768, 32767),
                                    ("value", values, 0, 65535),
                                    ("slope", slopes, -32768, 32767)):
        for field in fields:
            if not low <= field <= high:
                raise ValueError("profile %s %d does not fit its register" % (name, field))
    return breakpoints, values, slopes


def ramp_profile(inner_px=-0.5, outer_px=0.5):
    return scale_profile([(inner_px, 255.0), (outer_px, 0.0)])


def profile_registers(profile):
    breakpoints, values, slopes = profile
    registers = {}
    for j in range(PROFILE_SEGMENTS):
        registers[2 * j] = ((slopes[j] & 0xFFFF) << 16) | (breakpoints[j] & 0xFFFF)
        registers[2 * j + 1] = values[j] & 0xFFFF
    return registers
