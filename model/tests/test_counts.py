# ============================================================================
# test_counts.py : saturation and flag counts of an integration
# ============================================================================

import numpy as np
import pytest

from ssbmodel import counts
from ssbmodel.params import N_MAX_FRAMES

FULL_CYCLES = 1024


def quiet_frame(cycles):
    shape = (4, cycles)
    return np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64), np.ones(shape, dtype=bool), \
        np.zeros(cycles, dtype=np.int64)


def reference_record(even, odd, valid, cycle_flags):
    """Sample by sample, as the counts are defined."""
    saturated = [0, 0, 0, 0]
    vector = 0
    for i in range(4):
        for c in range(len(cycle_flags)):
            if valid[i][c]:
                saturated[i] += (even[i][c] in (2047, -2048)) + (odd[i][c] in (2047, -2048))
            else:
                vector |= 1 << i
    for c in range(len(cycle_flags)):
        vector |= int(cycle_flags[c]) & 0x7F0
    return saturated, vector


def random_frame(rng, cycles, saturation=0.05, invalid=0.01, flag=0.01):
    codes = rng.integers(-2048, 2048, (2, 4, cycles))
    hits = rng.random((2, 4, cycles)) < saturation
    codes[hits] = rng.choice([2047, -2048], hits.sum())
    valid = rng.random((4, cycles)) >= invalid
    cycle_flags = np.where(rng.random(cycles) < flag, rng.integers(0, 1 << 11, cycles), 0)
    return codes[0], codes[1], valid, cycle_flags


# ----------------------------------------------------------------------------
# Frame records
# ----------------------------------------------------------------------------

def test_frame_record_by_hand():
    even, odd, valid, cycle_flags = quiet_frame(8)
    even[0, [0, 3]] = 2047
    odd[0, 5] = -2048
    even[0, 1], odd[0, 2] = 2046, -2047
    even[1, 4], odd[1, 4] = 2047, -2048
    valid[1, 4] = False
    even[2, :], odd[2, :] = 2047, -2048
    cycle_flags[2] = 1 << 7
    cycle_flags[6] = 0xF | 1 << 10
    saturated, vector = counts.frame_record(even, odd, valid, cycle_flags)
    assert saturated == [3, 0, 16, 0]
    assert vector == 1 << 1 | 1 << 7 | 1 << 10


def test_frame_record_matches_sample_reference(rng):
    for _ in range(40):
        frame = random_frame(rng, 64, saturation=rng.random() * 0.3, invalid=rng.random() * 0.05)
        assert counts.frame_record(*frame) == reference_record(*frame)


def test_frame_records_split_a_stream(rng):
    frames = [random_frame(rng, 64) for _ in range(5)]
    stream = [np.concatenate(parts, axis=-1) for parts in zip(*frames)]
    assert counts.frame_records(*stream, 64) == [reference_record(*f) for f in frames]
    with pytest.raises(ValueError):
        counts.frame_records(*stream, 48)


@pytest.mark.parametrize("fault", ["code high", "code low", "flag bit 11", "negative flags", "short odd",
                                   "three inputs", "no cycle"])
def test_frame_record_refuses(fault):
    even, odd, valid, cycle_flags = quiet_frame(16)
    if fault == "code high":
        even[3, 2] = 2048
    elif fault == "code low":
        odd[0, 0] = -2049
    elif fault == "flag bit 11":
        cycle_flags[4] = 1 << 11
    elif fault == "negative flags":
        cycle_flags[4] = -1
    elif fault == "short odd":
        odd = odd[:, :15]
    elif fault == "three inputs":
        even, odd, valid = even[:3], odd[:3], valid[:3]
    elif fault == "no cycle":
        even, odd, valid, cycle_flags = quiet_frame(0)
    with pytest.raises(ValueError):
        counts.frame_record(even, odd, valid, cycle_flags)


# ----------------------------------------------------------------------------
# Integration counts
# ----------------------------------------------------------------------------

def test_integration_counts_by_field(rng):
    records = [reference_record(*random_frame(rng, 64, flag=0.02)) for _ in range(30)]
    expected = [sum(r[0][i] for r in records) for i in range(4)]
    expected += [sum(1 for r in records if r[1] >> j & 1) for j in range(11)]
    assert counts.integration_counts(records) == expected
    assert len(expected) == counts.COUNT_FIELDS


def test_empty_integration_counts_nothing():
    assert counts.integration_counts([]) == [0] * 15
    assert counts.flags_of([]) == 0


