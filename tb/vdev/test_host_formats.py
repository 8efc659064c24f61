# ============================================================================
# test_host_formats.py : host packet and file formats against the model
# ============================================================================

import json
import os
import socket
import sys
import threading

import numpy as np
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "model"))

from host import client as host_client  # noqa: E402
from host.client import ClientSettings, ProtocolError, RegisterClient  # noqa: E402
from host.files import IntegrationWriter, load  # noqa: E402
from host.stream import Assembler  # noqa: E402
from ssbmodel import packets, register_service  # noqa: E402
from ssbmodel.params import ACC_MAX, ACC_MIN  # noqa: E402

FLAG_UNVERIFIED = 1 << 9
FLAG_TONE = 1 << 7


# ----------------------------------------------------------------------------
# Model integrations
# ----------------------------------------------------------------------------
def model_sums(bins, seed):
    rng = np.random.default_rng(seed)
    sums = rng.integers(ACC_MIN, ACC_MAX, size=(8, bins), endpoint=True, dtype=np.int64)
    sums[0, :2] = (ACC_MIN, ACC_MAX)
    return sums


def model_counts(frames, flags, seed):
    """Counts that keep the identity: a flag count is zero exactly when its flag is clear."""
    rng = np.random.default_rng(seed)
    counts = [int(c) for c in rng.integers(0, 5000, size=4)]
    counts += [int(rng.integers(1, frames + 1)) if flags >> j & 1 else 0 for j in range(11)]
    return counts


def integration(sequence, bins=64, frames=96, flags=FLAG_UNVERIFIED, set_id=0x0101, kind=packets.TYPE_COMPLETE,
                lose=()):
    """Model packets of one integration, with the model's own sums and counts."""
    meta = packets.Integration(sequence=sequence, seconds=1000 + sequence, ticks=(sequence * 6144) % 12500,
                               frames=frames, set_id=set_id, flags=flags, delays=(12, 12, 13, 13))
    sums = model_sums(bins, sequence)
    counts = model_counts(frames, flags, sequence)
    data = [p for i, p in enumerate(packets.data_packets(sums, meta)) if i not in lose]
    sent = len(packets.data_packets(sums, meta))
    closing = packets.closing_header(kind, sent, meta, counts)
    return meta, sums, counts, data + [closing]


def feed(assembler, payloads):
    closed = []
    for payload in payloads:
        closed.extend(assembler.feed(payload, arrival=1.8e9))
    return closed


