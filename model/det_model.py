# =============================================================================
# det_model.py
# Bit-exact reference model of the detector
# =============================================================================

import numpy as np

# =============================================================================
# Sizes and constants
# =============================================================================

STATES           = 8
SYMBOLS          = 4
LEVELS           = 16
LANES            = 4
WINDOW           = 64

SAMPLE_WIDTH     = 6
PRIOR_WIDTH      = 5
TAP_WIDTH        = 6
LLR_WIDTH        = 6
LANE_WIDTH       = 27
OUT_LANE_WIDTH   = 20

LEVEL_MAX        = 127
DISTANCE_SHIFT   = 3
DISTANCE_MAX     = 127
BOUND            = 42
METRIC_MASK      = 0xFF
METRIC_SIGN      = 0x80
METRIC_SPREAD    = 2 * BOUND
CANDIDATE_SPREAD = 3 * BOUND
LLR_MIN          = -32
LLR_MAX          = 31

RESET_TAPS       = (4, 12, 12, 4)


class SpreadError(AssertionError):
    pass


# =============================================================================
# Trellis
# =============================================================================

def _trellis():
    first = np.zeros((STATES, SYMBOLS), np.int64)
    second = np.zeros((STATES, SYMBOLS), np.int64)
    following = np.zeros((STATES, SYMBOLS), np.int64)
    for state in range(STATES):
        a = (state >> 2) & 1
        b = (state >> 1) & 1
        c = state & 1
        for symbol in range(SYMBOLS):
            p = (symbol >> 1) & 1
            q = symbol & 1
            first[state, symbol] = (p << 3) | (a << 2) | (b << 1) | c
            second[state, symbol] = (q << 3) | (p << 2) | (a << 1) | b
            following[state, symbol] = (q << 2) | (p << 1) | a

    # predecessors of each state in ascending order
    pred_state = np.zeros((STATES, 4), np.int64)
    pred_symbol = np.zeros((STATES, 4), np.int64)
    for target in range(STATES):
        pairs = [(s, v) for s in range(STATES) for v in range(SYMBOLS)
                 if following[s, v] == target]
        assert len(pairs) == 4
        pred_state[target] = [s for s, _ in pairs]
        pred_symbol[target] = [v for _, v in pairs]
    return first, second, following, pred_state, pred_symbol


FIRST, SECOND, FOLLOWING, PRED_STATE, PRED_SYMBOL = _trellis()


# =============================================================================
# Fields and registers
# =============================================================================

def signed(value, width):
    value = np.asarray(value, np.int64) & ((1 << width) - 1)
    return value - ((value >> (width - 1)) << width)


def taps_register(taps):
    value = 0
    for j, tap in enumerate(taps):
        value |= (int(tap) & 0x3F) << (8 * j)
    return value


def taps_from_register(value):
    return tuple(int(signed((value >> (8 * j)) & 0x3F, TAP_WIDTH))
                 for j in range(4))


def levels(taps):
    table = []
    for index in range(LEVELS):
        total = 0
        for j, tap in enumerate(taps):
            total += tap if (index >> (3 - j)) & 1 else -tap
        table.append(min(total, LEVEL_MAX))
    return table


def pack_lanes(first, second, priors):
    mask = (1 << PRIOR_WIDTH) - 1
    word = np.asarray(first, np.int64) & 0x3F
    word = word | ((np.asarray(second, np.int64) & 0x3F) << 6)
    for k in range(3):
        word = word | ((np.asarray(priors[..., k], np.int64) & mask) << (12 + 5 * k))
    return word


def unpack_lanes(words):
    words = np.asarray(words, np.int64)
    first = signed(words, SAMPLE_WIDTH)
    second = signed(words >> 6, SAMPLE_WIDTH)
    priors = np.stack([signed(words >> (12 + 5 * k), PRIOR_WIDTH)
                       for k in range(3)], axis=-1)
    return first, second, priors


def pack_output(extrinsic, hard):
    word = np.asarray(hard, np.int64) << 18
    for k in range(3):
        word = word | ((np.asarray(extrinsic[..., k], np.int64) & 0x3F) << (6 * k))
    return word


def unpack_output(words):
    words = np.asarray(words, np.int64)
    extrinsic = np.stack([signed(words >> (6 * k), LLR_WIDTH) for k in range(3)],
                         axis=-1)
    return extrinsic, (words >> 18) & 3


def beat_word(lane_words, lane_width):
    word = 0
    for k, lane in enumerate(lane_words):
        word |= int(lane) << (lane_width * k)
    return word


# =============================================================================
# Branch metrics
# =============================================================================

def channel_metrics(taps, first, second):
    """Sum of the two saturated squared distances of every branch,
    (..., 8, 4), without a priori term, offset or floor."""
    level = np.array(levels(taps), np.int64)
    first = np.asarray(first, np.int64)
    second = np.asarray(second, np.int64)

    distance1 = np.minimum((first[..., None] - level) ** 2 >> DISTANCE_SHIFT,
                           DISTANCE_MAX)
    distance2 = np.minimum((second[..., None] - level) ** 2 >> DISTANCE_SHIFT,
                           DISTANCE_MAX)
    return distance1[..., FIRST] + distance2[..., SECOND]


def with_zero_prior(priors):
    priors = np.asarray(priors, np.int64)
    return np.concatenate([np.zeros(priors.shape[:-1] + (1,), np.int64), priors],
                          axis=-1)


