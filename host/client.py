# ============================================================================
# client.py : register service client with replay and restart
# ============================================================================

import random
import socket
import struct
import time
from dataclasses import dataclass, field

from .registers import DEVICE_IP, REGISTER_PORT, ip_word
from .udp import UdpEndpoint

REQUEST_MAGIC   = 0x5352
REQUEST_FORMAT  = ">HHBBHI"
RESPONSE_FORMAT = ">HHBBBBI"
REQUEST_BYTES   = struct.calcsize(REQUEST_FORMAT)
RESPONSE_BYTES  = struct.calcsize(RESPONSE_FORMAT)

OP_READ  = 1
OP_WRITE = 2
OP_SYNC  = 3

MAX_WORDS = 64
SYNC_KEPT = 1 << 16

STATUS_NAMES = ("ok", "bad address", "target unavailable", "malformed", "busy")
STATUS_OK, STATUS_BAD_ADDRESS, STATUS_UNAVAILABLE, STATUS_MALFORMED, STATUS_BUSY = range(len(STATUS_NAMES))


@dataclass
class ClientSettings:
    response_timeout: float = 0.25
    attempts: int = 8
    busy_delay: float = 0.002
    busy_limit: int = 2000
    restart_hold: float = 2.0
    sync_attempts: int = 20
    trace: object = None


@dataclass
class Response:
    seq: int
    op: int
    status: int
    count: int
    address: int
    words: list = field(default_factory=list)


class RegisterError(Exception):
    """A request that the device executed and answered with status 1 or 2."""

    def __init__(self, status, address, completed, words=()):
        self.status = status
        self.address = address
        self.completed = completed
        self.words = list(words)
        name = STATUS_NAMES[status] if status < len(STATUS_NAMES) else "unknown"
        super().__init__(f"status {status} ({name}) at 0x{address:04X} after {completed} words")


class NoResponse(Exception):
    """No answer within the attempts; whether the request ran is not known."""


class ProtocolError(Exception):
    """The device found the request malformed, or stayed busy past the limit."""


def request_payload(seq, op, address, count, words=()):
    return struct.pack(REQUEST_FORMAT, REQUEST_MAGIC, seq, op, count, 0, address) + \
        b"".join(struct.pack(">I", word & 0xFFFFFFFF) for word in words)


def parse_response(data):
    """Response from a UDP payload, or None when it is not one."""
    if len(data) < RESPONSE_BYTES or (len(data) - RESPONSE_BYTES) % 4:
        return None
    magic, seq, op, status, count, _, address = struct.unpack_from(RESPONSE_FORMAT, data)
    if magic != REQUEST_MAGIC:
        return None
    words = list(struct.unpack_from(f">{(len(data) - RESPONSE_BYTES) // 4}I", data, RESPONSE_BYTES))
    return Response(seq, op, status, count, address, words)


def device_address(device, port=REGISTER_PORT):
    """(IPv4 address, port) from "host" or "host:port"."""
    host, _, text = device.partition(":")
    return socket.gethostbyname(host), int(text, 0) if text else port


