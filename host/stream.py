# ============================================================================
# stream.py : spectrum stream packets rebuilt into integrations
# ============================================================================

import socket
import struct
import time
from dataclasses import dataclass, field

import numpy as np

from .registers import COUNTED_FLAGS, INPUTS, STREAM_PORT, flag_names
from .udp import UdpEndpoint

STREAM_MAGIC  = 0x5353
HEADER_FORMAT = ">HBBIIIIHHHH4B"
HEADER_BYTES  = struct.calcsize(HEADER_FORMAT)
WORD_BYTES    = 8
PACKET_BINS   = 128
SPECTRA       = 8

COUNT_FIELDS         = INPUTS + COUNTED_FLAGS
CLOSING_HEADER_BYTES = HEADER_BYTES + 4 * COUNT_FIELDS
COUNT_NAMES = tuple([f"saturated_{i}" for i in range(INPUTS)] +
                    [f"frames_flag_{j}" for j in range(COUNTED_FLAGS)])

TYPE_DATA     = 0
TYPE_COMPLETE = 1
TYPE_ABORTED  = 2
TYPE_OVERRUN  = 3
TYPE_NAMES    = ("data", "complete", "aborted", "overrun")

FLAG_ABORTED = 1 << 11
FLAG_OVERRUN = 1 << 12
FLAG_HOLES   = 0xE000
FIELD_FLAGS  = (1 << COUNTED_FLAGS) - 1

SUM_LIMIT = 1 << 53
SPECTRUM_NAMES = ("USB XX", "USB YY", "USB XY re", "USB XY im", "LSB XX", "LSB YY", "LSB XY re", "LSB XY im")

HEADER_FIELDS = ("magic", "type", "index", "sequence", "seconds", "ticks", "frames", "set_id", "flags",
                 "first_bin", "bin_count")
SHARED_FIELDS = ("seconds", "ticks", "frames", "set_id", "delays")


def parse_header(payload):
    values = struct.unpack_from(HEADER_FORMAT, payload)
    header = dict(zip(HEADER_FIELDS, values))
    header["delays"] = tuple(values[len(HEADER_FIELDS):])
    return header


@dataclass
class Integration:
    sequence: int
    type: int
    seconds: int
    ticks: int
    frames: int
    set_id: int
    flags: int
    delays: tuple
    counts: list
    packets_sent: int
    packets_received: int
    spectra: np.ndarray
    bin_received: np.ndarray
    problems: list = field(default_factory=list)
    received_time: float = 0.0

    @property
    def type_name(self):
        return TYPE_NAMES[self.type]

    @property
    def flag_names(self):
        return flag_names(self.flags)

    @property
    def complete(self):
        return self.type == TYPE_COMPLETE and self.packets_received == self.packets_sent


@dataclass
class Report:
    kind: str
    sequence: int
    text: str

    def __str__(self):
        where = "" if self.sequence is None else f"seq {self.sequence}: "
        return f"{self.kind}: {where}{self.text}"


class Partial:
    """Data packets of one integration gathered before its closing header."""

    def __init__(self, sequence, header, layout):
        self.sequence = sequence
        self.header = header
        packets, bins = layout
        self.spectra = np.zeros((SPECTRA, bins), dtype=np.int64)
        self.received = np.zeros(packets, dtype=bool)
        self.highest = -1
        self.problems = []


