# =============================================================================
# test_det_model.py
# Checks of the detector reference model
# =============================================================================

import os

import numpy as np
import pytest

import det_cases
import det_model as model

EXTREME_TAPS = [(31, 31, 31, 31), (-32, -32, -32, -32), (31, -32, 31, -32),
                (-32, 31, -32, 31), model.RESET_TAPS]


# =============================================================================
# Exact max-log-MAP in unbounded integers
# =============================================================================

def exact_quarter(taps, first, second, priors, spread):
    """Le and hard symbols of one sector quarter, with the same window
    schedule as the detector but plain integer metrics throughout."""
    states = [(a, b, c) for a in (0, 1) for b in (0, 1) for c in (0, 1)]
    symbols = [(p, q) for p in (0, 1) for q in (0, 1)]
    length = len(first)

    def ideal(bits):
        total = sum(tap if bit else -tap for tap, bit in zip(taps, bits))
        return min(total, 127)

    def distance(sample, bits):
        return min((sample - ideal(bits)) ** 2 // 8, 127)

    def successor(state, symbol):
        return (symbol[1], symbol[0], state[0])

    def value(symbol):
        return 2 * symbol[0] + symbol[1]

    def prior(t, v):
        return priors[t][v - 1] if v else 0

    channels = []
    gammas = []
    for t in range(length):
        channel = {}
        for state in states:
            for symbol in symbols:
                a, b, _ = state
                p, q = symbol
                channel[state, symbol] = (distance(first[t], (p,) + state)
                                          + distance(second[t], (q, p, a, b)))
        raw = {key: prior(t, value(key[1])) - metric for key, metric in channel.items()}
        top = max(raw.values())
        channels.append(channel)
        gammas.append({key: max(0, metric - top + 42) for key, metric in raw.items()})

    def note(kind, values):
        spread[kind] = max(spread.get(kind, 0), max(values) - min(values))

    # forward over the whole quarter
    alpha = [{state: 0 for state in states}]
    for t in range(length):
        best = {}
        candidates = []
        for state in states:
            for symbol in symbols:
                metric = alpha[t][state] + gammas[t][state, symbol]
                target = successor(state, symbol)
                best[target] = max(best.get(target, metric), metric)
                candidates.append(metric)
        note("candidates", candidates)
        note("metrics", best.values())
        alpha.append(best)

    def backward(end, start, stop):
        beta = {end: start}
        for t in range(end - 1, stop - 1, -1):
            beta[t] = {}
            candidates = []
            for state in states:
                for symbol in symbols:
                    metric = beta[t + 1][successor(state, symbol)] + gammas[t][state, symbol]
                    beta[t][state] = max(beta[t].get(state, metric), metric)
                    candidates.append(metric)
            note("candidates", candidates)
            note("metrics", beta[t].values())
        return beta

    extrinsic = []
    hard = []
    zeros = {state: 0 for state in states}
    for begin in range(0, length, 64):
        end = begin + 64
        if end == length:
            start = zeros
        else:
            start = backward(end + 64, zeros, end)[end]
        beta = backward(end, start, begin)
        # channel-only transition sums, a priori for the hard symbol only
        for t in range(begin, end):
            best = {}
            for state in states:
                for symbol in symbols:
                    metric = (alpha[t][state] - channels[t][state, symbol]
                              + beta[t + 1][successor(state, symbol)])
                    best[value(symbol)] = max(best.get(value(symbol), metric), metric)
            extrinsic.append([min(max(best[v] - best[0], -32), 31) for v in (1, 2, 3)])
            hard.append(max(range(4), key=lambda v: (best[v] + prior(t, v), -v)))
    return extrinsic, hard


def compare_with_exact(taps, first, second, priors):
    spread = {}
    extrinsic, hard = model.detect(taps, first, second, priors)
    mismatches = 0
    for n in range(first.shape[0]):
        exact_extrinsic, exact_hard = exact_quarter(
            taps, first[n].tolist(), second[n].tolist(), priors[n].tolist(), spread)
        mismatches += int(np.sum(extrinsic[n] != np.array(exact_extrinsic)))
        mismatches += int(np.sum(hard[n] != np.array(exact_hard)))
    return mismatches, spread


# =============================================================================
# Inputs
# =============================================================================

def random_inputs(rng, count, length):
    first = rng.integers(-32, 32, size=(count, length))
    second = rng.integers(-32, 32, size=(count, length))
    priors = rng.integers(-16, 16, size=(count, length, 3))
    return first, second, priors


def extreme_inputs(rng, count, length):
    first = np.zeros((count, length), np.int64)
    second = np.zeros((count, length), np.int64)
    priors = np.zeros((count, length, 3), np.int64)
    for n in range(count):
        sample_mode = det_cases.EXTREME_MODES[n % 4]
        prior_mode = det_cases.EXTREME_MODES[(n // 4) % 4]
        first[n] = det_cases.extreme_values(rng, sample_mode, -32, 31, length)
        second[n] = det_cases.extreme_values(rng, sample_mode, -32, 31, length)
        priors[n] = det_cases.extreme_values(rng, prior_mode, -16, 15, (length, 3))
    return first, second, priors


def channel_inputs(seed, taps, sectors, length, **channel):
    rng = np.random.default_rng(seed)
    symbols, first, second, priors = det_cases.noisy_channel(
        rng, taps, sectors, length, **channel)
    shape = (-1, length)
    return (symbols.reshape(shape), first.reshape(shape), second.reshape(shape),
            priors.reshape(shape + (3,)))


# =============================================================================
# Fields and levels
# =============================================================================

def test_reset_levels():
    assert model.levels(model.RESET_TAPS) == [
        -32, -24, -8, 0, -8, 0, 16, 24, -24, -16, 0, 8, 0, 8, 24, 32]


def test_level_saturation():
    table = model.levels((-32, -32, -32, -32))
    assert table[0] == 127
    assert table[15] == -128
    assert max(model.levels((31, 31, 31, 31))) == 124


def test_taps_register():
    assert model.taps_register(model.RESET_TAPS) == 0x040C0C04
    for taps in EXTREME_TAPS + [(3, 9, -6, 2)]:
        assert model.taps_from_register(model.taps_register(taps)) == taps


def test_lane_fields():
    rng = np.random.default_rng(1)
    first, second, priors = random_inputs(rng, 4, 64)
    words = model.pack_lanes(first, second, priors)
    assert int(words.max()) < 1 << model.LANE_WIDTH
    unpacked = model.unpack_lanes(words)
    assert np.array_equal(unpacked[0], first)
    assert np.array_equal(unpacked[1], second)
    assert np.array_equal(unpacked[2], priors)

    extrinsic = rng.integers(-32, 32, size=(4, 64, 3))
    hard = rng.integers(0, 4, size=(4, 64))
    words = model.pack_output(extrinsic, hard)
    assert int(words.max()) < 1 << model.OUT_LANE_WIDTH
    unpacked = model.unpack_output(words)
    assert np.array_equal(unpacked[0], extrinsic)
    assert np.array_equal(unpacked[1], hard)


def test_modulo_compare():
    assert model._not_less(np.int64(5), np.int64(250))
    assert not model._not_less(np.int64(250), np.int64(5))
    assert model._not_less(np.int64(126), np.int64(0))
    assert model._max4(np.array([200, 10, 250, 70])) == 70


# =============================================================================
# Modulo model against exact arithmetic
# =============================================================================

@pytest.mark.parametrize("taps", EXTREME_TAPS + [(3, 9, -6, 2)])
def test_exact_random(taps):
    rng = np.random.default_rng(model.taps_register(taps))
    mismatches, spread = compare_with_exact(taps, *random_inputs(rng, 4, 192))
    assert mismatches == 0
    assert spread["metrics"] <= model.METRIC_SPREAD
    assert spread["candidates"] <= model.CANDIDATE_SPREAD


@pytest.mark.parametrize("taps", EXTREME_TAPS)
def test_exact_extremes(taps):
    rng = np.random.default_rng(7)
    mismatches, spread = compare_with_exact(taps, *extreme_inputs(rng, 16, 128))
    assert mismatches == 0
    assert spread["metrics"] <= model.METRIC_SPREAD
    assert spread["candidates"] <= model.CANDIDATE_SPREAD


def test_exact_channel():
    _, first, second, priors = channel_inputs(11, model.RESET_TAPS, 2, 256)
    mismatches, _ = compare_with_exact(model.RESET_TAPS, first, second, priors)
    assert mismatches == 0


# =============================================================================
# Floored symbol zero
# =============================================================================

def floor_example(rng, count):
    """Quarters of one window with the directed symbol at every third
    position and random symbols between."""
    first, second, priors = random_inputs(rng, count, 64)
    directed = np.arange(64) % 3 == 0
    first[:, directed] = det_cases.FLOOR_SAMPLES[0]
    second[:, directed] = det_cases.FLOOR_SAMPLES[1]
    priors[:, directed] = det_cases.FLOOR_PRIORS
    return directed, first, second, priors


def test_floor_example():
    rng = np.random.default_rng(31)
    directed, first, second, priors = floor_example(rng, 4)
    taps = det_cases.FLOOR_TAPS
    extrinsic, hard = model.detect(taps, first, second, priors)
    for n in range(first.shape[0]):
        exact_extrinsic, exact_hard = exact_quarter(
            taps, first[n].tolist(), second[n].tolist(), priors[n].tolist(), {})
        exact_extrinsic = np.array(exact_extrinsic)
        assert np.all(exact_extrinsic[directed] == det_cases.FLOOR_LE)
        assert np.all(np.array(exact_hard)[directed] == 3)
        assert np.array_equal(extrinsic[n], exact_extrinsic), (
            f"quarter {n}: Le at directed positions {extrinsic[n][directed][:4].tolist()}, "
            f"expected {list(det_cases.FLOOR_LE)}")
        assert np.array_equal(hard[n], exact_hard)


@pytest.mark.parametrize("taps", [model.RESET_TAPS, (3, 9, -6, 2)])
def test_floor_strong_priors(taps):
    rng = np.random.default_rng(32)
    first, second, _ = random_inputs(rng, 4, 128)
    priors = det_cases.extreme_values(rng, "toggle", -16, 15, (4, 128, 3))
    mismatches, _ = compare_with_exact(taps, first, second, priors)
    assert mismatches == 0


def test_floor_cases_exposed():
    rng = np.random.default_rng(33)
    for taps, inputs in [
            (det_cases.FLOOR_TAPS, det_cases.floor_example_inputs(rng, 1, 128)),
            (model.RESET_TAPS, det_cases.floor_channel_inputs(rng, model.RESET_TAPS, 1, 128))]:
        first, second, priors = (value.reshape((-1,) + value.shape[2:]) for value in inputs)
        exposed = det_cases.floor_exposed(taps, first, second, priors)
        assert exposed.mean() >= det_cases.FLOOR_SHARE
        mismatches, _ = compare_with_exact(taps, first, second, priors)
        assert mismatches == 0


# =============================================================================
# Metric spread at extreme inputs
# =============================================================================

@pytest.mark.parametrize("taps", EXTREME_TAPS)
def test_spread_extremes(taps):
    rng = np.random.default_rng(3)
    stats = {}
    model.detect(taps, *extreme_inputs(rng, 64, 256), stats=stats)
    model.detect(taps, *random_inputs(rng, 64, 256), stats=stats)
    for kind, spread in stats.items():
        limit = model.CANDIDATE_SPREAD if "candidates" in kind else model.METRIC_SPREAD
        assert spread <= limit, kind
    assert len(stats) == 6


def test_spread_check_trips():
    gamma = np.zeros((1, 2, model.STATES, model.SYMBOLS), np.int64)
    gamma[0, :, 0, 0] = 100
    with pytest.raises(model.SpreadError):
        model._forward(gamma, None)


# =============================================================================
# Detection at moderate noise
# =============================================================================

def test_hard_symbols_at_moderate_noise():
    symbols, first, second, priors = channel_inputs(
        21, model.RESET_TAPS, 8, 512, sigma=2.5, prior_gain=0.0, prior_sigma=0.0)
    _, hard = model.detect(model.RESET_TAPS, first, second, priors)
    errors = int(np.sum(hard != symbols))
    assert errors <= 0.001 * symbols.size


def test_extrinsic_favours_true_symbol():
    symbols, first, second, priors = channel_inputs(
        22, model.RESET_TAPS, 8, 512, sigma=2.5)
    extrinsic, _ = model.detect(model.RESET_TAPS, first, second, priors)

    # saturation at 31 can tie the true symbol with others
    full = np.concatenate([np.zeros(symbols.shape + (1,), np.int64), extrinsic], axis=-1)
    truth = np.take_along_axis(full, symbols[..., None], axis=-1)[..., 0]
    others = np.where(np.eye(4, dtype=bool)[symbols], -64, full).max(axis=-1)
    assert np.mean(truth >= others) > 0.999


# =============================================================================
# Case files
# =============================================================================

def test_case_files_current():
    for case, segments in det_cases.build_cases().items():
        for name, expected in det_cases.case_files(segments).items():
            with open(os.path.join(det_cases.CASES, case, name)) as handle:
                lines = handle.read().splitlines()
            assert lines[0].startswith("// generated by " + det_cases.GENERATOR)
            assert lines[1:] == expected, f"{case}/{name}"
