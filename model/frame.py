# ===========================================================================
# frame.py : frame layout, encoders, interleaver and packing
# ===========================================================================

FRAME_BITS = 4096
STEPS = 1024
UNCODED_PER_STEP = 3
SUB_BLOCKS = 4
SUB_BLOCK_STEPS = 256
WINDOWS = 16
WINDOW_STEPS = 16
FRAME_WORDS = 128
WORD_BITS = 32


# ---------------------------------------------------------------------------
# Interleaver
# ---------------------------------------------------------------------------

def interleave(k, linear=31, quadratic=64, size=STEPS):
    """Outer pair position pi(k) read by inner step k."""
    return (linear * k + quadratic * k * k) % size


PERMUTATION = [interleave(k) for k in range(STEPS)]


# ---------------------------------------------------------------------------
# Outer code
# ---------------------------------------------------------------------------

def outer_branch(state, bit):
    """Next state and pair value of the outer branch with input bit from state.

    The state is sigma = 2 b[i-1] + b[i-2].
    """
    previous = state >> 1
    before_previous = state & 1
    a = bit ^ previous ^ before_previous
    p = bit ^ before_previous
    return 2 * bit + previous, 2 * a + p


def encode_outer(info_bits):
    """Pair values x[i] of the 1,024 information bits, starting in state 0."""
    state = 0
    pairs = []
    for bit in info_bits:
        state, pair = outer_branch(state, bit)
        pairs.append(pair)
    return pairs


# ---------------------------------------------------------------------------
# Inner code
# ---------------------------------------------------------------------------

def inner_branch(state, pair):
    """Next state and subset label of the inner branch with input pair from state."""
    v1 = pair >> 1
    v0 = pair & 1
    s2 = (state >> 2) & 1
    s1 = (state >> 1) & 1
    s0 = state & 1
    label = 4 * v1 + 2 * v0 + s0
    next_state = 4 * s0 + 2 * (s2 ^ v1) + (s1 ^ v0)
    return next_state, label


def inner_predecessor(next_state, pair):
    """State that reaches next_state with input pair."""
    v1 = pair >> 1
    v0 = pair & 1
    n2 = (next_state >> 2) & 1
    n1 = (next_state >> 1) & 1
    n0 = next_state & 1
    return 4 * (n1 ^ v1) + 2 * (n0 ^ v0) + n2


def point_pair(label, uncoded):
    """Point indices (j0, j1) of subset label c and uncoded bits u."""
    c2 = (label >> 2) & 1
    c1 = (label >> 1) & 1
    c0 = label & 1
    u2 = (uncoded >> 2) & 1
    u1 = (uncoded >> 1) & 1
    u0 = uncoded & 1
    j0 = c1 + 4 * u1 + 2 * u0
    j1 = (c0 ^ c1) + 4 * u2 + 2 * (u0 ^ c2)
    return j0, j1


# ---------------------------------------------------------------------------
# Frame encoder
# ---------------------------------------------------------------------------

def split_frame(bits):
    """Information bits b[i] and uncoded values u[k] = 4 u2 + 2 u1 + u0 of a frame."""
    if len(bits) != FRAME_BITS:
        raise ValueError(f"a frame has {FRAME_BITS} bits, got {len(bits)}")
    info = list(bits[:STEPS])
    uncoded = []
    for k in range(STEPS):
        base = STEPS + UNCODED_PER_STEP * k
        uncoded.append(bits[base] + 2 * bits[base + 1] + 4 * bits[base + 2])
    return info, uncoded


def join_frame(info, uncoded):
    """Inverse of split_frame."""
    bits = list(info)
    for value in uncoded:
        bits.extend([value & 1, (value >> 1) & 1, (value >> 2) & 1])
    return bits


def encode_frame(bits):
    """Point pairs (j0, j1) of the 1,024 inner steps of a frame of 4,096 bits."""
    info, uncoded = split_frame(bits)
    pairs = encode_outer(info)
    state = 0
    points = []
    for k in range(STEPS):
        state, label = inner_branch(state, pairs[PERMUTATION[k]])
        points.append(point_pair(label, uncoded[k]))
    return points


# ---------------------------------------------------------------------------
# Decoded words
# ---------------------------------------------------------------------------

def pack_words(bits):
    """Decoded words of a frame: word w holds d[32 w] in bit 0."""
    if len(bits) != FRAME_BITS:
        raise ValueError(f"a frame has {FRAME_BITS} bits, got {len(bits)}")
    words = []
    for w in range(FRAME_WORDS):
        word = 0
        for j in range(WORD_BITS):
            word |= (bits[WORD_BITS * w + j] & 1) << j
        words.append(word)
    return words


def unpack_words(words):
    """Inverse of pack_words."""
    if len(words) != FRAME_WORDS:
        raise ValueError(f"a frame has {FRAME_WORDS} words, got {len(words)}")
    return [(word >> j) & 1 for word in words for j in range(WORD_BITS)]


# ---------------------------------------------------------------------------
# Interleaver properties
# ---------------------------------------------------------------------------

def is_permutation(values, size=STEPS):
    return sorted(values) == list(range(size))


def bank_conflicts(permutation, sub_block_steps, bank_size):
    """Local steps at which two sub-blocks address the same bank.

    Sub-block q holds steps k = sub_block_steps q + t, and step k addresses
    bank permutation[k] // bank_size.
    """
    blocks = len(permutation) // sub_block_steps
    conflicts = []
    for t in range(sub_block_steps):
        banks = [permutation[sub_block_steps * q + t] // bank_size for q in range(blocks)]
        if len(set(banks)) != blocks:
            conflicts.append(t)
    return conflicts
