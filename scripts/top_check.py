#!/usr/bin/env python3
# ============================================================================
# top_check.py : check a tb_top capture against the bit-exact model
# ============================================================================

import argparse
import json
import os
import struct
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

from ssbmodel import fft, packets  # noqa: E402
from ssbmodel.combiner import CoefficientSet  # noqa: E402
from ssbmodel.correlator import science_products  # noqa: E402
from ssbmodel.params import ACC_MAX, ACC_MIN, I_INPUT, LSB, Q_INPUT, USB, bins_of  # noqa: E402
from stimulus import read_coefficients  # noqa: E402

import count_check  # noqa: E402
import top_calibration  # noqa: E402

MAGIC = 0x5353
HEADER = struct.Struct(">HBBIIIIHHHH4B")
COUNTS = struct.Struct(">15I")
CLOSING_BYTES = HEADER.size + COUNTS.size
TYPE_DATA, TYPE_COMPLETE, TYPE_ABORTED, TYPE_OVERRUN = range(4)
TYPE_NAMES = {0: "data", 1: "complete", 2: "aborted", 3: "overrun"}

# Flags that say the sums may differ from the model at the board offsets
DATA_FLAGS = 0x001F | (1 << 8) | (1 << 10)
FLAG_UNVERIFIED = 1 << 9
FLAG_ABORTED = 1 << 11
FLAG_OVERRUN = 1 << 12

SEARCH_LIMIT = 1024
SEARCH_TRIES = 4
NEAR_HINT    = 48
DIAGNOSE_LIMIT = 2
RULE_STEPS     = (0, -2, 2, -1, 1, -4, 4, -3, 3)
NEIGHBOURS = 16
MARKER_SAMPLES = 50


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

@dataclass
class Packet:
    time: float
    kind: int
    index: int
    sequence: int
    seconds: int
    ticks: int
    frames: int
    set_id: int
    flags: int
    first_bin: int
    bin_count: int
    delays: tuple
    words: list
    counts: list = None


@dataclass
class Integration:
    sequence: int
    data: dict = field(default_factory=dict)
    ignored: set = field(default_factory=set)
    closing: Packet = None
    slot: int = None
    matched: bool = False


@dataclass
class Capture:
    events: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    ignored: list = field(default_factory=list)
    pps: dict = field(default_factory=dict)
    config: dict = field(default_factory=dict)
    ended: bool = False
    records: dict = field(default_factory=dict)


# Calibration probes and tone switches, kept as fields for top_calibration.py
PROBE_RECORDS = {"F": 8, "RB": 3, "PM": 2, "PR": 2, "WR": 3, "WD": 3, "K": 5, "G": 3, "C": 3, "S": 4, "RS": 2,
                 **count_check.RECORDS}


def parse_capture(path, problems):
    capture = Capture()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            kind = parts[0]
            try:
                if kind == "E":
                    text = " ".join(parts[2:])
                    capture.events.append((float(parts[1]), parts[2], parts[3:]))
                    if parts[2] == "config":
                        capture.config = dict(item.split("=", 1) for item in parts[3:])
                    if parts[2] == "end":
                        capture.ended = True
                elif kind == "X":
                    capture.errors.append(f"{parts[1]} ns: {' '.join(parts[2:])}")
                elif kind == "U":
                    if int(parts[2], 16) == 0x5353:
                        capture.packets.append((float(parts[1]), bytes.fromhex(parts[4])))
                elif kind == "I":
                    if parts[3] != "response":
                        capture.ignored.append((float(parts[1]), int(parts[2]), int(parts[3]), int(parts[4]),
                                                int(parts[5])))
                elif kind == "P":
                    if int(parts[1]) >= 0 and len(parts) == 3:
                        capture.pps[int(parts[1])] = float(parts[2])
                elif kind in PROBE_RECORDS:
                    if len(parts) - 1 != PROBE_RECORDS[kind]:
                        raise ValueError(f"{len(parts) - 1} fields, expected {PROBE_RECORDS[kind]}")
                    capture.records.setdefault(kind, []).append((number, parts[1:]))
                elif kind == "A":
                    pass
                else:
                    problems.append(f"capture line {number}: unknown record '{kind}'")
            except (IndexError, ValueError) as error:
                problems.append(f"capture line {number}: cannot parse ({error})")
    return capture


def parse_packet(time, payload, bins, problems):
    if len(payload) < HEADER.size:
        problems.append(f"{time:.1f} ns: stream packet of {len(payload)} bytes, shorter than a header")
        return None
    fields = HEADER.unpack(payload[:HEADER.size])
    packet = Packet(time, fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7],
                    fields[8], fields[9], fields[10], tuple(fields[11:15]), [])
    if fields[0] != MAGIC:
        problems.append(f"{time:.1f} ns: stream magic {fields[0]:04x}")
        return None
    body = payload[HEADER.size:]
    if packet.kind == TYPE_DATA:
        per_packet = min(bins, 128)
        if len(body) != 8 * per_packet:
            problems.append(f"{time:.1f} ns: data packet seq {packet.sequence} index {packet.index} carries "
                            f"{len(body)} bytes, expected {8 * per_packet}")
            return None
        packet.words = list(struct.unpack(f">{per_packet}q", body))
        for word in packet.words:
            if not ACC_MIN <= word <= ACC_MAX:
                problems.append(f"{time:.1f} ns: seq {packet.sequence} index {packet.index}: word {word:#x} "
                                "is not a sign-extended 54-bit sum")
                break
    elif packet.kind in (TYPE_COMPLETE, TYPE_ABORTED, TYPE_OVERRUN):
        if len(payload) != CLOSING_BYTES:
            problems.append(f"{time:.1f} ns: closing header seq {packet.sequence} of {len(payload)} bytes, "
                            f"expected {CLOSING_BYTES}")
        else:
            packet.counts = list(COUNTS.unpack(body))
    else:
        problems.append(f"{time:.1f} ns: packet type {packet.kind}")
        return None
    return packet


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def load_stimulus(definition):
    streams = []
    for path in definition["adc_files"]:
        values = []
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("//"):
                    values.append(int(line, 16))
        stream = np.array(values, dtype=np.int64)
        stream[stream >= 2048] -= 4096
        if len(stream) != definition["length"]:
            raise ValueError(f"{path}: {len(stream)} samples, expected {definition['length']}")
        streams.append(stream)
    return np.stack(streams)


