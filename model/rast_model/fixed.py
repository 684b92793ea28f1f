def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def mul255(a, b):
    # round half up of a * b / 255, exact for 8-bit operands
    x = a * b + 128
    return (x + (x >> 8)) >> 8
