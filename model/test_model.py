# =============================================================================
# test_model.py : unit tests of the skeq reference model
# =============================================================================

import filecmp
import itertools
import os

import numpy as np
import pytest

import convergence
import gen_cases
import skeq_model as model


def lagrange(window, mu):
    t = np.asarray(mu) / 1024.0
    weights = np.stack([-t * (t - 1) * (t - 2) / 6,
                        (t + 1) * (t - 1) * (t - 2) / 2,
                        -(t + 1) * t * (t - 2) / 2,
                        (t + 1) * t * (t - 1) / 6], axis=-1)
    return (np.asarray(window) * weights).sum(axis=-1)


def random_rows(rng, count):
    return rng.integers(-128, 128, (count, model.ROW_SAMPLES))


# -----------------------------------------------------------------------------
# Farrow arithmetic
# -----------------------------------------------------------------------------

def test_mu_zero_gives_four_times_sample():
    rng = np.random.default_rng(1)
    b = np.repeat(np.arange(-128, 128), 64)
    a, c, d = rng.integers(-128, 128, (3, b.size))
    assert np.array_equal(model.farrow(a, b, c, d, 0), 4 * b)


def test_constant_window_gives_four_times_sample_for_every_mu():
    b = np.arange(-128, 128)[:, None]
    mu = np.arange(-512, 512)[None, :]
    y = model.farrow(b, b, b, b, mu)
    assert np.array_equal(y, np.broadcast_to(4 * b, y.shape))


def test_output_within_two_steps_of_lagrange():
    rng = np.random.default_rng(2)
    windows = rng.integers(-128, 128, (200000, 4))
    mu = rng.integers(-512, 512, 200000)
    exact = 4 * lagrange(windows, mu)
    y = model.farrow(*windows.T, mu)
    inside = (exact > -511) & (exact < 510)
    assert np.abs(y[inside] - exact[inside]).max() <= 2


def test_positive_mu_moves_toward_next_sample():
    mu = np.arange(-512, 512)
    y = model.farrow(-30, 0, 30, 60, mu)
    assert np.abs(y - 4 * 30 * mu / 1024).max() <= 2
    assert y[-1] > 0 > y[0]


def test_symmetric_windows():
    # a window symmetric about n + 1/2 rises toward mu = +511, and its
    # negation gives the negated output within the floor rounding
    mu = np.arange(-512, 512)
    for a, b in ((100, 127), (-40, 90), (0, -100)):
        y = model.farrow(a, b, b, a, mu)
        exact = np.clip(4 * lagrange([a, b, b, a], mu), -512, 511)
        assert np.abs(y - exact).max() <= 2
        assert y[-1] >= y[512] >= y[0] or y[-1] <= y[512] <= y[0]
        negated = model.farrow(-a, -b, -b, -a, mu)
        assert np.abs(y + negated).max() <= 2


def test_intermediates_fit_thirteen_bits():
    corners = np.array(list(itertools.product([-128, -127, 126, 127], repeat=4)))
    mu = np.arange(-512, 512)[None, :]
    model.farrow(*[corners[:, i, None] for i in range(4)], mu)
    with pytest.raises(OverflowError):
        model.check_width(4096, 13, "v0")


def test_output_saturates_to_ten_bits():
    assert model.farrow(-128, 127, 127, -128, 256) == 511
    assert model.farrow(127, -128, -128, 127, 256) == -512
    assert model.farrow(-128, 127, 127, -128, 0) == 508


def test_inputs_out_of_range_are_refused():
    with pytest.raises(OverflowError):
        model.farrow(0, 128, 0, 0, 0)
    with pytest.raises(OverflowError):
        model.farrow(0, 0, 0, 0, 512)


# -----------------------------------------------------------------------------
# Framing
# -----------------------------------------------------------------------------

def test_output_row_lags_input_by_eight_samples():
    rng = np.random.default_rng(3)
    rows = random_rows(rng, 5)
    stream = rows.reshape(-1)
    out = model.output_rows(rows[:-1], rows[1:], np.zeros(8, dtype=np.int64))
    for r in range(4):
        n = 64 * (r + 1) + np.arange(64) - 8
        assert np.array_equal(out[r], 4 * stream[n])


