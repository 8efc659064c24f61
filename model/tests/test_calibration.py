# ============================================================================
# test_calibration.py : receiver conventions, sweep and rejection
# ============================================================================

import numpy as np
import pytest

from ssbmodel import rejection, solver, sweep
from ssbmodel.combiner import CoefficientSet
from ssbmodel.params import LSB, USB
from ssbmodel.receiver import STATED_IMBALANCE, Imbalance, Receiver, uncorrected_rejection_db


@pytest.fixture(scope="module")
def receiver():
    return Receiver()


def passes(values, threshold=35.0, part=0.95):
    return all(np.mean(values[pol, sideband] >= threshold) >= part for pol in (0, 1) for sideband in (USB, LSB))


def test_stated_imbalance_values():
    pol_a = STATED_IMBALANCE[0]
    assert pol_a.gain(USB, 0.0) == pytest.approx(1.0 + 0.15 * np.sin(0.6))
    assert pol_a.phase(LSB, 125e6) == pytest.approx(-7.0 + 3.0 + 1.5 * np.sin(2 * np.pi * 125 / 23 + 1.1) - 1.8)


def test_balanced_receiver_needs_identity_only():
    balanced = Imbalance(gain_db=(0.0, 0.0), phase_deg=(0.0, 0.0), gain_slope_db=0.0, gain_ripple_db=0.0,
                         gain_period=1e6, gain_offset=0.0, phase_curve_deg=0.0, phase_ripple_deg=0.0,
                         phase_period=1e6, phase_offset=0.0, delay=0.0)
    ideal = Receiver(imbalance=(balanced, balanced), dc_block=1e-3, slope_db=0.0)
    # Q lags I by a quarter period for a USB tone: 2048 samples, bin 64
    tone = ideal.tone(USB, 64 * 250e6 / 2048, 1000.0, 0.0, 2048)
    assert np.allclose(tone[1], np.roll(tone[0], 8), atol=1e-6)
    values = rejection.rejection_db(ideal, CoefficientSet.identity(6), 6)
    assert values[:, :, 1:].min() > 55


def test_identity_rejection_matches_imbalance(receiver):
    measured = rejection.rejection_db(receiver, CoefficientSet.identity(10), 10)
    frequency = np.arange(1024) * 250e6 / 2048
    for pol in (0, 1):
        for sideband in (USB, LSB):
            expected = uncorrected_rejection_db(receiver.imbalance[pol], sideband, frequency)
            assert np.abs(measured[pol, sideband, 16:] - expected[16:]).max() < 0.3
    assert not passes(measured)


def test_one_sweep_reaches_35_db(receiver):
    # M reduced to 8 frames a point to keep the test short; the full run uses the plan's M
    plan = sweep.SweepPlan(10, sweep.FULL_PLAN.points, sweep.FULL_PLAN.first_bin, sweep.FULL_PLAN.step,
                           sweep.FULL_PLAN.settle_frames, 8)
    result = sweep.run_sweep(receiver, plan, seed=1)
    assert all(p.valid for points in result.points.values() for p in points)
    values = rejection.rejection_db(receiver, result.coefficients, 10)
    assert passes(values)
    assert min(np.percentile(values[pol, sideband], 5) for pol in (0, 1) for sideband in (USB, LSB)) > 40


def test_short_sweep_runs(receiver):
    result = sweep.run_sweep(receiver, sweep.SHORT_PLAN, seed=2, workers=1)
    values = rejection.rejection_db(receiver, result.coefficients, 6)
    assert np.median(values[:, :, 1:]) > 30


def test_default_minimum_power_passes_tones_and_refuses_noise(receiver):
    # the model's full-size plan, four tones across the band and the same points without them
    plan = sweep.FULL_PLAN
    for number, expected in enumerate((8, 328, 664, 1000)):
        for tone_sideband in (USB, LSB):
            start = solver.window_start(expected, 1024)
            for tone in (expected, None):
                sums = sweep.measure_point(receiver, plan, tone_sideband, tone, 10 * number + tone_sideband)
                for pol in (0, 1):
                    window = [tuple(int(sums[pol, s, b]) for s in range(4)) for b in range(start, start + 5)]
                    point = solver.solve_point(window, start, expected, 10, plan.frames)
                    if tone is None:
                        assert point.reason & solver.BELOW_POWER
                    else:
                        assert point.valid


