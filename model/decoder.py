# ===========================================================================
# decoder.py : inner and outer SISO half-iterations, frame decoder
# ===========================================================================

from dataclasses import dataclass, field

import numpy as np

from . import frame
from .metrics import beat_metrics, word_metrics
from .modular import MODULUS, check_spread, less, modular_min, record_spread

INNER_STATES = 8
OUTER_STATES = 4
PAIR_VALUES = 4
KNOWN_START_COST = 128
EXTRINSIC_MAX = 63
STEPS = frame.SUB_BLOCK_STEPS
WINDOWS = frame.WINDOWS
WINDOW_STEPS = frame.WINDOW_STEPS


# ---------------------------------------------------------------------------
# Trellis tables
# ---------------------------------------------------------------------------

PAIRS = np.arange(PAIR_VALUES)

# Inner: predecessor of s' under v, successor of s under v
INNER_PREDECESSOR = np.array([[frame.inner_predecessor(s, v) for v in PAIRS] for s in range(INNER_STATES)])
INNER_SUCCESSOR = np.array([[frame.inner_branch(s, v)[0] for v in PAIRS] for s in range(INNER_STATES)])

# Subset label 2 v + c0 of every branch, by leaving state and input
INNER_LABEL = np.array([[2 * v + (s & 1) for v in PAIRS] for s in range(INNER_STATES)])
INNER_LABEL_INTO = np.array([[2 * v + (s >> 2) for v in PAIRS] for s in range(INNER_STATES)])

# States with s0 = 0 and s0 = 1
STATES_BY_LOW_BIT = np.array([[s for s in range(INNER_STATES) if s & 1 == e] for e in (0, 1)])

# Point indices j0, j1 by subset label c and uncoded value u
POINT_FIRST = np.array([[frame.point_pair(c, u)[0] for u in range(8)] for c in range(8)])
POINT_SECOND = np.array([[frame.point_pair(c, u)[1] for u in range(8)] for c in range(8)])

# Outer: next state and pair value of the branch with input b from sigma
OUTER_NEXT = np.array([[frame.outer_branch(s, b)[0] for b in (0, 1)] for s in range(OUTER_STATES)])
OUTER_PAIR = np.array([[frame.outer_branch(s, b)[1] for b in (0, 1)] for s in range(OUTER_STATES)])

# Outer branches into each state, and branches carrying each pair value
OUTER_INTO_STATE = np.array([[s for s in range(OUTER_STATES) for b in (0, 1) if OUTER_NEXT[s, b] == n]
                             for n in range(OUTER_STATES)])
OUTER_INTO_PAIR = np.array([[OUTER_PAIR[s, n >> 1] for s in OUTER_INTO_STATE[n]] for n in range(OUTER_STATES)])
OUTER_BRANCHES_OF_PAIR = np.array([[2 * s + b for s in range(OUTER_STATES) for b in (0, 1) if OUTER_PAIR[s, b] == x]
                                   for x in PAIRS])


# ---------------------------------------------------------------------------
# Word formats
# ---------------------------------------------------------------------------

def extrinsic_word(values):
    """Extrinsic word with E(v) in bits 8v+5 to 8v."""
    word = 0
    for v, value in enumerate(values):
        word |= (int(value) & 0x3F) << (8 * v)
    return word


def extrinsic_values(word):
    """E(0) to E(3) of an extrinsic word."""
    return [(int(word) >> (8 * v)) & 0x3F for v in PAIRS]


def state_bus(vector):
    """80-bit bus value of a state metric vector, state s in bits 10s+9 to 10s."""
    bus = 0
    for s, value in enumerate(vector):
        bus |= (int(value) % MODULUS) << (10 * s)
    return bus


def bus_states(bus, states=INNER_STATES):
    """Inverse of state_bus."""
    return [(bus >> (10 * s)) & (MODULUS - 1) for s in range(states)]


def known_start(states):
    """State metrics of a known start in state 0."""
    return [0] + [KNOWN_START_COST] * (states - 1)


def hardware_order():
    """Local steps in the order the engine emits them."""
    return [WINDOW_STEPS * w + j for w in range(WINDOWS) for j in reversed(range(WINDOW_STEPS))]


HARDWARE_ORDER = hardware_order()


# ---------------------------------------------------------------------------
# Inner step quantities
# ---------------------------------------------------------------------------

