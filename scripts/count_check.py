# ============================================================================
# count_check.py : closing-header counts against the frame probe
# ============================================================================

import struct

import numpy as np

from ssbmodel.counts import COUNT_FIELDS, integration_counts

HEADER_BYTES  = 32
CLOSING_BYTES = HEADER_BYTES + 4 * COUNT_FIELDS
INPUTS        = 4
FLAG_BITS     = COUNT_FIELDS - INPUTS
FLAG_MASK     = (1 << FLAG_BITS) - 1
FULL_SCALE    = (2047, -2048)
FIELD_NAMES   = [f"saturated_{i}" for i in range(INPUTS)] + [f"frames_flag_{j}" for j in range(FLAG_BITS)]
TYPE_ABORTED  = 2
TYPE_NAMES    = ("data", "complete", "aborted", "overrun")

# Capture records of tb/top/probes_counts.svh, with their field counts
RECORDS = {"Q": 9, "QR": 1}


# ----------------------------------------------------------------------------
# Full-scale codes played by the ADC models
# ----------------------------------------------------------------------------

class Saturated:
    """A sample source with the full-scale codes of the scenario's 'saturate' events laid over it, and its
    'clip' windows, in which every sample is at full scale with the sign of the source."""

    def __init__(self, source, patterns, clips):
        self.source = source
        self.patterns = patterns
        self.clips = clips
        self.length = getattr(source, "length", None)

    def values(self, adc, indices):
        indices = np.asarray(indices)
        source = np.array(self.source.values(adc, indices), dtype=np.int64)
        values = source.copy()
        if adc in self.patterns:
            period, high, low = self.patterns[adc]
            residue = np.mod(indices, period)
            values[residue == high] = FULL_SCALE[0]
            values[residue == low] = FULL_SCALE[1]
        for first, last in self.clips.get(adc, []):
            inside = (indices >= first) & (indices <= last)
            values[inside] = np.where(source[inside] < 0, FULL_SCALE[1], FULL_SCALE[0])
        return values

    def __getattr__(self, name):
        return getattr(self.source, name)


def clip_windows(capture):
    """Input -> [(first, last)] stimulus samples of every 'clip' event."""
    clips = {}
    for _, name, args in capture.events:
        if name == "clip":
            adc, first, last = (int(a) for a in args)
            clips.setdefault(adc, []).append((first, last))
    return clips


def with_saturation(source, capture):
    patterns = {}
    for _, name, args in capture.events:
        if name == "saturate":
            adc, period, high, low = (int(a) for a in args)
            patterns[adc] = (period, high, low)
    clips = clip_windows(capture)
    return Saturated(source, patterns, clips) if patterns or clips else source


# ----------------------------------------------------------------------------
# Closing headers and frame records
# ----------------------------------------------------------------------------

def closing_counts(capture):
    """Sequence -> (time, payload length, count fields or None) of every closing header received."""
    out = {}
    for time, payload in capture.packets:
        if len(payload) < HEADER_BYTES or payload[2] == 0:
            continue
        sequence = struct.unpack(">I", payload[4:8])[0]
        counts = list(struct.unpack(f">{COUNT_FIELDS}I", payload[HEADER_BYTES:CLOSING_BYTES])) \
            if len(payload) == CLOSING_BYTES else None
        out.setdefault(sequence, (time, len(payload), counts))
    return out


def frame_groups(capture, problems):
    """(sequence, epoch) -> list of frames inside that integration, epochs split at DSP resets."""
    lines = [(number, "Q", fields) for number, fields in capture.records.get("Q", [])]
    lines += [(number, "QR", fields) for number, fields in capture.records.get("QR", [])]
    lines.sort()
    groups = {}
    epoch = 0
    outside = 0
    for number, kind, fields in lines:
        if kind == "QR":
            epoch += 1
            continue
        try:
            frame = dict(time=float(fields[0]), sequence=int(fields[1]), inside=fields[2] == "1",
                         first=fields[3] == "1", saturated=[int(f) for f in fields[4:8]],
                         vector=int(fields[8], 16))
        except ValueError as error:
            problems.append(f"capture line {number}: frame record not parsed ({error})")
            continue
        if not frame["inside"]:
            outside += 1
            continue
        group = groups.setdefault((frame["sequence"], epoch), [])
        if not group and not frame["first"]:
            # the first frame after a DSP reset may not be an integration's first
            # only if it is no integration's at all, which 'inside' already says
            problems.append(f"capture line {number}: seq {frame['sequence']} begins with a frame not marked first")
        if group and frame["first"]:
            problems.append(f"capture line {number}: seq {frame['sequence']} has a second first frame")
        group.append(frame)
    return groups, outside


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def describe(counts):
    return ", ".join(f"{name} {value}" for name, value in zip(FIELD_NAMES, counts) if value) or "all zero"


def differences(got, expected):
    return ", ".join(f"{FIELD_NAMES[k]} {got[k]} (expected {expected[k]})"
                     for k in range(COUNT_FIELDS) if got[k] != expected[k])


