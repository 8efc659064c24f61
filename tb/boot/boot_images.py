#!/usr/bin/env python3
# ============================================================================
# boot_images.py : scaled configuration images for the boot testbench
# ============================================================================

import argparse
import os
import sys

GENERATOR = "tb/boot/boot_images.py"

# Command opcodes of the ECP5 bitstream, as the Project Trellis packer writes them
RESET_CRC = 0x3B
VERIFY_ID = 0xE2
PROG_CNTRL0 = 0x22
INIT_ADDRESS = 0x46
PROG_INCR_RTI = 0x82
PROGRAM_USERCODE = 0xC2
PROGRAM_DONE = 0x5E
SPI_MODE = 0x79
JUMP = 0x7E

PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])
IDCODE_85F = 0x41113043
IDCODE_45F = 0x41112043

# Control register 0: the packer's base value, 38.8 MHz master clock, multi-boot
CONTROL0_BASE = 0x40000000
CONTROL0_FREQ_38_8 = 0x38
CONTROL0_MULTIBOOT = 1 << 20
SPI_MODE_FAST_READ = 0x49

# The device frame is 1,136 bits, so 142 bytes. The bench image keeps that
# frame and cuts the count from 13,294 to 2, so that an update is three
# 128-byte pages.
FRAME_BYTES = 142
FRAMES = 2

USERCODE_GOLDEN = 0x474C4431    # "GLD1", ssb_golden_top
USERCODE_PRIMARY = 0x50524D31   # "PRM1", ssb_top

GOLDEN_BASE = 0x000000
PRIMARY_BASE = 0x300000
JUMP_AT = 0xFFFF00


# ============================================================================
# CRC-16
# ============================================================================
# Polynomial 0x8005, zero start, no reflection, no final XOR (CRC-16/BUYPASS).
# Table form, so that it shares no code with the bench's bitwise checker.
def _table():
    table = []
    for value in range(256):
        crc = value << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8005) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


TABLE = _table()


def crc16(data):
    crc = 0
    for value in data:
        crc = ((crc << 8) ^ TABLE[((crc >> 8) ^ value) & 0xFF]) & 0xFFFF
    return crc


def self_test():
    value = crc16(b"123456789")
    if value != 0xFEE8:
        raise SystemExit(f"{GENERATOR}: CRC-16/BUYPASS check value {value:04x}, expected fee8")


# ============================================================================
# Writer
# ============================================================================
class Writer:
    """Bytes of a bitstream with the CRC running as the packer keeps it."""

    def __init__(self):
        self.data = bytearray()
        self.crc_bytes = bytearray()

    def byte(self, value):
        self.data.append(value)
        self.crc_bytes.append(value)

    def bytes(self, values):
        for value in values:
            self.byte(value)

    def word(self, value):
        self.bytes(value.to_bytes(4, "big"))

    def dummy(self, count):
        self.data.extend(b"\xFF" * count)

    def reset_crc(self):
        self.crc_bytes = bytearray()

    def insert_crc(self):
        value = crc16(self.crc_bytes)
        self.bytes(value.to_bytes(2, "big"))
        self.reset_crc()


def frame_contents(index, bootaddr, usercode, filled=True):
    """Stand-in CRAM frame. Frame 0 byte 0 is the BOOTADDR word (address bits 23:16)."""
    state = (usercode ^ (index * 0x9E3779B1)) & 0xFFFFFFFF or 1
    frame = bytearray(FRAME_BYTES)
    for position in range(FRAME_BYTES if filled else 0):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        frame[position] = state & 0xFF
    if index == 0:
        frame[0] = (bootaddr >> 16) & 0xFF
    return frame


def image(bootaddr, usercode, idcode=IDCODE_85F, frames=FRAMES, filled=True):
    """An image in the packer's order for --spimode fast-read --freq 38.8 --bootaddr.

    Frames are pseudo-random, or empty apart from BOOTADDR when not filled.
    """
    writer = Writer()
    writer.data.extend(b"\xFF\x00" + b"ssb bench image" + b"\x00\xFF")
    writer.data.extend(PREAMBLE)
    writer.dummy(4)

    writer.bytes([SPI_MODE, SPI_MODE_FAST_READ, 0x00, 0x00])
    writer.bytes([RESET_CRC, 0x00, 0x00, 0x00])
    writer.reset_crc()
    writer.bytes([VERIFY_ID, 0x00, 0x00, 0x00])
    writer.word(idcode)
    writer.bytes([PROG_CNTRL0, 0x00, 0x00, 0x00])
    writer.word(CONTROL0_BASE | CONTROL0_FREQ_38_8 | CONTROL0_MULTIBOOT)
    writer.bytes([INIT_ADDRESS, 0x00, 0x00, 0x00])

    # CRC after every frame, one dummy byte between frames
    writer.bytes([PROG_INCR_RTI, 0x91, frames >> 8, frames & 0xFF])
    for index in range(frames):
        writer.bytes(frame_contents(index, bootaddr, usercode, filled))
        writer.insert_crc()
        writer.byte(0xFF)
    writer.dummy(12)

    writer.bytes([PROGRAM_USERCODE, 0x80, 0x00, 0x00])
    writer.word(usercode)
    writer.insert_crc()
    writer.bytes([PROGRAM_DONE, 0x00, 0x00, 0x00])
    writer.dummy(4)
    return bytes(writer.data)


def jump(address):
    """Jump bitstream: preamble, a control register write and JUMP with a fast-read address."""
    writer = Writer()
    writer.dummy(16)
    writer.data.extend(PREAMBLE)
    writer.dummy(4)
    writer.bytes([PROG_CNTRL0, 0x00, 0x00, 0x00])
    writer.word(0)
    writer.bytes([JUMP, 0x00, 0x00, 0x00, 0x03])
    writer.bytes(address.to_bytes(3, "big"))
    writer.dummy(18)
    return bytes(writer.data)


def frame_offset(data, index):
    """Byte offset of frame `index` in an image from image()."""
    start = data.index(bytes([PROG_INCR_RTI, 0x91])) + 4
    return start + index * (FRAME_BYTES + 3)


# ============================================================================
# Images of the scenarios
# ============================================================================
def images():
    golden = image(PRIMARY_BASE, USERCODE_GOLDEN)
    primary = image(GOLDEN_BASE, USERCODE_PRIMARY)

    # One bit of frame 1 flipped after packing, so its CRC no longer holds
    bad_crc = bytearray(primary)
    bad_crc[frame_offset(primary, 1) + 17] ^= 0x04

    # Built for the LFE5U-45F, with every CRC correct
    wrong_id = image(GOLDEN_BASE, USERCODE_PRIMARY, IDCODE_45F)

    # A later build of the primary design, one frame longer, so that it
    # differs from the first in length, contents and CRC-32
    new = image(GOLDEN_BASE, USERCODE_PRIMARY, frames=FRAMES + 1)

    return {
        "golden": golden,
        "primary": primary,
        "primary_bad_crc": bytes(bad_crc),
        "primary_wrong_id": wrong_id,
        "primary_new": new,
        "jump": jump(GOLDEN_BASE),
    }


def write_hex(path, data):
    with open(path, "w") as handle:
        handle.write(f"{len(data)}\n")
        for value in data:
            handle.write(f"{value:02x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the .hex files")
    args = parser.parse_args()
    self_test()
    os.makedirs(args.out, exist_ok=True)
    for name, data in images().items():
        write_hex(os.path.join(args.out, f"{name}.hex"), data)
        print(f"{GENERATOR}: {name}.hex, {len(data)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
