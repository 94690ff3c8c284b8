# ===========================================================================
# metrics.py : front-end symbol metrics
# ===========================================================================

from .channel import unpack_beat

COSINE = (16, 11, 0, -11, -16, -11, 0, 11)
SINE = (0, 11, 16, 11, 0, -11, -16, -11)
METRIC_MAX = 15


def symbol_metrics(i, q, shift):
    """Eight 4-bit costs m[0..7] of one symbol with samples i and q."""
    correlation = [i * COSINE[j] + q * SINE[j] for j in range(8)]
    best = max(correlation)
    return [min(METRIC_MAX, (best - r) >> shift) for r in correlation]


def metric_word(metrics):
    """32-bit metric word with m[j] in bits 4j+3 to 4j."""
    word = 0
    for j, metric in enumerate(metrics):
        word |= metric << (4 * j)
    return word


def word_metrics(word):
    """Inverse of metric_word."""
    return [(word >> (4 * j)) & 0xF for j in range(8)]


def beat_metrics(data, shift):
    """Metric words (symbol 0, symbol 1) of one beat of sym_data.

    This is what the front end writes to sm[q][0] and sm[q][1] for the step.
    """
    i0, q0, i1, q1 = unpack_beat(data)
    return metric_word(symbol_metrics(i0, q0, shift)), metric_word(symbol_metrics(i1, q1, shift))
