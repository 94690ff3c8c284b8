# ===========================================================================
# test_maxstar.py : final-revision subset metric tests
# ===========================================================================

import itertools

import numpy as np

from model import frame, maxstar
from model.channel import Channel
from model.decoder import decode_frame, subset_metrics
from model.metrics import metric_word

# ---------------------------------------------------------------------------
# Worked example
# ---------------------------------------------------------------------------

# Subset 0 uses the even points of both symbols: j0 = 4 u1 + 2 u0 and
# j1 = 4 u2 + 2 u0. Odd points are 15 and do not enter subset 0.
EXAMPLE_FIRST = [2, 15, 5, 15, 3, 15, 9, 15]
EXAMPLE_SECOND = [1, 15, 1, 15, 4, 15, 0, 15]

# P[0][u] for u = 0 to 7, and the tree by hand:
#   level 1: (3, 6) -> 3, (4, 10) -> 4, (6, 5) -> 5 - 1 = 4, (7, 9) -> 7
#   level 2: (3, 4) -> 3 - 1 = 2, (4, 7) -> 4
#   level 3: (2, 4) -> 2
EXAMPLE_PAIR_SUMS = [3, 6, 4, 10, 6, 5, 7, 9]
EXAMPLE_SUBSET_0 = 2
EXAMPLE_BASE_SUBSET_0 = 3


def test_pair_sums_of_the_example():
    sums = maxstar.pair_sums(EXAMPLE_FIRST, EXAMPLE_SECOND)
    assert list(sums[0]) == EXAMPLE_PAIR_SUMS


def test_example_matches_the_hand_result():
    subset, best = maxstar.subset_metrics(EXAMPLE_FIRST, EXAMPLE_SECOND)
    assert subset[0] == EXAMPLE_SUBSET_0
    assert best[0] == 0


def test_example_differs_from_the_base_minimum():
    subset, best = subset_metrics(EXAMPLE_FIRST, EXAMPLE_SECOND)
    assert subset[0] == EXAMPLE_BASE_SUBSET_0 != EXAMPLE_SUBSET_0
    assert best[0] == 0


def test_step_subsets_reads_metric_words():
    subset, best = maxstar.step_subsets(metric_word(EXAMPLE_FIRST), metric_word(EXAMPLE_SECOND))
    assert subset[0] == EXAMPLE_SUBSET_0
    assert best[0] == 0


# ---------------------------------------------------------------------------
# Pairwise operation
# ---------------------------------------------------------------------------

def test_pairwise_operation_on_every_pair_of_values():
    for a, b in itertools.product(range(31), repeat=2):
        distance = abs(a - b)
        expected = max(0, min(a, b) - (1 if distance <= 1 else 0))
        assert maxstar.max_star(a, b) == expected
        assert maxstar.max_star(b, a) == expected


def test_result_is_clamped_at_zero():
    assert maxstar.max_star(0, 0) == 0
    assert maxstar.max_star(0, 1) == 0
    assert maxstar.max_star(1, 1) == 0


# ---------------------------------------------------------------------------
# Against the base revision
# ---------------------------------------------------------------------------

def random_metrics(seed, count):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 16, size=(count, 8)), rng.integers(0, 16, size=(count, 8))


def tree_by_loops(sums):
    """The tree written out level by level with plain integers."""
    level = [int(x) for x in sums]
    while len(level) > 1:
        joined = []
        for p in range(len(level) // 2):
            a, b = level[2 * p], level[2 * p + 1]
            joined.append(max(0, min(a, b) - (1 if abs(a - b) <= 1 else 0)))
        level = joined
    return level[0]


def test_tree_order_matches_a_scalar_reference():
    first, second = random_metrics(11, 500)
    subset, _ = maxstar.subset_metrics(first, second)
    sums = maxstar.pair_sums(first, second)
    for step in range(first.shape[0]):
        for c in range(8):
            assert subset[step, c] == tree_by_loops(sums[step, c])


def test_index_is_unchanged_and_metric_is_within_three_below_the_minimum():
    first, second = random_metrics(12, 5000)
    subset, best = maxstar.subset_metrics(first, second)
    base_subset, base_best = subset_metrics(first, second)
    assert (best == base_best).all()
    assert (subset <= base_subset).all()
    assert (subset >= np.maximum(0, base_subset - 3)).all()
    assert (subset < base_subset).any()


def test_metric_equals_the_minimum_when_pair_sums_are_far_apart():
    # Pair sums 0, 2, 4 and so on: no two operands of any level are within one
    sums = np.arange(0, 16, 2)
    assert tree_by_loops(sums) == 0
    sums = np.arange(3, 19, 2)
    assert tree_by_loops(sums) == 3


def test_decoded_frame_differs_only_through_the_subset_rule():
    channel = Channel(20, 7.0, 1701)
    bits = channel.bits(frame.FRAME_BITS)
    beats = channel.beats(frame.encode_frame(bits))
    base = decode_frame(beats, 5, 4)
    final = maxstar.decode_final(beats, 5, 4)
    assert decode_frame(beats, 5, 4, subset_rule=subset_metrics) == base
    assert final != base


def test_moderate_frame_decodes_without_error():
    channel = Channel(20, 11.0, 1800)
    bits = channel.bits(frame.FRAME_BITS)
    beats = channel.beats(frame.encode_frame(bits))
    assert maxstar.decode_final(beats, 5, 4) == frame.pack_words(bits)
