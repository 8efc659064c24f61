# ============================================================================
# sweep.py : calibration sweep plan and its run through the model
# ============================================================================

import os
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass

import numpy as np

from . import solver
from .chain import calibration_frames, transform
from .combiner import CoefficientSet
from .correlator import integrate
from .params import LSB, USB, bins_of, bin_frequency, frame_samples
from .receiver import quantize

MAX_POINTS   = 128
WORD_BITS    = 16
BIN_BITS     = 10
BIN_SHIFT    = 16
TABLE_POINTS = 128


@dataclass(frozen=True)
class ToneTable:
    """Tone table as the host loads it: per sideband, 128 entries of synthesizer word and expected bin.

    Entry {sideband, index} is TABLE_DATA word (bin << 16) | word, bin being the
    tone's bin in the spectrum of its own sideband.
    """

    words: tuple
    bins: tuple

    def __post_init__(self):
        for sideband in (USB, LSB):
            if len(self.words[sideband]) != TABLE_POINTS or len(self.bins[sideband]) != TABLE_POINTS:
                raise ValueError("a tone table holds 128 entries a sideband")
            if any(not 0 <= w < 1 << WORD_BITS for w in self.words[sideband]) or \
                    any(not 0 <= b < 1 << BIN_BITS for b in self.bins[sideband]):
                raise ValueError("a tone table entry has a 16-bit word and a 10-bit bin")

    @classmethod
    def from_bins(cls, usb_bins, lsb_bins, words=None):
        """Table with the given bins from index 0 and zero entries after them.

        The word of entry {sideband, index} defaults to the entry's own address.
        """
        bins, table_words = [], []
        for sideband, given in ((USB, usb_bins), (LSB, lsb_bins)):
            if len(given) > TABLE_POINTS:
                raise ValueError("a tone table holds 128 entries a sideband")
            bins.append(tuple(given) + (0,) * (TABLE_POINTS - len(given)))
            if words is None:
                table_words.append(tuple((sideband << 7) | i if i < len(given) else 0 for i in range(TABLE_POINTS)))
            else:
                table_words.append(tuple(words[sideband]) + (0,) * (TABLE_POINTS - len(words[sideband])))
        return cls(tuple(table_words), tuple(bins))

    def register_words(self):
        """TABLE_DATA words in address order, {sideband (bit 7), index (bits 6:0)}."""
        return [(self.bins[sideband][i] << BIN_SHIFT) | self.words[sideband][i]
                for sideband in (USB, LSB) for i in range(TABLE_POINTS)]


@dataclass(frozen=True)
class StartCheck:
    """Outcome of the sequencer's tone table check at a sweep start."""

    refused: bool
    out_of_range: bool = False
    out_of_order: bool = False
    entry: int = 0


def start_check(table, points, log2_bins):
    """The check the sequencer runs when a sweep starts.

    Entries USB 0..K-1, then LSB 0..K-1, are read in that order. An entry's bin
    must lie in 2..B-3, so that its window needs no clamping, and from index 1
    on it must be at least the window width (5) above the previous entry of
    its sideband, so that the windows never overlap. The first entry that
    breaks a rule refuses the start, and its address {sideband, index} and
    the rules it breaks are reported.
    """
    if not 2 <= points <= MAX_POINTS:
        raise ValueError("K must be 2..128")
    bins = bins_of(log2_bins)
    low, high = solver.WINDOW_HALF, bins - 1 - solver.WINDOW_HALF
    for sideband in (USB, LSB):
        for index in range(points):
            value = table.bins[sideband][index]
            out_of_range = not low <= value <= high
            out_of_order = index > 0 and value < table.bins[sideband][index - 1] + solver.WINDOW_BINS
            if out_of_range or out_of_order:
                return StartCheck(True, out_of_range, out_of_order, (sideband << 7) | index)
    return StartCheck(False)


@dataclass(frozen=True)
class SweepPlan:
    """K bin-centred tone points per sideband, their bins from a tone table.

    Without a table, the plan builds one with the same bins in both sidebands
    at first_bin + i * step.
    """

    log2_bins: int
    points: int
    first_bin: int
    step: int
    settle_frames: int
    frames: int
    tone_amplitude: float = 600.0
    min_power: int = solver.MIN_POWER_DEFAULT
    table: ToneTable = None

    def __post_init__(self):
        if not 2 <= self.points <= MAX_POINTS:
            raise ValueError("K must be 2..128")
        if not 1 <= self.min_power < 1 << 32:
            raise ValueError("MIN_POWER must be 1..2^32 - 1")
        if self.table is None:
            uniform = [self.first_bin + i * self.step for i in range(self.points)]
            if any(not 0 <= b < 1 << BIN_BITS for b in uniform):
                raise ValueError("tone bins must lie in 2..B-3")
            object.__setattr__(self, "table", ToneTable.from_bins(uniform, uniform))
        check = start_check(self.table, self.points, self.log2_bins)
        if check.out_of_range:
            raise ValueError(f"tone bins must lie in 2..B-3 (entry {check.entry:#04x})")
        if check.out_of_order:
            raise ValueError(f"tone bins must rise by at least the window width (entry {check.entry:#04x})")

    @classmethod
    def from_table(cls, log2_bins, points, table, settle_frames, frames, **settings):
        return cls(log2_bins, points, None, None, settle_frames, frames, table=table, **settings)

    def expected_bins(self, sideband=USB):
        return list(self.table.bins[sideband][:self.points])

    def sweep_frames(self):
        return 2 * self.points * (self.settle_frames + self.frames)