# ----------------------------------------------------------------------------
# Stream packets
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("bins", [64, 1024])
def test_integration_rebuilt_from_model_packets(bins):
    assembler = Assembler(bins)
    meta, sums, counts, payloads = integration(7, bins)
    closed = feed(assembler, payloads)
    assert len(closed) == 1
    got = closed[0]
    assert (got.sequence, got.seconds, got.ticks, got.frames, got.set_id, got.flags, tuple(got.delays)) == \
        (meta.sequence, meta.seconds, meta.ticks, meta.frames, meta.set_id, meta.flags, meta.delays)
    assert got.type == packets.TYPE_COMPLETE and got.complete
    assert got.packets_sent == got.packets_received == 8 * max(1, bins // 128)
    assert np.array_equal(got.spectra, sums)
    assert got.bin_received.all()
    assert got.counts == counts
    assert got.problems == []
    assert assembler.reports == []


def test_closing_header_of_release_1_0_has_no_counts():
    assembler = Assembler(64)
    meta, sums, _, payloads = integration(3)
    closing = packets.header(packets.TYPE_COMPLETE, 8, meta)
    assert len(closing) == 32
    got = feed(assembler, payloads[:-1] + [closing])
    assert len(got) == 1 and got[0].counts is None and got[0].problems == []
    assert np.array_equal(got[0].spectra, sums)


def test_lost_data_packet_reported_and_marked():
    assembler = Assembler(64)
    feed(assembler, integration(10)[3])
    _, sums, _, payloads = integration(11, lose=(5,))
    got = feed(assembler, payloads)
    assert len(got) == 1 and got[0].packets_received == 7 and got[0].packets_sent == 8
    assert not got[0].bin_received[5].any() and got[0].bin_received[[0, 1, 2, 3, 4, 6, 7]].all()
    assert np.array_equal(got[0].spectra[:5], sums[:5])
    assert assembler.counters["lost_packets"] == 1
    assert [r.kind for r in assembler.reports] == ["lost"]


def test_first_integration_with_a_loss_is_partial_and_dropped():
    assembler = Assembler(64)
    got = feed(assembler, integration(20, lose=(0, 1))[3])
    assert got == [] and [r.kind for r in assembler.reports] == ["partial"]
    assert assembler.counters["lost_packets"] == 0


def test_count_identity_violation_is_a_check_failure():
    assembler = Assembler(64)
    meta, sums, counts, payloads = integration(30)
    broken = list(counts)
    broken[4 + 9] = 0
    broken[4 + 7] = 3
    payloads[-1] = packets.closing_header(packets.TYPE_COMPLETE, 8, meta, broken)
    got = feed(assembler, payloads)
    assert len(got) == 1
    assert any("frames_flag_9" in p for p in got[0].problems)
    assert any("frames_flag_7" in p for p in got[0].problems)
    assert assembler.counters["check_failures"] == 1


def test_aborted_and_overrun_closing_headers():
    assembler = Assembler(64)
    zero = packets.Integration(sequence=40, seconds=0, ticks=0, frames=0, set_id=0, flags=0)
    aborted = packets.closing_header(packets.TYPE_ABORTED, 0, zero, [0] * 15)
    meta, _, counts, payloads = integration(41, flags=FLAG_UNVERIFIED | FLAG_TONE)
    overrun = packets.closing_header(packets.TYPE_OVERRUN, 0, meta, counts)
    got = feed(assembler, [aborted, overrun])
    assert [g.type_name for g in got] == ["aborted", "overrun"]
    assert got[0].flags == 1 << packets.FLAG_ABORTED and got[0].problems == []
    assert got[1].flags == meta.flags | 1 << packets.FLAG_OVERRUN and got[1].problems == []
    assert got[1].packets_received == 0 and not got[1].bin_received.any()


def test_sequence_gap_duplicate_and_late_packets():
    assembler = Assembler(64)
    feed(assembler, integration(50)[3])
    _, _, _, second = integration(52)
    got = feed(assembler, second[:3] + [second[2]] + second[3:])
    assert len(got) == 1
    late = feed(assembler, [second[0]])
    assert late == []
    assert assembler.counters["lost_closing"] == 1
    assert assembler.counters["duplicate"] == 1
    assert assembler.counters["late"] == 1


def test_malformed_packets_counted():
    assembler = Assembler(64)
    _, _, _, payloads = integration(60)
    bad_magic = b"\x12\x34" + payloads[0][2:]
    short_data = payloads[1][:-8]
    assert feed(assembler, [bad_magic, short_data, payloads[-1][:40]]) == []
    assert assembler.counters["malformed"] == 3


# ----------------------------------------------------------------------------
# Register requests and responses
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("op,count,words", [(register_service.OP_READ, 17, ()),
                                            (register_service.OP_WRITE, 3, (1, 0xFFFFFFFF, 0x12345678)),
                                            (register_service.OP_SYNC, 1, ())])
def test_register_request_equals_the_model(op, count, words):
    assert host_client.request_payload(0xBEEF, op, 0x0480, count, words) == \
        register_service.request(0xBEEF, op, 0x0480, count, words)


def test_register_response_parsed_as_the_model_writes_it():
    payload = register_service.response(0x1234, register_service.OP_READ, 2, 2, 0x0600, (0xDEADBEEF, 7))
    parsed = host_client.parse_response(payload)
    model = register_service.parse_response(payload)
    assert (parsed.seq, parsed.op, parsed.status, parsed.count, parsed.address, parsed.words) == \
        (model["seq"], model["op"], model["status"], model["count"], model["address"], model["words"])
    assert host_client.parse_response(payload[:11]) is None
    assert host_client.parse_response(b"\x00\x00" + payload[2:]) is None


# ----------------------------------------------------------------------------
# Register client against the model's register service
# ----------------------------------------------------------------------------
class ModelDevice:
    """The model's register service on a local UDP port. The first `busy`
    requests are answered busy, and the responses whose index is in `drop`
    are lost on their way back."""

    def __init__(self, busy=0, drop=()):
        self.memory = {}
        self.service = register_service.RegisterService(self.access)
        self.busy = busy
        self.drop = set(drop)
        self.answers = 0
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.socket.settimeout(0.05)
        self.running = True
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def access(self, write, address, data):
        if write:
            self.memory[address] = data
        return register_service.STATUS_OK, self.memory.get(address, 0)

    def serve(self):
        while self.running:
            try:
                data, source = self.socket.recvfrom(2048)
            except socket.timeout:
                continue
            answer = self.service.handle(data, executing=self.busy > 0)
            self.busy -= 1
            if answer is not None and self.answers not in self.drop:
                self.socket.sendto(answer, source)
            self.answers += answer is not None

    def client(self, **settings):
        values = dict(response_timeout=0.2, attempts=3, busy_delay=0.001, restart_hold=0.0)
        values.update(settings)
        return RegisterClient(f"127.0.0.1:{self.socket.getsockname()[1]}", ClientSettings(**values))

    def close(self):
        self.running = False
        self.thread.join()
        self.socket.close()


@pytest.fixture
def model_device(request):
    device = ModelDevice(**getattr(request, "param", {}))
    yield device
    device.close()


@pytest.mark.parametrize("model_device", [dict(drop=(2,))], indirect=True)
def test_lost_response_retried_with_its_seq_and_executed_once(model_device):
    with model_device.client() as client:
        client.write(0x0010, 5)
        client.write(0x0014, 6)
        assert client.resent == 1 and client.next_seq == 3
        assert client.read_word(0x0014) == 6
    assert model_device.service.executed == 3 and model_device.service.replays == 1


@pytest.mark.parametrize("model_device", [dict(busy=2)], indirect=True)
def test_busy_answers_retried_up_to_the_limit(model_device):
    with model_device.client(busy_limit=2) as client:
        client.write(0x0010, 7)
        assert client.busy == 2 and client.resent == 0
    assert model_device.memory[0x0010] == 7


@pytest.mark.parametrize("model_device", [dict(busy=3)], indirect=True)
def test_busy_past_the_limit_is_an_error(model_device):
    with model_device.client(busy_limit=1) as client, pytest.raises(ProtocolError):
        client.write(0x0010, 7)
    assert 0x0010 not in model_device.memory


def test_new_host_continues_from_the_kept_seq(model_device):
    with model_device.client() as first:
        first.write(0x0010, 1)
        kept = first.next_seq - 1
    with model_device.client() as second:
        second.write(0x0010, 2)
        assert second.next_seq == (kept + 2) & 0xFFFF
    assert model_device.memory[0x0010] == 2 and model_device.service.executed == 2


# ----------------------------------------------------------------------------
# Integration files
# ----------------------------------------------------------------------------
ARRAY_TYPES = {"spectra": ("int64", 3), "bin_received": ("bool", 3), "sequence": ("uint32", 1),
               "type": ("uint8", 1), "seconds": ("uint32", 1), "ticks": ("uint32", 1), "frames": ("uint32", 1),
               "set_id": ("uint16", 1), "flags": ("uint16", 1), "delays": ("uint8", 2), "counts": ("uint32", 2),
               "counts_present": ("bool", 1), "packets_sent": ("uint8", 1), "packets_received": ("uint8", 1),
               "received_time": ("float64", 1)}


@pytest.mark.parametrize("background", [False, True])
def test_files_read_without_the_host_package(tmp_path, background):
    assembler = Assembler(64)
    models = [integration(s) for s in (70, 71, 72)]
    closed = feed(assembler, [p for m in models for p in m[3]])
    bases = []
    with IntegrationWriter(str(tmp_path), group=2, background=background,
                           written=lambda base, batch: bases.append(base)) as writer:
        for item in closed:
            writer.write(item)
    assert len(bases) == 2 and writer.files == 2 and writer.last == bases[-1]

    # plain NumPy and JSON, as a user without the package reads them
    rows = []
    for base in bases:
        with open(base + ".json") as handle:
            side = json.load(handle)
        assert side["format"] == "ssb-integrations" and side["version"] == 1 and side["bins"] == 64
        assert side["arrays"] == os.path.basename(base) + ".npz"
        assert len(side["spectra"]) == 8 and len(side["count_fields"]) == 15
        with np.load(os.path.join(os.path.dirname(base), side["arrays"])) as data:
            assert set(data.files) == set(ARRAY_TYPES)
            size = len(side["integrations"])
            for name, (dtype, dims) in ARRAY_TYPES.items():
                assert data[name].dtype == np.dtype(dtype), name
                assert data[name].ndim == dims and data[name].shape[0] == size, name
            for k, record in enumerate(side["integrations"]):
                rows.append((record, {name: data[name][k] for name in data.files}))
    assert [r["sequence"] for r, _ in rows] == [70, 71, 72]
    for (record, arrays), (meta, sums, counts, _) in zip(rows, models):
        assert np.array_equal(arrays["spectra"], sums)
        assert arrays["bin_received"].all()
        assert [int(c) for c in arrays["counts"]] == counts and bool(arrays["counts_present"])
        assert (int(arrays["sequence"]), int(arrays["seconds"]), int(arrays["ticks"]), int(arrays["frames"]),
                int(arrays["set_id"]), int(arrays["flags"])) == \
            (meta.sequence, meta.seconds, meta.ticks, meta.frames, meta.set_id, meta.flags)
        assert tuple(int(d) for d in arrays["delays"]) == meta.delays
        assert record["type"] == "complete" and record["flags"] == meta.flags
        assert list(record["counts"].values()) == counts and record["delays"] == list(meta.delays)
        assert record["problems"] == [] and record["packets_received"] == 8

    # and the package's own reader agrees
    loaded = load(bases[0] + ".json")
    assert np.array_equal(loaded["spectra"][1], models[1][1])
    assert loaded["side"]["integrations"][0]["sequence"] == 70


def test_files_keep_lost_bins_as_zero(tmp_path):
    assembler = Assembler(64)
    feed(assembler, integration(80)[3])
    _, sums, _, payloads = integration(81, lose=(2,))
    closed = feed(assembler, payloads)
    with IntegrationWriter(str(tmp_path)) as writer:
        writer.write(closed[0])
    with np.load(writer.last + ".npz") as data:
        assert not data["bin_received"][0, 2].any() and (data["spectra"][0, 2] == 0).all()
        assert np.array_equal(data["spectra"][0, 3], sums[3])
        assert int(data["packets_received"][0]) == 7 and int(data["packets_sent"][0]) == 8
