# Fixed-point helpers

def round_shift(value, shift):
    """Shift right by `shift` bits, rounding half away from zero."""
    if shift <= 0:
        return value << (-shift)
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def saturate(value, bits):
    """Clamp to a signed range of `bits` bits, symmetric: +-(2**(bits-1) - 1)."""
    limit = (1 << (bits - 1)) - 1
    if value > limit:
        return limit
    if value < -limit:
        return -limit
    return value


def clamp_unsigned(value, bits):
    if value < 0:
        return 0
    limit = (1 << bits) - 1
    if value > limit:
        return limit
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_field(word, low, width):
    return to_signed(field(word, low, width), width)