FULL_PLAN  = SweepPlan(log2_bins=10, points=64, first_bin=8, step=16, settle_frames=16, frames=128)
SHORT_PLAN = SweepPlan(log2_bins=6, points=12, first_bin=4, step=5, settle_frames=2, frames=16)


# SOLVER_STATUS outcome of the last sweep that ended
OUTCOME_NONE    = 0
OUTCOME_WRITTEN = 1
OUTCOME_REFUSED = 2
OUTCOME_ENDED   = 3


@dataclass(frozen=True)
class SolverStatus:
    """SOLVER_STATUS after a sweep: refused points, the first of them, a window overlap and the outcome."""

    refused: int = 0
    first_reason: int = 0
    first_index: int = 0
    first_tone: int = 0
    first_pol: int = 0
    outcome: int = OUTCOME_NONE
    overlap: int = 0

    def word(self):
        return (self.refused | self.first_reason << 10 | self.first_index << 12 | self.first_tone << 19
                | self.first_pol << 20 | self.overlap << 21 | self.outcome << 28)


@dataclass
class SweepResult:
    plan: SweepPlan
    points: dict
    windows: list
    coefficients: CoefficientSet
    status: SolverStatus

    @property
    def swapped(self):
        return self.coefficients is not None


def measure_point(receiver, plan, tone_sideband, tone_bin, seed):
    """Calibration sums (2, 4, B) after M frames with the tone settled; no tone when tone_bin is None."""
    rng = np.random.default_rng(seed)
    length = plan.frames * frame_samples(plan.log2_bins)
    phase = rng.uniform(0, 2 * np.pi)
    analog = receiver.noise(length, rng)
    if tone_bin is not None:
        analog = analog + receiver.tone(tone_sideband, bin_frequency(tone_bin, plan.log2_bins), plan.tone_amplitude,
                                        phase, length)
    bins_re, bins_im = transform(quantize(analog), plan.log2_bins)
    return np.stack([integrate(calibration_frames(bins_re, bins_im, pol)) for pol in (0, 1)])


def _measure(arguments):
    return measure_point(*arguments)


def measure_sweep(receiver, plan, seed, workers=None, tones=None):
    """Calibration sums of every point, USB tones first; each point has its own noise seed.

    tones maps {(tone sideband, index): bin} for points whose tone is not at
    the table's bin, None for a tone that is absent.
    """
    tones = tones or {}
    seeds = np.random.SeedSequence(seed).spawn(2 * plan.points)
    jobs = [(receiver, plan, tone_sideband, tones.get((tone_sideband, i), expected), seeds[k * plan.points + i])
            for k, tone_sideband in enumerate((USB, LSB))
            for i, expected in enumerate(plan.expected_bins(tone_sideband))]
    workers = workers or min(8, os.cpu_count() or 1)
    if workers == 1:
        return [_measure(job) for job in jobs]
    with ProcessPoolExecutor(workers) as pool:
        return list(pool.map(_measure, jobs))


def solve_sweep(plan, sums, set_id=1, overlap=False):
    """Solver over measured sums in sweep order; returns points, windows, status and the bank.

    A sweep with any refused point, or with a window read during an
    accumulation (overlap), writes no bank: coefficients is None.
    """
    bins = bins_of(plan.log2_bins)
    points = {(pol, sideband): [] for pol in (0, 1) for sideband in (USB, LSB)}
    windows = []
    refused = []
    measured = iter(sums)
    for tone_sideband in (USB, LSB):
        sideband = LSB if tone_sideband == USB else USB
        for index, expected in enumerate(plan.expected_bins(tone_sideband)):
            point_sums = next(measured)
            start = solver.window_start(expected, bins)
            for pol in (0, 1):
                window = [tuple(int(point_sums[pol, spectrum, b]) for spectrum in range(4))
                          for b in range(start, start + solver.WINDOW_BINS)]
                point = solver.solve_point(window, start, expected, plan.log2_bins, plan.frames, plan.min_power)
                points[pol, sideband].append(point)
                windows.append((pol, sideband, index, expected, start, window, point))
                if point.reason:
                    refused.append((point.reason, index, tone_sideband, pol))
    if refused or overlap:
        first = refused[0] if refused else (0, 0, 0, 0)
        status = SolverStatus(len(refused), *first, outcome=OUTCOME_REFUSED, overlap=int(overlap))
        return SweepResult(plan, points, windows, None, status)
    re = np.zeros((2, 2, bins), dtype=np.int64)
    im = np.zeros((2, 2, bins), dtype=np.int64)
    for (pol, sideband), solved in points.items():
        re[pol, sideband], im[pol, sideband] = solver.interpolate(solved, bins)
    return SweepResult(plan, points, windows, CoefficientSet(re, im, set_id), SolverStatus(outcome=OUTCOME_WRITTEN))


def run_sweep(receiver, plan, seed, set_id=1, workers=None, tones=None, overlap=False):
    return solve_sweep(plan, measure_sweep(receiver, plan, seed, workers, tones), set_id, overlap)


class SolverSets:
    """Set IDs the solver gives out and the set in use, across sweeps.

    A solver set carries ID 0x8000 | count, the count starting at 1 after
    power-up and moving on only when a sweep writes its set, so a refused
    sweep leaves the set in use, its ID and the next ID as they were.
    """

    def __init__(self, active=None):
        self.count = 1
        self.active = active
        self.status = SolverStatus()

    def next_id(self):
        return 0x8000 | self.count

    def finish(self, result):
        self.status = result.status
        if result.swapped:
            result.coefficients.set_id = self.next_id()
            self.active = result.coefficients
            self.count = (self.count + 1) & 0x7FFF
        return result.swapped
