# ============================================================================
# update.py : primary image update, reboot and confirm
# ============================================================================

import struct
import time
import zlib
from dataclasses import dataclass, field

from . import registers as reg
from .client import STATUS_UNAVAILABLE, NoResponse, RegisterError
from .registers import bits

PRIMARY_BASE   = 0x300000
PRIMARY_LIMIT  = 3_080_192
RECORD_ADDRESS = 0x5F0000
RECORD_MAGIC   = 0x53534255
SECTOR_BYTES   = 0x10000
CHUNK_BYTES    = 128
CHUNK_WORDS    = CHUNK_BYTES // 4
BITSTREAM_PREAMBLE = b"\xFF\xFF\xBD\xB3"

COMMAND_NAMES = {reg.FLASH_READ: "read", reg.FLASH_PROGRAM: "program", reg.FLASH_ERASE: "erase",
                 reg.FLASH_JEDEC: "JEDEC ID", reg.FLASH_VERIFY: "check"}


class UpdateError(Exception):
    """A step of the update failed; the message says which and why."""


def image_crc(image):
    return zlib.crc32(image) & 0xFFFFFFFF


def record_bytes(image):
    length, crc = len(image), image_crc(image)
    return struct.pack(">4I", RECORD_MAGIC, length, crc, ~(length ^ crc) & 0xFFFFFFFF)


@dataclass
class Record:
    magic: int
    length: int
    crc: int
    seal: int

    @classmethod
    def parse(cls, data):
        return cls(*struct.unpack(">4I", data[:16]))

    @property
    def holds(self):
        return self.magic == RECORD_MAGIC and self.seal == ~(self.length ^ self.crc) & 0xFFFFFFFF

    def __str__(self):
        if not self.holds:
            return f"no record (magic 0x{self.magic:08X}, seal 0x{self.seal:08X})"
        return f"record of {self.length} bytes, CRC-32 0x{self.crc:08X}"


def image_text(value):
    if value & reg.IMAGE_GOLDEN:
        return "golden image"
    state = "confirmed" if value & reg.IMAGE_CONFIRMED else "not confirmed"
    extra = ", keep-alive running" if value & reg.IMAGE_KEEPALIVE else ""
    return f"primary image, {state}{extra}"


@dataclass
class UpdateSettings:
    poll_interval: float = 0.001
    command_timeout: float = 11.0
    reboot_wait: float = 1.0
    boot_timeout: float = 30.0
    fallback_timeout: float = 75.0
    confirm_attempts: int = 3


@dataclass
class UpdateResult:
    length: int = 0
    crc: int = 0
    image: int = None
    confirmed: bool = False
    fallback: bool = False
    watchdog_left: float = None
    notes: list = field(default_factory=list)


