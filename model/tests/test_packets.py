# ============================================================================
# test_packets.py : spectrum packet and closing header byte layouts
# ============================================================================

import numpy as np
import pytest

from ssbmodel import packets

META = packets.Integration(sequence=0x0A0B0C0D, seconds=0x01020304, ticks=0x05060708, frames=0x000A2B3C,
                           set_id=0x1234, flags=0x0281, delays=(1, 2, 3, 250))


def test_header_layout():
    data = packets.header(packets.TYPE_DATA, 13, META, first_bin=640, bin_count=128)
    assert len(data) == 32
    assert data.hex() == ("5353" "00" "0d" "0a0b0c0d" "01020304" "05060708" "000a2b3c"
                          "1234" "0281" "0280" "0080" "010203fa")


def test_full_size_data_packets(rng):
    sums = rng.integers(-(1 << 53), 1 << 53, (8, 1024), dtype=np.int64)
    sums[5, 0:3] = [-1, (1 << 53) - 1, -(1 << 53)]
    sent = packets.data_packets(sums, META)
    assert len(sent) == 64 and all(len(p) == 32 + 128 * 8 for p in sent)
    fields, words = packets.parse_data(sent[13])
    assert (fields["index"], fields["first_bin"], fields["bin_count"]) == (13, 640, 128)
    assert words == sums[1, 640:768].tolist()
    first = sent[40][32:56]
    assert first.hex() == "ffffffffffffffff" "001fffffffffffff" "ffe0000000000000"


def test_short_size_packets_hold_one_spectrum_each(rng):
    sums = rng.integers(-1000, 1000, (8, 64), dtype=np.int64)
    sent = packets.data_packets(sums, META)
    assert len(sent) == 8
    fields, words = packets.parse_data(sent[7])
    assert (fields["index"], fields["first_bin"], fields["bin_count"]) == (7, 0, 64)
    assert words == sums[7].tolist()


def test_data_packets_refuse_wide_sums():
    sums = np.zeros((8, 64), dtype=np.int64)
    sums[2, 2] = 1 << 53
    with pytest.raises(ValueError):
        packets.data_packets(sums, META)


COUNTS = [2_499_999_744, 0, 0x01020304, 17] + [1_220_703, 0, 5, 0, 0, 0, 0, 122, 0, 3, 0]


@pytest.mark.parametrize("kind, sent, flags", [
    (packets.TYPE_COMPLETE, 64, 0x0281),
    (packets.TYPE_ABORTED, 17, 0x0281 | 1 << 11),
    (packets.TYPE_OVERRUN, 0, 0x0281 | 1 << 12),
])
def test_closing_header(kind, sent, flags):
    data = packets.closing_header(kind, sent, META, COUNTS)
    fields = packets.parse_closing(data)
    assert len(data) == packets.CLOSING_HEADER_BYTES == 92
    assert (fields["type"], fields["index"], fields["flags"]) == (kind, sent, flags)
    assert (fields["first_bin"], fields["bin_count"]) == (0, 0)
    assert fields["sequence"] == META.sequence and fields["delays"] == META.delays
    assert fields["counts"] == COUNTS


def test_closing_header_layout():
    data = packets.closing_header(packets.TYPE_COMPLETE, 64, META, COUNTS)
    assert data[:32].hex() == ("5353" "01" "40" "0a0b0c0d" "01020304" "05060708" "000a2b3c"
                               "1234" "0281" "0000" "0000" "010203fa")
    assert data[32:48].hex() == "9502f800" "00000000" "01020304" "00000011"
    for k, value in enumerate(COUNTS):
        assert int.from_bytes(data[32 + 4 * k:36 + 4 * k], "big") == value
    assert packets.parse_header(data) == {k: v for k, v in packets.parse_closing(data).items() if k != "counts"}


def test_release_one_closing_header_parses_without_counts():
    data = packets.closing_header(packets.TYPE_ABORTED, 3, META, COUNTS)[:32]
    fields = packets.parse_closing(data)
    assert fields["counts"] is None and fields["index"] == 3


@pytest.mark.parametrize("length", [0, 31, 33, 91, 93, 1056])
def test_closing_header_of_other_length_refused(length):
    data = packets.closing_header(packets.TYPE_COMPLETE, 64, META, COUNTS)
    data = (data + bytes(length))[:length]
    with pytest.raises(ValueError):
        packets.parse_closing(data)


def test_data_packet_is_not_a_closing_header():
    with pytest.raises(ValueError):
        packets.parse_closing(packets.header(packets.TYPE_DATA, 0, META))


@pytest.mark.parametrize("values", [COUNTS[:14], COUNTS + [0], COUNTS[:14] + [1 << 32], COUNTS[:14] + [-1]])
def test_closing_header_refuses_bad_counts(values):
    with pytest.raises(ValueError):
        packets.closing_header(packets.TYPE_COMPLETE, 64, META, values)


def test_closing_header_refuses_data_type():
    with pytest.raises(ValueError):
        packets.closing_header(packets.TYPE_DATA, 3, META, COUNTS)