def test_lane_feed_matches_top_framing():
    rng = np.random.default_rng(4)
    history, current = random_rows(rng, 2)
    delays = rng.integers(-512, 512, 8)
    row = model.output_rows(history, current, delays)[0]
    s = np.concatenate([history, current])
    for lane in range(8):
        windows = model.lane_windows(history, current, lane)
        assert windows[0, 0] == s[55 + lane]
        assert windows[7, 3] == s[55 + 56 + lane + 3]
        assert np.array_equal(model.lane_output(windows, delays[lane]),
                              row[lane::8])


# -----------------------------------------------------------------------------
# Capture, detector, update
# -----------------------------------------------------------------------------

def test_capture_rounds_and_saturates():
    y = np.array([-512, -511, -3, -2, 1, 2, 505, 506, 509, 510, 511])
    c = np.array([-128, -128, -1, 0, 0, 1, 126, 127, 127, 127, 127])
    assert np.array_equal(model.capture(y), c)


def test_clipped_peak_captures_as_plus_127():
    y = model.farrow(100, 127, 127, 100, 51)
    assert y == 510
    assert model.capture(y) == 127
    assert model.to_signed((y + 2) >> 2, 8) == -128


def test_detector_index_range_and_phase():
    z = np.zeros(model.BLOCK_SAMPLES, dtype=np.int64)
    z[6], z[7] = 1, 4
    z[16376], z[16377] = 9, 1
    assert not model.detector(z).any()

    z = np.zeros(model.BLOCK_SAMPLES, dtype=np.int64)
    z[8], z[9] = 2, 3
    z[16375] = 5
    acc = model.detector(z)
    assert acc[0] == 2 * 3
    assert acc[1] == 3 * (0 - 2)
    assert acc[7] == 0
    z[16376] = 7
    assert model.detector(z)[7] == 5 * 7


