# ============================================================================
# packets.py : spectrum stream packets, byte for byte
# ============================================================================

import struct
from dataclasses import dataclass

import numpy as np

from .counts import COUNT_FIELDS, COUNT_LIMIT
from .params import ACC_MAX, ACC_MIN, SPECTRA

STREAM_MAGIC   = 0x5353
HEADER_FORMAT  = ">HBBIIIIHHHH4B"
HEADER_BYTES   = struct.calcsize(HEADER_FORMAT)
WORD_BYTES     = 8
PACKET_BINS    = 128

COUNT_FORMAT         = f">{COUNT_FIELDS}I"
CLOSING_HEADER_BYTES = HEADER_BYTES + struct.calcsize(COUNT_FORMAT)

TYPE_DATA     = 0
TYPE_COMPLETE = 1
TYPE_ABORTED  = 2
TYPE_OVERRUN  = 3

FLAG_ABORTED = 11
FLAG_OVERRUN = 12


@dataclass(frozen=True)
class Integration:
    sequence: int
    seconds: int
    ticks: int
    frames: int
    set_id: int
    flags: int
    delays: tuple = (0, 0, 0, 0)


def header(packet_type, index, integration, first_bin=0, bin_count=0):
    meta = integration
    return struct.pack(HEADER_FORMAT, STREAM_MAGIC, packet_type, index, meta.sequence, meta.seconds,
                       meta.ticks, meta.frames, meta.set_id, meta.flags, first_bin, bin_count,
                       *meta.delays)


def parse_header(data):
    fields = struct.unpack(HEADER_FORMAT, data[:HEADER_BYTES])
    names = ("magic", "type", "index", "sequence", "seconds", "ticks", "frames", "set_id",
             "flags", "first_bin", "bin_count")
    parsed = dict(zip(names, fields))
    parsed["delays"] = tuple(fields[len(names):])
    return parsed


def packet_layout(bins):
    """Packets per spectrum and bins per packet; short spectra go in one packet each."""
    per_packet = min(bins, PACKET_BINS)
    return bins // per_packet, per_packet


def data_packets(sums, integration):
    """Data packets of one integration in sending order, from sums (8, B)."""
    sums = np.asarray(sums, dtype=np.int64)
    if sums.ndim != 2 or sums.shape[0] != SPECTRA:
        raise ValueError("sums must have shape (8, bins)")
    if sums.min() < ACC_MIN or sums.max() > ACC_MAX:
        raise ValueError("sum outside 54-bit signed range")
    per_spectrum, per_packet = packet_layout(sums.shape[1])
    packets = []
    for index in range(SPECTRA * per_spectrum):
        spectrum, part = divmod(index, per_spectrum)
        first = part * per_packet
        words = sums[spectrum, first:first + per_packet]
        body = b"".join(struct.pack(">q", int(w)) for w in words)
        packets.append(header(TYPE_DATA, index, integration, first, per_packet) + body)
    return packets


def closing_header(packet_type, packets_sent, integration, counts):
    """Closing header with the 15 count fields; aborted and overrun set their own flag bit."""
    if packet_type not in (TYPE_COMPLETE, TYPE_ABORTED, TYPE_OVERRUN):
        raise ValueError("not a closing type")
    counts = [int(c) for c in counts]
    if len(counts) != COUNT_FIELDS or min(counts) < 0 or max(counts) > COUNT_LIMIT:
        raise ValueError(f"a closing header needs {COUNT_FIELDS} unsigned 32-bit counts")
    flags = integration.flags
    if packet_type == TYPE_ABORTED:
        flags |= 1 << FLAG_ABORTED
    elif packet_type == TYPE_OVERRUN:
        flags |= 1 << FLAG_OVERRUN
    meta = Integration(integration.sequence, integration.seconds, integration.ticks,
                       integration.frames, integration.set_id, flags, integration.delays)
    return header(packet_type, packets_sent, meta) + struct.pack(COUNT_FORMAT, *counts)


def parse_closing(data):
    """Closing header fields; counts is None in the 32-byte layout of release 1.0."""
    if len(data) not in (HEADER_BYTES, CLOSING_HEADER_BYTES):
        raise ValueError(f"closing header of {len(data)} bytes, expected {CLOSING_HEADER_BYTES} "
                         f"(or {HEADER_BYTES} before the counts)")
    parsed = parse_header(data)
    if parsed["type"] not in (TYPE_COMPLETE, TYPE_ABORTED, TYPE_OVERRUN):
        raise ValueError(f"packet type {parsed['type']} is not a closing type")
    parsed["counts"] = None
    if len(data) == CLOSING_HEADER_BYTES:
        parsed["counts"] = list(struct.unpack(COUNT_FORMAT, data[HEADER_BYTES:]))
    return parsed


def parse_data(packet):
    fields = parse_header(packet)
    body = packet[HEADER_BYTES:]
    words = [struct.unpack(">q", body[i:i + WORD_BYTES])[0] for i in range(0, len(body), WORD_BYTES)]
    return fields, words