class Assembler:
    """Rebuilds integrations from stream payloads, checking each on the way.

    bins is the spectrum length of the device build, 1,024 in the images.
    """

    def __init__(self, bins=1024):
        if bins < 1 or bins & (bins - 1) or bins > 1024:
            raise ValueError(f"bins must be a power of two up to 1024, got {bins}")
        self.bins = bins
        self.per_packet = min(bins, PACKET_BINS)
        self.per_spectrum = bins // self.per_packet
        self.packets = SPECTRA * self.per_spectrum
        self.open = {}
        self.last_closed = None
        self.reports = []
        self.counters = dict(packets=0, data=0, closing=0, complete=0, aborted=0, overrun=0, lost_packets=0,
                             late=0, duplicate=0, malformed=0, lost_closing=0, check_failures=0)

    def _report(self, kind, sequence, text):
        self.reports.append(Report(kind, sequence, text))

    def feed(self, payload, arrival=None):
        """Integrations closed by this payload, oldest first."""
        self.counters["packets"] += 1
        if len(payload) < HEADER_BYTES:
            return self._malformed(None, f"{len(payload)}-byte packet")
        header = parse_header(payload)
        if header["magic"] != STREAM_MAGIC:
            return self._malformed(None, f"magic 0x{header['magic']:04X}")
        if header["type"] == TYPE_DATA:
            self._data(header, payload)
            return []
        if header["type"] in (TYPE_COMPLETE, TYPE_ABORTED, TYPE_OVERRUN):
            return self._closing(header, payload, time.time() if arrival is None else arrival)
        return self._malformed(header["sequence"], f"packet type {header['type']}")

    def finish(self):
        """Ends the stream: integrations still open are reported and dropped."""
        for sequence in sorted(self.open):
            partial = self.open.pop(sequence)
            self._report("incomplete", sequence, f"{int(partial.received.sum())} data packets and no closing "
                                                 f"header when the receive ended")

    # ------------------------------------------------------------------------
    # Data packets
    # ------------------------------------------------------------------------
    def _data(self, header, payload):
        sequence, index = header["sequence"], header["index"]
        self.counters["data"] += 1
        first = self.per_packet * (index % self.per_spectrum)
        if index >= self.packets or header["first_bin"] != first or header["bin_count"] != self.per_packet \
                or len(payload) != HEADER_BYTES + WORD_BYTES * self.per_packet:
            self._malformed(sequence, f"data packet index {index}, first_bin {header['first_bin']}, bin_count "
                                      f"{header['bin_count']}, {len(payload)} bytes (build of {self.bins} bins)")
            return
        if self.last_closed is not None and _before_or_at(sequence, self.last_closed):
            self.counters["late"] += 1
            self._report("late", sequence, f"data packet {index} after the closing header")
            return
        partial = self.open.get(sequence)
        if partial is None:
            partial = self.open[sequence] = Partial(sequence, header, (self.packets, self.bins))
        if partial.received[index]:
            self.counters["duplicate"] += 1
            self._report("duplicate", sequence, f"data packet {index} received twice")
            return
        if index < partial.highest:
            self.counters["late"] += 1
            self._report("late", sequence, f"data packet {index} after packet {partial.highest}")
        partial.highest = max(partial.highest, index)

        differing = [name for name in SHARED_FIELDS if header[name] != partial.header[name]]
        if header["flags"] != partial.header["flags"]:
            differing.append("flags")
        if differing:
            partial.problems.append(f"data packet {index} differs from packet {partial.header['index']} in "
                                    f"{', '.join(differing)}")
        if header["flags"] & ~FIELD_FLAGS:
            partial.problems.append(f"data packet {index} carries flags 0x{header['flags']:04X}")

        words = np.frombuffer(payload, dtype=">i8", offset=HEADER_BYTES).astype(np.int64)
        if words.size and (words.min() < -SUM_LIMIT or words.max() >= SUM_LIMIT):
            partial.problems.append(f"data packet {index} holds a word outside the 54-bit range")
        partial.spectra[index // self.per_spectrum, first:first + self.per_packet] = words
        partial.received[index] = True

    # ------------------------------------------------------------------------
    # Closing headers
    # ------------------------------------------------------------------------
    def _closing(self, header, payload, arrival):
        sequence = header["sequence"]
        self.counters["closing"] += 1
        if len(payload) not in (HEADER_BYTES, CLOSING_HEADER_BYTES):
            return self._malformed(sequence, f"closing header of {len(payload)} bytes")
        if self.last_closed is not None and _before_or_at(sequence, self.last_closed):
            self.counters["late"] += 1
            self._report("late", sequence, f"closing header after that of seq {self.last_closed}")
            return []

        # closing headers leave in sequence order, once each
        if self.last_closed is not None and sequence != (self.last_closed + 1) & 0xFFFFFFFF:
            missing = (sequence - self.last_closed - 1) & 0xFFFFFFFF
            self.counters["lost_closing"] += missing
            self._report("lost", sequence, f"{missing} closing headers missing before it, from seq "
                                           f"{(self.last_closed + 1) & 0xFFFFFFFF}")
        for older in sorted(s for s in self.open if s != sequence and _before_or_at(s, sequence)):
            partial = self.open.pop(older)
            self._report("lost", older, f"closing header not received, {int(partial.received.sum())} data "
                                        f"packets dropped")
        first = self.last_closed is None
        self.last_closed = sequence

        counts = None
        if len(payload) == CLOSING_HEADER_BYTES:
            counts = list(struct.unpack_from(f">{COUNT_FIELDS}I", payload, HEADER_BYTES))
        partial = self.open.pop(sequence, None) or Partial(sequence, header, (self.packets, self.bins))
        integration = self._integration(header, counts, partial, arrival)
        lost = integration.packets_sent - int(partial.received[:integration.packets_sent].sum())

        # the receive can start in the middle of an integration
        if first and lost:
            self._report("partial", sequence, f"{lost} data packets sent before the receive started, dropped")
            return []

        self.counters[integration.type_name] += 1
        if lost:
            self.counters["lost_packets"] += lost
            missing = [p for p in range(integration.packets_sent) if not partial.received[p]]
            self._report("lost", sequence, f"{lost} of {integration.packets_sent} data packets sent not "
                                           f"received: {_ranges(missing)}")
        if integration.problems:
            self.counters["check_failures"] += 1
            for problem in integration.problems:
                self._report("check", sequence, problem)
        return [integration]

    def _integration(self, header, counts, partial, arrival):
        sent = header["index"]
        problems = list(partial.problems)
        problems.extend(self._closing_problems(header, counts))
        extra = [p for p in range(min(sent, self.packets), self.packets) if partial.received[p]]
        if extra:
            problems.append(f"data packets {_ranges(extra)} received beyond the {sent} sent")
        if partial.received.any():
            first = partial.header
            differing = [name for name in SHARED_FIELDS if first[name] != header[name]]
            if first["flags"] != header["flags"] & FIELD_FLAGS:
                differing.append("flags")
            if differing:
                problems.append(f"closing header differs from the data packets in {', '.join(differing)}")

        received = np.repeat(partial.received, self.per_packet).reshape(SPECTRA, self.bins)
        return Integration(
            sequence=header["sequence"], type=header["type"], seconds=header["seconds"], ticks=header["ticks"],
            frames=header["frames"], set_id=header["set_id"], flags=header["flags"], delays=header["delays"],
            counts=counts, packets_sent=sent, packets_received=int(partial.received.sum()),
            spectra=partial.spectra, bin_received=received, problems=problems, received_time=arrival)

    def _closing_problems(self, header, counts):
        kind, flags, sent = header["type"], header["flags"], header["index"]
        problems = []
        if sent > self.packets:
            problems.append(f"index {sent} above the {self.packets} data packets of an integration")
        if kind == TYPE_COMPLETE and sent != self.packets:
            problems.append(f"complete with {sent} of {self.packets} data packets sent")
        wanted = {TYPE_COMPLETE: 0, TYPE_ABORTED: FLAG_ABORTED, TYPE_OVERRUN: FLAG_OVERRUN}[kind]
        if flags & (FLAG_ABORTED | FLAG_OVERRUN) != wanted:
            problems.append(f"type {TYPE_NAMES[kind]} with flags 0x{flags:04X}")
        if flags & FLAG_HOLES:
            problems.append(f"flag bits 15:13 set (0x{flags:04X})")
        if header["first_bin"] or header["bin_count"]:
            problems.append(f"first_bin {header['first_bin']} and bin_count {header['bin_count']} not zero")
        if counts is None:
            return problems

        # a flag count is zero exactly when its flag is clear
        for j in range(COUNTED_FLAGS):
            count, flag = counts[INPUTS + j], flags >> j & 1
            if (count == 0) == bool(flag):
                problems.append(f"frames_flag_{j} is {count} with flag {j} {'set' if flag else 'clear'}")
            if count > header["frames"]:
                problems.append(f"frames_flag_{j} is {count}, above the {header['frames']} frames")
        for i in range(INPUTS):
            if counts[i] > 2 * self.bins * header["frames"]:
                problems.append(f"saturated_{i} is {counts[i]}, above the samples of {header['frames']} frames")
        if kind == TYPE_ABORTED and header["frames"] == 0 and (flags != FLAG_ABORTED or any(counts)):
            problems.append(f"aborted with zero frames but flags 0x{flags:04X} and counts not all zero")
        return problems

    def _malformed(self, sequence, text):
        self.counters["malformed"] += 1
        self._report("malformed", sequence, text)
        return []


def _before_or_at(sequence, reference):
    """Sequence order modulo 2^32, half the range either way."""
    return (reference - sequence) & 0xFFFFFFFF < 0x80000000


def _ranges(values):
    spans = []
    for value in values:
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


# ============================================================================
# Receiver
# ============================================================================
@dataclass
class StreamSettings:
    port: int = STREAM_PORT
    address: str = ""
    bins: int = 1024
    source: str = None
    receive_buffer: int = 32 << 20
    poll: float = 0.2


class StreamReceiver(UdpEndpoint):
    """UDP socket feeding an Assembler; handler(integration) gets each one closed."""

    def __init__(self, settings=None):
        self.settings = settings or StreamSettings()
        super().__init__(self.settings.address, self.settings.port, self.settings.receive_buffer)
        self.assembler = Assembler(self.settings.bins)
        self.source = socket.gethostbyname(self.settings.source) if self.settings.source else None
        self.foreign = 0

    def run(self, handler, count=None, duration=None, report=None):
        """Receives until count integrations have closed or duration seconds have passed."""
        buffer = bytearray(2048)
        view = memoryview(buffer)
        closed = 0
        end = None if duration is None else time.monotonic() + duration
        reported = len(self.assembler.reports)
        while count is None or closed < count:
            left = self.settings.poll if end is None else min(self.settings.poll, end - time.monotonic())
            if left <= 0:
                break
            self.socket.settimeout(left)
            try:
                size, source = self.socket.recvfrom_into(buffer)
            except socket.timeout:
                continue
            if self.source and source[0] != self.source:
                self.foreign += 1
                continue
            for integration in self.assembler.feed(bytes(view[:size])):
                handler(integration)
                closed += 1
            if report:
                for line in self.assembler.reports[reported:]:
                    report(line)
            reported = len(self.assembler.reports)
        self.assembler.finish()
        if report:
            for line in self.assembler.reports[reported:]:
                report(line)
        return closed
