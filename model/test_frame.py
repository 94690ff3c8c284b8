# ===========================================================================
# test_frame.py : encoder, interleaver, metrics and packing tests
# ===========================================================================

import math
import random

import pytest

from model import frame
from model.channel import Channel, pack_beat, unpack_beat
from model.decoder import decode_frame
from model.metrics import beat_metrics, symbol_metrics, word_metrics


# ---------------------------------------------------------------------------
# Interleaver
# ---------------------------------------------------------------------------

def test_interleaver_is_a_permutation():
    assert frame.is_permutation(frame.PERMUTATION)


def test_permutation_check_rejects_even_linear_coefficient():
    assert not frame.is_permutation([frame.interleave(k, linear=30) for k in range(frame.STEPS)])


def test_sub_block_shift_and_crossbar_banks():
    for q in range(frame.SUB_BLOCKS):
        for t in range(frame.SUB_BLOCK_STEPS):
            position = frame.PERMUTATION[256 * q + t]
            assert position == (frame.PERMUTATION[t] + 768 * q) % 1024
            assert position >> 8 == ((frame.PERMUTATION[t] >> 8) + 3 * q) % 4
            assert position % 256 == frame.PERMUTATION[t] % 256


def test_contention_free_for_256_and_512():
    assert frame.bank_conflicts(frame.PERMUTATION, 256, 256) == []
    assert frame.bank_conflicts(frame.PERMUTATION, 512, 512) == []


def test_two_engine_pairs_meet_different_banks():
    for t in range(frame.SUB_BLOCK_STEPS):
        banks = [frame.PERMUTATION[256 * q + t] >> 8 for q in range(4)]
        assert banks[0] != banks[2] and banks[1] != banks[3]


def test_contention_check_finds_conflicts_of_a_random_permutation():
    shuffled = list(range(frame.STEPS))
    random.Random(7).shuffle(shuffled)
    assert frame.bank_conflicts(shuffled, 256, 256)


# ---------------------------------------------------------------------------
# Codes and point pairs
# ---------------------------------------------------------------------------

def test_point_pair_map_is_one_to_one():
    pairs = {frame.point_pair(c, u) for c in range(8) for u in range(8)}
    assert len(pairs) == 64


def test_points_of_one_subset_are_far_apart():
    def squared_distance(a, b):
        return sum(2.0 - 2.0 * math.cos((x - y) * math.pi / 4.0) for x, y in zip(a, b))

    for c in range(8):
        points = [frame.point_pair(c, u) for u in range(8)]
        nearest = min(squared_distance(a, b) for a in points for b in points if a != b)
        assert nearest == pytest.approx(4.0)


def test_inner_predecessor_inverts_successor():
    for s in range(8):
        for v in range(4):
            next_state, label = frame.inner_branch(s, v)
            assert frame.inner_predecessor(next_state, v) == s
            assert label & 1 == next_state >> 2


def test_outer_code_generators():
    bits = [1, 0, 0, 0, 0]
    pairs = frame.encode_outer(bits)
    assert [p >> 1 for p in pairs] == [1, 1, 1, 0, 0]
    assert [p & 1 for p in pairs] == [1, 0, 1, 0, 0]


# ---------------------------------------------------------------------------
# Beats and metrics
# ---------------------------------------------------------------------------

def test_beat_layout():
    data = pack_beat((-32, 31, 1, -1))
    assert data == 0x20 | (0x1F << 6) | (0x01 << 12) | (0x3F << 18)
    assert unpack_beat(data) == (-32, 31, 1, -1)
    with pytest.raises(ValueError):
        pack_beat((32, 0, 0, 0))


def test_metrics_of_exact_points():
    for j in range(8):
        channel = Channel(20, None, 0)
        i, q = channel.symbol(j)
        metrics = symbol_metrics(i, q, 4)
        assert metrics[j] == 0
        assert metrics[(j + 4) % 8] == 15


def test_metric_word_layout():
    first, second = beat_metrics(pack_beat((31, 0, 0, 0)), 4)
    assert word_metrics(first) == [0, 9, 15, 15, 15, 15, 15, 9]
    assert second == 0


# ---------------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------------

def test_packing_round_trip():
    bits = Channel(20, None, 3).bits(frame.FRAME_BITS)
    words = frame.pack_words(bits)
    assert frame.unpack_words(words) == bits
    assert all(0 <= word < 1 << 32 for word in words)


def test_packing_bit_order():
    bits = [0] * frame.FRAME_BITS
    bits[0] = 1
    bits[32 * 5 + 31] = 1
    words = frame.pack_words(bits)
    assert words[0] == 1 and words[5] == 0x80000000
    assert sum(words) == 0x80000001


def test_frame_split_round_trip():
    bits = Channel(20, None, 4).bits(frame.FRAME_BITS)
    info, uncoded = frame.split_frame(bits)
    assert frame.join_frame(info, uncoded) == bits
    assert uncoded[1] == bits[1027] + 2 * bits[1028] + 4 * bits[1029]


def test_packing_rejects_short_frame():
    with pytest.raises(ValueError):
        frame.pack_words([0] * 4095)


# ---------------------------------------------------------------------------
# Noise-free round trip
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("amplitude, iterations, shift", [(20, 0, 4), (40, 1, 5), (12, 3, 2)])
def test_noise_free_round_trip(amplitude, iterations, shift):
    channel = Channel(amplitude, None, 11 + amplitude)
    bits = channel.bits(frame.FRAME_BITS)
    beats = channel.beats(frame.encode_frame(bits))
    assert decode_frame(beats, iterations, shift) == frame.pack_words(bits)