def subset_metrics(first_metrics, second_metrics):
    """Subset metrics S[c] and best-point indices U[c] of one or more steps.

    The inputs hold m0[0..7] and m1[0..7] along their last axis. U[c] is the
    lowest u whose pair sum equals S[c].
    """
    first_metrics = np.asarray(first_metrics)
    second_metrics = np.asarray(second_metrics)
    pair_sums = first_metrics[..., POINT_FIRST] + second_metrics[..., POINT_SECOND]
    return pair_sums.min(axis=-1), pair_sums.argmin(axis=-1)


def step_subsets(first_word, second_word):
    """S[0..7] and U[0..7] of one step from its two metric words."""
    subset, best = subset_metrics(word_metrics(first_word), word_metrics(second_word))
    return [int(x) for x in subset], [int(x) for x in best]


# ---------------------------------------------------------------------------
# Backward recursion start values
# ---------------------------------------------------------------------------

def window_starts(first, init_beta_end, boundary, states):
    """beta_{16w+16} of every window: boundary values, or zero in a first half."""
    blocks = init_beta_end.shape[0]
    start = np.zeros((blocks, WINDOWS, states), dtype=np.int64)
    if not first:
        start[:, :WINDOWS - 1] = boundary[:, 1:]
    start[:, WINDOWS - 1] = init_beta_end
    return start


# ---------------------------------------------------------------------------
# Inner half-iteration
# ---------------------------------------------------------------------------

def inner_core(subset, best, apriori, first, init_alpha, init_beta_end, boundary):
    """Inner half over a batch of sub-blocks, indexed [block, t, ...]."""
    blocks = subset.shape[0]
    if first:
        apriori = np.zeros_like(apriori)
    branch_from = subset[:, :, INNER_LABEL] + apriori[:, :, None, :]
    branch_into = subset[:, :, INNER_LABEL_INTO] + apriori[:, :, None, :]

    # Forward recursion
    alpha = np.zeros((blocks, STEPS + 1, INNER_STATES), dtype=np.int64)
    alpha[:, 0] = init_alpha % MODULUS
    for t in range(STEPS):
        candidates = alpha[:, t][:, INNER_PREDECESSOR] + branch_into[:, t]
        alpha[:, t + 1] = modular_min(candidates, "inner alpha recursion")

    # Backward recursion, all windows side by side
    beta_next = np.zeros((blocks, WINDOWS, WINDOW_STEPS, INNER_STATES), dtype=np.int64)
    beta_here = np.zeros_like(beta_next)
    windowed_branch = branch_from.reshape(blocks, WINDOWS, WINDOW_STEPS, INNER_STATES, PAIR_VALUES)
    current = window_starts(first, init_beta_end, boundary, INNER_STATES)
    for j in reversed(range(WINDOW_STEPS)):
        beta_next[:, :, j] = current
        candidates = current[:, :, INNER_SUCCESSOR] + windowed_branch[:, :, j]
        current = modular_min(candidates, "inner beta recursion")
        beta_here[:, :, j] = current
    beta_next = beta_next.reshape(blocks, STEPS, INNER_STATES)
    record_spread(alpha, "inner state metrics")
    record_spread(beta_here, "inner state metrics")

    # Path costs
    alpha_t = alpha[:, :STEPS]
    sums = alpha_t[:, :, :, None] + subset[:, :, INNER_LABEL] + beta_next[:, :, INNER_SUCCESSOR]
    check_spread(sums.reshape(blocks, STEPS, -1), "inner output sums")
    cost = np.stack([modular_min(sums[:, :, STATES_BY_LOW_BIT[e]], "inner output sums", axis=2)
                     for e in (0, 1)], axis=2)
    pair_cost = modular_min(cost, "inner output sums", axis=2)
    least = modular_min(pair_cost, "inner output sums")

    # Extrinsic and decisions
    difference = (pair_cost - least[:, :, None]) % MODULUS
    extrinsic = np.minimum(EXTRINSIC_MAX, difference)
    pair_decision = np.argmin(difference + apriori, axis=-1)
    cost0 = np.take_along_axis(cost[:, :, 0], pair_decision[:, :, None], axis=-1)[:, :, 0]
    cost1 = np.take_along_axis(cost[:, :, 1], pair_decision[:, :, None], axis=-1)[:, :, 0]
    label = 2 * pair_decision + less(cost1, cost0).astype(np.int64)
    uncoded = np.take_along_axis(best, label[:, :, None], axis=-1)[:, :, 0]

    return {
        "subset": subset,
        "best": best,
        "apriori": apriori,
        "alpha": alpha_t,
        "beta_next": beta_next,
        "cost0": cost[:, :, 0],
        "cost1": cost[:, :, 1],
        "extrinsic": extrinsic,
        "decision": uncoded,
        "alpha_end": alpha[:, STEPS],
        "boundary": beta_here[:, :, 0],
    }


