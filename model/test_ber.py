# ===========================================================================
# test_ber.py : paired error-rate measurement tests
# ===========================================================================

import math
import random

import numpy as np
import pytest

from model import ber, frame
from model.decoder import decode_frame
from model.decoder import subset_metrics as minimum_subsets

# Frame 3 of seed 9 at 7.0 dB keeps information-bit errors in both revisions
ERROR_FRAME = (9, 7.0, 3)


# ---------------------------------------------------------------------------
# Pairing
# ---------------------------------------------------------------------------

def test_both_rules_see_the_same_frame(monkeypatch):
    monkeypatch.setitem(ber.RULES, "copy", minimum_subsets)
    seed, point, index = ERROR_FRAME
    record = ber.measure_frame((seed, point, index, ("base", "copy")))
    assert record["base"][0] > 0
    assert record["copy"] == record["base"]
    assert record["differ"] == 0


def test_frame_is_the_seeded_channel_frame():
    seed, point, index = ERROR_FRAME
    bits, beats = ber.noisy_frame(seed, point, index)
    decoded = frame.unpack_words(decode_frame(beats, ber.ITERATIONS, ber.METRIC_SHIFT))
    record = ber.measure_frame((seed, point, index, ("base", "final")))
    assert record["base"] == ber.bit_errors(decoded, bits)
    assert record["differ"] > 0


def test_frame_seeds_are_distinct_across_points_and_frames():
    seeds = {ber.frame_seed(1, point, index) for point in (7.0, 7.05, 7.1) for index in range(1000)}
    assert len(seeds) == 3000
    with pytest.raises(ValueError):
        ber.frame_seed(1, 7.0, ber.FRAMES_LIMIT)


def records_of(base, final, point=7.0):
    return [{"es_n0_db": point, "index": i, "base": (b, 0), "final": (f, 0), "differ": int(b != f)}
            for i, (b, f) in enumerate(zip(base, final))]


def test_paired_counts_follow_the_frame_index():
    records = records_of([5, 0, 7, 1], [4, 2, 0, 1])
    random.Random(3).shuffle(records)
    counts, indices = ber.paired_counts(records, 7.0)
    assert indices == [0, 1, 2, 3]
    assert counts.tolist() == [[5, 0, 7, 1], [4, 2, 0, 1]]


def test_paired_counts_reject_an_unpaired_frame():
    records = records_of([5, 0], [4, 2])
    del records[1]["final"]
    with pytest.raises(ValueError):
        ber.paired_counts(records, 7.0)
    records = records_of([5, 0], [4, 2]) + records_of([1], [1])
    with pytest.raises(ValueError):
        ber.paired_counts(records, 7.0)


# ---------------------------------------------------------------------------
# Confidence intervals
# ---------------------------------------------------------------------------

def test_normal_quantile():
    assert ber.normal_quantile(0.975) == pytest.approx(1.959964, abs=1e-5)


def test_wilson_interval_against_hand_values():
    low, high = ber.wilson_interval(0, 100)
    assert low == 0.0
    assert high == pytest.approx(0.0370, abs=1e-4)
    low, high = ber.wilson_interval(10, 100)
    assert low == pytest.approx(0.0552, abs=1e-4)
    assert high == pytest.approx(0.1744, abs=1e-4)


def test_wilson_interval_rejects_impossible_counts():
    with pytest.raises(ValueError):
        ber.wilson_interval(5, 3)
    with pytest.raises(ValueError):
        ber.wilson_interval(-1, 3)


def test_resamples_draw_the_same_frames_for_both_rules():
    # Equal errors frame by frame give a ratio of exactly one in every resample
    counts = np.array([[0, 0, 30, 0, 5, 0, 0, 90]] * 2)
    drawn = ber.bootstrap_rates(counts, resamples=500)
    wrong = drawn[0] > 0
    assert wrong.any()
    assert np.array_equal(drawn[0], drawn[1])


def test_frame_error_rates_from_flags():
    flags = np.array([[0, 1, 0, 0, 1, 0, 0, 0], [0, 1, 0, 0, 0, 0, 0, 0]])
    drawn = ber.bootstrap_rates(flags, resamples=2000, bits=1)
    assert drawn.max() <= 1.0
    assert drawn.mean(axis=1) == pytest.approx([0.25, 0.125], abs=0.01)