class Stimulus:
    """Fixed stimulus files, indexed by the absolute sample number."""

    def __init__(self, streams):
        self.streams = streams
        self.length = streams.shape[1]

    def values(self, adc, indices):
        return self.streams[adc][indices % self.length]


class Model:
    def __init__(self, definition, source):
        self.log2_bins = definition["log2_bins"]
        self.bins = bins_of(self.log2_bins)
        self.frame = 2 * self.bins
        self.source = source
        self.sets = {0: CoefficientSet.identity(self.log2_bins, 0)}
        for set_id, path in definition["coefficient_sets"].items():
            self.sets[int(set_id)] = read_coefficients(path, self.log2_bins, int(set_id))
        self.cache = {}

    def samples(self, slot, skews, frames):
        """(4, frames * 2B) stimulus samples for a first pin slot and board skews."""
        index = np.arange(frames * self.frame)
        return np.stack([self.source.values(i, slot - skews[i] + index) for i in range(4)])

    def sums(self, slots, skews, frames, set_id):
        """Sums (len(slots), 8, B) of integrations starting at each slot."""
        coefficients = self.sets[set_id]
        blocks = np.stack([self.samples(slot, skews, frames) for slot in slots])
        count = len(slots)
        flat = blocks.reshape(count, 4, frames, self.frame).transpose(1, 0, 2, 3).reshape(-1, self.frame)
        re, im = fft.real_fft(flat, self.log2_bins)
        re = re.reshape(4, count * frames, self.bins)
        im = im.reshape(4, count * frames, self.bins)
        out = {}
        for pol in (0, 1):
            usb, lsb = coefficients.combine(pol, (re[I_INPUT[pol]], im[I_INPUT[pol]]),
                                            (re[Q_INPUT[pol]], im[Q_INPUT[pol]]))
            out[pol, USB], out[pol, LSB] = usb, lsb
        products = science_products(out[0, USB], out[1, USB], out[0, LSB], out[1, LSB])
        return products.reshape(count, frames, 8, self.bins).sum(axis=1)

    def match(self, slots, skews, frames, set_id, expected, chunk=None):
        """Slots among `slots` whose sums equal `expected` (8, B)."""
        # about four million samples a batch keeps the model's arrays small
        chunk = chunk or max(1, (1 << 22) // (4 * frames * self.frame))
        found = []
        for start in range(0, len(slots), chunk):
            part = slots[start:start + chunk]
            sums = self.sums(part, skews, frames, set_id)
            for slot, value in zip(part, sums):
                if np.array_equal(value, expected):
                    found.append(slot)
        return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self, capture, model, definition, scenario):
        self.capture = capture
        self.model = model
        self.definition = definition
        self.scenario = scenario
        self.failures = []
        self.notes = []
        self.passed = 0
        config = capture.config
        self.tps = int(config.get("tps", 0))
        self.skews = [0, 0, 0, 0]
        for time, name, args in capture.events:
            if name == "skew":
                self.skews = [int(a) for a in args]
                break
        self.packets_per_integration = 8 * max(1, model.bins // 128)
        self.offset = None
        self.marker = None
        self.deviations = []
        self.implied = set()
        # marker sample of the PPS edge's nearest marker edge: the window of
        # slot n runs from the DCO falling edge before it, at 4n - 1 ns
        self.expected_marker = int(np.floor((float(config.get("marker_ps", 1000)) / 1000.0 + 1.0) / 4.0))
        self.offsets_written = [(float(args[1]), t, int(args[0], 0)) for t, name, args in capture.events
                                if name == "pps_offset"]
        self.diagnosed = 0
        self.calibration = None

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)

    def events(self, name):
        return [(time, args) for time, kind, args in self.capture.events if kind == name]

    # -- stream structure ----------------------------------------------------
    def assemble(self):
        problems = []
        packets = [parse_packet(t, p, self.model.bins, problems) for t, p in self.capture.packets]
        for problem in problems:
            self.fail(problem)
        for t, length, sequence, kind, index in self.capture.ignored:
            if kind in (TYPE_COMPLETE, TYPE_ABORTED, TYPE_OVERRUN) and length != CLOSING_BYTES:
                self.fail(f"{t:.1f} ns: closing header seq {sequence} of {length} bytes, expected {CLOSING_BYTES}")
        # packets the host ignored while stalled still count as sent, in time order
        stream = [(p.time, p, False) for p in packets if p is not None]
        stream += [(t, Packet(t, kind, index, sequence, 0, 0, 0, 0, 0, 0, 0, (0, 0, 0, 0), []), True)
                   for t, length, sequence, kind, index in self.capture.ignored]
        stream.sort(key=lambda item: item[0])
        integrations = {}
        last_closed = None
        for time, packet, ignored in stream:
            entry = integrations.setdefault(packet.sequence, Integration(packet.sequence))
            if entry.closing is not None:
                self.fail(f"seq {packet.sequence}: {TYPE_NAMES.get(packet.kind, packet.kind)} packet after its "
                          "closing header")
                continue
            if packet.kind == TYPE_DATA:
                if last_closed is not None and packet.sequence <= last_closed:
                    self.fail(f"seq {packet.sequence}: data packet after the closing header of seq {last_closed}")
                if packet.index in entry.data or packet.index in entry.ignored:
                    self.fail(f"seq {packet.sequence}: data packet {packet.index} twice")
                if ignored:
                    entry.ignored.add(packet.index)
                else:
                    entry.data[packet.index] = packet
            else:
                if last_closed is not None and packet.sequence != (last_closed + 1) & 0xFFFFFFFF:
                    self.fail(f"closing header of seq {packet.sequence} after seq {last_closed}: "
                              "sequence numbers must close once each, in order")
                last_closed = packet.sequence
                entry.closing = packet
                entry.closing_ignored = ignored
        self.integrations = [integrations[k] for k in sorted(integrations)]
        closed = [i.sequence for i in self.integrations if i.closing is not None]
        # the last integrations may still be on their way when the run stops
        unclosed = [i.sequence for i in self.integrations if i.closing is None and closed and i.sequence < max(closed)]
        if unclosed:
            self.fail(f"sequence numbers without a closing header: {unclosed}")
        self.ignored_closings = [i.sequence for i in self.integrations if getattr(i, "closing_ignored", False)]
        if self.ignored_closings:
            self.note(f"closing headers of seq {self.ignored_closings} arrived while the host ignored the link")
        self.integrations = [i for i in self.integrations
                             if i.closing is not None and not getattr(i, "closing_ignored", False)]
        self.passed += 1

    def check_fields(self):
        per = self.packets_per_integration
        per_packet = min(self.model.bins, 128)
        for entry in self.integrations:
            closing = entry.closing
            received = len(entry.data) + len(entry.ignored)
            if closing.index != received:
                self.fail(f"seq {entry.sequence}: closing header counts {closing.index} data packets, "
                          f"{received} arrived" + (f" ({len(entry.ignored)} ignored by the host)"
                                                   if entry.ignored else ""))
            if closing.kind == TYPE_COMPLETE:
                if closing.index != per:
                    self.fail(f"seq {entry.sequence}: complete with {closing.index} of {per} data packets")
                if closing.flags & (FLAG_ABORTED | FLAG_OVERRUN):
                    self.fail(f"seq {entry.sequence}: complete closing header with flags {closing.flags:#06x}")
            elif closing.kind == TYPE_ABORTED and not closing.flags & FLAG_ABORTED:
                self.fail(f"seq {entry.sequence}: aborted closing header without flag 11")
            elif closing.kind == TYPE_OVERRUN and not closing.flags & FLAG_OVERRUN:
                self.fail(f"seq {entry.sequence}: overrun closing header without flag 12")
            if closing.flags & 0xE000:
                self.fail(f"seq {entry.sequence}: flags {closing.flags:#06x} set bits 13 to 15")
            if closing.first_bin or closing.bin_count:
                self.fail(f"seq {entry.sequence}: closing header with first bin {closing.first_bin}, "
                          f"bin count {closing.bin_count}")
            zero_fields = closing.kind == TYPE_ABORTED and closing.flags == FLAG_ABORTED and \
                not (closing.seconds or closing.ticks or closing.frames or closing.set_id or any(closing.delays))
            for index, packet in entry.data.items():
                if not 0 <= index < per:
                    self.fail(f"seq {entry.sequence}: data packet index {index}")
                    continue
                first = per_packet * (index % max(1, self.model.bins // 128))
                if packet.first_bin != first or packet.bin_count != per_packet:
                    self.fail(f"seq {entry.sequence} index {index}: first bin {packet.first_bin}, "
                              f"bin count {packet.bin_count}, expected {first} and {per_packet}")
                if packet.flags & (FLAG_ABORTED | FLAG_OVERRUN | 0xE000):
                    self.fail(f"seq {entry.sequence} index {index}: data packet flags {packet.flags:#06x}")
                same = (packet.seconds, packet.ticks, packet.frames, packet.set_id, packet.flags, packet.delays)
                if not zero_fields:
                    mine = (closing.seconds, closing.ticks, closing.frames, closing.set_id,
                            closing.flags & ~(FLAG_ABORTED | FLAG_OVERRUN), closing.delays)
                    if same != mine:
                        self.fail(f"seq {entry.sequence} index {index}: header fields {same} differ from the "
                                  f"closing header's {mine}")
            if closing.kind != TYPE_ABORTED or not zero_fields:
                if closing.ticks >= self.tps:
                    self.fail(f"seq {entry.sequence}: ticks {closing.ticks} not below {self.tps}")
        self.passed += 1

    def phasing_edges(self):
        """PPS edges that set the tick phase: the first after power-up and after each DSP reset."""
        edges = []
        for start in [0.0] + [t for t, _ in self.events("dsp_reset")]:
            after = sorted(t for k, t in self.capture.pps.items() if t > start)
            if after:
                edges.append(after[0])
        return edges

    def check_spacing(self):
        """Consecutive integrations start N frames apart by their ticks."""
        previous = None
        breaks = [t for t, _ in self.events("dsp_reset")] + self.phasing_edges() + \
            [t for t, _ in self.events("pps_offset")]
        for entry in self.integrations:
            closing = entry.closing
            if closing.kind == TYPE_ABORTED and closing.frames == 0:
                previous = None
                continue
            # the stamp is pin-referred only with an input valid in the first
            # sample pair, which one of flags 0 to 3 clear shows (section 4.3)
            if previous is not None and closing.sequence == previous.sequence + 1 and \
                    closing.flags & 0xF != 0xF and previous.flags & 0xF != 0xF and \
                    not any(previous.time - 2e6 < t < closing.time for t in breaks):
                step = (closing.ticks - previous.ticks) % self.tps
                if step != (previous.frames * self.model.bins) % self.tps:
                    self.fail(f"seq {closing.sequence} starts {step} cycles (modulo a second) after seq "
                              f"{previous.sequence}, which has {previous.frames} frames of {self.model.bins} cycles")
                if closing.seconds != previous.seconds + (previous.ticks + previous.frames * self.model.bins) \
                        // self.tps and not self.seconds_written(previous.time - 2e6, closing.time):
                    self.fail(f"seq {closing.sequence}: seconds {closing.seconds} after {previous.seconds} with no "
                              "SECONDS write between: the time stepped")
            previous = closing
        self.passed += 1

    def seconds_written(self, start, end):
        return any(start < t < end for t, _ in self.events("seconds"))

    # -- sums and alignment ----------------------------------------------------
    def stamp_candidates(self, entry):
        """Sample index of the stamp for each possible second base."""
        closing = entry.closing
        if not closing.flags & FLAG_UNVERIFIED:
            bases = [0]
        else:
            # seconds run from the phasing PPS after the last DSP reset
            starts = [t for t, _ in self.events("dsp_reset") if t < closing.time] or [0.0]
            after = sorted(k for k, t in self.capture.pps.items() if t > starts[-1])
            bases = after[:2]
        return [2 * ((base + closing.seconds) * self.tps + closing.ticks) for base in bases]

    def comparable(self):
        return [e for e in self.integrations
                if e.closing.kind == TYPE_COMPLETE and not e.closing.flags & DATA_FLAGS
                and len(e.data) == self.packets_per_integration]

    def locate(self):
        """Stamp-to-pin offset from the first integrations whose set the model knows."""
        valid = self.comparable()
        if not valid:
            self.fail("no complete integration without data flags, so no sums were checked")
            return
        usable = [e for e in valid if e.closing.set_id in self.model.sets]
        # one integration of each set first, so that one bad set cannot hide the offset
        firsts = {}
        for entry in usable:
            firsts.setdefault(entry.closing.set_id, entry)
        usable = list(firsts.values()) + [e for e in usable if e not in firsts.values()]
        # the offset comes from the first few integrations that give one
        # near the hint on several integrations first, then the whole range
        for entry in usable[:2 * SEARCH_TRIES]:
            self.find_offset(entry, self.expected_sums(entry), self.stamp_candidates(entry), NEAR_HINT)
            if self.offset is not None:
                break
        for entry in usable[:2] if self.offset is None else []:
            self.find_offset(entry, self.expected_sums(entry), self.stamp_candidates(entry), SEARCH_LIMIT)
            if self.offset is not None:
                break
        if self.offset is None:
            self.fail(f"no stamp-to-pin offset within {-SEARCH_LIMIT // 2}..{SEARCH_LIMIT} samples gives the model's "
                      f"sums for any of seq {[e.sequence for e in usable[:SEARCH_TRIES]]}; first: "
                      + (self.diagnose(usable[0], self.expected_sums(usable[0]),
                                       [self.stamp_candidates(usable[0])[0]]) if usable else "none usable"))

    def check_sums(self):
        valid = self.comparable()
        if not valid or self.offset is None:
            return
        for entry in valid:
            if entry.closing.set_id not in self.model.sets:
                self.fail(f"seq {entry.sequence}: set ID {entry.closing.set_id} was never loaded")
                continue
            expected = self.expected_sums(entry)
            candidates = self.stamp_candidates(entry)
            # the rule names one slot per input; the inputs must share it (less
            # their board skews), so input 0's is tried first and then its
            # neighbours, and any step away from the rule is reported
            found, deviation, stamp = [], None, None
            for step in RULE_STEPS:
                for offset in self.pps_offsets(entry):
                    entry.offset_used = offset
                    slots = [c - self.predicted_offset(entry) + step for c in candidates]
                    found = self.model.match(slots, self.skews, entry.closing.frames, entry.closing.set_id,
                                             expected)
                    if found:
                        break
                if found:
                    deviation = step
                    stamp = candidates[slots.index(found[0])]
                    break
            if not found:
                entry.offset_used = None
            if len(found) != 1:
                self.diagnosed += 1
                slots = [c - self.predicted_offset(entry) for c in candidates]
                detail = self.diagnose(entry, expected, slots) if self.diagnosed <= DIAGNOSE_LIMIT else \
                    "not diagnosed"
                self.fail(f"seq {entry.sequence}: sums do not equal the model within {max(RULE_STEPS)} samples of "
                          f"the slot the time-stamp rule gives ({self.describe(entry)}); {detail}")
                continue
            entry.slot = found[0]
            entry.matched = True
            if deviation:
                self.deviations.append((entry.sequence, deviation))
            self.implied.add(2 * self.pps_offset(entry) - (stamp - entry.slot))
        if not self.failures or any(e.matched for e in valid):
            self.passed += 1
        matched = sum(e.matched for e in valid)
        self.note(f"{matched} of {len(valid)} unflagged integrations equal the model bit for bit "
                  f"({len(self.integrations)} closed)")

    def pps_offsets(self, entry):
        """PPS_OFFSET values that can be in force for the integration: its first sample lies between its
        closing header less the integration, its readout and a margin, and its closing header less the
        integration, and a write applies from the first integration that starts after it."""
        frame_ns = self.model.frame * 4.0
        latest = entry.closing.time - entry.closing.frames * frame_ns
        earliest = latest - 2 * entry.closing.frames * frame_ns - 200000.0
        values = [0]
        for sent, done, offset in self.offsets_written:
            if sent < earliest:
                values = [offset]
            elif sent < latest:
                values.append(offset)
        return sorted(set(values), key=values.index)

    def pps_offset(self, entry):
        return getattr(entry, "offset_used", None) if getattr(entry, "offset_used", None) is not None else \
            self.pps_offsets(entry)[-1]

    def predicted_offset(self, entry):
        """Stamp less pin slot, in samples: the first sample is R + 2 x (TPS (seconds - s) + ticks), with
        R = M - 2 x PPS_OFFSET and M the marker sample at the PPS edge of second s."""
        return 2 * self.pps_offset(entry) - self.marker

    def expected_sums(self, entry):
        bins = self.model.bins
        sums = np.zeros((8, bins), dtype=np.int64)
        per_spectrum = max(1, bins // 128)
        per_packet = min(bins, 128)
        for index, packet in entry.data.items():
            spectrum, part = divmod(index, per_spectrum)
            sums[spectrum, part * per_packet:(part + 1) * per_packet] = packet.words
        return sums

    def describe(self, entry):
        c = entry.closing
        return (f"seconds {c.seconds}, ticks {c.ticks}, frames {c.frames}, set {c.set_id}, flags {c.flags:#06x}, "
                f"delays {list(c.delays)}")

    def find_offset(self, entry, expected, candidates, reach):
        hint = int(self.definition.get("offset_hint", 2 * self.pps_offset(entry) - self.expected_marker))
        order = sorted(range(max(-SEARCH_LIMIT // 2, hint - reach), min(SEARCH_LIMIT, hint + reach + 1)),
                       key=lambda o: abs(o - hint))
        frames = entry.closing.frames
        for start in range(0, len(order), 64):
            offsets = order[start:start + 64]
            for stamp in candidates:
                slots = [stamp - o for o in offsets]
                found = self.model.match(slots, self.skews, frames, entry.closing.set_id, expected)
                if found:
                    offset = stamp - found[0]
                    near = [stamp - o for o in range(offset - NEIGHBOURS, offset + NEIGHBOURS + 1)]
                    others = [s for s in self.model.match(near, self.skews, frames, entry.closing.set_id, expected)
                              if s != found[0]]
                    if others:
                        self.fail(f"seq {entry.sequence}: sums match at more than one offset "
                                  f"({[stamp - s for s in [found[0]] + others]})")
                        return
                    self.offset = offset
                    self.marker = 2 * self.pps_offset(entry) - offset
                    self.note(f"stamp-to-pin offset found on seq {entry.sequence}: {offset} samples "
                              f"({offset / 2:g} cycles, PPS_OFFSET {self.pps_offset(entry)}), unique within "
                              f"+/-{NEIGHBOURS} samples, board skews {self.skews}")
                    return
        self.note(f"seq {entry.sequence}: no offset within {reach} samples of {hint} gives the model's sums "
                  f"({self.describe(entry)})")

    def diagnose(self, entry, expected, slots):
        """Looks for the sums with each input moved on its own, to name the input out of place."""
        frames = entry.closing.frames
        base = slots[0]
        for shift in range(-8, 9):
            for moved in range(4):
                skews = list(self.skews)
                skews[moved] -= shift
                for common in range(-4, 5):
                    if self.model.match([base + common], skews, frames, entry.closing.set_id, expected):
                        return (f"they equal the model with input {moved} moved by {shift} samples and all "
                                f"inputs by {common}")
        common = self.model.match([base + c for c in range(-64, 65)], self.skews, frames, entry.closing.set_id,
                                  expected)
        if common:
            return f"they equal the model {common[0] - base} samples from the predicted slot"
        return "no nearby alignment gives them"

    def check_stamp_rule(self):
        """Spectrometer Specification, section 4.3: the first sample of an integration is sample
        R + 2 x (TPS x (seconds - s) + ticks) of an input, exactly, with R = M - 2 x PPS_OFFSET and M the
        marker sample of the marker edge nearest the PPS edge of second s."""
        if self.offset is None:
            return
        values = sorted(self.implied)
        if values == [self.expected_marker] and not self.deviations:
            self.note(f"time-stamp rule holds exactly: first sample = M - 2 x PPS_OFFSET + 2 x (TPS x (seconds - s) "
                      f"+ ticks), M = PPS sample + {self.expected_marker}, on every matched integration")
            self.passed += 1
        else:
            self.fail(f"time-stamp rule is not exact: the marker sample implied by the sums is {values} samples "
                      f"from the PPS edge, the testbench's marker gives {self.expected_marker}; the data sat "
                      f"{sorted(set(d for _, d in self.deviations))} samples from the rule's slot on seq "
                      f"{[q for q, _ in self.deviations][:12]}")

    # -- flags, IDs and frames -------------------------------------------------
    def spans(self):
        """Pin-time span (ns) of each integration with a usable stamp."""
        out = []
        for entry in self.integrations:
            c = entry.closing
            if c.kind == TYPE_ABORTED and c.frames == 0:
                continue
            if entry.slot is not None:
                slot = entry.slot
            elif self.marker is not None and self.stamp_candidates(entry):
                slot = self.stamp_candidates(entry)[0] - self.predicted_offset(entry)
            else:
                continue
            start, end = slot * 4.0, (slot + c.frames * self.model.frame) * 4.0
            # a stamp from before the tick phase was set maps after its own arrival
            if end < c.time:
                out.append((start, end, entry))
        return out

    def check_flags(self):
        spans = self.spans()
        quiet = [(t, int(args[0], 0)) for t, args in self.events("quiet")]
        disturbs = [(t, int(args[0], 0), " ".join(args[1:])) for t, args in self.events("disturb")]
        for start, end, entry in spans:
            flags = entry.closing.flags
            mask = 0
            for t, value in quiet:
                if t < start:
                    mask = value
            for t, bits, name in disturbs:
                if t < end and not any(t < q < start for q, _ in quiet):
                    mask = 0
            if flags & mask:
                self.fail(f"seq {entry.sequence}: flags {flags:#06x} set {flags & mask:#06x}, which must be clear "
                          f"after the last quiet point ({self.describe(entry)})")
        for t, bits, name in disturbs:
            following = [e for s, en, e in spans if en > t][:3]
            union = 0
            for entry in following:
                union |= entry.closing.flags
            if not following:
                self.fail(f"{name} at {t:.0f} ns: no integration followed it")
            elif union & bits != bits:
                self.fail(f"{name} at {t:.0f} ns: flags {bits & ~union:#06x} missing from seq "
                          f"{[e.sequence for e in following]} (flags {[hex(e.closing.flags) for e in following]})")
        self.passed += 1

    def check_losses(self):
        """Lost capture words: every integration, and every frame of it, that holds a sample slot from the loss
        up to the check that finds it carries the input's flag (Spectrometer Specification, section 3.5). A
        loss of whole marker periods leaves every marker at the placement phase, so only the level check finds
        it, and no slot before the first marker after the gap can hold a valid sample."""
        losses = self.events("loss")
        if not losses:
            return
        marker = self.expected_marker % MARKER_SAMPLES
        frame = self.model.frame
        spans = [(int(round(start / 4.0)), int(round(end / 4.0)), entry) for start, end, entry in self.spans()]
        groups, _ = count_check.frame_groups(self.capture, [])
        if not self.capture.records.get("Q"):
            self.fail("losses: the capture holds no frame record, so the frames of each loss were not checked")
        placements = [(t, int(args[0], 2)) for t, args in self.events("placed")]
        relocks = [next((p for p, bits in placements if p > t and bits >> int(args[0]) & 1), None)
                   for t, args in losses]
        for number, (t, args) in enumerate(losses):
            adc, first, count, place = int(args[0]), int(args[1]), int(args[2]), args[3]
            periods = count % MARKER_SAMPLES == 0
            mark = first + (marker - first) % MARKER_SAMPLES
            if periods:
                # the last slot before the first marker after the gap
                last = mark + count - 1
            else:
                # the next marker word arrives early by the lost words, or is itself lost
                last = mark - count if mark >= first + count else mark
            home = [(s, e, entry) for s, e, entry in spans if s <= first < e]
            if not home or not any(s <= last < e for s, e, _ in spans):
                self.fail(f"loss on input {adc} at slot {first}: no integration with a known start holds slots "
                          f"{first} to {last}")
                continue
            start, end, entry = home[0]
            boundary = end if place in ("last", "across") else start
            inner = (first - start) // frame
            placed = {"last": first + count <= end and end - first <= MARKER_SAMPLES,
                      "across": first < end < first + count,
                      "first": first - start < MARKER_SAMPLES,
                      "middle": 0 < inner < entry.closing.frames - 1
                      and (first + count - 1 - start) // frame == inner}.get(place)
            if not placed:
                self.fail(f"loss on input {adc} at slot {first} is not placed '{place}': {first - boundary:+d} "
                          f"samples from the boundary of seq {entry.sequence}")
            if not periods and place in ("last", "across") and last < end:
                self.fail(f"loss on input {adc} at slot {first} ({place}): the marker check at slot {last} "
                          f"falls inside seq {entry.sequence}, so the case does not reach the next integration")
            words = f"{count // 2} word" + ("s" if count > 2 else "")
            what = f"loss on input {adc} at slot {first} ({words}, {place}, {first - boundary:+d} samples from the " \
                   "boundary)"

            # integrations and frames in doubt
            held = [(s, en, e) for s, en, e in spans if s <= last and en > first]
            unflagged = [e.sequence for _, _, e in held if not e.closing.flags & (1 << adc)]
            if unflagged:
                self.fail(f"{what}: seq {unflagged} hold slots {first} to {last} without flag {adc} "
                          f"(flags {[hex(e.closing.flags) for _, _, e in held]})")
            frames_checked, frames_clear = 0, []
            for s, en, e in held:
                whole = [f for (sequence, _), f in groups.items()
                         if sequence == e.sequence and len(f) == e.closing.frames]
                if not whole:
                    self.fail(f"{what}: no frame records for the {e.closing.frames} frames of seq {e.sequence}")
                    continue
                for j in range((max(first, s) - s) // frame, (min(last, en - 1) - s) // frame + 1):
                    frames_checked += 1
                    if not whole[-1][j]["vector"] >> adc & 1:
                        frames_clear.append(f"seq {e.sequence} frame {j} (slots {s + j * frame} to "
                                            f"{s + (j + 1) * frame - 1})")
            if frames_clear:
                self.fail(f"{what}: in_valid[{adc}] high in {len(frames_clear)} of {frames_checked} frames that "
                          f"hold slots {first} to {last}: {', '.join(frames_clear[:6])}")

            # the first integration after the input, and every input lost before it, is placed again
            relocked = relocks[number]
            while relocked is not None:
                pending = [r for (u, _), r in zip(losses, relocks) if u < relocked and (r is None or r > t)]
                if None in pending or max(pending) <= relocked:
                    relocked = None if None in pending else relocked
                    break
                relocked = max(pending)
            later = [int(a[1]) for u, a in losses if relocked is not None and u > relocked]
            after = [(s, en, e) for s, en, e in spans if s * 4.0 > relocked] if relocked is not None else []
            clean = ""
            if relocked is None:
                self.fail(f"{what}: no placement of input {adc}, or of an input lost before it, was seen after it")
            elif not after or (later and after[0][1] > later[0] - 2 * frame):
                if periods:
                    self.fail(f"{what}: no integration starts after input {adc} was placed again and ends before "
                              "the next loss")
                else:
                    clean = ", the next case follows before a whole integration"
            else:
                following = after[0][2]
                if following.closing.flags & 0x7FF or not following.matched:
                    self.fail(f"{what}: seq {following.sequence}, the first integration after input {adc} was "
                              f"placed again, has flags {following.closing.flags:#06x} and "
                              f"{'equals' if following.matched else 'does not equal'} the model")
                clean = f", seq {following.sequence} after the relock clean and equal to the model"
            self.note(f"{what}: slots {first} to {first + count - 1} lost, slots to {last} in doubt, seq "
                      f"{[e.sequence for _, _, e in held]} flags {[hex(e.closing.flags) for _, _, e in held]}, "
                      f"{frames_checked - len(frames_clear)} of {frames_checked} frames with in_valid[{adc}] low "
                      f"from seq {held[0][2].sequence} frame {(max(first, held[0][0]) - held[0][0]) // frame}"
                      + clean)
        self.passed += 1

    def check_set_ids(self):
        spans = self.spans()
        readies = [(t, int(args[0], 0), float(args[1])) for t, args in self.events("bank_ready")]
        current = 0
        margin = 2 * self.model.frame * 4.0
        for start, end, entry in spans:
            if entry.closing.kind == TYPE_ABORTED and entry.closing.set_id == 0:
                pass
            expected_old, expected_new = current, None
            for t, set_id, sent in readies:
                if start > t + margin:
                    current = set_id
                elif start > sent - margin:
                    expected_new = set_id
            allowed = {current} if expected_new is None else {expected_old, expected_new, current}
            if entry.closing.set_id not in allowed:
                self.fail(f"seq {entry.sequence}: set ID {entry.closing.set_id}, expected "
                          f"{' or '.join(str(a) for a in sorted(allowed))}")
        self.passed += 1

    def check_frames(self):
        """N from the last write sent before the integration; either value while a write is on its way."""
        writes = [(0.0, 0.0, int(self.capture.config.get("n_min", 0)))] + \
            [(float(args[1]) if len(args) > 1 else t, t, int(args[0])) for t, args in self.events("frames")]
        margin = 2 * self.model.frame * 4.0
        for start, end, entry in self.spans():
            allowed = set()
            value = None
            for sent, done, frames in writes:
                if done + margin < start:
                    value = frames
                elif sent - margin < start:
                    allowed.add(frames)
            if value is not None:
                allowed.add(value)
            if allowed and entry.closing.frames not in allowed:
                self.fail(f"seq {entry.sequence}: {entry.closing.frames} frames, expected {sorted(allowed)}")
        self.passed += 1

    def check_expectations(self):
        kinds = [entry.closing.kind for entry in self.integrations]
        for t, args in self.events("expect"):
            what = args[0]
            count = int(args[1]) if len(args) > 1 and args[1].isdigit() else 1
            later = [e for e in self.integrations if e.closing.time > t]
            if what == "overrun":
                got = sum(e.closing.kind == TYPE_OVERRUN for e in later)
            elif what == "aborted":
                got = sum(e.closing.kind == TYPE_ABORTED for e in later)
            elif what == "complete":
                got = sum(e.closing.kind == TYPE_COMPLETE for e in later)
            elif what == "matched":
                got = sum(e.matched for e in later)
            elif what == "clean":
                starts = {id(e): start for start, end, e in self.spans()}
                got = sum(e.matched and not e.closing.flags & 0x7FF for e in self.integrations
                          if starts.get(id(e), -1) > t)
            elif what == "outside":
                got = sum(bool(e.closing.flags & (1 << 8)) for e in later)
            elif what == "window_cut":
                got = self.calibration.cut_windows.count(args[1]) if self.calibration else 0
                what = f"windows cut by a {args[1]} reset"
                count = 1
            elif what == "set":
                set_id = int(args[1])
                count = int(args[2]) if len(args) > 2 else 1
                got = sum(e.matched and e.closing.set_id == set_id for e in later)
                what = f"matched set {set_id}"
            else:
                self.fail(f"unknown expectation '{what}'")
                continue
            if got < count:
                self.fail(f"expected at least {count} {what} integrations after {t:.0f} ns, got {got}")
        allowed_aborts = self.events("dsp_reset") + self.events("sys_reset") + self.events("abort_allowed")
        overrun_expected = any(a and a[0] == "overrun" for _, a in self.events("expect"))
        # wire time of one integration's readout, preamble to gap
        per_packet = min(self.model.bins, 128)
        readout_ns = 8.0 * (self.packets_per_integration * (8 + 14 + 20 + 8 + 32 + 8 * per_packet + 4 + 12)
                            + 8 + 14 + 20 + 8 + CLOSING_BYTES + 4 + 12)
        for entry in self.integrations:
            c = entry.closing
            if c.kind == TYPE_ABORTED and not allowed_aborts:
                self.fail(f"seq {entry.sequence}: aborted with no reset in the scenario")
            if c.kind == TYPE_OVERRUN and not overrun_expected and c.frames * self.model.bins * 8.0 > 1.2 * readout_ns:
                self.fail(f"seq {entry.sequence}: overrun of an integration of {c.frames} frames, which the link "
                          f"can carry ({readout_ns / 1000:.1f} us of readout)")
        self.passed += 1

    def run(self):
        for message in self.capture.errors:
            self.fail(f"testbench: {message}")
        if not self.capture.ended:
            self.fail("the capture has no end record: the simulation did not finish")
        self.assemble()
        self.check_fields()
        self.check_spacing()
        self.locate()
        if self.calibration is not None:
            self.calibration.solve()
        self.check_sums()
        self.check_stamp_rule()
        self.check_flags()
        self.check_losses()
        self.check_set_ids()
        self.check_frames()
        self.check_expectations()
        count_check.check(self)
        if self.calibration is not None:
            self.calibration.check_tone()
            self.calibration.rejection()


def self_test():
    """The checker's model path against the model's committed top-level vectors."""
    cases = os.path.join(ROOT, "tests", "cases")
    definition = {"log2_bins": 6, "length": 1536, "coefficient_sets": {"257": os.path.join(cases, "top_b6_coef.hex")},
                  "adc_files": [os.path.join(cases, f"top_b6_adc{i}.hex") for i in range(4)]}
    model = Model(definition, Stimulus(load_stimulus(definition)))
    expected = []
    with open(os.path.join(cases, "top_b6_sums.hex")) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                value = int(line, 16)
                expected.append(value - (1 << 54) if value >> 53 else value)
    expected = np.array(expected, dtype=np.int64).reshape(3, 8, 64)
    sums = model.sums([0, 512, 1024], [0, 0, 0, 0], 4, 257)
    if not np.array_equal(sums, expected):
        print("top_check self-test: FAIL the checker's sums differ from tests/cases/top_b6_sums.hex")
        return 1
    found = model.match(list(range(-8, 9)), [0, 0, 0, 0], 4, 257, expected[0])
    if found != [0]:
        print(f"top_check self-test: FAIL integration 0 matched at slots {found}, expected [0]")
        return 1
    print("top_check self-test: sums of tests/cases/top_b6_* reproduced, unique match at slot 0")

    # closing headers of the release 1.0 length and one byte long are refused
    meta = packets.Integration(sequence=9, seconds=1, ticks=2, frames=4, set_id=257, flags=0x0280)
    values = list(range(15, 0, -1))
    closing = packets.closing_header(packets.TYPE_OVERRUN, 5, meta, values)
    problems = []
    parsed = parse_packet(0.0, closing, 64, problems)
    if problems or parsed is None or parsed.counts != values or parsed.index != 5:
        print(f"top_check self-test: FAIL a {len(closing)}-byte closing header parsed as {parsed}, {problems}")
        return 1
    for length in (HEADER.size, CLOSING_BYTES + 1):
        problems = []
        parse_packet(0.0, (closing + bytes(1))[:length], 64, problems)
        if not problems:
            print(f"top_check self-test: FAIL a closing header of {length} bytes was accepted")
            return 1
    print(f"top_check self-test: {CLOSING_BYTES}-byte closing header and its counts parsed, "
          f"{HEADER.size} and {CLOSING_BYTES + 1} bytes refused")
    return 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stimulus", required=True, help="stimulus.json from tb/top/stimulus.py")
    parser.add_argument("--capture", required=True, help="capture file written by tb_top")
    parser.add_argument("--offset-hint", type=int, default=None, help="first stamp-to-pin offset tried, samples")
    args = parser.parse_args()

    with open(args.stimulus) as handle:
        definition = json.load(handle)
    if args.offset_hint is not None:
        definition["offset_hint"] = args.offset_hint
    problems = []
    capture = parse_capture(args.capture, problems)
    scenario = capture.config.get("scenario", "?")
    if int(capture.config.get("log2_bins", -1)) != definition["log2_bins"]:
        problems.append(f"capture is for LOG2_BINS {capture.config.get('log2_bins')}, stimulus for "
                        f"{definition['log2_bins']}")
    calibration = None
    if "cal" in capture.config:
        # the ADC models played the tone plan's segments, not the stimulus files
        calibration = top_calibration.Calibration(capture.config["cal"], capture, problems)
        model = Model(definition, count_check.with_saturation(calibration.playback, capture))
    else:
        model = Model(definition, count_check.with_saturation(Stimulus(load_stimulus(definition)), capture))
    checker = Checker(capture, model, definition, scenario)
    checker.failures.extend(problems)
    if calibration is not None:
        calibration.attach(checker)
    checker.run()

    for message in checker.notes:
        print(f"top_check {scenario}: {message}")
    for message in checker.failures[:40]:
        print(f"top_check {scenario}: FAIL {message}")
    if len(checker.failures) > 40:
        print(f"top_check {scenario}: ... {len(checker.failures) - 40} more failures")
    print(f"top_check {scenario}: {len(checker.integrations) if hasattr(checker, 'integrations') else 0} "
          f"integrations, {len(checker.failures)} failures")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