class RegisterClient(UdpEndpoint):
    """One request outstanding, retried with its own seq until answered.

    A request that stays unanswered leaves the kept seq unknown, so the next
    request first runs the host restart procedure: a silent hold of
    restart_hold seconds, then SYNC.
    """

    def __init__(self, device, settings=None, port=REGISTER_PORT):
        super().__init__()
        self.settings = settings or ClientSettings()
        self.address = device_address(device, port)
        self.sources = {self.address}
        self.next_seq = None
        self.sync_seq = random.randrange(0x10000)
        self.sent = 0
        self.resent = 0
        self.busy = 0

    # ------------------------------------------------------------------------
    # Restart procedure
    # ------------------------------------------------------------------------
    def sync(self):
        """Kept seq from a SYNC answer, or None when nothing has run since power-up."""
        self.sync_seq = (self.sync_seq + 1) & 0xFFFF
        payload = request_payload(self.sync_seq, OP_SYNC, 0, 1)
        response = self._exchange(payload, self.sync_seq, OP_SYNC, 0, self.settings.sync_attempts)
        if response is None:
            raise NoResponse(f"no answer to SYNC from {self.address[0]}:{self.address[1]}")
        if response.status != STATUS_OK or response.count != 1 or len(response.words) != 1:
            raise ProtocolError(f"SYNC answered with status {response.status} and {len(response.words)} words")
        word = response.words[0]
        return word & 0xFFFF if word & SYNC_KEPT else None

    def restart(self, hold=None):
        """Host restart procedure; returns the seq that the next request takes."""
        time.sleep(self.settings.restart_hold if hold is None else hold)
        kept = self.sync()
        self.next_seq = 1 if kept is None else (kept + 1) & 0xFFFF
        return self.next_seq

    # ------------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------------
    def request(self, op, address, count, words=(), attempts=None):
        """One executed request. Statuses 1 and 2 come back in the Response."""
        if self.next_seq is None:
            self.restart()
        seq = self.next_seq
        payload = request_payload(seq, op, address, count, words)
        response = self._exchange(payload, seq, op, address, attempts or self.settings.attempts)
        if response is None:
            self.next_seq = None
            raise NoResponse(f"no answer to seq {seq} ({'read' if op == OP_READ else 'write'} 0x{address:04X})")
        if response.status == STATUS_MALFORMED:
            raise ProtocolError(f"request seq {seq} at 0x{address:04X} answered malformed")
        self.next_seq = (seq + 1) & 0xFFFF
        if response.count > count or len(response.words) != (response.count if op == OP_READ else 0):
            raise ProtocolError(f"seq {seq}: {response.count} words completed and {len(response.words)} "
                                f"returned for {count} requested")
        return response

    def read(self, address, count=1):
        words = []
        while len(words) < count:
            start = address + 4 * len(words)
            chunk = min(MAX_WORDS, count - len(words))
            response = self.request(OP_READ, start, chunk)
            words.extend(response.words[:response.count])
            if response.status != STATUS_OK:
                raise RegisterError(response.status, start + 4 * response.count, len(words), words)
        return words

    def read_word(self, address):
        return self.read(address)[0]

    def write(self, address, words, attempts=None):
        words = [words] if isinstance(words, int) else list(words)
        done = 0
        while done < len(words):
            start = address + 4 * done
            chunk = words[done:done + MAX_WORDS]
            response = self.request(OP_WRITE, start, len(chunk), chunk, attempts)
            done += response.count
            if response.status != STATUS_OK:
                raise RegisterError(response.status, start + 4 * response.count, done)

    def change_device_ip(self, new_ip):
        """DEVICE_IP write; the answer comes from the new address."""
        new_address = (socket.gethostbyname(new_ip), self.address[1])
        self.sources.add(new_address)
        try:
            self.write(DEVICE_IP, ip_word(new_address[0]))
        except NoResponse:
            self.address = new_address
            self.restart()
            if self.read_word(DEVICE_IP) != ip_word(new_address[0]):
                raise
        self.address = new_address
        self.sources = {new_address}

    # ------------------------------------------------------------------------
    # Transport
    # ------------------------------------------------------------------------
    def _exchange(self, payload, seq, op, address, attempts):
        """Sends until an answer other than busy arrives; None after the attempts."""
        sends = 0
        busy = 0
        while sends < attempts:
            self.socket.sendto(payload, self.address)
            self.sent += 1
            self.resent += sends > 0
            sends += 1
            response = self._await(seq, op, address)
            if response is None:
                continue
            if response.status != STATUS_BUSY:
                return response
            busy += 1
            self.busy += 1
            if busy > self.settings.busy_limit:
                self.next_seq = None
                raise ProtocolError(f"seq {seq} answered busy {busy} times")
            sends -= 1
            time.sleep(self.settings.busy_delay)
        return None

    def _await(self, seq, op, address):
        deadline = time.monotonic() + self.settings.response_timeout
        while True:
            left = deadline - time.monotonic()
            if left <= 0:
                return None
            self.socket.settimeout(left)
            try:
                data, source = self.socket.recvfrom(2048)
            except socket.timeout:
                return None
            response = parse_response(data) if source in self.sources else None
            if self.settings.trace:
                self.settings.trace(f"seq {seq}: from {source[0]}:{source[1]} {data[:16].hex()}")
            # answers to earlier seqs and late SYNC answers are dropped here
            if response and response.seq == seq and response.op == op and (op == OP_SYNC or
                                                                             response.address == address):
                return response
