# ============================================================================
# calibrate.py : calibration sweep driver
# ============================================================================

import json
import time
from dataclasses import dataclass, field

from . import registers as reg
from .client import STATUS_UNAVAILABLE, RegisterError
from .registers import bits

SIDEBANDS = ("USB", "LSB")
POLARIZATIONS = ("A", "B")
OUTCOMES = ("none", "written", "refused", "ended early")
OUTCOME_WRITTEN = 1


class CalibrationError(Exception):
    """The sweep could not be run or did not end as the device reports."""


class SweepRefused(CalibrationError):
    """The device refused the start or the solver refused the sweep."""


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def _number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


@dataclass
class Plan:
    points: int
    accumulate: int
    settle: int
    prefix: int
    tone_off_word: int
    raw_words: list
    entries: dict
    spi_half_period: int = None
    min_power: int = None

    @classmethod
    def load(cls, path):
        with open(path) as handle:
            text = json.load(handle)
        entries = {}
        for entry in text["entries"]:
            if "address" in entry:
                address, data = _number(entry["address"]), _number(entry["data"])
            else:
                address = _number(entry["sideband"]) << 7 | _number(entry["index"])
                data = _number(entry["bin"]) << 16 | _number(entry["word"]) & 0xFFFF
            entries[address] = data
        plan = cls(points=_number(text["points"]), accumulate=_number(text["accumulate"]),
                   settle=_number(text["settle"]), prefix=_number(text["prefix"]),
                   tone_off_word=_number(text["tone_off_word"]),
                   raw_words=[_number(word) for word in text.get("raw_words", [])], entries=entries,
                   spi_half_period=_number(text["spi_half_period"]) if "spi_half_period" in text else None,
                   min_power=_number(text["min_power"]) if "min_power" in text else None)
        plan.validate()
        return plan

    def validate(self):
        if not 2 <= self.points <= 128:
            raise ValueError(f"points {self.points} outside 2 to 128")
        if not 1 <= self.accumulate <= 65535 or not 0 <= self.settle <= 65535:
            raise ValueError(f"accumulate {self.accumulate} or settle {self.settle} out of range")
        missing = [f"{SIDEBANDS[s]} {i}" for s in (0, 1) for i in range(self.points) if s << 7 | i not in self.entries]
        if missing:
            raise ValueError(f"tone table entries missing: {', '.join(missing)}")

    def frames(self):
        """Frames of the sweep, settling after the tone-off word included."""
        return 2 * self.points * (self.settle + self.accumulate + 6) + self.settle + 4


# ----------------------------------------------------------------------------
# Status words
# ----------------------------------------------------------------------------
def sweep_text(value):
    state = bits(value, 2, 0)
    words = [f"state {state} ({reg.SWEEP_STATES[state]})"]
    if value >> 4 & 1:
        words.append("tone flag")
    words.append("synthesizer locked" if value >> 5 & 1 else "synthesizer not locked")
    if value >> 6 & 1:
        words.append("solver holds a point")
    if state in (3, 4, 5):
        words.append(f"point {SIDEBANDS[value >> 23 & 1]} {bits(value, 22, 16)}")
    return ", ".join(words)


def start_refusal(value):
    rules = []
    if value >> 9 & 1:
        rules.append("bin outside 2 to B - 3")
    if value >> 10 & 1:
        rules.append("bin less than 5 above the entry before it")
    return (f"tone table entry {SIDEBANDS[value >> 31 & 1]} {bits(value, 30, 24)} refused: "
            f"{' and '.join(rules) or 'no rule named'}")


def solver_refusal(value):
    refused = bits(value, 9, 0)
    reasons = []
    if value >> 10 & 1:
        reasons.append("peak below MIN_POWER times M")
    if value >> 11 & 1:
        reasons.append("peak off its expected bin")
    text = []
    if refused:
        text.append(f"{refused} points refused, the first {SIDEBANDS[value >> 19 & 1]} point "
                    f"{bits(value, 18, 12)} of pol {POLARIZATIONS[value >> 20 & 1]}: {' and '.join(reasons)}")
    if value >> 21 & 1:
        text.append("a window was read while a calibration correlator accumulated")
    return "; ".join(text) or "no refused point recorded"