def branch_metrics(taps, first, second, priors):
    channel = channel_metrics(taps, first, second)
    raw = with_zero_prior(priors)[..., None, :] - channel

    top = raw.max(axis=(-2, -1), keepdims=True)
    return np.maximum(0, raw - top + BOUND)


# =============================================================================
# Modulo add-compare-select
# =============================================================================

def _not_less(m1, m2):
    return ((m1 - m2) & METRIC_SIGN) == 0


def _select(m1, m2):
    return np.where(_not_less(m1, m2), m1, m2)


def _max4(candidates):
    left = _select(candidates[..., 0], candidates[..., 1])
    right = _select(candidates[..., 2], candidates[..., 3])
    return _select(left, right)


def _check_spread(values, limit, what, step, stats):
    flat = values.reshape(values.shape[0], -1)
    offset = signed(flat - flat[:, :1], 8)
    spread = int((offset.max(axis=1) - offset.min(axis=1)).max())
    if spread > limit:
        raise SpreadError(f"{what} spread {spread} over {limit} at step {step}")
    if stats is not None:
        stats[what] = max(stats.get(what, 0), spread)


def _forward(gamma, stats):
    count, length = gamma.shape[:2]
    alpha = np.zeros((count, length, STATES), np.int64)
    state = np.zeros((count, STATES), np.int64)
    for t in range(length):
        alpha[:, t] = state
        candidates = (state[:, PRED_STATE]
                      + gamma[:, t, PRED_STATE, PRED_SYMBOL]) & METRIC_MASK
        _check_spread(candidates, CANDIDATE_SPREAD, "forward candidates", t, stats)
        state = _max4(candidates)
        _check_spread(state, METRIC_SPREAD, "forward metrics", t, stats)
    return alpha


def _backward(gamma, start, what, stats):
    count = gamma.shape[0]
    beta = np.zeros((count, WINDOW + 1, STATES), np.int64)
    beta[:, WINDOW] = start
    state = start
    for t in reversed(range(WINDOW)):
        candidates = (state[:, FOLLOWING] + gamma[:, t]) & METRIC_MASK
        _check_spread(candidates, CANDIDATE_SPREAD, what + " candidates", t, stats)
        state = _max4(candidates)
        _check_spread(state, METRIC_SPREAD, what + " metrics", t, stats)
        beta[:, t] = state
    return beta


# =============================================================================
# Sector quarters
# =============================================================================

def recursions(taps, first, second, priors, stats=None):
    """Channel metrics (count, length, 8, 4), forward metrics alpha_t and
    backward metrics beta_t+1 (count, length, 8) of independent sector
    quarters, samples and priors given as (count, length) and
    (count, length, 3)."""
    first = np.asarray(first, np.int64)
    count, length = first.shape
    if length % WINDOW:
        raise ValueError("quarter length is not a whole number of windows")
    windows = length // WINDOW

    gamma = branch_metrics(taps, first, second, priors)
    alpha = _forward(gamma, stats)

    # warm-up of window w+1 seeds the backward pass of window w
    blocks = gamma.reshape(count, windows, WINDOW, STATES, SYMBOLS)
    zeros = np.zeros((count * (windows - 1), STATES), np.int64)
    start = np.zeros((count, windows, STATES), np.int64)
    if windows > 1:
        warm = _backward(blocks[:, 1:].reshape(-1, WINDOW, STATES, SYMBOLS),
                         zeros, "warm-up", stats)
        start[:, :-1] = warm[:, 0].reshape(count, windows - 1, STATES)
    beta = _backward(blocks.reshape(-1, WINDOW, STATES, SYMBOLS),
                     start.reshape(-1, STATES), "backward", stats)
    after = beta[:, 1:].reshape(count, length, STATES)
    return channel_metrics(taps, first, second), alpha, after


def symbol_llrs(channel, alpha, after, priors):
    """The LLR unit works on channel metrics, so no a priori term has to be
    taken out of a floored sum. The a priori LLRs enter the hard symbol only."""
    alpha_hat = signed(alpha - alpha[..., :1], 8)
    beta_hat = signed(after - after[..., :1], 8)
    total = alpha_hat[..., :, None] - channel + beta_hat[..., FOLLOWING]
    best = total.max(axis=-2)
    extrinsic = np.clip(best[..., 1:] - best[..., :1], LLR_MIN, LLR_MAX)
    hard = (best + with_zero_prior(priors)).argmax(axis=-1)
    return extrinsic, hard


def detect(taps, first, second, priors, stats=None):
    """Extrinsic LLRs (count, length, 3) and hard symbols (count, length)."""
    gamma, alpha, after = recursions(taps, first, second, priors, stats)
    return symbol_llrs(gamma, alpha, after, priors)


def run_segment(taps, quarter, lanes, stats=None):
    """Output lane words (beats, 4) for input lane words (beats, 4) of whole
    sectors, lane k carrying quarter k."""
    lanes = np.asarray(lanes, np.int64)
    length = WINDOW * (quarter + 1)
    beats = lanes.shape[0]
    if beats % length:
        raise ValueError("segment is not a whole number of sectors")
    sectors = beats // length

    quarters = lanes.reshape(sectors, length, LANES).transpose(0, 2, 1)
    first, second, priors = unpack_lanes(quarters.reshape(-1, length))
    extrinsic, hard = detect(taps, first, second, priors, stats)
    words = pack_output(extrinsic, hard).reshape(sectors, LANES, length)
    return words.transpose(0, 2, 1).reshape(beats, LANES)
