# ===========================================================================
# channel.py : 8PSK mapping, seeded AWGN and sample quantization
# ===========================================================================

import math
import random

SAMPLE_BITS = 6
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
SAMPLE_MASK = (1 << SAMPLE_BITS) - 1


def quantize(value):
    """Nearest integer (halves to even), saturated to the 6-bit range."""
    return max(SAMPLE_MIN, min(SAMPLE_MAX, round(value)))


def pack_beat(samples):
    """sym_data of one beat from (I0, Q0, I1, Q1)."""
    data = 0
    for position, sample in enumerate(samples):
        if not SAMPLE_MIN <= sample <= SAMPLE_MAX:
            raise ValueError(f"sample {sample} is outside the 6-bit range")
        data |= (sample & SAMPLE_MASK) << (SAMPLE_BITS * position)
    return data


def unpack_beat(data):
    """(I0, Q0, I1, Q1) of one beat of sym_data."""
    samples = []
    for position in range(4):
        raw = (data >> (SAMPLE_BITS * position)) & SAMPLE_MASK
        samples.append(raw - (1 << SAMPLE_BITS) if raw >> (SAMPLE_BITS - 1) else raw)
    return tuple(samples)


class Channel:
    """Seeded AWGN channel for 8PSK points of a given amplitude.

    Point j lies at amplitude * exp(i j pi / 4) in sample units, so the
    symbol energy Es is amplitude squared. The noise on each of I and Q has
    variance N0 / 2 for the given Es/N0 in dB, or is absent when es_n0_db is
    None. Gaussian values come from Box-Muller on random.Random, so a seed
    gives the same samples on every platform.
    """

    def __init__(self, amplitude, es_n0_db, seed):
        self.amplitude = amplitude
        self.es_n0_db = es_n0_db
        self.random = random.Random(seed)
        if es_n0_db is None:
            self.sigma = 0.0
        else:
            self.sigma = amplitude / math.sqrt(2.0 * 10.0 ** (es_n0_db / 10.0))

    def bits(self, count):
        return [self.random.getrandbits(1) for _ in range(count)]

    def gaussian_pair(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.random.random()))
        angle = 2.0 * math.pi * self.random.random()
        return radius * math.cos(angle), radius * math.sin(angle)

    def symbol(self, point):
        angle = point * math.pi / 4.0
        noise_i, noise_q = self.gaussian_pair()
        i = quantize(self.amplitude * math.cos(angle) + self.sigma * noise_i)
        q = quantize(self.amplitude * math.sin(angle) + self.sigma * noise_q)
        return i, q

    def beats(self, points):
        """sym_data of every beat for a list of point pairs (j0, j1)."""
        result = []
        for j0, j1 in points:
            i0, q0 = self.symbol(j0)
            i1, q1 = self.symbol(j1)
            result.append(pack_beat((i0, q0, i1, q1)))
        return result
