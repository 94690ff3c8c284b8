# ===========================================================================
# modular.py : modulo-1024 state metric arithmetic
# ===========================================================================

import numpy as np

MODULUS = 1024
HALF_RANGE = 512

# Largest spread seen for each kind of compared set since the last reset
peak_spread = {}


class SpreadError(ArithmeticError):
    """A set of values compared modulo 1,024 spreads over 512 or more."""


def less(a, b):
    """Modular comparison: a is less than b when (a - b) mod 1024 is at least 512."""
    return ((np.asarray(a) - np.asarray(b)) % MODULUS) >= HALF_RANGE


def modular_min(values, label, axis=-1):
    """Least of each set along axis, by the modular comparison.

    Raises SpreadError when any set spreads over 512 or more, because the
    minimum then depends on the order of the comparisons.
    """
    values = np.asarray(values) % MODULUS
    reference = np.take(values, [0], axis=axis)
    offset = (values - reference + HALF_RANGE) % MODULUS - HALF_RANGE
    least = (reference + offset.min(axis=axis, keepdims=True)) % MODULUS
    spread = ((values - least) % MODULUS).max(axis=axis)
    worst = int(spread.max()) if spread.size else 0
    if worst > peak_spread.get(label, -1):
        peak_spread[label] = worst
    if worst >= HALF_RANGE:
        raise SpreadError(f"{label}: values compared modulo {MODULUS} spread over {worst}")
    return np.squeeze(least, axis=axis)


def record_spread(values, label, axis=-1):
    """Note the largest spread of the sets along axis without raising."""
    values = np.asarray(values) % MODULUS
    reference = np.take(values, [0], axis=axis)
    offset = (values - reference + HALF_RANGE) % MODULUS - HALF_RANGE
    least = (reference + offset.min(axis=axis, keepdims=True)) % MODULUS
    worst = int(((values - least) % MODULUS).max()) if values.size else 0
    peak_spread[label] = max(worst, peak_spread.get(label, -1))


def check_spread(values, label, axis=-1):
    """Raise SpreadError when any set along axis spreads over 512 or more."""
    modular_min(values, label, axis)


def reset_peaks():
    peak_spread.clear()
