# =============================================================================
# det_cases.py
# Testbench stimulus and expected LLR files
# =============================================================================

import os
import sys

import numpy as np

import det_model as model

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "python3 model/det_cases.py"


# =============================================================================
# Channel
# =============================================================================

def noisy_channel(rng, taps, sectors, length, sigma=2.5, prior_gain=3.0,
                  prior_sigma=2.5):
    """Random symbols through the target with Gaussian noise, and priors from
    a noisy soft estimate of each symbol. Arrays are (sectors, 4, length),
    quarters of a sector following each other in time."""
    symbols = rng.integers(0, 4, size=(sectors, model.LANES, length))
    first, second = channel_samples(rng, taps, symbols, sigma)

    truth = np.eye(4)[symbols]
    soft = prior_gain * (truth[..., 1:] - truth[..., :1])
    soft = soft + prior_sigma * rng.standard_normal(soft.shape)
    priors = np.clip(np.rint(soft), -16, 15).astype(np.int64)
    return symbols, first, second, priors


def channel_samples(rng, taps, symbols, sigma):
    """Noisy samples of the given symbols, in time order over the whole
    array."""
    # first bit in time is bit 1 of the symbol
    stream = symbols.reshape(-1)
    bits = np.stack([(stream >> 1) & 1, stream & 1], axis=-1).reshape(-1)
    history = rng.integers(0, 2, size=3)
    signs = 2 * np.concatenate([history, bits]) - 1
    ideal = sum(taps[j] * signs[3 - j:len(signs) - j] for j in range(4))
    samples = np.clip(np.rint(ideal + sigma * rng.standard_normal(ideal.shape)),
                      -32, 31).astype(np.int64)
    return samples[0::2].reshape(symbols.shape), samples[1::2].reshape(symbols.shape)


def to_beats(first, second, priors):
    """Lane words (beats, 4) from quarter arrays (sectors, 4, length)."""
    lanes = model.pack_lanes(first, second, priors)
    return lanes.transpose(0, 2, 1).reshape(-1, model.LANES)


# =============================================================================
# Extreme inputs
# =============================================================================

EXTREME_MODES = ("low", "high", "toggle", "full")


def extreme_values(rng, mode, low, high, shape):
    if mode == "low":
        return np.full(shape, low, np.int64)
    if mode == "high":
        return np.full(shape, high, np.int64)
    if mode == "toggle":
        return np.where(rng.integers(0, 2, size=shape) == 1, high, low)
    return rng.integers(low, high + 1, size=shape)


