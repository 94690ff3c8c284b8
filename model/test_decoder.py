# ===========================================================================
# test_decoder.py : decoder arithmetic, schedule and error-rate tests
# ===========================================================================

import numpy as np
import pytest

from model import frame
from model.channel import Channel
from model.decoder import (
    HARDWARE_ORDER, bus_states, decode_frame, frame_metrics, initial_alpha, initial_beta_end,
    inner_half_iteration, known_start, outer_half_iteration, state_bus, step_subsets,
)
from model.metrics import word_metrics
from model import modular
from model.modular import SpreadError, less, modular_min

# Moderate channel at which frames decode without error
AMPLITUDE = 20
MODERATE_ES_N0_DB = 11.0


def noisy_frame(es_n0_db, seed, amplitude=AMPLITUDE):
    channel = Channel(amplitude, es_n0_db, seed)
    bits = channel.bits(frame.FRAME_BITS)
    return bits, channel.beats(frame.encode_frame(bits))


# ---------------------------------------------------------------------------
# Modular arithmetic
# ---------------------------------------------------------------------------

def test_modular_comparison():
    assert less(1000, 10)
    assert not less(10, 1000)
    assert not less(5, 5)
    assert less(0, 511)
    assert not less(511, 0)


def test_modular_min_across_the_wrap():
    assert modular_min([1000, 100, 20], "test") == 1000
    assert modular_min([3, 3, 514], "test") == 3


def test_spread_check_fails_at_512():
    modular_min([0, 511], "test")
    with pytest.raises(SpreadError):
        modular_min([0, 512], "test")
    with pytest.raises(SpreadError):
        modular_min([0, 300, 600], "test")


def test_spreads_stay_within_the_stated_bounds():
    # Bounds derived in the specification, Outer SISO section
    bounds = {
        "inner state metrics": 221,
        "inner output sums": 472,
        "outer state metrics": 191,
        "outer bit sums": 445,
    }
    modular.reset_peaks()
    for es_n0_db, seed in ((4.0, 41), (8.0, 42), (None, 43)):
        _, beats = noisy_frame(es_n0_db, seed)
        decode_frame(beats, 3, 4)
    _, beats = noisy_frame(None, 44, amplitude=40)
    decode_frame(beats, 1, 0)
    for label, bound in bounds.items():
        assert 0 < modular.peak_spread[label] <= bound, label


def test_spread_check_fails_in_a_half_iteration():
    zero_words = [0] * frame.SUB_BLOCK_STEPS
    # States 0, 2, 4 and 6 all lead into state 0 and cover an arc of 900.
    bad_alpha = [0, 0, 300, 0, 600, 0, 900, 0]
    with pytest.raises(SpreadError):
        inner_half_iteration(zero_words, zero_words, zero_words, True, False,
                             bad_alpha, [0] * 8, None)
    with pytest.raises(SpreadError):
        outer_half_iteration(zero_words, False, False, [0] * 4, [0, 0, 512, 0], None)


# ---------------------------------------------------------------------------
# Engine interface helpers
# ---------------------------------------------------------------------------

def test_hardware_order():
    assert HARDWARE_ORDER[:17] == list(range(15, -1, -1)) + [31]
    assert sorted(HARDWARE_ORDER) == list(range(256))


def test_state_bus_layout():
    vector = [1, 2, 3, 4, 5, 6, 7, 1023]
    bus = state_bus(vector)
    assert bus & 0x3FF == 1 and bus >> 70 == 1023
    assert bus_states(bus) == vector


def test_step_subsets_match_the_half_iteration():
    _, beats = noisy_frame(8.0, 22)
    words = frame_metrics(beats, 4)[:256]
    result = inner_half_iteration([w[0] for w in words], [w[1] for w in words], [0] * 256,
                                  True, False, known_start(8), [0] * 8, None)
    for t in (0, 17, 255):
        subset, best = step_subsets(*words[t])
        assert subset == list(result.detail["subset"][t])
        assert best == list(result.detail["best"][t])
        assert max(best) < 8 and max(subset) <= 30


def test_initial_values():
    assert initial_alpha(0, False, None) == known_start(8)
    assert initial_alpha(2, True, None) == [0] * 8
    assert initial_alpha(2, False, [[q] * 8 for q in range(4)]) == [1] * 8
    boundary = [[[q * 100 + w] * 4 for w in range(16)] for q in range(4)]
    assert initial_beta_end(1, False, boundary, 4) == [200] * 4
    assert initial_beta_end(3, False, boundary, 4) == [0] * 4
    assert initial_beta_end(1, True, boundary, 4) == [0] * 4


