# ============================================================================
# test_solver.py : reciprocal, point coefficient, peak pick, interpolation
# ============================================================================

import numpy as np
import pytest

from ssbmodel import solver
from ssbmodel.fixed import round_shift
from ssbmodel.params import COEF_MAX, COEF_MIN, LSB, USB

MANTISSAS = range(solver.MANTISSA_MIN, 2 * solver.MANTISSA_MIN)


def reciprocal_errors(function):
    return np.array([function(d) - min((1 << 33) / d, solver.RECIPROCAL_MAX) for d in MANTISSAS])


def test_reciprocal_within_one_lsb():
    errors = reciprocal_errors(solver.reciprocal)
    assert np.abs(errors).max() <= 0.52


def test_reciprocal_check_fails_with_one_iteration():
    original = solver.ITERATIONS
    solver.ITERATIONS = 1
    try:
        errors = reciprocal_errors(solver.reciprocal)
    finally:
        solver.ITERATIONS = original
    assert np.abs(errors).max() > 0.52


def test_iteration_terms_fit_18_bits():
    assert max(solver.SEED_TABLE) <= solver.RECIPROCAL_MAX
    largest = 0
    for d in MANTISSAS:
        r = solver.SEED_TABLE[(d >> 11) & 31]
        for _ in range(solver.ITERATIONS):
            error = round_shift((1 << 33) - d * r, solver.ERROR_SHIFT)
            largest = max(largest, abs(error), r)
            r = min(r + round_shift(r * error, 22), solver.RECIPROCAL_MAX)
    assert largest <= (1 << 17) - 1


def test_reciprocal_rejects_unnormalized():
    with pytest.raises(ValueError):
        solver.reciprocal(solver.MANTISSA_MIN - 1)


def test_segment_step():
    for length in range(1, 1024):
        # one LSB of the reciprocal, shifted up by 10 - bits
        assert abs(solver.segment_step(length) - (1 << 26) / length) <= 2 ** (10 - length.bit_length())


def test_coefficient_accuracy(rng):
    worst = 0.0
    for _ in range(4000):
        qq = int(rng.integers(1, 1 << 53)) >> int(rng.integers(0, 50))
        qq = max(qq, 1)
        c = complex(rng.uniform(-1.99, 1.99), rng.uniform(-1.99, 1.99))
        iq = -c * qq
        iq_re, iq_im = int(round(iq.real)), int(round(iq.imag))
        if max(abs(iq_re), abs(iq_im)) >= 1 << 53:
            continue
        exact = -(iq_re + 1j * iq_im) / qq * 32768
        re, im = solver.opposite_coefficient(qq, iq_re, iq_im)
        expected_re = min(max(exact.real, COEF_MIN), COEF_MAX)
        expected_im = min(max(exact.imag, COEF_MIN), COEF_MAX)
        worst = max(worst, abs(re - expected_re), abs(im - expected_im))
    assert worst <= 4.0


@pytest.mark.parametrize("qq, iq, expected", [
    (1, (0, 1), (0, -32768)),
    (1, (5, 0), (COEF_MIN, 0)),
    (1, (-5, -5), (COEF_MAX, COEF_MAX)),
    (1 << 30, (0, 0), (0, 0)),
    (1 << 40, (0, 1 << 40), (0, -32768)),
    (1 << 40, (0, -(1 << 40)), (0, 32768)),
    ((1 << 53) - 1, (-(1 << 53), (1 << 53) - 1), (32768, -32768)),
    (1 << 20, (-(1 << 53), (1 << 53) - 1), (COEF_MAX, COEF_MIN)),
])
def test_coefficient_corners(qq, iq, expected):
    assert solver.opposite_coefficient(qq, *iq) == expected


def tone_window(qq, peak=2):
    window = [(0, 1, 0, 0)] * solver.WINDOW_BINS
    window[peak] = (1 << 20, qq, 0, qq)
    return window


def test_zero_power_point_is_refused():
    point = solver.solve_point([(0, 0, 0, 0)] * solver.WINDOW_BINS, 10, 12, 10, 1, min_power=0)
    assert not point.valid and point.reason == solver.BELOW_POWER | solver.OFF_BIN
    assert (point.re, point.im, point.bin) == (0, 0, 10)
    assert point.word() == 10 << 34


def test_minimum_power():
    # QQ >>> 16 at full size is 3
    assert solver.solve_point(tone_window(3 << 16), 0, 2, 10, 1, min_power=3).valid
    point = solver.solve_point(tone_window(3 << 16), 0, 2, 10, 1, min_power=4)
    assert not point.valid and point.reason == solver.BELOW_POWER and (point.re, point.im) == (0, 0)
    # at 64 bins the shift is 8
    assert solver.power_shift(6) == 8
    assert solver.solve_point(tone_window(3 << 8), 0, 2, 6, 1, min_power=3).valid
    assert solver.solve_point(tone_window((3 << 8) - 1), 0, 2, 6, 1, min_power=3).reason == solver.BELOW_POWER