def test_absent_tone_refuses_the_sweep(receiver):
    plan = sweep.SHORT_PLAN
    result = sweep.run_sweep(receiver, plan, seed=5, workers=1, tones={(USB, 3): None})
    assert not result.swapped and result.coefficients is None
    refused = [record for record in result.windows if not record[-1].valid]
    assert [(pol, index) for pol, _, index, *_ in refused] == [(0, 3), (1, 3)]
    assert all(record[-1].reason & solver.BELOW_POWER for record in refused)
    status = result.status
    assert (status.refused, status.first_index, status.first_tone, status.first_pol) == (2, 3, USB, 0)
    assert status.first_reason & solver.BELOW_POWER and status.outcome == sweep.OUTCOME_REFUSED
    assert status.word() == 2 | status.first_reason << 10 | 3 << 12 | 2 << 28


def test_tone_off_its_bin_refuses_the_sweep(receiver):
    plan = sweep.SHORT_PLAN
    expected = plan.expected_bins(LSB)[5]
    result = sweep.run_sweep(receiver, plan, seed=6, workers=1, tones={(LSB, 5): expected + 1})
    refused = [record[-1] for record in result.windows if not record[-1].valid]
    assert [(p.bin, p.reason) for p in refused] == [(expected + 1, solver.OFF_BIN)] * 2
    assert result.status == sweep.SolverStatus(2, solver.OFF_BIN, 5, LSB, 0, sweep.OUTCOME_REFUSED)
    assert result.status.word() == 0x20085802


def test_refused_sweep_keeps_the_set_in_use(receiver):
    plan = sweep.SHORT_PLAN
    sets = sweep.SolverSets(CoefficientSet.identity(6))
    assert sets.finish(sweep.run_sweep(receiver, plan, seed=7, workers=1))
    first = sets.active
    assert first.set_id == 0x8001 and sets.status == sweep.SolverStatus(outcome=sweep.OUTCOME_WRITTEN)

    assert not sets.finish(sweep.run_sweep(receiver, plan, seed=8, workers=1, tones={(USB, 0): None}))
    assert sets.active is first and first.set_id == 0x8001 and sets.next_id() == 0x8002
    assert sets.status.outcome == sweep.OUTCOME_REFUSED

    again = sweep.run_sweep(receiver, plan, seed=9, workers=1)
    assert sets.finish(again) and sets.active is again.coefficients and again.coefficients.set_id == 0x8002
    assert sets.status.word() == sweep.OUTCOME_WRITTEN << 28


def test_plan_limits():
    with pytest.raises(ValueError):
        sweep.SweepPlan(10, 129, 1, 7, 16, 128)
    with pytest.raises(ValueError):
        sweep.SweepPlan(10, 64, 8, 4, 16, 128)
    with pytest.raises(ValueError):
        sweep.SweepPlan(10, 64, 1, 16, 16, 128)
    with pytest.raises(ValueError):
        sweep.SweepPlan(10, 2, 2, 1020, 16, 128)
    assert sweep.SweepPlan(10, 2, 2, 1019, 16, 128).expected_bins() == [2, 1021]


def test_window_overlap_refuses_the_sweep(receiver):
    plan = sweep.SHORT_PLAN
    sets = sweep.SolverSets(CoefficientSet.identity(6))
    result = sweep.run_sweep(receiver, plan, seed=7, workers=1, overlap=True)
    assert all(record[-1].valid for record in result.windows)
    assert not result.swapped and result.status == sweep.SolverStatus(outcome=sweep.OUTCOME_REFUSED, overlap=1)
    assert result.status.word() == 0x2020_0000
    assert not sets.finish(result) and sets.next_id() == 0x8001