def test_bootstrap_interval_near_the_normal_interval():
    generator = np.random.default_rng(5)
    counts = generator.poisson(3.0, size=(1, 2000)) * (generator.random((1, 2000)) < 0.1)
    drawn = ber.bootstrap_rates(counts, resamples=4000)
    low, high = ber.percentile_interval(drawn[0])
    rate = counts.sum() / (counts.size * ber.INFO_BITS)
    half = 1.96 * counts.std(ddof=1) / math.sqrt(counts.size) / ber.INFO_BITS
    assert low == pytest.approx(rate - half, rel=0.05)
    assert high == pytest.approx(rate + half, rel=0.05)


# ---------------------------------------------------------------------------
# Gain
# ---------------------------------------------------------------------------

POINTS = [7.0, 7.1, 7.2, 7.3, 7.4]


def falling(shift):
    return [10 ** (-2 - 10 * (x - 7.0 + shift)) for x in POINTS]


def test_crossing_of_a_log_linear_curve():
    assert ber.crossing(POINTS, falling(0), 1e-4) == pytest.approx(7.2)
    assert ber.crossing(POINTS, falling(0), 3e-4) == pytest.approx(7.2 - math.log10(3) / 10)


def test_gain_of_a_shifted_curve():
    assert ber.gain(POINTS, falling(0), falling(0.05), 1e-4) == pytest.approx(0.05)
    assert ber.gain(POINTS, falling(0.05), falling(0), 1e-4) == pytest.approx(-0.05)


def test_crossing_takes_the_last_point_above_target():
    rates = [1e-2, 5e-5, 2e-4, 1e-5, 1e-6]
    assert ber.crossing(POINTS, rates, 1e-4) == pytest.approx(7.2 + math.log10(2) / math.log10(20) * 0.1)


def test_no_crossing_inside_the_points():
    assert ber.crossing(POINTS, falling(0), 1e-1) is None
    assert ber.crossing(POINTS, falling(0), 1e-7) is None
    assert ber.crossing(POINTS, [1e-2, 1e-3, 0, 0, 0], 1e-4) is None
    with pytest.raises(ValueError):
        ber.crossing(list(reversed(POINTS)), falling(0), 1e-4)


def test_gain_interval_of_identical_rules_is_zero():
    generator = np.random.default_rng(8)
    counts = []
    for rate in (0.4, 0.1, 0.02, 0.004):
        errors = generator.poisson(20, 500) * (generator.random(500) < rate)
        counts.append(np.stack([errors, errors]))
    estimate, (low, high), undefined = ber.gain_interval(POINTS[:4], counts, 1e-3, resamples=200)
    assert estimate == low == high == 0.0
    assert undefined == 0


# ---------------------------------------------------------------------------
# Correction table
# ---------------------------------------------------------------------------

def test_metric_scale_at_the_model_channel():
    assert ber.metric_scale(10.0) == pytest.approx(1.0)
    assert ber.metric_scale(7.0) == pytest.approx(0.5012, abs=1e-4)
    assert ber.metric_scale(7.0, shift=3) == pytest.approx(0.2506, abs=1e-4)


def test_ideal_correction():
    assert ber.ideal_correction(0, 10.0) == pytest.approx(math.log(2))
    assert ber.ideal_correction(2, 7.0) == pytest.approx(math.log(1 + math.exp(-1.0024)) / 0.5012, abs=1e-3)


def test_subset_error_of_the_minimum_vanishes_at_a_steep_scale(monkeypatch):
    # With a very large lambda the exact log-sum is the least pair sum
    monkeypatch.setattr(ber, "metric_scale", lambda *arguments: 1e4)
    error = ber.subset_error(9, 7.0, 1)
    assert error["base"] == pytest.approx(0.0, abs=1e-3)
    assert error["final"] > 0.05


def test_subset_error_at_the_model_scale():
    error = ber.subset_error(9, 7.0, 1)
    assert 0.1 < error["final"] < error["base"] < 0.6


def test_table_entries_follow_the_model():
    rows = ber.table_check([7.0])
    entries = rows[0][2]
    assert [table for _, _, _, table in entries] == [1, 1, 0, 0]
    assert [rounded for _, _, rounded, _ in entries] == [1, 1, 1, 0]