@dataclass
class SweepResult:
    outcome: str
    set_id: int = None
    active_bank: int = None
    sequence: int = None
    solver_status: int = 0
    sweep_counts: int = 0
    notes: list = field(default_factory=list)

    def __str__(self):
        if self.outcome == "written":
            text = (f"set 0x{self.set_id:04X} active in bank {self.active_bank} from integration "
                    f"{self.sequence} or an earlier one")
        else:
            text = f"sweep {self.outcome}: {solver_refusal(self.solver_status)}"
        return "\n".join([text] + self.notes)


# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------
@dataclass
class CalibrationSettings:
    poll_interval: float = 0.05
    frame_seconds: float = 8.192e-6
    sweep_timeout: float = None
    swap_timeout: float = None
    idle_timeout: float = 2.0


class CalibrationDriver:
    def __init__(self, client, settings=None, report=None):
        self.client = client
        self.settings = settings or CalibrationSettings()
        self.report = report or (lambda text: None)

    def _wait(self, condition, timeout, what):
        deadline = time.monotonic() + timeout
        while True:
            value = condition()
            if value is not None:
                return value
            if time.monotonic() > deadline:
                raise CalibrationError(f"{what} not within {timeout:g} s")
            time.sleep(self.settings.poll_interval)

    def wait_idle(self):
        """SWEEP_CONTROL once the engine is idle with no SPI word in progress."""
        def idle():
            value = self.client.read_word(reg.SWEEP_CONTROL)
            return value if value >> 3 & 1 and not value >> 7 & 1 else None
        return self._wait(idle, self.settings.idle_timeout, "sweep engine idle")

    # ------------------------------------------------------------------------
    # Set-up
    # ------------------------------------------------------------------------
    def configure(self, plan):
        self.wait_idle()
        self.client.write(reg.POINTS, [plan.points, plan.accumulate, plan.settle])
        self.client.write(reg.TONE_OFF_WORD, [plan.tone_off_word & 0xFFFFFF, (plan.prefix & 0xFF) << 16])
        if plan.spi_half_period is not None:
            self.client.write(reg.SPI_HALF_PERIOD, plan.spi_half_period)
        if plan.min_power is not None:
            self.client.write(reg.MIN_POWER, plan.min_power)

        # every TABLE_DATA access moves the pointer on by one entry
        for sideband in (0, 1):
            self.client.write(reg.TABLE_ADDRESS, sideband << 7)
            for index in range(plan.points):
                self.client.write(reg.TABLE_DATA, plan.entries[sideband << 7 | index])
        for sideband in (0, 1):
            self.client.write(reg.TABLE_ADDRESS, sideband << 7)
            for index in range(plan.points):
                wanted = plan.entries[sideband << 7 | index] & 0x03FFFFFF
                value = self.client.read_word(reg.TABLE_DATA)
                if value != wanted:
                    raise CalibrationError(f"tone table entry {SIDEBANDS[sideband]} {index} reads 0x{value:08X}, "
                                           f"written 0x{wanted:08X}")
        settings = self.client.read(reg.POINTS, 3)
        if settings != [plan.points, plan.accumulate, plan.settle]:
            raise CalibrationError(f"POINTS, ACCUMULATE_FRAMES, SETTLE_FRAMES read {settings}")

    def tone_on(self, plan):
        for word in plan.raw_words:
            self.wait_idle()
            self.client.write(reg.SPI_WORD, word & 0xFFFFFF)
        value = self.wait_idle()
        if not value >> 5 & 1:
            self.report("warning: the synthesizer reports no lock (SWEEP_CONTROL bit 5 clear), so its points "
                        "will be refused")

    # ------------------------------------------------------------------------
    # Sweep
    # ------------------------------------------------------------------------
    def start(self):
        try:
            self.client.write(reg.SWEEP_CONTROL, reg.SWEEP_START)
        except RegisterError as error:
            if error.status != STATUS_UNAVAILABLE:
                raise
            value = self.client.read_word(reg.SWEEP_CONTROL)
            if value >> 8 & 1:
                raise SweepRefused(f"start refused by the tone table check: {start_refusal(value)}") from None
            raise SweepRefused(f"start refused with the sweep engine in {sweep_text(value)}") from None

    def abort(self):
        self.client.write(reg.SWEEP_CONTROL, reg.SWEEP_ABORT)

    def sweep_timeout(self, plan):
        if self.settings.sweep_timeout is not None:
            return self.settings.sweep_timeout
        return 2 * plan.frames() * self.settings.frame_seconds + 5.0

    def swap_timeout(self):
        if self.settings.swap_timeout is not None:
            return self.settings.swap_timeout
        frames = self.client.read_word(reg.INTEGRATION_FRAMES)
        return 2 * (2 * frames + 200) * self.settings.frame_seconds + 5.0

    def run(self, plan, configure=True):
        """Sweep from set-up to the swap; SweepRefused when the device refuses it."""
        control = self.wait_idle()
        owner = bits(self.client.read_word(reg.BANK_STATE), 9, 8)
        if owner == 1:
            raise CalibrationError("the host owns the idle bank (BANK_STATE bits 9:8 = 1), so the solver could "
                                   "never write it. Release it with CONTROL = 4 first.")
        if not self.client.read_word(reg.TIMING_STATUS) & reg.INTEGRATION_ACTIVE:
            self.report("warning: no integration is running, and a new set becomes active only at a boundary")
        if control >> 4 & 1:
            self.report("note: the tone flag is already set")
        if configure:
            self.configure(plan)
        self.tone_on(plan)

        before_ids = self.client.read_word(reg.SET_IDS)
        before_state = self.client.read_word(reg.BANK_STATE)
        before_active = bits(before_ids, 31, 16) if before_state & 1 else bits(before_ids, 15, 0)
        before_counts = self.client.read_word(reg.SWEEP_COUNTS)

        # a DSP reset clears SWEEP_COUNTS and SOLVER_STATUS, so it shows only in STICKY_FLAGS bit 17
        reset_visible = not self.client.read_word(reg.STICKY_FLAGS) >> 17 & 1
        self.start()
        self.report(f"sweep started, {plan.points} points a sideband, M = {plan.accumulate}, "
                    f"settle {plan.settle} frames")

        def ended():
            control = self.client.read_word(reg.SWEEP_CONTROL)
            if not control >> 3 & 1 or control >> 6 & 1:
                return None
            counts = self.client.read_word(reg.SWEEP_COUNTS)
            status = self.client.read_word(reg.SOLVER_STATUS)
            if status >> 24 & 3:
                return None
            if counts != before_counts:
                return status, counts, False
            if reset_visible and self.client.read_word(reg.STICKY_FLAGS) >> 17 & 1:
                return status, counts, True
            return None
        status, counts, reset = self._wait(ended, self.sweep_timeout(plan), "end of the sweep")

        outcome = OUTCOMES[bits(status, 29, 28)]
        result = SweepResult(outcome=outcome, solver_status=status, sweep_counts=counts)
        if bits(counts, 15, 8) != bits(before_counts, 15, 8):
            result.notes.append("the sweep engine counted an abort")
        if reset:
            result.notes.append("a DSP reset came during the sweep (STICKY_FLAGS bit 17)")
        if outcome == "none":
            result.outcome = "ended early"
            result.notes.append("SOLVER_STATUS was cleared by a solver or DSP reset during the sweep")
        if bits(status, 29, 28) != OUTCOME_WRITTEN:
            return result

        def swapped():
            state = self.client.read_word(reg.BANK_STATE)
            ids = self.client.read_word(reg.SET_IDS)
            active = bits(ids, 31, 16) if state & 1 else bits(ids, 15, 0)
            if state >> 1 & 1 or active == before_active or not active >> 15:
                return None
            return state & 1, active
        result.active_bank, result.set_id = self._wait(swapped, self.swap_timeout(), "swap to the new set")
        result.sequence = self.client.read_word(reg.SEQUENCE)
        return result
