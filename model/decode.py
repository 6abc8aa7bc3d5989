# =============================================================================
# decode.py  Transmitted symbol check of combined output
# =============================================================================

import math

from fixedpoint import wrap


def transmitted_symbol(path, end_sample):
    """Index of the transmitted symbol whose last sample is end_sample on this path."""
    return int(math.floor((end_sample - path.delay_at(end_sample) + 1) / 128 + 0.5)) - 1


def check(result, transmitter, paths_by_tag):
    """Count aligned and correct combined symbols.

    Returns (symbols with contributors, misaligned symbols, wrong quadrant words).
    """
    combined = 0
    misaligned = 0
    wrong = 0
    for entry in result.combine_log:
        if len(entry) < 4 or not entry[2]:
            continue
        combined += 1
        origins = set()
        for _, (weight, symbols, (end_sample, tag)) in entry[2]:
            if tag in paths_by_tag:
                origins.add(transmitted_symbol(paths_by_tag[tag], end_sample))
        if not origins:
            continue
        if len(origins) != 1:
            misaligned += 1
            continue
        symbol = origins.pop()
        for word in entry[3]:
            code = (word >> 30) + 1
            expected = transmitter.data_symbol(symbol, code)
            value_i = wrap(word >> 11, 11)
            value_q = wrap(word, 11)
            if (value_i > 0) != (expected.real > 0) or (value_q > 0) != (expected.imag > 0):
                wrong += 1
    return combined, misaligned, wrong