def check(checker):
    """Every closing header the host received: its 15 count fields, their identity with the flags, the
    frame probe's sums (Interface Specification, section 3.3) and, on integrations equal to the model, the
    full-scale codes of the model's own samples."""
    capture = checker.capture
    problems = []
    headers = closing_counts(capture)
    probe = [args[0] for _, name, args in capture.events if name == "count_probe" and args]
    if not probe:
        checker.fail("counts: the capture names no count probe, so no count was checked")
        return
    groups, outside = frame_groups(capture, problems) if probe[0] == "frames" else ({}, 0)
    for problem in problems:
        checker.fail(f"counts: {problem}")
    if probe[0] == "frames" and not capture.records.get("Q"):
        checker.fail("counts: the frame probe wrote no frame record")
        return

    bins = checker.model.bins
    compared = identities = 0
    for entry in checker.integrations:
        closing = entry.closing
        time, length, counts = headers.get(entry.sequence, (None, None, None))
        if counts is None:
            checker.fail(f"seq {entry.sequence}: closing header of {length} bytes, expected {CLOSING_BYTES} with "
                         "the count fields")
            continue

        # fields against the header's own frames and flags
        limit = [2 * bins * closing.frames] * INPUTS + [closing.frames] * FLAG_BITS
        over = [FIELD_NAMES[k] for k in range(COUNT_FIELDS) if counts[k] > limit[k]]
        if over:
            checker.fail(f"seq {entry.sequence}: {', '.join(over)} above what {closing.frames} frames hold "
                         f"({describe(counts)})")
        wrong = [j for j in range(FLAG_BITS) if (counts[INPUTS + j] == 0) != (not closing.flags >> j & 1)]
        if wrong:
            checker.fail(f"seq {entry.sequence}: flags {closing.flags & FLAG_MASK:#05x} but "
                         + ", ".join(f"frames_flag_{j} {counts[INPUTS + j]}" for j in wrong)
                         + ": a count must be zero exactly when its flag is clear")
        identities += 1

        if probe[0] != "frames":
            continue
        if closing.kind == TYPE_ABORTED and closing.frames == 0:
            expected, source = [0] * COUNT_FIELDS, "zero, aborted without a closing record"
        else:
            candidates = [frames for (sequence, _), frames in groups.items() if sequence == entry.sequence]
            whole = [frames for frames in candidates if len(frames) == closing.frames]
            if not whole:
                checker.fail(f"seq {entry.sequence}: the probe holds {[len(f) for f in candidates]} frames of it, "
                             f"the closing header says {closing.frames}")
                continue
            records = [(frame["saturated"], frame["vector"]) for frame in whole[-1]]
            expected = integration_counts(records)
            source = f"{closing.frames} probed frames"
            vector = 0
            for _, value in records:
                vector |= value
            if vector != closing.flags & FLAG_MASK:
                checker.fail(f"seq {entry.sequence}: the probed frames' flag vectors OR to {vector:#05x}, the "
                             f"closing header's flags are {closing.flags & FLAG_MASK:#05x}")
        if counts != expected:
            checker.fail(f"seq {entry.sequence}: counts of the {TYPE_NAMES[closing.kind]} closing header differ"
                         f" from the reference of {source}: {differences(counts, expected)}")
        compared += 1

    # full-scale codes of the model's samples, independent of the probe
    matched = 0
    clips = clip_windows(capture)
    clipped = {(adc, window): [] for adc, windows in clips.items() for window in windows}
    for entry in checker.integrations:
        counts = headers.get(entry.sequence, (None, None, None))[2]
        if counts is None or not entry.matched or entry.slot is None:
            continue
        samples = checker.model.samples(entry.slot, checker.skews, entry.closing.frames)
        expected = [int(np.isin(samples[i], FULL_SCALE).sum()) for i in range(INPUTS)]
        if counts[:INPUTS] != expected:
            checker.fail(f"seq {entry.sequence}: saturation counts {counts[:INPUTS]}, the model's samples of the "
                         f"integration hold {expected} full-scale codes")
        matched += 1
        length = samples.shape[1]
        for adc, windows in clips.items():
            first = entry.slot - checker.skews[adc]
            for window in windows:
                if window[0] <= first and first + length - 1 <= window[1] and counts[adc] == length:
                    clipped[adc, window].append(entry.sequence)

    # every clip window must hold a whole integration that equals the model
    for adc, windows in clips.items():
        for window in windows:
            if clipped[adc, window]:
                checker.note(f"counts: input {adc} at full scale for the whole of seq {clipped[adc, window]}, "
                             f"{2 * bins} samples a frame, equal to the model")
            else:
                checker.fail(f"counts: no integration equal to the model lies wholly inside the clip window of "
                             f"input {adc}, samples {window[0]} to {window[1]}")
    if any(clips.values()) or any(name == "saturate" for _, name, _ in capture.events):
        totals = [sum(headers[e.sequence][2][i] for e in checker.integrations
                      if headers.get(e.sequence, (None, None, None))[2] is not None) for i in range(INPUTS)]
        checker.note("counts: saturated samples of all closing headers by input: "
                     + ", ".join(f"{i}: {totals[i]}" for i in range(INPUTS)))

    checker.note(f"counts: {identities} closing headers with 92 bytes and counts agreeing with their flags, "
                 f"{compared} equal to the frame probe ({probe[0]}; {outside} frames outside any integration), "
                 f"{matched} with saturation equal to the model's samples")
    if probe[0] != "frames":
        checker.note("counts: no frame probe in this build, so the counts were checked only against the flags and "
                     "the model's samples")
    checker.passed += 1
