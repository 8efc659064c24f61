# ============================================================================
# counts.py : saturation and flag counts of an integration
# ============================================================================

import numpy as np

from .params import INPUTS, SAMPLE_MAX, SAMPLE_MIN

SATURATION_CODES = (SAMPLE_MAX, SAMPLE_MIN)
FLAG_COUNT_BITS  = 11
COUNT_FIELDS     = INPUTS + FLAG_COUNT_BITS
COUNT_LIMIT      = (1 << 32) - 1
WINDOW_CYCLES    = 16

INPUT_FLAGS = (1 << INPUTS) - 1
CYCLE_FLAGS = ((1 << FLAG_COUNT_BITS) - 1) & ~INPUT_FLAGS


def _samples(name, values, shape):
    values = np.asarray(values, dtype=np.int64)
    if values.shape != shape:
        raise ValueError(f"{name} must have shape {shape}, got {values.shape}")
    if values.size and (values.min() < SAMPLE_MIN or values.max() > SAMPLE_MAX):
        raise ValueError(f"{name} holds a code outside the 12-bit signed range")
    return values


def frame_record(even, odd, valid, cycle_flags):
    """Saturated samples of each input and the flag vector of one frame.

    even, odd and valid are (4, cycles) at the aligner output, cycle_flags
    (cycles,) holds flag bits 4 to 10 of each cycle. Bits 0 to 3 of the vector
    come from valid, so those bits of cycle_flags are ignored.
    """
    valid = np.asarray(valid)
    if valid.ndim != 2 or valid.shape[0] != INPUTS or valid.shape[1] == 0:
        raise ValueError(f"valid must have shape ({INPUTS}, cycles) with at least one cycle")
    valid = valid.astype(bool)
    even = _samples("even", even, valid.shape)
    odd = _samples("odd", odd, valid.shape)
    cycle_flags = np.asarray(cycle_flags, dtype=np.int64)
    if cycle_flags.shape != valid.shape[1:]:
        raise ValueError(f"cycle_flags must have shape ({valid.shape[1]},), got {cycle_flags.shape}")
    if cycle_flags.min() < 0 or cycle_flags.max() >> FLAG_COUNT_BITS:
        raise ValueError(f"cycle_flags holds bits above bit {FLAG_COUNT_BITS - 1}")

    full_scale = np.isin(even, SATURATION_CODES).astype(np.int64) + np.isin(odd, SATURATION_CODES)
    saturated = [int(n) for n in (full_scale * valid).sum(axis=1)]

    vector = int(np.bitwise_or.reduce(cycle_flags)) & CYCLE_FLAGS
    for i in range(INPUTS):
        if not valid[i].all():
            vector |= 1 << i
    return saturated, vector


def frame_records(even, odd, valid, cycle_flags, frame_cycles):
    """Records of consecutive frames of frame_cycles cycles each."""
    valid = np.asarray(valid)
    cycles = valid.shape[-1]
    if frame_cycles < 1 or cycles % frame_cycles:
        raise ValueError(f"{cycles} cycles are not whole frames of {frame_cycles}")
    even, odd, cycle_flags = np.asarray(even), np.asarray(odd), np.asarray(cycle_flags)
    return [frame_record(even[:, s:s + frame_cycles], odd[:, s:s + frame_cycles], valid[:, s:s + frame_cycles],
                         cycle_flags[s:s + frame_cycles])
            for s in range(0, cycles, frame_cycles)]


def _check_records(records):
    if not records:
        return np.zeros((0, INPUTS), dtype=np.int64), np.zeros(0, dtype=np.int64)
    try:
        saturated = np.array([counts for counts, _ in records], dtype=np.int64)
        vectors = np.array([vector for _, vector in records], dtype=np.int64)
    except (TypeError, ValueError, OverflowError) as error:
        raise ValueError(f"records must be (4 saturation counts, flag vector) pairs: {error}") from None
    if saturated.shape != (len(records), INPUTS) or vectors.shape != (len(records),):
        raise ValueError(f"records must be (4 saturation counts, flag vector) pairs, got shape {saturated.shape}")
    if saturated.min() < 0:
        raise ValueError("negative saturation count")
    if vectors.min() < 0 or vectors.max() >> FLAG_COUNT_BITS:
        raise ValueError(f"flag vector outside bits 0 to {FLAG_COUNT_BITS - 1}")
    return saturated, vectors


def integration_counts(records):
    """The 15 count fields (saturated_0..3, frames_flag_0..10) of an integration's frame records."""
    records = list(records)
    saturated, vectors = _check_records(records)
    counts = [int(n) for n in saturated.sum(axis=0)]
    counts += [int(((vectors >> j) & 1).sum()) for j in range(FLAG_COUNT_BITS)]
    for k, value in enumerate(counts):
        if value > COUNT_LIMIT:
            raise OverflowError(f"count field {k} reaches {value}, beyond 32 bits")
    return counts


def flags_of(records):
    """Integration flag bits 0 to 10: the OR of the frames' vectors."""
    _, vectors = _check_records(list(records))
    return int(np.bitwise_or.reduce(vectors)) if vectors.size else 0


def table_writes(even, odd, valid, cycle_flags, frame_cycles):
    """Totals table writes of one integration, pass by pass.

    The arguments hold the integration's cycles from its first on, as for
    frame_records, and may end inside a frame when a DSP reset cut it. Every
    whole window of WINDOW_CYCLES cycles, aligned to the frame, gives one pass
    that writes the running saturation totals (fields 0 to 3). A window that
    ends a frame also writes the running flag counts (fields 4 to 14). Each
    pass is a list of (field, value) in write order, and the last pass of a
    closed integration holds its 15 counts.
    """
    if frame_cycles < WINDOW_CYCLES or frame_cycles % WINDOW_CYCLES:
        raise ValueError(f"frames of {frame_cycles} cycles are not whole windows of {WINDOW_CYCLES}")
    valid = np.asarray(valid)
    if valid.ndim != 2 or valid.shape[0] != INPUTS:
        raise ValueError(f"valid must have shape ({INPUTS}, cycles)")
    even, odd, cycle_flags = np.asarray(even), np.asarray(odd), np.asarray(cycle_flags)

    saturated = [0] * INPUTS
    flag_counts = [0] * FLAG_COUNT_BITS
    passes = []
    windows = valid.shape[1] // WINDOW_CYCLES
    for window in range(windows):
        start = window * WINDOW_CYCLES
        part = slice(start, start + WINDOW_CYCLES)
        window_saturated, _ = frame_record(even[:, part], odd[:, part], valid[:, part], cycle_flags[part])
        saturated = [total + n for total, n in zip(saturated, window_saturated)]
        writes = list(enumerate(saturated))
        frame_end = start + WINDOW_CYCLES
        if frame_end % frame_cycles == 0:
            frame = slice(frame_end - frame_cycles, frame_end)
            _, vector = frame_record(even[:, frame], odd[:, frame], valid[:, frame], cycle_flags[frame])
            flag_counts = [total + (vector >> j & 1) for j, total in enumerate(flag_counts)]
            writes += [(INPUTS + j, value) for j, value in enumerate(flag_counts)]
        for field, value in writes:
            if value > COUNT_LIMIT:
                raise OverflowError(f"count field {field} reaches {value}, beyond 32 bits")
        passes.append(writes)
    return passes