# ---------------------------------------------------------------------------
# Outer half-iteration
# ---------------------------------------------------------------------------

def outer_core(apriori, first, init_alpha, init_beta_end, boundary):
    """Outer half over a batch of sub-blocks, indexed [block, t, ...]."""
    blocks = apriori.shape[0]
    branch_into = apriori[:, :, OUTER_INTO_PAIR]
    branch_from = apriori[:, :, OUTER_PAIR]

    # Forward recursion
    alpha = np.zeros((blocks, STEPS + 1, OUTER_STATES), dtype=np.int64)
    alpha[:, 0] = init_alpha % MODULUS
    for t in range(STEPS):
        candidates = alpha[:, t][:, OUTER_INTO_STATE] + branch_into[:, t]
        alpha[:, t + 1] = modular_min(candidates, "outer alpha recursion")

    # Backward recursion, all windows side by side
    beta_next = np.zeros((blocks, WINDOWS, WINDOW_STEPS, OUTER_STATES), dtype=np.int64)
    beta_here = np.zeros_like(beta_next)
    windowed_branch = branch_from.reshape(blocks, WINDOWS, WINDOW_STEPS, OUTER_STATES, 2)
    current = window_starts(first, init_beta_end, boundary, OUTER_STATES)
    for j in reversed(range(WINDOW_STEPS)):
        beta_next[:, :, j] = current
        candidates = current[:, :, OUTER_NEXT] + windowed_branch[:, :, j]
        current = modular_min(candidates, "outer beta recursion")
        beta_here[:, :, j] = current
    beta_next = beta_next.reshape(blocks, STEPS, OUTER_STATES)
    record_spread(alpha, "outer state metrics")
    record_spread(beta_here, "outer state metrics")

    # Pair costs without the a-priori value
    alpha_t = alpha[:, :STEPS]
    plain = alpha_t[:, :, :, None] + beta_next[:, :, OUTER_NEXT]
    plain = plain.reshape(blocks, STEPS, 2 * OUTER_STATES)
    check_spread(plain, "outer pair sums")
    pair_cost = modular_min(plain[:, :, OUTER_BRANCHES_OF_PAIR], "outer pair sums")
    least = modular_min(pair_cost, "outer pair sums")
    extrinsic = np.minimum(EXTRINSIC_MAX, (pair_cost - least[:, :, None]) % MODULUS)

    # Information bit costs with the a-priori value
    full = alpha_t[:, :, :, None] + branch_from + beta_next[:, :, OUTER_NEXT]
    check_spread(full.reshape(blocks, STEPS, -1), "outer bit sums")
    bit_cost = modular_min(full, "outer bit sums", axis=2)
    decision = less(bit_cost[:, :, 1], bit_cost[:, :, 0]).astype(np.int64)

    return {
        "apriori": apriori,
        "alpha": alpha_t,
        "beta_next": beta_next,
        "pair_cost": pair_cost,
        "bit_cost": bit_cost,
        "extrinsic": extrinsic,
        "decision": decision,
        "alpha_end": alpha[:, STEPS],
        "boundary": beta_here[:, :, 0],
    }


# ---------------------------------------------------------------------------
# One sub-block, as an engine sees it
# ---------------------------------------------------------------------------

@dataclass
class HalfResult:
    """Outputs of one half-iteration of one sub-block.

    extrinsic and decision are lists in the order the engine emits them,
    with the local step of each entry in steps (window by window, each
    window in descending step order). Extrinsic entries are 32-bit words.
    Inner decisions are u2 u1 u0 as a 3-bit value, outer decisions are b.
    alpha_end is alpha_256, beta_start is beta_0, and boundary holds the new
    B[q][0..15], each a list of state metrics. detail holds the per-step
    arrays of the half by local step t.
    """

    steps: list
    extrinsic: list
    decision: list
    alpha_end: list
    beta_start: list
    boundary: list
    detail: dict = field(repr=False)