def test_minimum_power_is_per_frame():
    # the threshold is MIN_POWER times M: 3 x 128 at full size, 8 x 128 = 1,024 by default
    assert solver.solve_point(tone_window(384 << 16), 0, 2, 10, 128, min_power=3).valid
    assert solver.solve_point(tone_window((384 << 16) - 1), 0, 2, 10, 128, min_power=3).reason == solver.BELOW_POWER
    assert solver.solve_point(tone_window(1024 << 16), 0, 2, 10, 128).valid
    assert not solver.solve_point(tone_window((1024 << 16) - 1), 0, 2, 10, 128).valid
    # the largest threshold, 2^32 - 1 times 65,535, lies above any 54-bit sum
    assert not solver.solve_point(tone_window((1 << 53) - 1), 0, 2, 10, 65535, min_power=(1 << 32) - 1).valid
    assert solver.solve_point(tone_window((1 << 53) - 1), 0, 2, 10, 65535, min_power=(1 << 21) - 1).valid


def test_point_off_its_bin():
    point = solver.solve_point(tone_window(1 << 40, peak=3), 20, 22, 10, 1)
    assert not point.valid and point.reason == solver.OFF_BIN and point.bin == 23
    point = solver.solve_point(tone_window(1 << 10, peak=1), 20, 22, 10, 1)
    assert point.reason == solver.BELOW_POWER | solver.OFF_BIN
    assert solver.solve_point(tone_window(1 << 40, peak=2), 20, 22, 10, 1).valid


def test_peak_pick_ties_and_edges():
    assert solver.peak_pick([1, 5, 2, 5, 0]) == 1
    assert solver.peak_pick([0, 0, 0, 0, 9]) == 4
    assert solver.peak_pick([0, 0, 0, 0, 0]) == 0
    assert solver.window_start(0, 1024) == 0
    assert solver.window_start(1, 1024) == 0
    assert solver.window_start(500, 1024) == 498
    assert solver.window_start(1023, 1024) == 1019


def test_point_word_layout():
    point = solver.Point(1023, -1, COEF_MIN, True)
    word = point.word()
    assert word == (1 << 44) | (1023 << 34) | (0x1FFFF << 17) | 0x10000
    back = solver.Point.from_word(word)
    assert (back.bin, back.re, back.im, back.valid) == (1023, -1, COEF_MIN, True)
    assert solver.store_address(1, LSB, 127) == 511


def test_interpolation_rule():
    points = [solver.Point(10, 0, 0, True), solver.Point(26, 1600, -3200, True),
              solver.Point(29, 1600, -3200, True), solver.Point(32, -1, 3, True)]
    re, im = solver.interpolate(points, 64)
    assert re[:11] == [0] * 11 and im[:11] == [0] * 11
    assert (re[18], im[18]) == (800, -1600)
    assert (re[26], im[26]) == (1600, -3200) and (re[28], im[28]) == (1600, -3200)
    # length 3
    step = solver.segment_step(3)
    assert step == solver.reciprocal(3 << 15) << 8
    assert re[30] == 1600 + round_shift(-1601 * round_shift(step, 10), 16)
    assert im[31] == -3200 + round_shift(3203 * round_shift(2 * step, 10), 16)
    assert re[32:] == [-1] * 32 and im[32:] == [3] * 32


def test_interpolation_full_range_segment():
    # rail to rail over 3 bins: the weight of u = 2 is 43690.5 before rounding
    points = [solver.Point(10, COEF_MIN, COEF_MAX, True), solver.Point(13, COEF_MAX, COEF_MIN, True)]
    re, im = solver.interpolate(points, 16)
    assert solver.segment_step(3) == 22369536
    assert re[10:14] == [COEF_MIN, -21846, 21845, COEF_MAX]
    assert im[10:14] == [COEF_MAX, 21845, -21846, COEF_MIN]


def test_interpolation_matches_float(rng):
    bins = sorted(rng.choice(np.arange(1, 1023), 64, replace=False))
    points = [solver.Point(int(b), int(rng.integers(-60000, 60000)), int(rng.integers(-60000, 60000)), True)
              for b in bins]
    re, im = solver.interpolate(points, 1024)
    exact_re = np.interp(np.arange(1024), bins, [p.re for p in points])
    exact_im = np.interp(np.arange(1024), bins, [p.im for p in points])
    assert np.abs(np.array(re) - exact_re).max() <= 3.0
    assert np.abs(np.array(im) - exact_im).max() <= 3.0


def test_interpolation_refuses_unordered_points():
    with pytest.raises(ValueError):
        solver.interpolate([solver.Point(10, 0, 0, True), solver.Point(10, 1, 1, True)], 64)
