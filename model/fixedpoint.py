# =============================================================================
# fixedpoint.py  Two's complement arithmetic for the model
# =============================================================================


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def field(value, bits):
    return value & ((1 << bits) - 1)


def signed_field(word, low, bits):
    return wrap(word >> low, bits)