def to_result(core, block):
    extrinsic = core["extrinsic"][block]
    decision = core["decision"][block]
    return HalfResult(
        steps=list(HARDWARE_ORDER),
        extrinsic=[extrinsic_word(extrinsic[t]) for t in HARDWARE_ORDER],
        decision=[int(decision[t]) for t in HARDWARE_ORDER],
        alpha_end=[int(x) for x in core["alpha_end"][block]],
        beta_start=[int(x) for x in core["boundary"][block][0]],
        boundary=[[int(x) for x in vector] for vector in core["boundary"][block]],
        detail={name: value[block] for name, value in core.items()},
    )


def prepare_vector(vector, states):
    array = np.asarray(vector, dtype=np.int64).reshape(1, states)
    if (array < 0).any() or (array >= MODULUS).any():
        raise ValueError("state metrics are 10-bit values")
    return array


def prepare_boundary(boundary, states):
    if boundary is None:
        return np.zeros((1, WINDOWS, states), dtype=np.int64)
    return np.asarray(boundary, dtype=np.int64).reshape(1, WINDOWS, states) % MODULUS


def prepare_apriori(words):
    if len(words) != STEPS:
        raise ValueError(f"a sub-block has {STEPS} steps")
    return np.array([extrinsic_values(word) for word in words], dtype=np.int64).reshape(1, STEPS, PAIR_VALUES)


def inner_half_iteration(symbol_words_0, symbol_words_1, apriori_words, first, last,
                         init_alpha, init_beta_end, boundary, subset_rule=subset_metrics):
    """Inner half-iteration of one sub-block.

    symbol_words_0 and symbol_words_1 are the 256 metric words of symbols 0
    and 1, apriori_words the 256 extrinsic words read for the steps, all by
    local step t. On first, A = 0 is used whatever apriori_words holds, and
    the windows start from zero. init_alpha and init_beta_end are alpha_0
    and beta_256 as frame control forms them (see initial_alpha and
    initial_beta_end). boundary holds B[q][0..15] of the previous inner
    half, of which B[q][1..15] are used, and may be None on first. last is
    accepted for symmetry with the engine, and decisions are returned on
    every half. Raises SpreadError when a compared set spreads over 512 or
    more. subset_rule forms S and U from the symbol metrics, as
    subset_metrics does for the base revision. Returns a HalfResult.
    """
    first_metrics = np.array([word_metrics(word) for word in symbol_words_0])
    second_metrics = np.array([word_metrics(word) for word in symbol_words_1])
    subset, best = subset_rule(first_metrics, second_metrics)
    core = inner_core(subset.reshape(1, STEPS, 8), best.reshape(1, STEPS, 8),
                      prepare_apriori(apriori_words), first,
                      prepare_vector(init_alpha, INNER_STATES),
                      prepare_vector(init_beta_end, INNER_STATES),
                      prepare_boundary(boundary, INNER_STATES))
    return to_result(core, 0)


def outer_half_iteration(apriori_words, first, last, init_alpha, init_beta_end, boundary):
    """Outer half-iteration of one sub-block.

    apriori_words are the 256 extrinsic words of positions 256 q + t, by
    local step t. The other arguments and the result are as for
    inner_half_iteration, with four states in every vector.
    """
    core = outer_core(prepare_apriori(apriori_words), first,
                      prepare_vector(init_alpha, OUTER_STATES),
                      prepare_vector(init_beta_end, OUTER_STATES),
                      prepare_boundary(boundary, OUTER_STATES))
    return to_result(core, 0)


# ---------------------------------------------------------------------------
# Boundary values of one code
# ---------------------------------------------------------------------------