def test_accumulator_fits_32_bits():
    z = np.tile([-128, -128, 0, 0, 0, 0, 0, 127], model.BLOCK_SAMPLES // 8)
    acc = model.detector(z)
    assert acc[0] == 2046 * 128 * 255
    assert acc[0] < 2 ** 31


def test_update_signs_and_limits():
    delays = np.array([5, 0, 0, 0, 509, -510, 100, 7])
    acc = np.array([10, 11, 9, 10, 0, 20, 10 ** 6, -(10 ** 6)])
    after = model.update(delays, acc, 4, adapt=True)
    assert list(after) == [5, -4, 4, 0, 511, -512, 96, 11]
    assert list(model.update(delays, acc, 4, adapt=False)) == list(delays)
    assert model.update([0, 511] + [0] * 6, [0, -1] + [0] * 6, 15, True)[1] == 511
    assert model.update([0, -512] + [0] * 6, [0, 1] + [0] * 6, 15, True)[1] == -512


def test_late_lane_steps_its_delay_down():
    rng = np.random.default_rng(5)
    skews = np.zeros(8)
    skews[4] = 0.1
    zero = np.zeros(8, dtype=np.int64)
    late = 0
    for _ in range(8):
        rows = convergence.skewed_noise(rng, 257, 0.5, skews)
        acc, _ = model.block_accumulators(rows, zero, zero)
        late += int(model.update(zero, acc, 1, True)[4] == -1)
    assert late >= 7


def test_delay_opposite_to_skew_removes_it():
    rng = np.random.default_rng(6)
    skews = np.array(convergence.SKEWS)
    rows, ideal, slope = convergence.skewed_noise(rng, 257, 0.5, skews,
                                                  reference=True)
    delays = -np.round(1024 * skews).astype(np.int64)
    _, corrected = model.block_accumulators(rows, delays, delays)
    _, raw = model.block_accumulators(rows, 0 * delays, 0 * delays)
    residual = convergence.measured_skew(corrected, ideal, slope, 0)
    before = convergence.measured_skew(raw, ideal, slope, 0)
    assert np.abs(before - (skews - skews[0])).max() < 0.005
    assert np.abs(residual).max() < 0.02


# -----------------------------------------------------------------------------
# Cycle model of the top
# -----------------------------------------------------------------------------

def run(top, rows, valids, tail=20):
    outputs = []
    idle = np.zeros(64, dtype=np.int64)
    for row, valid in itertools.chain(zip(rows, valids),
                                      itertools.repeat((idle, False), tail)):
        out_valid, out_row = top.cycle(row, valid)
        if out_valid:
            outputs.append(out_row)
    return outputs


def test_gap_invalidates_two_rows_and_keeps_history():
    rng = np.random.default_rng(7)
    rows = random_rows(rng, 8)
    valids = [True, True, False, True, True, True, False, True]
    delays = rng.integers(-512, 512, 8)
    outputs = run(model.Top(delays), rows, valids)
    pairs = [(0, 1), (3, 4), (4, 5)]
    assert len(outputs) == len(pairs)
    for out, (h, c) in zip(outputs, pairs):
        assert np.array_equal(out, model.output_rows(rows[h], rows[c], delays)[0])


def test_output_latency_is_twelve_cycles_from_the_pins():
    rows = np.ones((3, 64), dtype=np.int64)
    top = model.Top()
    valid_cycles = []
    for cycle in range(20):
        out_valid, _ = top.cycle(rows[min(cycle, 2)], cycle < 3)
        if out_valid:
            valid_cycles.append(cycle)
    assert valid_cycles == [13, 14]


def test_gap_restarts_capture():
    rng = np.random.default_rng(8)
    rows = random_rows(rng, 420)
    valids = np.ones(420, dtype=bool)
    valids[100] = False
    valids[150:152] = False
    delays = rng.integers(-100, 100, 8)
    top = model.Top(delays, run=True)
    run(top, rows, valids, tail=4400)
    assert top.updates == 1
    block = model.output_rows(rows[152:408], rows[153:409], delays)
    assert np.array_equal(top.acc, model.detector(model.capture(block)))


def test_old_delays_in_first_ten_rows_of_next_block():
    rng = np.random.default_rng(9)
    rows = random_rows(rng, model.BLOCK_CYCLES + 40)
    valids = np.ones(rows.shape[0], dtype=bool)
    delays = rng.integers(-100, 100, 8)
    top = model.Top(delays, run=True, adapt=True, step=8)
    outputs = np.array(run(top, rows, valids))
    assert top.updates == 1
    new = top.delays
    assert not np.array_equal(new, delays)

    start = model.BLOCK_CYCLES
    old_rows = model.output_rows(rows[start:start + 10], rows[start + 1:start + 11],
                                 delays)
    new_rows = model.output_rows(rows[start + 10:start + 30],
                                 rows[start + 11:start + 31], new)
    assert np.array_equal(outputs[start:start + 10], old_rows)
    assert np.array_equal(outputs[start + 10:start + 30], new_rows)
    assert not np.array_equal(
        outputs[start + 9],
        model.output_rows(rows[start + 9], rows[start + 10], new)[0])


def test_block_model_agrees_with_cycle_model():
    rng = np.random.default_rng(10)
    count = 2 * model.BLOCK_CYCLES + 60
    rows = random_rows(rng, count)
    delays = rng.integers(-512, 512, 8)
    top = model.Top(delays, run=True, adapt=True, step=3)
    outputs = np.array(run(top, rows, np.ones(count, dtype=bool)))
    fast, acc_list, delay_list = model.continuous_traffic(rows, delays, 3, True)
    assert top.updates == 2 and len(acc_list) == 2
    assert np.array_equal(outputs, fast)
    assert np.array_equal(top.acc, acc_list[-1])
    assert np.array_equal(top.delays, delay_list[-1])


def test_hold_forces_twelve_invalid_cycles_and_abandons_block():
    rng = np.random.default_rng(11)
    rows = random_rows(rng, 100)
    top = model.Top(run=True)
    valid_cycles = []
    for cycle, row in enumerate(rows):
        out_valid, _ = top.cycle(row, True, hold=(cycle == 50))
        if out_valid:
            valid_cycles.append(cycle)
    missing = sorted(set(range(13, 100)) - set(valid_cycles))
    assert missing == list(range(50, 64))
    assert top.address == 100 - 64


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

def test_committed_cases_are_current(tmp_path):
    for name, make in gen_cases.CASES.items():
        make(str(tmp_path))
        fresh = tmp_path / name
        committed = os.path.join(gen_cases.CASES_DIR, name)
        names = sorted(os.listdir(fresh))
        assert names == sorted(os.listdir(committed)), name
        match, mismatch, errors = filecmp.cmpfiles(committed, fresh, names,
                                                   shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
