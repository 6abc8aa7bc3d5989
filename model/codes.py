# =============================================================================
# codes.py  NCO table, scrambling and Walsh codes
# =============================================================================

import math

CHIPS_PER_SYMBOL = 64
TABLE_SIZE = 256


def cosine_table():
    return [round(127 * math.cos(2 * math.pi * i / TABLE_SIZE)) for i in range(TABLE_SIZE)]


def sine_table():
    return [round(127 * math.sin(2 * math.pi * i / TABLE_SIZE)) for i in range(TABLE_SIZE)]


def scramble_bits(seed):
    state = seed & 0x3FF
    bits = []
    for _ in range(CHIPS_PER_SYMBOL):
        bits.append(state & 1)
        feedback = (state ^ (state >> 3)) & 1
        state = (state >> 1) | (feedback << 9)
    return bits


def parity(value):
    return bin(value).count("1") & 1


def code_bits(walsh, seed):
    scramble = scramble_bits(seed)
    return [parity(walsh & chip) ^ scramble[chip] for chip in range(CHIPS_PER_SYMBOL)]


def walsh_indices(code_select):
    return [0] + [(code_select >> (8 * j)) & 0x3F for j in range(4)]


def code_set(code_select, seed):
    """Bits of the pilot and the four data codes, pilot first."""
    return [code_bits(walsh, seed) for walsh in walsh_indices(code_select)]
