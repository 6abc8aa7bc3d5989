# =============================================================================
# transmitter.py  CDM transmitter, multipath channel and ADC
# =============================================================================

import cmath
import math
import random

import codes

SAMPLES_PER_SYMBOL = 128
ADC_MIN = -32
ADC_MAX = 31


class Path:
    """One propagation path, delay in half-chips of sample index.

    A drifting path stops at end_delay when one is given.
    """

    def __init__(self, antenna, delay, gain, drift=0.0, phase=0.0, end_delay=None):
        self.antenna = antenna
        self.delay = delay
        self.gain = gain
        self.drift = drift
        self.phase = phase
        self.end_delay = end_delay

    def delay_at(self, sample):
        value = self.delay + self.drift * sample
        if self.end_delay is not None and (value - self.end_delay) * self.drift > 0:
            return self.end_delay
        return value


class Transmitter:
    """Pilot plus four QPSK data codes, chips with a triangular pulse."""

    def __init__(self, seed, code_select=0x04030201, scramble_seed=0x3FF,
                 pilot_amplitude=1.0, data_amplitude=0.5):
        self.random = random.Random(seed)
        self.codes = code_set_signs(code_select, scramble_seed)
        self.pilot_amplitude = pilot_amplitude
        self.data_amplitude = data_amplitude
        self.symbols = {}

    def data_symbol(self, symbol, code):
        key = (symbol, code)
        if key not in self.symbols:
            real = self.random.choice((-1, 1))
            imag = self.random.choice((-1, 1))
            self.symbols[key] = complex(real, imag) / math.sqrt(2)
        return self.symbols[key]

    def chip(self, chip_index):
        symbol, chip = divmod(chip_index, codes.CHIPS_PER_SYMBOL)
        value = self.pilot_amplitude * self.codes[0][chip]
        for code in range(1, 5):
            value += self.data_amplitude * self.data_symbol(symbol, code) * self.codes[code][chip]
        return value

    def waveform(self, first_chip, last_chip):
        return {c: self.chip(c) for c in range(first_chip, last_chip + 1)}


def code_set_signs(code_select, scramble_seed):
    return [[1 - 2 * bit for bit in bits] for bits in codes.code_set(code_select, scramble_seed)]


def interpolate(chips, time):
    """Chip c peaks at half-chip 2c and falls linearly to 0 at 2c +- 2."""
    base = math.floor(time / 2)
    fraction = time / 2 - base
    return chips[base] * (1 - fraction) + chips[base + 1] * fraction


def make_samples(transmitter, paths, count, carrier_offset=0.0, noise=(0.0, 0.0),
                 scale=1.0, noise_seed=1):
    """Quantised adc_sample words for sample indexes 0 .. count-1.

    carrier_offset is in cycles per sample; noise holds the standard deviation
    per component and antenna in LSB.
    """
    noise_random = random.Random(noise_seed)
    longest = max(max(p.delay_at(0), p.delay_at(count)) for p in paths)
    shortest = min(min(p.delay_at(0), p.delay_at(count)) for p in paths)
    chips = transmitter.waveform(int(math.floor((-longest) / 2)) - 4,
                                 int(math.ceil((count - shortest) / 2)) + 4)
    words = []
    clipped = 0
    peak = 0.0
    for sample in range(count):
        rotation = cmath.exp(2j * math.pi * carrier_offset * sample)
        values = [0j, 0j]
        for path in paths:
            time = sample - path.delay_at(sample)
            values[path.antenna] += path.gain * cmath.exp(1j * path.phase) * interpolate(chips, time)
        word = 0
        for antenna in range(2):
            value = values[antenna] * rotation * scale
            value += complex(noise_random.gauss(0, noise[antenna]), noise_random.gauss(0, noise[antenna]))
            for part, shift in ((value.real, 0), (value.imag, 6)):
                peak = max(peak, abs(part))
                level = int(round(part))
                if level < ADC_MIN or level > ADC_MAX:
                    clipped += 1
                    level = min(ADC_MAX, max(ADC_MIN, level))
                word |= (level & 0x3F) << (shift + 12 * antenna)
        words.append(word)
    return words, clipped, peak
