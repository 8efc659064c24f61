# ============================================================================
# phy.py : PHY status, MDIO access and PHY reset
# ============================================================================

import time
from dataclasses import dataclass

from . import registers as reg
from .client import STATUS_UNAVAILABLE, NoResponse, RegisterError
from .registers import bits

SPEEDS = ("10 Mb/s", "100 Mb/s", "1000 Mb/s", "none")
OUTCOMES = ("none", "done", "no answer")
OUTCOME_DONE = 1
OUTCOME_NO_ANSWER = 2


class PhyError(Exception):
    """An MDIO request or a PHY reset that did not complete."""


@dataclass
class PhyStatus:
    word: int

    @property
    def link_up(self):
        return bool(self.word & 1)

    @property
    def usable(self):
        return bool(self.word >> 5 & 1)

    @property
    def started(self):
        return bool(self.word >> 6 & 1)

    @property
    def in_reset(self):
        return bool(self.word >> 7 & 1)

    def __str__(self):
        parts = ["link up" if self.link_up else "link down",
                 "negotiation complete" if self.word >> 1 & 1 else "negotiation not complete",
                 SPEEDS[bits(self.word, 3, 2)],
                 "full duplex" if self.word >> 4 & 1 else "half duplex",
                 "usable" if self.usable else "not usable"]
        if self.started:
            parts.append("start-up writes done")
        if self.in_reset:
            parts.append("PHY reset in progress")
        if self.word >> 8 & 1:
            parts.append("no answer at the last poll")
        return ", ".join(parts)


@dataclass
class PhySettings:
    poll_interval: float = 0.002
    command_timeout: float = 0.5
    reset_timeout: float = 10.0


class PhyTool:
    def __init__(self, client, settings=None):
        self.client = client
        self.settings = settings or PhySettings()

    def status(self):
        return PhyStatus(self.client.read_word(reg.PHY_STATUS))

    def counts(self):
        """(link losses, PHY resets)."""
        word = self.client.read_word(reg.PHY_COUNTS)
        return word & 0xFFFF, word >> 16

    def address(self, value=None):
        if value is not None:
            self.client.write(reg.PHY_ADDRESS, value & 0x1F)
        return self.client.read_word(reg.PHY_ADDRESS) & 0x1F

    def _mdio(self, write, register, data, phy):
        if not 0 <= register <= 31:
            raise ValueError(f"PHY register {register} outside 0 to 31")
        phy = self.address() if phy is None else phy
        word = (write << 26) | (phy & 0x1F) << 21 | register << 16 | (data & 0xFFFF)
        deadline = time.monotonic() + self.settings.command_timeout
        while True:
            try:
                self.client.write(reg.MDIO_COMMAND, word)
                break
            except RegisterError as error:
                # refused while the previous host request is busy
                if error.status != STATUS_UNAVAILABLE or time.monotonic() > deadline:
                    raise
                time.sleep(self.settings.poll_interval)
        while True:
            result = self.client.read_word(reg.MDIO_RESULT)
            if not result >> 31:
                break
            if time.monotonic() > deadline:
                raise PhyError(f"MDIO request still busy after {self.settings.command_timeout:g} s")
            time.sleep(self.settings.poll_interval)
        outcome = bits(result, 29, 28)
        if outcome == OUTCOME_NO_ANSWER:
            raise PhyError(f"no answer from PHY {phy} to a read of register {register}")
        if outcome != OUTCOME_DONE:
            raise PhyError(f"MDIO_RESULT 0x{result:08X} after the request")
        return result & 0xFFFF

    def read(self, register, phy=None):
        return self._mdio(0, register, 0, phy)

    def write(self, register, value, phy=None):
        self._mdio(1, register, value, phy)

    def reset(self, wait=True):
        """Pulses the PHY reset; with wait, returns the status once the start-up writes are done.

        The pulse takes the link down until the PHY has negotiated again, so
        the answer to the write can be lost and the status reads can go
        unanswered meanwhile. The reset count tells whether the pulse ran.
        """
        resets = self.counts()[1]
        try:
            self.client.write(reg.PHY_RESET, reg.PHY_RESET_KEY)
        except RegisterError as error:
            if error.status != STATUS_UNAVAILABLE:
                raise
            raise PhyError("PHY reset refused: a pulse is already in progress") from None
        except NoResponse:
            pass
        if not wait:
            return None
        deadline = time.monotonic() + self.settings.reset_timeout
        while True:
            try:
                status = self.status()
                if not status.in_reset and status.started:
                    break
            except NoResponse:
                status = "no answer"
            if time.monotonic() > deadline:
                raise PhyError(f"PHY not started within {self.settings.reset_timeout:g} s ({status})")
            time.sleep(max(self.settings.poll_interval, 0.01))
        if self.counts()[1] == resets and resets != 0xFFFF:
            raise PhyError("PHY_COUNTS did not count the reset pulse")
        return status
