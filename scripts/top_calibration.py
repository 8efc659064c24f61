#!/usr/bin/env python3
# ============================================================================
# top_calibration.py : calibration checks of a tb_top capture
# ============================================================================

import bisect
import json
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ssbmodel import solver  # noqa: E402
from ssbmodel.chain import calibration_frames, transform  # noqa: E402
from ssbmodel.combiner import CoefficientSet  # noqa: E402
from ssbmodel.correlator import integrate  # noqa: E402
from ssbmodel.params import LSB, USB  # noqa: E402

FLAG_TONE      = 1 << 7
HANDOFF_FRAMES = 4
# SPI word end to the sequencer's done strobe, dsp_clk cycles (a half period and two)
DONE_CYCLES    = 8
CYCLE_NS       = 8.0
SOLVER_ID_BIT  = 0x8000


def read_samples(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    samples = np.array(values, dtype=np.int64)
    samples[samples >= 2048] -= 4096
    return samples


class Playback:
    """What the ADC models played: looping segments switched at stimulus sample indices."""

    def __init__(self, plan, switches):
        self.data = np.stack([read_samples(path) for path in plan["segment_files"]])
        if self.data.shape[1] != plan["total_samples"]:
            raise ValueError(f"segment files hold {self.data.shape[1]} samples, plan says {plan['total_samples']}")
        self.offsets = np.array([s["offset"] for s in plan["segments"]], dtype=np.int64)
        self.lengths = np.array([s["length"] for s in plan["segments"]], dtype=np.int64)
        self.index = np.array([-(1 << 62)] + [index for index, _ in switches], dtype=np.int64)
        self.segment = np.array([0] + [segment for _, segment in switches], dtype=np.int64)
        if np.any(np.diff(self.index) < 0):
            raise ValueError("tone switches out of order")

    def segments(self, indices):
        return self.segment[np.searchsorted(self.index, indices, side="right") - 1]

    def values(self, adc, indices):
        segment = self.segments(indices)
        return self.data[adc][self.offsets[segment] + np.mod(indices, self.lengths[segment])]


class Calibration:
    def __init__(self, folder, capture, problems):
        if not os.path.isabs(folder) and not os.path.exists(folder):
            folder = os.path.join(ROOT, folder)
        with open(os.path.join(folder, "plan.json")) as handle:
            self.plan = json.load(handle)
        self.capture = capture
        switches = [(int(f[1]), int(f[2])) for _, f in capture.records.get("C", [])]
        self.playback = Playback(self.plan, switches)
        self.entries = {(e["sideband"], e["index"]): e for e in self.plan["entries"]}
        self.quiet = {n for n, s in enumerate(self.plan["segments"]) if s["sideband"] < 0}
        self.checker = None
        self.point_runs = []
        self.expected_sets = {}
        self.cut_windows = []
        self.cut_sets = []
        self.refused_sweeps = []
        self.min_power = solver.MIN_POWER_DEFAULT

    def attach(self, checker):
        self.checker = checker
        checker.calibration = self
        self.overlaps = [t for t, _ in checker.events("window_overlap")]

    def fail(self, message):
        self.checker.fail(message)

    def note(self, message):
        self.checker.note(message)

    # ------------------------------------------------------------------------
    # Probe records
    # ------------------------------------------------------------------------
    def frames(self):
        out = []
        for _, f in self.capture.records.get("F", []):
            out.append(dict(time=float(f[0]), count=int(f[1]), seq=int(f[2]), first=f[3] == "1", acc=f[4] == "1",
                            cal_first=f[5] == "1", tone=f[6] == "1", cut=f[7] == "1"))
        return out

    def frame_slots(self, frames, matched_only=False):
        """Pin slot of input 0 for every frame, from its integration's slot and its place in it."""
        checker = self.checker
        model = checker.model
        firsts = {}
        for frame in frames:
            if frame["first"] and frame["seq"] not in firsts:
                firsts[frame["seq"]] = frame["count"]
        slots = {}
        for entry in checker.integrations:
            c = entry.closing
            if entry.sequence not in firsts:
                continue
            # an aborted closing header may carry its opening record's stamp
            stamped = c.seconds or c.ticks
            if entry.slot is not None:
                slots[entry.sequence] = entry.slot
            elif not matched_only and checker.marker is not None and stamped and not c.flags & (1 << 9) and \
                    c.flags & 0xF != 0xF:
                slots[entry.sequence] = checker.stamp_candidates(entry)[0] - checker.predicted_offset(entry)
        out = {}
        for frame in frames:
            if frame["seq"] in slots:
                out[frame["count"]] = slots[frame["seq"]] + (frame["count"] - firsts[frame["seq"]]) * model.frame
        if matched_only:
            return out
        # the rest by time, from the placed frames between the same DSP resets,
        # because dsp_clk and the sample slots keep one phase between them
        resets = sorted(float(f[0]) for _, f in self.capture.records.get("RS", []) if f[1] == "dsp")
        epochs = {}
        for frame in frames:
            epoch = bisect.bisect_right(resets, frame["time"])
            if frame["count"] in out:
                epochs.setdefault(epoch, set()).add(round(out[frame["count"]] * 4.0 - frame["time"], 3))
        self.epoch_offsets = epochs
        for frame in frames:
            epoch = bisect.bisect_right(resets, frame["time"])
            if frame["count"] not in out and len(epochs.get(epoch, ())) == 1:
                out[frame["count"]] = int(round((frame["time"] + next(iter(epochs[epoch]))) / 4.0))
        return out

    def events(self):
        """Point messages, windows, releases, writes, grants and resets in time order."""
        items = []
        for _, f in self.capture.records.get("PM", []):
            value = int(f[1], 16)
            items.append((float(f[0]), "point", dict(index=value & 0x7F, tone=(value >> 7) & 1,
                                                      first=(value >> 8) & 1, last=(value >> 9) & 1,
                                                      parity=(value >> 10) & 1, abort=(value >> 11) & 1,
                                                      bin=(value >> 12) & 0x3FF, frames=(value >> 22) & 0xFFFF)))
        for _, f in self.capture.records.get("PR", []):
            items.append((float(f[0]), "release", int(f[1], 16)))
        for _, f in self.capture.records.get("WR", []):
            items.append((float(f[0]), "window", dict(pol=int(f[1]), start=int(f[2]), words=[])))
        for _, f in self.capture.records.get("WD", []):
            value = int(f[2], 16)
            items.append((float(f[0]), "word", (int(f[1]), value - (1 << 54) if value >> 53 else value)))
        for _, f in self.capture.records.get("K", []):
            data = int(f[4], 16)
            re, im = data >> 17, data & 0x1FFFF
            items.append((float(f[0]), "write", (int(f[1]), int(f[2]), int(f[3]),
                                                 re - (1 << 17) if re >> 16 else re, im - (1 << 17) if im >> 16 else im)))
        for _, f in self.capture.records.get("RS", []):
            items.append((float(f[0]), "reset", f[1]))
        for t, args in self.checker.events("bank_ready"):
            if int(args[0], 0) & SOLVER_ID_BIT:
                items.append((t, "bank_ready", int(args[0], 0)))
        order = {"reset": 0, "point": 1, "window": 2, "word": 3, "release": 4, "write": 5, "bank_ready": 6}
        items.sort(key=lambda item: (item[0], order[item[1]]))
        return items

    # ------------------------------------------------------------------------
    # Windows, points and the solver's set, against the model
    # ------------------------------------------------------------------------
    def accumulation_runs(self, frames):
        runs = []
        current = None
        for frame in frames:
            if frame["acc"] and frame["cal_first"]:
                current = dict(frames=[frame], cut=False)
                runs.append(current)
            elif frame["acc"] and current is not None and frame["count"] == current["frames"][-1]["count"] + 1:
                current["frames"].append(frame)
            elif frame["acc"]:
                self.fail(f"frame {frame['count']} at {frame['time']:.0f} ns accumulates without a first frame")
                current = None
            else:
                current = None
            if frame["cut"] and current is not None:
                current["cut"] = True
                current = None
        return runs

    def window_sums(self, run, slots):
        model = self.checker.model
        start = run["frames"][0]["count"]
        if start not in slots:
            return None
        samples = model.samples(slots[start], self.checker.skews, len(run["frames"]))
        bins_re, bins_im = transform(samples, model.log2_bins)
        return np.stack([integrate(calibration_frames(bins_re, bins_im, pol)) for pol in (0, 1)])

    def solve(self):
        checker = self.checker
        model = checker.model
        bins = model.bins
        # K as the scenario wrote it to POINTS, which may be fewer than the plan's
        configured = [(t, dict(a.split("=") for a in args)) for t, args in checker.events("cal_configured")]
        points_per_sideband = self.plan["points"]
        accumulate = self.plan["accumulate"]
        if checker.marker is None:
            self.fail("calibration: no stamp-to-pin offset, so no accumulation could be placed at the pins")
            return
        frames = self.frames()
        slots = self.frame_slots(frames)
        runs = self.accumulation_runs(frames)
        frame_ns = bins * CYCLE_NS

        sweep = None
        point = None
        window = None
        windows_checked = 0
        points_checked = 0
        writes_checked = 0
        sets = []
        pending_set = None
        next_count = 1
        used_runs = set()
        for time, kind, value in self.events():
            if kind == "reset":
                sweep = None
                point = None
                if window is not None and len(window["words"]) < 20:
                    self.note(f"window at {window['time']:.0f} ns cut by a {value} reset after "
                              f"{len(window['words'])} words")
                    self.cut_windows.append(value)
                window = None
                if pending_set is not None:
                    self.note(f"set solved from the sweep ending at {pending_set['time']:.0f} ns cut by a {value} "
                              f"reset after {pending_set['writes']} coefficient writes")
                    if pending_set["writes"]:
                        self.cut_sets.append(time)
                    pending_set = None
            elif kind == "point":
                window = None
                if value["abort"]:
                    if sweep is not None and sweep["parity"] == value["parity"]:
                        sweep = None
                    point = None
                    continue
                entry = self.entries.get((value["tone"], value["index"]))
                # a scenario that rewrites a table entry logs it
                for changed, args in self.checker.events("table_entry"):
                    address, data = int(args[0], 16), int(args[1], 16)
                    if changed < time and entry is not None and address == (value["tone"] << 7) | value["index"]:
                        entry = dict(entry, bin=(data >> 16) & 0x3FF)
                if value["first"] and value["index"] == 0 and value["tone"] == 0:
                    points_per_sideband = int(([c for t, c in configured if t < time] or
                                               [dict(points=self.plan["points"])])[-1]["points"])
                    sweep = dict(parity=value["parity"], points={(p, s): [] for p in (0, 1) for s in (USB, LSB)},
                                 next=(0, 0), time=time)
                if sweep is None or sweep["parity"] != value["parity"] or \
                        sweep["next"] != (value["tone"], value["index"]) or entry is None:
                    self.fail(f"point message {value} at {time:.0f} ns out of sweep order")
                    sweep = None
                    point = None
                    continue
                index = value["index"] + 1
                sweep["next"] = (value["tone"], index) if index < points_per_sideband else (1, 0)
                # the accumulation handed over: the last run that ended before the message
                candidates = [n for n, run in enumerate(runs) if run["frames"][-1]["time"] + frame_ns < time]
                run_number = candidates[-1] if candidates else None
                if run_number is None or run_number in used_runs:
                    self.fail(f"point message {value} at {time:.0f} ns follows no accumulation of its own")
                    point = None
                    continue
                used_runs.add(run_number)
                run = runs[run_number]
                handoff = (time - run["frames"][-1]["time"]) / frame_ns
                if len(run["frames"]) != accumulate or run["cut"]:
                    self.fail(f"point {value['tone']}/{value['index']}: {len(run['frames'])} frames accumulated, "
                              f"expected {accumulate}")
                if not HANDOFF_FRAMES <= handoff < HANDOFF_FRAMES + 2:
                    self.fail(f"point {value['tone']}/{value['index']} handed to the solver {handoff:.2f} frames "
                              f"after its last accumulated frame began, expected {HANDOFF_FRAMES} to "
                              f"{HANDOFF_FRAMES + 1} (the frame itself and four after it)")
                sums = self.window_sums(run, slots)
                if sums is None:
                    self.fail(f"point {value['tone']}/{value['index']}: its accumulation has no pin slot")
                if value["bin"] != entry["bin"]:
                    self.fail(f"point {value['tone']}/{value['index']}: the point message carries bin {value['bin']}, "
                              f"the tone table {entry['bin']}")
                if value["frames"] != accumulate:
                    self.fail(f"point {value['tone']}/{value['index']}: the point message carries M = "
                              f"{value['frames']}, ACCUMULATE_FRAMES is {accumulate}")
                point = dict(value=value, entry=entry, sums=sums, windows=[], run=run, time=time)
                self.point_runs.append(point)
            elif kind == "window":
                value["time"] = time
                window = value
                if point is None:
                    self.fail(f"window at {time:.0f} ns for no point in progress")
                    continue
                point["windows"].append(window)
            elif kind == "word":
                if window is None:
                    self.fail(f"window word at {time:.0f} ns outside a window")
                    continue
                window["words"].append(value)
                if len(window["words"]) == 20 and point is not None:
                    windows_checked += self.check_window(point, window)
                    if len(point["windows"]) == 2 and sweep is not None:
                        points_checked += self.solve_point(sweep, point)
            elif kind == "release":
                if point is not None and len(point["windows"]) != 2:
                    self.fail(f"point {point['value']} released after {len(point['windows'])} windows, expected 2")
                if point is not None and sweep is not None and point["value"]["last"] and \
                        point["value"]["tone"] == 1 and all(len(v) == points_per_sideband
                                                            for v in sweep["points"].values()):
                    refused = sum(not p.valid for v in sweep["points"].values() for p in v)
                    overlaps = [t for t in self.overlaps if sweep["time"] < t < time]
                    if refused or overlaps:
                        # a refused sweep writes no set, so a later write or bank-ready fails below
                        self.note(f"sweep ending at {time:.0f} ns refused: {refused} points"
                                  + (f", a window read during an accumulation at {overlaps[0]:.0f} ns"
                                     if overlaps else ""))
                        self.refused_sweeps.append(time)
                        sweep = None
                        point = None
                        continue
                    re = np.zeros((2, 2, bins), dtype=np.int64)
                    im = np.zeros((2, 2, bins), dtype=np.int64)
                    for (pol, sideband), solved in sweep["points"].items():
                        re[pol, sideband], im[pol, sideband] = solver.interpolate(solved, bins)
                    pending_set = dict(re=re, im=im, time=time, writes=0, written=set())
                    sweep = None
                point = None
            elif kind == "write":
                combiner, sideband, bin_index, re, im = value
                if pending_set is None:
                    self.fail(f"coefficient write at {time:.0f} ns with no finished sweep")
                    continue
                pending_set["writes"] += 1
                pending_set["written"].add((combiner, sideband, bin_index))
                want = (pending_set["re"][combiner, sideband, bin_index], pending_set["im"][combiner, sideband, bin_index])
                if (re, im) != want:
                    self.fail(f"coefficient write at {time:.0f} ns, pol {combiner} sideband {sideband} bin {bin_index}: "
                              f"({re}, {im}), the model gives ({want[0]}, {want[1]})")
                else:
                    writes_checked += 1
            elif kind == "bank_ready":
                if pending_set is None:
                    self.fail(f"solver bank-ready {value:#06x} at {time:.0f} ns with no finished sweep")
                    continue
                missing = 4 * bins - len(pending_set["written"])
                if missing:
                    self.fail(f"solver bank-ready {value:#06x} with {missing} of {4 * bins} coefficients never written")
                if value != SOLVER_ID_BIT | next_count:
                    self.fail(f"solver set ID {value:#06x}, expected {SOLVER_ID_BIT | next_count:#06x}")
                next_count = (value & 0x7FFF) + 1
                coefficients = CoefficientSet(pending_set["re"], pending_set["im"], value)
                model.sets[value] = coefficients
                self.expected_sets[value] = coefficients
                sets.append(value)
                pending_set = None
        self.note(f"calibration: {windows_checked} windows and {points_checked} points of "
                  f"{len(self.point_runs)} handed over equal the model bit for bit, {writes_checked} coefficient "
                  f"writes equal the model's interpolation, solver sets {[hex(s) for s in sets]}")
        if not self.point_runs:
            self.fail("calibration: no point reached the solver")

    def check_window(self, point, window):
        """Returns 1 when the window's 20 words equal the model's sums."""
        value = point["value"]
        bins = self.checker.model.bins
        expected_start = solver.window_start(point["entry"]["bin"], bins)
        label = f"point {value['tone']}/{value['index']} pol {window['pol']}"
        if window["start"] != expected_start:
            self.fail(f"{label}: window starts at bin {window['start']}, expected {expected_start} "
                      f"for the table's bin {point['entry']['bin']}")
        spectra = [spectrum for spectrum, _ in window["words"]]
        if spectra != [0, 1, 2, 3] * 5:
            self.fail(f"{label}: window words in spectrum order {spectra}")
            return 0
        words = [w for _, w in window["words"]]
        window["rtl"] = [tuple(words[4 * k:4 * k + 4]) for k in range(5)]
        if point["sums"] is None:
            return 0
        start = window["start"]
        model = [tuple(int(point["sums"][window["pol"], s, b]) for s in range(4)) for b in range(start, start + 5)]
        window["model"] = model
        if model != window["rtl"]:
            first = next(k for k in range(5) if model[k] != window["rtl"][k])
            self.fail(f"{label}: window bin {start + first} reads {window['rtl'][first]}, the model's sums are "
                      f"{model[first]}")
            return 0
        return 1

    def solve_point(self, sweep, point):
        value = point["value"]
        sideband = LSB if value["tone"] == USB else USB
        count = 0
        for window in point["windows"]:
            if "model" not in window:
                return 0
            sweep["points"][window["pol"], sideband].append(
                solver.solve_point(window["model"], window["start"], value["bin"],
                                   self.checker.model.log2_bins, value["frames"], self.min_power))
            count = 1
        return count

    # ------------------------------------------------------------------------
    # Bank ownership seen by the probes
    # ------------------------------------------------------------------------
    def check_banks(self):
        """No combiner reads the bank the solver holds, from its grant to its release."""
        reading = []
        for _, f in self.capture.records.get("RB", []):
            banks, valid = f[1], f[2]
            reading.append((float(f[0]), [int(banks[1]), int(banks[0])], [valid[1] == "1", valid[0] == "1"]))
        grants = [(float(f[0]), f[1] == "1", int(f[2])) for _, f in self.capture.records.get("G", [])]
        held = 0
        for number, (time, on, bank) in enumerate(grants):
            if not on:
                continue
            end = next((t for t, o, _ in grants[number + 1:] if not o), float("inf"))
            states = [r for r in reading if r[0] <= time][-1:] + [r for r in reading if time < r[0] < end]
            for when, banks, valid in states:
                for combiner in (0, 1):
                    if valid[combiner] and banks[combiner] == bank:
                        self.fail(f"combiner {combiner} reads bank {bank} at {max(when, time):.0f} ns while the "
                                  f"solver holds it (grant at {time:.0f} ns)")
            held += 1
        self.note(f"bank ownership: no combiner read the solver's bank during any of its {held} grants")
        for cut, _ in self.checker.events("interpolation_cut"):
            if not any(t > cut for t in self.cut_sets):
                self.fail(f"interpolation cut at {cut:.0f} ns: no coefficient writes were seen cut by a reset")
        if self.checker.events("interpolation_cut"):
            self.note(f"interpolations cut by a reset after their first writes: {len(self.cut_sets)}")

    def check_overlaps(self):
        """A window read during an accumulation refuses its sweep: the SOLVER_STATUS read after it shows bit 21
        and outcome 2 (refused), and no solver set becomes ready in between (Interface Specification, section
        5.5)."""
        statuses = [(t, int(args[0]), int(args[1], 16)) for t, args in self.checker.events("solver_status")]
        readies = [t for t, name, _ in self.events() if name == "bank_ready"]
        for overlap in self.overlaps:
            after = [(t, status, value) for t, status, value in statuses if t > overlap]
            if not after:
                self.fail(f"window read during an accumulation at {overlap:.0f} ns: SOLVER_STATUS never read after it")
                continue
            t, status, value = after[0]
            if status != 0 or not value >> 21 & 1 or value >> 28 & 3 != 2:
                self.fail(f"window read during an accumulation at {overlap:.0f} ns: SOLVER_STATUS {value:08x} "
                          f"(answer {status}), expected bit 21 and outcome 2")
            early = [r for r in readies if overlap < r < t]
            if early:
                self.fail(f"window read during an accumulation at {overlap:.0f} ns: solver bank-ready at "
                          f"{early[0]:.0f} ns before its sweep's status was read")
        if self.overlaps:
            self.note(f"window overlaps: {len(self.overlaps)} sweeps with a window read during an accumulation, "
                      "each refused with SOLVER_STATUS bit 21")

    # ------------------------------------------------------------------------
    # Tone flag, tone in the data, settling and SPI words
    # ------------------------------------------------------------------------
    def check_tone(self):
        self.check_banks()
        self.check_overlaps()
        checker = self.checker
        model = checker.model
        bins = model.bins
        frame_ns = bins * CYCLE_NS
        settle = self.plan["settle"]
        frames = self.frames()
        slots = self.frame_slots(frames)
        by_count = {f["count"]: f for f in frames}
        ordered = sorted(by_count)

        starts = [by_count[count]["time"] - 4.0 for count in ordered]

        def frame_at(time):
            """Frame whose cycles hold `time` (probe times are 4 ns after the first edge)."""
            position = bisect.bisect_right(starts, time) - 1
            if position >= 0 and time < starts[position] + frame_ns:
                return ordered[position]
            return None

        def pin_segments(count, frame_count=1):
            slot = slots.get(count)
            if slot is None:
                return None
            index = np.arange(frame_count * model.frame)
            return np.concatenate([self.playback.segments(slot - checker.skews[i] + index) for i in range(4)])

        # tone in the data only in flagged frames
        unplaced = 0
        toned = 0
        for frame in frames:
            segments = pin_segments(frame["count"])
            if segments is None:
                unplaced += 1
                continue
            loud = set(np.unique(segments).tolist()) - self.quiet
            if loud:
                toned += 1
                if not frame["tone"]:
                    self.fail(f"frame {frame['count']} at {frame['time']:.0f} ns (seq {frame['seq']}) has the tone of "
                              f"segments {sorted(loud)} at the pins and no tone flag")
        self.note(f"tone flag: {toned} frames carried a tone at the pins, every one flagged; "
                  f"{unplaced} frames without a pin slot (not checked)")

        # integration flag 7 is the OR over its frames
        frame_flags = {}
        for frame in frames:
            frame_flags[frame["seq"]] = frame_flags.get(frame["seq"], False) or frame["tone"]
        flagged = 0
        for entry in checker.integrations:
            c = entry.closing
            if entry.sequence not in frame_flags or c.kind == 2:
                continue
            want = frame_flags[entry.sequence]
            flagged += want
            if bool(c.flags & FLAG_TONE) != want:
                self.fail(f"seq {entry.sequence}: flag 7 {'set' if c.flags & FLAG_TONE else 'clear'}, but the tone "
                          f"flag was {'set in some' if want else 'clear in every'} frame of it")
        self.note(f"tone flag: {flagged} integrations overlap the tone flag and carry flag 7, the others do not")

        # flag rise with the first word, fall at the end of the settling frames
        words = [(float(f[0]), int(f[1], 16), int(f[2]), float(f[3])) for _, f in self.capture.records.get("S", [])]
        off_word = self.plan["tone_off_word"]
        resets = [(float(f[0]), f[1]) for _, f in self.capture.records.get("RS", [])]
        falls = 0
        for number, (rise, word, bits, select) in enumerate(words):
            if bits != 24:
                self.fail(f"SPI word of {bits} bits at {rise:.0f} ns")
                continue
            if word != off_word:
                count = frame_at(select)
                if count is not None and not by_count[count]["tone"]:
                    self.fail(f"word {word:06x} began at {select:.0f} ns in frame {count} without the tone flag")
                continue
            # the sequencer sees the word done up to DONE_CYCLES after chip select rises
            candidates = sorted({c for c in (frame_at(rise), frame_at(rise + DONE_CYCLES * CYCLE_NS)) if c is not None})
            if not candidates or not by_count.get(candidates[0] - 1, {}).get("tone"):
                continue
            last = candidates[-1] + settle + 1
            if last not in by_count:
                continue
            end = by_count[last]["time"] - 4.0 + frame_ns
            if any(rise < t < end for t, kind in resets if kind == "dsp") or \
                    any(rise < w[3] < end for w in words[number + 1:] if w[1] != off_word):
                continue
            held = [by_count.get(c, {}).get("tone") for c in range(candidates[0], last + 1)]
            if not any(all(by_count.get(c, {}).get("tone") for c in range(g, g + settle + 1)) and
                       not by_count.get(g + settle + 1, {}).get("tone", True) for g in candidates):
                self.fail(f"tone-off word at {rise:.0f} ns: tone flag of frames {candidates[0]} to {last} is {held}, "
                          f"expected set to the end of the {settle} whole frames after the word's frame, then clear")
            falls += 1
        self.note(f"tone flag: fell {settle} whole frames after the frame of the tone-off word, {falls} times")

        # the flag is held from the first word to the end of the last settling
        # frame, and set in no other frame: episodes of words, each ending with
        # a tone-off word whose settling no other word interrupts
        episodes = []
        for rise, word, bits, select in words:
            start = frame_at(select)
            if start is None:
                continue
            done = [c for c in (frame_at(rise), frame_at(rise + DONE_CYCLES * CYCLE_NS)) if c is not None]
            if word != off_word:
                if episodes and episodes[-1][1] is None:
                    continue
                if episodes and episodes[-1][1] is not None and start <= episodes[-1][1][1] + settle + 1:
                    episodes[-1][1] = None
                    continue
                episodes.append([start, None])
            elif episodes and done:
                episodes[-1][1] = (min(done), max(done))
        must, may = set(), set()
        for start, end in episodes:
            last = ordered[-1] if end is None else end[1] + settle
            first_end = ordered[-1] if end is None else end[0] + settle
            may.update(range(start - 1, last + 1))
            must.update(range(start + 1, first_end))
        wrong = [c for c in ordered if not by_count[c]["cut"] and
                 ((c in must and not by_count[c]["tone"]) or (c not in may and by_count[c]["tone"]))]
        for count in wrong[:4]:
            self.fail(f"frame {count} at {by_count[count]['time']:.0f} ns: tone flag "
                      f"{'clear inside' if by_count[count]['tone'] == 0 else 'set outside'} the interval from a "
                      f"synthesizer word to the end of the settling after the tone-off word")
        self.note(f"tone flag: set in every frame from the first word to the end of the settling frames after "
                  f"the tone-off word and in no other, over {len(episodes)} episodes" if not wrong else
                  f"tone flag: {len(wrong)} frames against the rule")

        # accumulated frames hold only the settled tone of their point
        frame_ns = self.checker.model.bins * CYCLE_NS
        relocks = [t for t, _ in self.checker.events("synthesizer_relock")]
        unlocked = [(t, min([r for r in relocks if r > t] or [float("inf")]))
                    for t, _ in self.checker.events("synthesizer_unlock")]
        for point in self.point_runs:
            run = point["run"]
            want = point["entry"]["segment"]
            label = f"point {point['value']['tone']}/{point['value']['index']}"
            segments = pin_segments(run["frames"][0]["count"], len(run["frames"]))
            if segments is None:
                continue
            found = set(np.unique(segments).tolist())
            # while the scenario holds the synthesizer unlocked, its output is quiet
            if any(start < run["frames"][-1]["time"] and run["frames"][0]["time"] < end + 20 * frame_ns
                   for start, end in unlocked):
                found = (found - {0}) or {want}
            if found != {want}:
                self.fail(f"{label}: the accumulated frames hold segments {sorted(found)} at the pins, expected only "
                          f"segment {want} (the settled tone of bin {point['entry']['bin']})")
        point_words = {(self.plan["prefix"] << 16) | (e["data"] & 0xFFFF): e for e in self.plan["entries"]}
        for number, (rise, word, bits, select) in enumerate(words):
            entry = point_words.get(word)
            if entry is None:
                continue
            done = frame_at(rise + DONE_CYCLES * CYCLE_NS)
            later = [p for p in self.point_runs if p["entry"] is entry and p["run"]["frames"][0]["time"] > rise]
            if done is None or not later:
                continue
            begin = later[0]["run"]["frames"][0]["count"]
            if begin < done + 1 + settle:
                self.fail(f"word {word:06x} sent at {rise:.0f} ns in frame {done}: accumulation began in frame "
                          f"{begin}, before {settle} whole settling frames had passed")

        # tone-off word first after every reset that cut a sweep: a word in
        # progress is finished, and the next one started is the tone-off word
        for cut, args in checker.events("sweep_cut"):
            kind = "dsp" if args and args[0] == "DSP" else "solver"
            reset = next((t for t, k in resets if k == kind and t > cut), None)
            if reset is None:
                self.fail(f"sweep cut at {cut:.0f} ns: no {kind} reset seen")
                continue
            after = [w for w in words if w[3] > reset]
            if not after or after[0][1] != off_word:
                self.fail(f"sweep cut by the {kind} reset at {reset:.0f} ns: the next word is "
                          f"{after[0][1]:06x}" if after else f"sweep cut at {reset:.0f} ns: no word followed")
                continue
            self.note(f"sweep cut by the {kind} reset at {reset:.0f} ns: the next word was the tone-off word, "
                      f"{(after[0][0] - reset) / 1000:.1f} us later")

    # ------------------------------------------------------------------------
    # Sideband rejection from the science spectra of the combs
    # ------------------------------------------------------------------------
    def rejection(self):
        from ssbmodel.receiver import Receiver
        from ssbmodel.rejection import rejection_db, summary
        checker = self.checker
        model = checker.model
        combs = [(t, int(args[0]), int(args[1])) for t, args in checker.events("comb")]
        if not combs:
            return
        table = np.full((2, 2, model.bins), np.nan)
        used = {}
        for _, sideband, segment in combs:
            inside = []
            for entry in checker.integrations:
                if not entry.matched or entry.closing.set_id not in self.expected_sets:
                    continue
                span = np.arange(entry.closing.frames * model.frame)
                segments = np.concatenate([self.playback.segments(entry.slot - checker.skews[i] + span)
                                           for i in range(4)])
                if set(np.unique(segments).tolist()) == {segment}:
                    inside.append(entry)
            if not inside:
                self.fail(f"rejection: no matched integration lies wholly in the comb of sideband {sideband}")
                continue
            entry = inside[0]
            used[sideband] = entry
            sums = checker.expected_sums(entry).astype(np.float64)
            floor = 0.25 * entry.closing.frames
            other = LSB if sideband == USB else USB
            for pol in (0, 1):
                wanted = sums[4 * sideband + pol]
                unwanted = sums[4 * other + pol]
                table[pol, sideband] = 10 * np.log10(np.maximum(wanted, floor) / np.maximum(unwanted, floor))
        if len(used) != 2:
            return
        set_id = used[USB].closing.set_id
        rtl = summary(table)
        reference = summary(rejection_db(Receiver(), self.expected_sets[set_id], model.log2_bins))
        self.rejection_rows = (rtl, reference, {k: v.sequence for k, v in used.items()}, set_id)
        for row, ref in zip(rtl, reference):
            self.note(f"rejection pol {row['pol']} {row['sideband']} from the science spectra (seq "
                      f"{used[0 if row['sideband'] == 'USB' else 1].sequence}, set {set_id:#06x}): worst "
                      f"{row['worst']:.1f} dB at bin {row['worst_bin']}, 5th percentile {row['p5']:.1f} dB, median "
                      f"{row['median']:.1f} dB, {100 * row['passing']:.1f}% of bins at 35 dB or more; the model's "
                      f"single-tone rejection with the same set: 5th percentile {ref['p5']:.1f} dB, "
                      f"{100 * ref['passing']:.1f}%")
            if row["passing"] < 0.95:
                self.fail(f"rejection pol {row['pol']} {row['sideband']}: {100 * row['passing']:.1f}% of bins at "
                          "35 dB or more, below 95%")