# ---------------------------------------------------------------------------
# Engine count independence
# ---------------------------------------------------------------------------

def decode_by_sub_blocks(beats, iterations, shift, order):
    """Frame decode through the one-sub-block interface, sub-blocks in the given order."""
    words = frame_metrics(beats, shift)
    extrinsic = [0] * frame.STEPS
    uncoded = [0] * frame.STEPS
    info = [0] * frame.STEPS
    inner_previous = outer_previous = None
    for n in range(iterations + 1):
        first = n == 0
        last = n == iterations

        results = {}
        for q in order:
            steps = range(256 * q, 256 * q + 256)
            alpha_ends = inner_previous and [inner_previous[p].alpha_end for p in range(4)]
            boundaries = inner_previous and [inner_previous[p].boundary for p in range(4)]
            results[q] = inner_half_iteration(
                [words[k][0] for k in steps], [words[k][1] for k in steps],
                [extrinsic[frame.PERMUTATION[k]] for k in steps], first, last,
                initial_alpha(q, first, alpha_ends), initial_beta_end(q, first, boundaries),
                boundaries and boundaries[q])
            for t, word, decision in zip(results[q].steps, results[q].extrinsic, results[q].decision):
                extrinsic[frame.PERMUTATION[256 * q + t]] = word
                uncoded[256 * q + t] = decision
        inner_previous = results

        results = {}
        for q in order:
            alpha_ends = outer_previous and [outer_previous[p].alpha_end for p in range(4)]
            boundaries = outer_previous and [outer_previous[p].boundary for p in range(4)]
            results[q] = outer_half_iteration(
                extrinsic[256 * q:256 * q + 256], first, last,
                initial_alpha(q, first, alpha_ends, 4), initial_beta_end(q, first, boundaries, 4),
                boundaries and boundaries[q])
            for t, word, decision in zip(results[q].steps, results[q].extrinsic, results[q].decision):
                extrinsic[256 * q + t] = word
                info[256 * q + t] = decision
        outer_previous = results
    return frame.pack_words(frame.join_frame(info, uncoded))


@pytest.mark.parametrize("order", [(0, 1, 2, 3), (0, 2, 1, 3), (3, 1, 2, 0)])
def test_sub_block_order_does_not_matter(order):
    _, beats = noisy_frame(8.0, 21)
    assert decode_by_sub_blocks(beats, 2, 4, order) == decode_frame(beats, 2, 4)


def test_sub_block_interface_detects_a_changed_order_dependence():
    # A decode that lets sub-block 1 see the alpha_256 of this half's sub-block 0
    # must differ, or the test above could not fail.
    _, beats = noisy_frame(8.0, 21)
    words = frame_metrics(beats, 4)
    steps = range(256)
    zero = [0] * 256
    block0 = inner_half_iteration([words[k][0] for k in steps], [words[k][1] for k in steps], zero,
                                  True, False, known_start(8), [0] * 8, None)
    steps = range(256, 512)
    args = ([words[k][0] for k in steps], [words[k][1] for k in steps], zero, True, False)
    proper = inner_half_iteration(*args, [0] * 8, [0] * 8, None)
    chained = inner_half_iteration(*args, block0.alpha_end, [0] * 8, None)
    assert proper.extrinsic != chained.extrinsic


# ---------------------------------------------------------------------------
# Error rate
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("seed", [31, 32, 33])
def test_moderate_snr_decodes_without_error(seed):
    bits, beats = noisy_frame(MODERATE_ES_N0_DB, seed)
    assert decode_frame(beats, 5, 4) == frame.pack_words(bits)


def test_moderate_snr_channel_makes_hard_errors():
    # The error-free decode above only means something if the channel itself makes errors.
    bits, beats = noisy_frame(MODERATE_ES_N0_DB, 31)
    hard = []
    for first, second in frame_metrics(beats, 4):
        hard.append(int(np.argmin(word_metrics(first))))
        hard.append(int(np.argmin(word_metrics(second))))
    sent = [point for pair in frame.encode_frame(bits) for point in pair]
    assert sum(h != s for h, s in zip(hard, sent)) > 10