class BoundaryStore:
    """F[q] and B[q][0..15] of one code, as left by its last half."""

    def __init__(self, states):
        self.states = states
        self.alpha_end = np.zeros((frame.SUB_BLOCKS, states), dtype=np.int64)
        self.boundary = np.zeros((frame.SUB_BLOCKS, WINDOWS, states), dtype=np.int64)

    def initial_alpha(self, first):
        """alpha_0 of every sub-block for the next half."""
        vectors = np.zeros((frame.SUB_BLOCKS, self.states), dtype=np.int64)
        vectors[0] = known_start(self.states)
        if not first:
            vectors[1:] = self.alpha_end[:-1]
        return vectors

    def initial_beta_end(self, first):
        """beta_256 of every sub-block for the next half."""
        vectors = np.zeros((frame.SUB_BLOCKS, self.states), dtype=np.int64)
        if not first:
            vectors[:-1] = self.boundary[1:, 0]
        return vectors

    def commit(self, core):
        self.alpha_end = core["alpha_end"].copy()
        self.boundary = core["boundary"].copy()


def initial_alpha(sub_block, first, previous_alpha_end, states=INNER_STATES):
    """alpha_0 of a sub-block: known start for sub-block 0, else zero or F[q-1]."""
    if sub_block == 0:
        return known_start(states)
    if first:
        return [0] * states
    return list(previous_alpha_end[sub_block - 1])


def initial_beta_end(sub_block, first, previous_boundary, states=INNER_STATES):
    """beta_256 of a sub-block: zero for the last sub-block or a first half, else B[q+1][0]."""
    if first or sub_block == frame.SUB_BLOCKS - 1:
        return [0] * states
    return list(previous_boundary[sub_block + 1][0])


# ---------------------------------------------------------------------------
# Frame decoder
# ---------------------------------------------------------------------------

INTERLEAVED = np.array(frame.PERMUTATION).reshape(frame.SUB_BLOCKS, STEPS)
NATURAL = np.arange(frame.STEPS).reshape(frame.SUB_BLOCKS, STEPS)


def frame_metrics(beats, shift):
    """Metric words (symbol 0, symbol 1) of every beat."""
    if len(beats) != frame.STEPS:
        raise ValueError(f"a frame has {frame.STEPS} beats, got {len(beats)}")
    return [beat_metrics(data, shift) for data in beats]


def decode_frame(beats, iterations, shift, trace=None, subset_rule=subset_metrics):
    """Decoded words of one frame.

    beats are the 1,024 sym_data values, iterations is the ITERATIONS
    setting (N = iterations + 1 iterations are run) and shift is
    METRIC_SHIFT. trace, if given, is called after every half with
    (iteration, kind, core, extrinsic memory, store), where core holds the
    per-step arrays of all four sub-blocks. subset_rule forms S and U, by
    default with the subset minimum of the base revision. Returns 128 words.
    """
    if not 0 <= iterations <= 7 or not 0 <= shift <= 7:
        raise ValueError("ITERATIONS and METRIC_SHIFT are 3-bit settings")
    words = frame_metrics(beats, shift)
    first_metrics = np.array([word_metrics(pair[0]) for pair in words])
    second_metrics = np.array([word_metrics(pair[1]) for pair in words])
    subset, best = subset_rule(first_metrics, second_metrics)
    subset = subset.reshape(frame.SUB_BLOCKS, STEPS, 8)
    best = best.reshape(frame.SUB_BLOCKS, STEPS, 8)

    extrinsic = np.zeros((frame.STEPS, PAIR_VALUES), dtype=np.int64)
    inner_store = BoundaryStore(INNER_STATES)
    outer_store = BoundaryStore(OUTER_STATES)
    for n in range(iterations + 1):
        first = n == 0

        # Inner half, interleaved order
        core = inner_core(subset, best, extrinsic[INTERLEAVED], first,
                          inner_store.initial_alpha(first), inner_store.initial_beta_end(first),
                          inner_store.boundary)
        extrinsic[INTERLEAVED] = core["extrinsic"]
        inner_store.commit(core)
        uncoded = core["decision"].reshape(-1)
        if trace:
            trace(n, "inner", core, extrinsic, inner_store)

        # Outer half, natural order
        core = outer_core(extrinsic[NATURAL], first,
                          outer_store.initial_alpha(first), outer_store.initial_beta_end(first),
                          outer_store.boundary)
        extrinsic[NATURAL] = core["extrinsic"]
        outer_store.commit(core)
        info = core["decision"].reshape(-1)
        if trace:
            trace(n, "outer", core, extrinsic, outer_store)

    bits = frame.join_frame([int(b) for b in info], [int(u) for u in uncoded])
    return frame.pack_words(bits)
