#!/usr/bin/env python3
# ============================================================================
# solver_levels.py : tone and noise peaks against MIN_POWER
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from ssbmodel import solver, sweep  # noqa: E402
from ssbmodel.params import LSB, USB, bins_of  # noqa: E402
from ssbmodel.receiver import Receiver  # noqa: E402

# FFT length, M, and the tone bins measured in both sidebands
CASES = (
    (10, 128, [8 + 16 * i for i in range(0, 64, 7)]),
    (10, 16, [8 + 16 * i for i in range(0, 64, 3)]),
    (10, 1, [8 + 16 * i for i in range(0, 64, 3)]),
    (6, 16, [4 + 5 * i for i in range(12)]),
    (6, 8, [2 + 5 * i for i in range(12)]),
    (6, 1, [2 + 5 * i for i in range(12)]),
)


def levels(receiver, log2_bins, frames, tone_bins, seed):
    """Peak QQ >>> power_shift of the tone windows, and of every bin more than 3 from the tone."""
    plan = sweep.SweepPlan(log2_bins, 2, 8, 16, 2, frames)
    bins = bins_of(log2_bins)
    shift = solver.power_shift(log2_bins)
    tones, noise = [], []
    for number, expected in enumerate(tone_bins):
        for tone_sideband in (USB, LSB):
            sums = sweep.measure_point(receiver, plan, tone_sideband, expected, seed + 2 * number + tone_sideband)
            start = solver.window_start(expected, bins)
            for pol in (0, 1):
                qq = [int(value) for value in sums[pol, 1]]
                tones.append(max(qq[start:start + solver.WINDOW_BINS]) >> shift)
                noise.append(max(q for b, q in enumerate(qq) if abs(b - expected) > 3) >> shift)
    return min(tones), max(tones), max(noise), len(tones)


def main():
    parser = argparse.ArgumentParser(description="Tone and noise peaks of the model, as QQ >>> shift and per frame.")
    parser.add_argument("--seed", type=int, default=1000)
    arguments = parser.parse_args()
    receiver = Receiver()
    print(f"{'B':>5} {'M':>4} {'points':>6} {'weakest tone':>13} {'strongest tone':>15} {'noise peak':>11}"
          f" {'tone/frame':>11} {'noise/frame':>12}")
    for log2_bins, frames, tone_bins in CASES:
        weakest, strongest, noise, count = levels(receiver, log2_bins, frames, tone_bins, arguments.seed)
        print(f"{bins_of(log2_bins):>5} {frames:>4} {count:>6} {weakest:>13} {strongest:>15} {noise:>11}"
              f" {weakest / frames:>11.1f} {noise / frames:>12.3f}")
    print(f"default MIN_POWER {solver.MIN_POWER_DEFAULT} per frame")
    return 0


if __name__ == "__main__":
    sys.exit(main())