def test_count_zero_exactly_when_flag_clear(rng):
    for _ in range(20):
        records = [reference_record(*random_frame(rng, 32, invalid=0.002, flag=0.003)) for _ in range(12)]
        values = counts.integration_counts(records)
        flags = counts.flags_of(records)
        for j in range(11):
            assert (values[4 + j] == 0) == (not flags >> j & 1)
        assert flags == np.bitwise_or.reduce([r[1] for r in records])


@pytest.mark.parametrize("record", [([1, 2, 3], 0), ([1, 2, 3, 4, 5], 0), ([0, -1, 0, 0], 0), ([0, 0, 0, 0], 1 << 11)])
def test_integration_counts_refuse_bad_records(record):
    with pytest.raises(ValueError):
        counts.integration_counts([([0, 0, 0, 0], 0), record])


# ----------------------------------------------------------------------------
# Bounds of a 10 s integration
# ----------------------------------------------------------------------------

def test_ten_seconds_of_one_input_saturated():
    even, odd, valid, cycle_flags = quiet_frame(FULL_CYCLES)
    even[2, ::2], even[2, 1::2] = 2047, -2048
    odd[2, :] = -2048
    record = counts.frame_record(even, odd, valid, cycle_flags)
    assert record == ([0, 0, 2048, 0], 0)
    values = counts.integration_counts([record] * N_MAX_FRAMES)
    assert values == [0, 0, 2_499_999_744, 0] + [0] * 11


def test_ten_seconds_of_every_flag():
    even, odd, valid, cycle_flags = quiet_frame(FULL_CYCLES)
    valid[0, 0] = valid[1, 100] = valid[2, 511] = valid[3, 1023] = False
    cycle_flags[7] = 0x7F0
    record = counts.frame_record(even, odd, valid, cycle_flags)
    assert record == ([0, 0, 0, 0], 0x7FF)
    records = [record] * N_MAX_FRAMES
    assert counts.integration_counts(records) == [0] * 4 + [1_220_703] * 11
    assert counts.flags_of(records) == 0x7FF


def test_count_beyond_32_bits_refused():
    record = ([2048, 0, 0, 0], 0)
    frames = (1 << 32) // 2048
    assert counts.integration_counts([record] * (frames - 1))[0] == (1 << 32) - 2048
    with pytest.raises(OverflowError):
        counts.integration_counts([record] * frames)


# ----------------------------------------------------------------------------
# Totals table writes
# ----------------------------------------------------------------------------

def test_table_writes_end_with_the_counts(rng):
    frames = [random_frame(rng, 64, saturation=0.1, invalid=0.005, flag=0.01) for _ in range(6)]
    stream = [np.concatenate(parts, axis=-1) for parts in zip(*frames)]
    passes = counts.table_writes(*stream, 64)
    assert len(passes) == 6 * 64 // counts.WINDOW_CYCLES
    for number, writes in enumerate(passes):
        frame_end = (number + 1) % (64 // counts.WINDOW_CYCLES) == 0
        assert [field for field, _ in writes] == list(range(15 if frame_end else 4))
    assert [value for _, value in passes[-1]] == counts.integration_counts(counts.frame_records(*stream, 64))


def test_table_writes_by_hand():
    even, odd, valid, cycle_flags = quiet_frame(64)
    even[0, 3] = 2047
    even[0, 20], odd[0, 20] = -2048, 2047
    odd[3, 63] = 2047
    valid[1, 40] = False
    cycle_flags[17] = 1 << 8
    passes = counts.table_writes(even, odd, valid, cycle_flags, 32)
    assert passes[0] == [(0, 1), (1, 0), (2, 0), (3, 0)]
    assert passes[1] == [(0, 3), (1, 0), (2, 0), (3, 0)] + [(4 + j, int(j == 8)) for j in range(11)]
    assert passes[2] == [(0, 3), (1, 0), (2, 0), (3, 0)]
    assert passes[3][:4] == [(0, 3), (1, 0), (2, 0), (3, 1)]
    assert [value for _, value in passes[3][4:]] == [0, 1, 0, 0, 0, 0, 0, 0, 1, 0, 0]


def test_table_writes_of_a_cut_integration(rng):
    even, odd, valid, cycle_flags = random_frame(rng, 200, saturation=0.2)
    whole = counts.table_writes(even, odd, valid, cycle_flags, 64)
    cut = counts.table_writes(even[:, :150], odd[:, :150], valid[:, :150], cycle_flags[:150], 64)
    assert len(cut) == 150 // counts.WINDOW_CYCLES
    assert cut == whole[:len(cut)]


def test_table_writes_refuse_frames_of_part_windows():
    with pytest.raises(ValueError):
        counts.table_writes(*quiet_frame(96), 24)
    with pytest.raises(ValueError):
        counts.table_writes(*quiet_frame(16), 8)
