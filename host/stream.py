# ============================================================================
# stream.py : spectrum stream packets rebuilt into integrations
# ============================================================================

import select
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

HEADER_START = struct.Struct(">HBBI")
PLACE        = struct.Struct(">HH")
FLAGS_OFFSET = 22

HEADER_FIELDS = ("magic", "type", "index", "sequence", "seconds", "ticks", "frames", "set_id", "flags",
                 "first_bin", "bin_count")
SHARED_FIELDS = ("seconds", "ticks", "frames", "set_id", "delays")


def _shared(payload):
    return payload[8:24] + payload[28:32]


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
    """Data packets of one integration gathered before its closing header.

    The bodies are kept as received and converted once, at the closing
    header, to keep the work per packet small.
    """

    def __init__(self, sequence, header, packets):
        self.sequence = sequence
        self.header = header
        self.bodies = [None] * packets
        self.highest = -1
        self.problems = []
        self.shared = b""

    @property
    def received(self):
        return np.array([body is not None for body in self.bodies], dtype=bool)

    def spectra(self, bins):
        empty = bytes(WORD_BYTES * bins * SPECTRA // len(self.bodies))
        data = b"".join(empty if body is None else body for body in self.bodies)
        return np.frombuffer(data, dtype=">i8").astype(np.int64).reshape(SPECTRA, bins)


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
        magic, kind, index, sequence = HEADER_START.unpack_from(payload)
        if magic != STREAM_MAGIC:
            return self._malformed(None, f"magic 0x{magic:04X}")
        if kind == TYPE_DATA:
            self._data(payload, index, sequence)
            return []
        if kind in (TYPE_COMPLETE, TYPE_ABORTED, TYPE_OVERRUN):
            return self._closing(parse_header(payload), payload, time.time() if arrival is None else arrival)
        return self._malformed(sequence, f"packet type {kind}")

    def finish(self):
        """Ends the stream: integrations still open are reported and dropped."""
        for sequence in sorted(self.open):
            partial = self.open.pop(sequence)
            self._report("incomplete", sequence, f"{int(partial.received.sum())} data packets and no closing "
                                                 f"header when the receive ended")

    # ------------------------------------------------------------------------
    # Data packets
    # ------------------------------------------------------------------------
    def _data(self, payload, index, sequence):
        self.counters["data"] += 1
        first_bin, bin_count = PLACE.unpack_from(payload, 24)
        first = self.per_packet * (index % self.per_spectrum)
        if index >= self.packets or first_bin != first or bin_count != self.per_packet \
                or len(payload) != HEADER_BYTES + WORD_BYTES * self.per_packet:
            self._malformed(sequence, f"data packet index {index}, first_bin {first_bin}, bin_count {bin_count}, "
                                      f"{len(payload)} bytes (build of {self.bins} bins)")
            return
        if self.last_closed is not None and _before_or_at(sequence, self.last_closed):
            self.counters["late"] += 1
            self._report("late", sequence, f"data packet {index} after the closing header")
            return
        partial = self.open.get(sequence)
        if partial is None:
            partial = self.open[sequence] = Partial(sequence, parse_header(payload), self.packets)
            partial.shared = _shared(payload)
        if partial.bodies[index] is not None:
            self.counters["duplicate"] += 1
            self._report("duplicate", sequence, f"data packet {index} received twice")
            return
        if index < partial.highest:
            self.counters["late"] += 1
            self._report("late", sequence, f"data packet {index} after packet {partial.highest}")
        partial.highest = max(partial.highest, index)

        # the header bytes other than type, index and place are the same in every data packet
        if _shared(payload) != partial.shared:
            header = parse_header(payload)
            differing = [name for name in SHARED_FIELDS + ("flags",) if header[name] != partial.header[name]]
            partial.problems.append(f"data packet {index} differs from packet {partial.header['index']} in "
                                    f"{', '.join(differing)}")
        if payload[FLAGS_OFFSET] >> 3:
            partial.problems.append(f"data packet {index} carries flag bits 15:11 "
                                    f"(0x{payload[FLAGS_OFFSET]:02X}xx)")
        partial.bodies[index] = memoryview(payload)[HEADER_BYTES:]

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
        partial = self.open.pop(sequence, None) or Partial(sequence, header, self.packets)
        received = partial.received
        sent = min(header["index"], self.packets)
        missing = [p for p in range(sent) if not received[p]]

        # the receive can start in the middle of an integration
        if first and missing:
            self._report("partial", sequence, f"{len(missing)} data packets sent before the receive started, "
                                              f"dropped")
            return []

        integration = self._integration(header, counts, partial, received, arrival)
        self.counters[integration.type_name] += 1
        if missing:
            self.counters["lost_packets"] += len(missing)
            self._report("lost", sequence, f"{len(missing)} of {header['index']} data packets sent not "
                                           f"received: {_ranges(missing)}")
        if integration.problems:
            self.counters["check_failures"] += 1
            for problem in integration.problems:
                self._report("check", sequence, problem)
        return [integration]

    def _integration(self, header, counts, partial, received, arrival):
        sent = header["index"]
        problems = list(partial.problems)
        problems.extend(self._closing_problems(header, counts))
        extra = [p for p in range(min(sent, self.packets), self.packets) if received[p]]
        if extra:
            problems.append(f"data packets {_ranges(extra)} received beyond the {sent} sent")

        spectra = partial.spectra(self.bins)
        bin_received = np.repeat(received, self.per_packet).reshape(SPECTRA, self.bins)
        if received.any():
            first = partial.header
            differing = [name for name in SHARED_FIELDS if first[name] != header[name]]
            if first["flags"] != header["flags"] & FIELD_FLAGS:
                differing.append("flags")
            if differing:
                problems.append(f"closing header differs from the data packets in {', '.join(differing)}")
            words = spectra[bin_received]
            if words.min() < -SUM_LIMIT or words.max() >= SUM_LIMIT:
                problems.append("a data word lies outside the 54-bit signed range")
        return Integration(
            sequence=header["sequence"], type=header["type"], seconds=header["seconds"], ticks=header["ticks"],
            frames=header["frames"], set_id=header["set_id"], flags=header["flags"], delays=header["delays"],
            counts=counts, packets_sent=sent, packets_received=int(received.sum()), spectra=spectra,
            bin_received=bin_received, problems=problems, received_time=arrival)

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
        self.closed = 0
        self.reported = 0

    def run(self, handler, count=None, duration=None, report=None):
        """Integrations closed, receiving until count or duration or an interrupt."""
        self.closed = 0
        self.reported = len(self.assembler.reports)
        try:
            self._receive(handler, count, None if duration is None else time.monotonic() + duration, report)
        except KeyboardInterrupt:
            pass
        self.assembler.finish()
        self._pass_reports(report)
        return self.closed

    def _pass_reports(self, report):
        if report:
            for line in self.assembler.reports[self.reported:]:
                report(line)
        self.reported = len(self.assembler.reports)

    def _receive(self, handler, count, end, report):
        waiting = select.poll()
        waiting.register(self.socket, select.POLLIN)

        # non-blocking reads drain the socket, and poll waits only when it is empty
        self.socket.setblocking(False)
        while count is None or self.closed < count:
            try:
                payload, source = self.socket.recvfrom(2048)
            except BlockingIOError:
                left = self.settings.poll if end is None else min(self.settings.poll, end - time.monotonic())
                if left <= 0:
                    return
                waiting.poll(1000 * left)
                continue
            if self.source and source[0] != self.source:
                self.foreign += 1
                continue
            for integration in self.assembler.feed(payload):
                handler(integration)
                self.closed += 1
            if end is not None and not self.assembler.counters["packets"] % 256 and time.monotonic() > end:
                return
            if len(self.assembler.reports) > self.reported:
                self._pass_reports(report)