class Updater:
    def __init__(self, client, settings=None, report=None):
        self.client = client
        self.settings = settings or UpdateSettings()
        self.report = report or (lambda text: None)

    # ------------------------------------------------------------------------
    # Flash commands
    # ------------------------------------------------------------------------
    def wait_flash(self):
        deadline = time.monotonic() + self.settings.command_timeout
        while True:
            status = self.client.read_word(reg.FLASH_STATUS)
            if not status & reg.FLASH_BUSY:
                return status
            if time.monotonic() > deadline:
                raise UpdateError(f"flash still busy after {self.settings.command_timeout:g} s "
                                  f"(FLASH_STATUS 0x{status:08X})")
            time.sleep(self.settings.poll_interval)

    def _refusal(self, code, address):
        check = self.client.read_word(reg.FLASH_CHECK)
        status = self.client.read_word(reg.FLASH_STATUS)
        if status & reg.FLASH_BUSY:
            reason = "a command is still running"
        elif not check >> 9 & 1:
            reason = f"the flash failed the capacity rule at start-up (FLASH_ID 0x" \
                     f"{self.client.read_word(reg.FLASH_ID):06X})"
        elif address < PRIMARY_BASE or address >= 0xFF0000:
            reason = "the address lies in the golden region or the jump sector"
        elif PRIMARY_BASE <= address < RECORD_ADDRESS and not check >> 8 & 1:
            reason = "the record sector has not been erased since the updater's last reset"
        else:
            reason = "no rule of the flash block explains it"
        return f"flash {COMMAND_NAMES.get(code, code)} at 0x{address:06X} refused: {reason}"

    def command(self, code, address=0):
        try:
            self.client.write(reg.FLASH_ADDRESS, [address, code])
        except RegisterError as error:
            if error.status != STATUS_UNAVAILABLE or error.address != reg.FLASH_COMMAND:
                raise
            raise UpdateError(self._refusal(code, address)) from None
        status = self.wait_flash()
        if status & reg.FLASH_ERROR:
            raise UpdateError(f"flash {COMMAND_NAMES.get(code, code)} at 0x{address:06X} ended with an error "
                              f"(FLASH_STATUS 0x{status:08X})")
        return status

    def read_chunk(self, address):
        self.command(reg.FLASH_READ, address)
        return struct.pack(f">{CHUNK_WORDS}I", *self.client.read(reg.FLASH_BUFFER, CHUNK_WORDS))

    def program_chunk(self, address, data):
        self.client.write(reg.FLASH_BUFFER, list(struct.unpack(f">{CHUNK_WORDS}I", data)))
        self.command(reg.FLASH_PROGRAM, address)

    def erase(self, address):
        self.command(reg.FLASH_ERASE, address)

    # ------------------------------------------------------------------------
    # State
    # ------------------------------------------------------------------------
    def image(self):
        return self.client.read_word(reg.IMAGE)

    def check(self):
        """Runs the check of the primary image; (FLASH_CHECK result, FLASH_CRC)."""
        self.command(reg.FLASH_VERIFY)
        return bits(self.client.read_word(reg.FLASH_CHECK), 2, 0), self.client.read_word(reg.FLASH_CRC)

    def read_record(self):
        return Record.parse(self.read_chunk(RECORD_ADDRESS))

    def status(self):
        names = ("FLASH_ADDRESS", "FLASH_COMMAND", "FLASH_STATUS", "FLASH_ID", "FLASH_CHECK", "FLASH_CRC")
        values = dict(zip(names, self.client.read(reg.FLASH_ADDRESS, len(names))))
        values["IMAGE"] = self.image()
        return values

    # ------------------------------------------------------------------------
    # Write
    # ------------------------------------------------------------------------
    def write_image(self, image, progress=None):
        """Record erased, image erased, programmed and read back, record last, then the check."""
        if not 1 <= len(image) <= PRIMARY_LIMIT:
            raise UpdateError(f"image of {len(image)} bytes, the primary region holds 1 to {PRIMARY_LIMIT}")
        self.wait_flash()
        self.erase(RECORD_ADDRESS)
        if not self.client.read_word(reg.FLASH_CHECK) >> 8 & 1:
            raise UpdateError("FLASH_CHECK bit 8 clear after the record sector's erase")

        sectors = (len(image) + SECTOR_BYTES - 1) // SECTOR_BYTES
        for sector in range(sectors):
            self.erase(PRIMARY_BASE + sector * SECTOR_BYTES)
            if progress:
                progress("erase", sector + 1, sectors)

        # erased flash reads 0xFF, so a chunk of 0xFF needs no program
        chunks = [(offset, image[offset:offset + CHUNK_BYTES].ljust(CHUNK_BYTES, b"\xFF"))
                  for offset in range(0, len(image), CHUNK_BYTES)]
        for number, (offset, data) in enumerate(chunks):
            if data != b"\xFF" * CHUNK_BYTES:
                self.program_chunk(PRIMARY_BASE + offset, data)
            if progress:
                progress("program", number + 1, len(chunks))
        for number, (offset, data) in enumerate(chunks):
            flash = self.read_chunk(PRIMARY_BASE + offset)
            if flash != data:
                first = next(k for k in range(CHUNK_BYTES) if flash[k] != data[k])
                raise UpdateError(f"read-back differs at 0x{PRIMARY_BASE + offset + first:06X}: "
                                  f"0x{flash[first]:02X}, written 0x{data[first]:02X}")
            if progress:
                progress("verify", number + 1, len(chunks))

        record = record_bytes(image)
        self.program_chunk(RECORD_ADDRESS, record.ljust(CHUNK_BYTES, b"\xFF"))
        written = self.read_chunk(RECORD_ADDRESS)
        if written[:16] != record or written[16:] != b"\xFF" * (CHUNK_BYTES - 16):
            raise UpdateError(f"record reads back as {written[:16].hex()}, written {record.hex()}")

        result, crc = self.check()
        if result != reg.CHECK_VALID or crc != image_crc(image):
            raise UpdateError(f"check of the written image: {reg.CHECK_RESULTS[result] if result < 6 else result}, "
                              f"FLASH_CRC 0x{crc:08X}, image CRC-32 0x{image_crc(image):08X}")
        return Record.parse(record)

    # ------------------------------------------------------------------------
    # Reboot and confirm
    # ------------------------------------------------------------------------
    def wait_boot(self):
        """IMAGE of a newly configured image, seen by a SYNC word with bit 16 clear."""
        time.sleep(self.settings.reboot_wait)
        deadline = time.monotonic() + self.settings.boot_timeout
        while True:
            try:
                if self.client.sync() is None:
                    self.client.restart()
                    return self.image()
            except NoResponse:
                pass
            if time.monotonic() > deadline:
                raise UpdateError(f"no newly configured image answered within {self.settings.boot_timeout:g} s")
            time.sleep(self.settings.poll_interval)

    def reboot(self):
        """REBOOT written once, then the image that comes up."""
        before = self.image()
        self.wait_flash()
        try:
            self.client.write(reg.REBOOT, reg.REBOOT_KEY, attempts=1)
        except RegisterError as error:
            if error.status != STATUS_UNAVAILABLE:
                raise
            check = bits(self.client.read_word(reg.FLASH_CHECK), 2, 0)
            if before & reg.IMAGE_GOLDEN and check != reg.CHECK_VALID:
                raise UpdateError(f"REBOOT refused: the last check found the primary image "
                                  f"'{reg.CHECK_RESULTS[check] if check < 6 else check}'") from None
            raise UpdateError("REBOOT refused while a flash command runs") from None
        except NoResponse:
            # a REBOOT is never retried blind: the next image would run it again
            self.report("no answer to REBOOT; waiting for a reconfiguration")
        return self.wait_boot()

    def confirm(self):
        """Writes the confirm key and returns the watchdog's seconds left before it."""
        for _ in range(self.settings.confirm_attempts):
            image = self.image()
            if image & reg.IMAGE_GOLDEN:
                raise UpdateError("the golden image runs, so there is nothing to confirm")
            if image & reg.IMAGE_CONFIRMED:
                return None
            left = self.client.read_word(reg.WATCHDOG) / reg.CTRL_CLOCK_HZ
            try:
                self.client.write(reg.WATCHDOG, reg.CONFIRM_KEY, attempts=1)
            except RegisterError as error:
                if error.status != STATUS_UNAVAILABLE:
                    raise
                raise UpdateError(f"confirm key refused with {left:.3f} s left: the watchdog has expired and "
                                  f"the device returns to the golden image") from None
            except NoResponse:
                # IMAGE decides whether the key took effect before any retry
                self.client.restart()
                continue
            if not self.image() & reg.IMAGE_CONFIRMED:
                raise UpdateError("confirm key answered but IMAGE bit 1 reads clear")
            return left
        raise UpdateError(f"no answer to the confirm key in {self.settings.confirm_attempts} attempts")

    def wait_fallback(self):
        """Seconds until the golden image answers, for an image left unconfirmed."""
        start = time.monotonic()
        deadline = start + self.settings.fallback_timeout
        while time.monotonic() < deadline:
            try:
                image = self.image()
                if image & reg.IMAGE_GOLDEN:
                    return time.monotonic() - start
                if image & reg.IMAGE_CONFIRMED:
                    raise UpdateError("the primary image is confirmed, so the watchdog will not return it")
            except RegisterError as error:
                if error.status != STATUS_UNAVAILABLE:
                    raise
                self.report("IMAGE answered with status 2: the watchdog has expired")
            except NoResponse:
                pass
            time.sleep(max(self.settings.poll_interval, 0.05))
        raise UpdateError(f"the golden image did not answer within {self.settings.fallback_timeout:g} s")

    def _into_primary(self, result):
        result.image = self.reboot()
        if result.image & reg.IMAGE_GOLDEN:
            result.fallback = True
            result.notes.append("the golden image answered after the REBOOT: the primary image did not "
                                "configure and the device fell back")
            return False
        return True

    def start(self):
        """Boots the primary image already in flash from the golden image and confirms it."""
        result = UpdateResult()
        result.image = self.image()
        if result.image & reg.IMAGE_GOLDEN:
            self.wait_flash()
            if not self._into_primary(result):
                return result
        result.watchdog_left = self.confirm()
        result.confirmed = True
        result.image = self.image()
        return result

    def update(self, image, confirm=True, progress=None):
        """Writes the image, boots it and confirms it, or reports the fallback to golden."""
        result = UpdateResult(length=len(image), crc=image_crc(image))
        self.write_image(image, progress)
        self.report(f"written and checked: {len(image)} bytes, CRC-32 0x{result.crc:08X}")
        if not self.image() & reg.IMAGE_GOLDEN:
            self.report("the primary image runs; rebooting into the golden image first")
            if not self.reboot() & reg.IMAGE_GOLDEN:
                raise UpdateError("REBOOT from the primary image did not reach the golden image")
            self.wait_flash()
            result_code = bits(self.client.read_word(reg.FLASH_CHECK), 2, 0)
            if result_code != reg.CHECK_VALID:
                raise UpdateError(f"the golden image's start-up check found the primary image "
                                  f"'{reg.CHECK_RESULTS[result_code] if result_code < 6 else result_code}'")
        if not self._into_primary(result):
            return result
        if confirm:
            result.watchdog_left = self.confirm()
            result.confirmed = True
            result.image = self.image()
        return result