def extreme_inputs(rng, sectors, length, segment):
    """Every quarter takes one pair of sample and prior modes. Each segment
    drives every sample mode, and four segments of two sectors cover each of
    the 16 pairs twice."""
    shape = (sectors, model.LANES, length)
    first = np.zeros(shape, np.int64)
    second = np.zeros(shape, np.int64)
    priors = np.zeros(shape + (3,), np.int64)
    for sector in range(sectors):
        for lane in range(model.LANES):
            quarter = sector * model.LANES + lane
            sample_mode = quarter % 4
            prior_mode = (sample_mode + quarter // 4 + 2 * segment) % 4
            for samples in (first, second):
                samples[sector, lane] = extreme_values(
                    rng, EXTREME_MODES[sample_mode], -32, 31, length)
            priors[sector, lane] = extreme_values(
                rng, EXTREME_MODES[prior_mode], -16, 15, (length, 3))
    return first, second, priors


# =============================================================================
# Floored symbol zero
# =============================================================================

# A target of h0 alone makes every branch metric independent of the state, so
# the backward metrics stay equal over all states. With these samples the
# channel terms of symbols 1 and 0 lie 60 and 80 below symbol 3, and an a
# priori LLR of 15 for symbol 1 floors both.
FLOOR_TAPS    = (10, 0, 0, 0)
FLOOR_SAMPLES = (12, 4)
FLOOR_PRIORS  = (15, -16, 0)
FLOOR_LE      = (20, 31, 31)
FLOOR_SHARE   = 0.25


def floor_exposed(taps, first, second, priors):
    """Symbols whose extrinsic LLRs would change if the LLR unit took the
    posterior from floored branch metrics and subtracted the a priori LLRs."""
    gamma = model.branch_metrics(taps, first, second, priors)
    _, alpha, after = model.recursions(taps, first, second, priors)
    alpha_hat = model.signed(alpha - alpha[..., :1], 8)
    beta_hat = model.signed(after - after[..., :1], 8)
    best = (alpha_hat[..., :, None] + gamma + beta_hat[..., model.FOLLOWING]).max(axis=-2)
    floored = np.clip(best[..., 1:] - best[..., :1] - priors,
                      model.LLR_MIN, model.LLR_MAX)
    extrinsic, _ = model.detect(taps, first, second, priors)
    return np.any(floored != extrinsic, axis=-1)


def floor_example_inputs(rng, sectors, length):
    """Directed positions around the example, between positions of random
    samples and priors. Swapping the two samples swaps the roles of symbols 1
    and 2."""
    shape = (sectors, model.LANES, length)
    first = rng.integers(-32, 32, size=shape)
    second = rng.integers(-32, 32, size=shape)
    priors = rng.integers(-16, 16, size=shape + (3,))

    directed = rng.integers(0, 3, size=shape) > 0
    swap = rng.integers(0, 2, size=shape) == 1
    near = FLOOR_SAMPLES[0] + rng.integers(-1, 2, size=shape)
    far = FLOOR_SAMPLES[1] + rng.integers(-1, 2, size=shape)
    strong = rng.integers(10, 16, size=shape)
    other = rng.integers(-16, 16, size=shape)
    first = np.where(directed, np.where(swap, far, near), first)
    second = np.where(directed, np.where(swap, near, far), second)
    directed_priors = np.stack([np.where(swap, other, strong),
                                np.where(swap, strong, other),
                                rng.integers(-2, 3, size=shape)], axis=-1)
    priors = np.where(directed[..., None], directed_priors, priors)
    return first, second, priors


def floor_channel_inputs(rng, taps, sectors, length):
    """Channel symbols, two in three of them 2 or 3 with a strong a priori
    LLR for symbol 1. Symbol 1 and symbol 0 then differ from the sent symbol
    in its first bit, which the second tap weighs, so both are floored."""
    shape = (sectors, model.LANES, length)
    symbols = rng.integers(0, 4, size=shape)
    directed = rng.integers(0, 3, size=shape) > 0
    symbols = np.where(directed, rng.integers(2, 4, size=shape), symbols)
    first, second = channel_samples(rng, taps, symbols, 2.5)

    truth = np.eye(4)[symbols]
    soft = 3.0 * (truth[..., 1:] - truth[..., :1]) + 2.5 * rng.standard_normal(shape + (3,))
    priors = np.clip(np.rint(soft), -16, 15).astype(np.int64)
    directed_priors = np.stack([rng.integers(12, 16, size=shape),
                                rng.integers(-4, 5, size=shape),
                                rng.integers(-4, 5, size=shape)], axis=-1)
    priors = np.where(directed[..., None], directed_priors, priors)
    return first, second, priors


def floor_segment(taps, quarter, inputs):
    quarters = (value.reshape((-1,) + value.shape[2:]) for value in inputs)
    share = floor_exposed(taps, *quarters).mean()
    if share < FLOOR_SHARE:
        raise RuntimeError(f"floored case exposes {share:.2f} of the symbols")
    return (taps, quarter, to_beats(*inputs))


# =============================================================================
# Window boundaries
# =============================================================================

EDGE          = 4
EDGE_ERASURE  = 2
EDGE_TRIES    = 32
EDGE_SWEEPS   = 6
EXPOSED       = (model.WINDOW - 2, model.WINDOW - 1)


def edge_draw(rng, symbols):
    """Erased samples and priors that strongly favour a wrong symbol."""
    shape = symbols.shape
    wrong = (symbols + rng.integers(1, 4, size=shape)) % 4
    onehot = np.eye(4, dtype=np.int64)[wrong]
    priors = np.where(onehot[..., 1:] == 1, 15, -16 * onehot[..., :1])
    first = rng.integers(-EDGE_ERASURE, EDGE_ERASURE + 1, size=shape)
    second = rng.integers(-EDGE_ERASURE, EDGE_ERASURE + 1, size=shape)
    return first, second, priors


def store_faults(alpha, t):
    """Forward metrics that a faulty store read would return for word t: the
    word before its write (window w-2), the other bank (window w-1), a cleared
    word and the neighbouring word."""
    zeros = np.zeros_like(alpha[:, t])
    stale = alpha[:, t - 2 * model.WINDOW] if t >= 2 * model.WINDOW else zeros
    other = alpha[:, t - model.WINDOW] if t >= model.WINDOW else zeros
    return [stale, other, zeros, alpha[:, t - 1]]


def exposed(taps, first, second, priors, window):
    """Quarters in which every store fault at positions 62 and 63 of the
    window changes Le or the hard symbol."""
    gamma, alpha, after = model.recursions(taps, first, second, priors)
    result = np.ones(first.shape[0], bool)
    for position in EXPOSED:
        t = window * model.WINDOW + position
        good = model.symbol_llrs(gamma[:, t], alpha[:, t], after[:, t], priors[:, t])
        for fault in store_faults(alpha, t):
            bad = model.symbol_llrs(gamma[:, t], fault, after[:, t], priors[:, t])
            result &= np.any(bad[0] != good[0], axis=-1) | (bad[1] != good[1])
    return result


def boundary_inputs(rng, taps, sectors, length):
    """Clean channel with erased samples and false priors at positions 60 to
    63 and 0 to 3 of every window. The edge values are drawn again until the
    LLRs at positions 62 and 63 of every window expose every store fault."""
    symbols, first, second, priors = noisy_channel(rng, taps, sectors, length,
                                                   sigma=1.5, prior_gain=2.0,
                                                   prior_sigma=1.5)
    symbols = symbols.reshape(-1, length)
    first = first.reshape(-1, length)
    second = second.reshape(-1, length)
    priors = priors.reshape(-1, length, 3)
    windows = length // model.WINDOW

    position = np.arange(length) % model.WINDOW
    edge = (position >= model.WINDOW - EDGE) | (position < EDGE)
    draw = edge_draw(rng, symbols)
    first = np.where(edge, draw[0], first)
    second = np.where(edge, draw[1], second)
    priors = np.where(edge[:, None], draw[2], priors)

    for sweep in range(EDGE_SWEEPS):
        missed = 0
        for window in range(windows):
            found = exposed(taps, first, second, priors, window)
            span = np.arange(window * model.WINDOW + model.WINDOW - EDGE,
                             min((window + 1) * model.WINDOW + EDGE, length))
            for quarter in np.where(~found)[0]:
                trial_first = np.repeat(first[quarter:quarter + 1], EDGE_TRIES, axis=0)
                trial_second = np.repeat(second[quarter:quarter + 1], EDGE_TRIES, axis=0)
                trial_priors = np.repeat(priors[quarter:quarter + 1], EDGE_TRIES, axis=0)
                draw = edge_draw(rng, np.repeat(symbols[quarter:quarter + 1, span],
                                                EDGE_TRIES, axis=0))
                trial_first[:, span], trial_second[:, span], trial_priors[:, span] = draw
                hits = np.where(exposed(taps, trial_first, trial_second,
                                        trial_priors, window))[0]
                if len(hits) == 0:
                    missed += 1
                    continue
                first[quarter] = trial_first[hits[0]]
                second[quarter] = trial_second[hits[0]]
                priors[quarter] = trial_priors[hits[0]]
        if missed == 0 and all(exposed(taps, first, second, priors, window).all()
                               for window in range(windows)):
            break
    else:
        raise RuntimeError("boundary case leaves a window unexposed")

    shape = (sectors, model.LANES, length)
    return first.reshape(shape), second.reshape(shape), priors.reshape(shape + (3,))


# =============================================================================
# Case files
# =============================================================================

def case_files(segments):
    """Lines of every file of a case, without the comment line. segments is
    a list of (taps, quarter, lane words (beats, 4))."""
    files = {"segments.hex": [], "input.hex": [], "expect.hex": []}
    for taps, quarter, lanes in segments:
        length = model.WINDOW * (quarter + 1)
        sectors = lanes.shape[0] // length
        expect = model.run_segment(taps, quarter, lanes)
        config = (sectors << 48) | (quarter << 32) | model.taps_register(taps)
        files["segments.hex"].append(f"{config:016x}")
        for beat in range(lanes.shape[0]):
            word = model.beat_word(lanes[beat], model.LANE_WIDTH)
            files["input.hex"].append(f"{word:027x}")
            word = model.beat_word(expect[beat], model.OUT_LANE_WIDTH)
            files["expect.hex"].append(f"{word:020x}")
    files["count.hex"] = [f"{len(files['input.hex']):08x}"]
    return files


def write_case(case, segments):
    directory = os.path.join(CASES, case)
    os.makedirs(directory, exist_ok=True)
    files = case_files(segments)
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(f"// generated by {GENERATOR}, case {case}\n")
            for line in lines:
                handle.write(line + "\n")
    return len(files["input.hex"])


def channel_segment(seed, taps, quarter, sectors):
    rng = np.random.default_rng(seed)
    length = model.WINDOW * (quarter + 1)
    _, first, second, priors = noisy_channel(rng, taps, sectors, length)
    return (taps, quarter, to_beats(first, second, priors))


# A detector reset after beat 77 of sector 9, with the input going on from
# beat 77 as the start of a new sector
RESUME_SECTOR  = 9
RESUME_OFFSET  = 77
RESUME_SECTORS = 2


def resume_segment(segment):
    taps, quarter, lanes = segment
    start = RESUME_SECTOR * model.WINDOW * (quarter + 1) + RESUME_OFFSET
    length = RESUME_SECTORS * model.WINDOW * (quarter + 1)
    if start + length > lanes.shape[0]:
        raise ValueError("segment too short to resume in")
    return (taps, quarter, lanes[start:start + length])


def build_cases():
    reset = model.RESET_TAPS
    cases = {}

    cases["workload"] = [channel_segment(101, reset, 7, 16)]
    cases["stalls"] = [channel_segment(102, reset, 3, 8)]
    cases["quarters"] = [channel_segment(103, reset, 0, 6),
                         channel_segment(104, reset, 1, 4)]
    cases["gaps"] = [channel_segment(105, reset, 1, 10)]

    rng = np.random.default_rng(106)
    extremes = []
    for index, taps in enumerate([(31, 31, 31, 31), (-32, -32, -32, -32),
                                  (31, -32, 31, -32), reset]):
        first, second, priors = extreme_inputs(rng, 2, 128, index)
        extremes.append((taps, 1, to_beats(first, second, priors)))
    rng = np.random.default_rng(111)
    extremes.append(floor_segment(FLOOR_TAPS, 1, floor_example_inputs(rng, 2, 128)))
    extremes.append(floor_segment(reset, 1, floor_channel_inputs(rng, reset, 2, 128)))
    cases["extremes"] = extremes

    cases["apply"] = [channel_segment(107, reset, 3, 3),
                      channel_segment(108, (3, 9, -6, 2), 2, 3)]
    resets = channel_segment(109, reset, 1, 12)
    cases["resets"] = [resets, resume_segment(resets)]

    rng = np.random.default_rng(110)
    first, second, priors = boundary_inputs(rng, reset, 4, 384)
    cases["boundary"] = [(reset, 5, to_beats(first, second, priors))]
    return cases


def main(names):
    for case, segments in build_cases().items():
        if names and case not in names:
            continue
        beats = write_case(case, segments)
        print(f"{case:10s} {beats:6d} beats")


if __name__ == "__main__":
    main(sys.argv[1:])
