"""Fixed-point rounding and saturation for the reference models."""


def round_shift(value, shift):
    """Shift right by shift bits, rounding to nearest with ties away from zero."""
    value = int(value)
    shift = int(shift)
    if shift <= 0:
        return value << (-shift)
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat(value, bits):
    """Clamp to the signed range of a bits-wide two's complement word."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return int(value)


def round_sat(value, shift, bits):
    """Round away from zero by shift bits, then saturate to bits."""
    return sat(round_shift(value, shift), bits)


def wrap(value, bits):
    """Two's complement wrap to bits (signed result)."""
    mask = (1 << bits) - 1
    value = int(value) & mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    """Bit pattern of a signed value in bits."""
    return int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    """Signed value of a bits-wide bit pattern."""
    return wrap(value, bits)
