#!/usr/bin/env python3
# ============================================================================
# run_vdev.py : host tools against the virtual devices
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.dont_write_bytecode = True
for folder in (ROOT, os.path.join(ROOT, "model"), os.path.join(ROOT, "scripts"), os.path.join(ROOT, "tb", "top"),
               os.path.join(ROOT, "tb", "boot"), os.path.dirname(os.path.abspath(__file__))):
    sys.path.insert(0, folder)

import boot_images  # noqa: E402
import count_check  # noqa: E402
import top_check  # noqa: E402
from host.client import ClientSettings, RegisterClient  # noqa: E402
from vdev import VirtualDevice, free_port  # noqa: E402

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The simulation runs a few microseconds of device time a second, so every
# time-out of the tools is given here in wall seconds
TIMEOUT  = 4.0
ATTEMPTS = 4
HOLD     = 0.2
FRAMES   = 96
BINS     = 64
TOOL_LIMIT = 900

# Full-scale codes on inputs 1 and 3, so that the counts differ between integrations
SATURATE = {1: 1000, 3: 7919}

# The bridge's host addresses
HOST_IP  = "127.0.0.1"
HOST_MAC = "02:00:00:00:00:01"

# Registers (Interface Specification, sections 4 and 5)
IMAGE          = 0x0008
VERSION        = 0x0004
NET_REPLAYS    = 0x0134
NET_STALE      = 0x0164
TABLE_ADDRESS  = 0x0510
TABLE_DATA     = 0x0514
SEQUENCE       = 0x021C
BANK_STATE     = 0x0400
SET_IDS        = 0x0404
SOLVER_STATUS  = 0x0418
SWEEP_COUNTS   = 0x0528
FLASH_STATUS   = 0x0608
FLASH_CHECK    = 0x0610


def adc_status(adc):
    return 0x0300 + 0x40 * adc


OP_SYNC, OP_WRITE = 3, 2
FLAG_UNVERIFIED = 1 << 9
GOLDEN_VERSION  = 0x0001_0000
PRIMARY_VERSION = 0x0001_0001


class CaseFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseFailure(message)


# ----------------------------------------------------------------------------
# Host tools
# ----------------------------------------------------------------------------
class Session:
    """One device and the log of the tools run against it."""

    def __init__(self, device, folder):
        self.device = device
        self.folder = folder
        self.lines = []

    def note(self, text):
        self.lines.append(text)

    def tool(self, *arguments, timeout=None, attempts=ATTEMPTS, expect=0, limit=TOOL_LIMIT):
        """Runs python -m host with the test's time-outs; returns its output."""
        command = [sys.executable, "-m", "host", "--device", self.device.device, "--timeout",
                   str(timeout or TIMEOUT), "--attempts", str(attempts), "--hold", str(HOLD)] + [str(a) for a in
                                                                                                arguments]
        start = time.monotonic()
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit,
                                    env=dict(os.environ, PYTHONPATH=ROOT, PYTHONDONTWRITEBYTECODE="1"))
            code, out, err = result.returncode, result.stdout, result.stderr
        except subprocess.TimeoutExpired as expired:
            code, out, err = "time-out", expired.stdout or "", expired.stderr or ""
            out = out.decode() if isinstance(out, bytes) else out
            err = err.decode() if isinstance(err, bytes) else err
        shown = " ".join(str(a) for a in arguments)
        self.note(f"$ host {shown}  -> exit {code}, {time.monotonic() - start:.1f} s")
        with open(os.path.join(self.folder, "tools.log"), "a") as log:
            log.write(f"$ {' '.join(command)}\n{out}{err}-> exit {code}\n\n")
        if expect is not None and code != expect:
            tail = (out + err).strip().splitlines()[-4:]
            raise CaseFailure(f"host {shown}: exit {code}, expected {expect}: {' | '.join(tail)}")
        return code, out, err

    def client(self):
        settings = ClientSettings(response_timeout=TIMEOUT, attempts=ATTEMPTS, restart_hold=HOLD)
        return RegisterClient(self.device.device, settings)


def bridge_requests(device, op=None):
    """(port, seq, op) of every request the bridge passed to the device, in order."""
    pattern = re.compile(r"request port (\d+) seq (\d+) op (\d+)")
    found = [tuple(int(v) for v in m.groups()) for m in map(pattern.search, device.log_lines()) if m]
    return [r for r in found if op is None or r[2] == op]


def wait_until(client, condition, limit, failure):
    deadline = time.monotonic() + limit
    while time.monotonic() < deadline:
        if condition(client):
            return
        time.sleep(1.0)
    raise CaseFailure(failure)


def wait_placed(session, limit=600.0):
    with session.client() as client:
        wait_until(client, lambda c: all(c.read_word(adc_status(adc)) >> 9 & 1 for adc in range(4)), limit,
                   f"inputs not placed within {limit:g} s")
    session.note("every input placed")


# The integration open when the last input is placed holds frames from
# before it and is flagged, and its packets may still leave when the stream
# is set up, so the stream case starts two integrations later
def wait_integrations(session, count=2, limit=600.0):
    with session.client() as client:
        first = client.read_word(SEQUENCE)
        wait_until(client, lambda c: (c.read_word(SEQUENCE) - first) & 0xFFFF_FFFF >= count, limit,
                   f"fewer than {count} integrations began within {limit:g} s")


# ----------------------------------------------------------------------------
# Register client
# ----------------------------------------------------------------------------
# TABLE_DATA moves the tone table pointer on by one at every access, so the
# pointer counts how often a write ran
def case_replay(session):
    device = session.device
    with session.client() as client:
        client.write(TABLE_ADDRESS, 0)
        replays = client.read_word(NET_REPLAYS)
        seq = client.next_seq
        dropped = device.stats()["responses_dropped"]
        device.drop(1, seq, OP_WRITE)
        resent = client.resent
        client.write(TABLE_DATA, 0x0008_1234)
        pointer = client.read_word(TABLE_ADDRESS)
        replays = client.read_word(NET_REPLAYS) - replays
    copies = [r for r in bridge_requests(device, OP_WRITE) if r[1] == seq]
    session.note(f"write seq {seq}: response dropped {device.stats()['responses_dropped'] - dropped} time, "
                 f"{client.resent - resent} resend, {len(copies)} copies at the device, REPLAYS +{replays}, "
                 f"TABLE_ADDRESS {pointer}")
    require(device.stats()["responses_dropped"] - dropped == 1, "the bridge did not drop the write's response")
    require(client.resent - resent >= 1 and len(copies) >= 2,
            f"the write of seq {seq} was not sent again with its seq ({len(copies)} copies)")
    require(replays == len(copies) - 1, f"REPLAYS moved by {replays} for {len(copies)} copies of seq {seq}")
    require(pointer == 1, f"TABLE_ADDRESS reads {pointer}: the write ran {pointer} times, not once")


def case_restart(session):
    """A host that dies with its write unanswered, and a new host after it."""
    device = session.device
    with session.client() as client:
        client.write(TABLE_ADDRESS, 0)
        first_seq = client.next_seq
    device.drop(1, first_seq, OP_WRITE)
    session.tool("write", hex(TABLE_DATA), hex(0x0008_0001), attempts=1, expect=1)
    before = len(bridge_requests(device))
    session.tool("write", hex(TABLE_DATA), hex(0x0008_0002))
    later = bridge_requests(device)[before:]
    ops = [op for _, _, op in later]
    writes = [seq for _, seq, op in later if op == OP_WRITE]
    with session.client() as client:
        pointer = client.read_word(TABLE_ADDRESS)
        stale = client.read_word(NET_STALE)
    session.note(f"first host's write seq {first_seq} unanswered; second host sent ops {ops}, write seq "
                 f"{writes}; TABLE_ADDRESS {pointer}, STALE_REQUESTS {stale}")
    require(ops and ops[0] == OP_SYNC, f"the new host's first request is op {ops[:1]}, not SYNC")
    require(writes and writes[0] == (first_seq + 1) & 0xFFFF,
            f"the new host wrote with seq {writes[:1]}, not the kept seq {first_seq} + 1")
    require(pointer == 2, f"TABLE_ADDRESS reads {pointer} after two writes, each to run once")


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
class Reference:
    """The bit-exact model of the device's inputs, from its stimulus and its capture."""

    def __init__(self, device):
        with open(os.path.join(device.stimulus, "stimulus.json")) as handle:
            self.definition = json.load(handle)
        problems = []
        capture = top_check.parse_capture(os.path.join(device.folder, "capture.txt"), problems)
        self.skews = next(([int(a) for a in args] for _, name, args in capture.events if name == "skew"), None)
        self.tps = int(capture.config["tps"])
        source = count_check.with_saturation(top_check.Stimulus(top_check.load_stimulus(self.definition)), capture)
        self.model = top_check.Model(self.definition, source)
        self.saturate = {int(args[0]): int(args[1]) for _, name, args in capture.events if name == "saturate"}

    def stamp(self, record):
        return 2 * (int(record["seconds"]) * self.tps + int(record["ticks"]))

    def find_constant(self, record, sums):
        """Pin slot less stamp for an integration, searched near the stamp rule's slot."""
        frames = int(record["frames"])
        for base in (1, 2, 0, 3):
            near = sorted(range(-1024, 1025), key=abs)
            for start in range(0, len(near), 128):
                slots = [self.stamp(record) + 2 * base * self.tps + o for o in near[start:start + 128]]
                found = self.model.match(slots, self.skews, frames, record["set_id"], sums)
                if found:
                    near = [found[0] + step for step in range(-16, 17) if step]
                    if self.model.match(near, self.skews, frames, record["set_id"], sums):
                        raise CaseFailure(f"seq {record['sequence']}: the model's sums repeat within 16 samples")
                    return found[0] - self.stamp(record)
        return None

    def counts(self, record, slot):
        frames = int(record["frames"])
        samples = self.model.samples(slot, self.skews, frames)
        saturated = [int(n) for n in np.isin(samples, count_check.FULL_SCALE).sum(axis=1)]
        flags = int(record["flags"])
        return saturated + [frames if flags >> j & 1 else 0 for j in range(11)]


def read_files(folder):
    """Integrations of the receiver's files, read with NumPy and JSON alone."""
    rows = []
    for side_path in sorted(glob.glob(os.path.join(folder, "*.json"))):
        with open(side_path) as handle:
            side = json.load(handle)
        with np.load(os.path.join(folder, side["arrays"])) as data:
            for k, record in enumerate(side["integrations"]):
                rows.append((record, data["spectra"][k].copy(), [int(c) for c in data["counts"][k]],
                             int(data["sequence"][k])))
    return sorted(rows, key=lambda row: row[3])


def check_integrations(rows, reference):
    """Every integration complete, unflagged but for flag 9, equal to the model and with its counts; a note."""
    require(len(rows) >= 4, f"{len(rows)} integrations written, at least 4 wanted")
    constant = None
    saturated_seen = set()
    for record, spectra, counts, sequence in rows:
        require(record["type"] == "complete" and record["packets_received"] == 8 and not record["problems"],
                f"seq {sequence}: {record['type']}, {record['packets_received']} packets, {record['problems']}")
        require(record["frames"] == FRAMES, f"seq {sequence}: {record['frames']} frames, {FRAMES} set")
        require(record["flags"] & ~FLAG_UNVERIFIED == 0, f"seq {sequence}: flags 0x{record['flags']:04X}")
        require(record["sequence"] == sequence and spectra.shape == (8, BINS), f"seq {sequence}: file layout")
        if constant is None:
            constant = reference.find_constant(record, spectra)
            require(constant is not None, f"seq {sequence}: no pin slot near the stamp gives the model's sums")
        slot = reference.stamp(record) + constant
        found = reference.model.match([slot], reference.skews, FRAMES, record["set_id"], spectra)
        require(found == [slot], f"seq {sequence}: sums differ from the model at slot {slot}, the stamp's")
        expected = reference.counts(record, slot)
        require(counts == expected, f"seq {sequence}: counts {counts}, model {expected}")
        saturated_seen.add(tuple(counts[:4]))
    require(len(saturated_seen) > 1, "every integration has the same saturation counts, so counts were not told apart")
    return (f"{len(rows)} of {len(rows)} integrations equal the model bit for bit at pin slot = stamp "
            f"{constant:+d} samples, counts equal ({len(saturated_seen)} different saturation counts)")


def refused(rows, reference, change):
    """Whether the check refuses the rows with one value changed."""
    altered = [(dict(record), spectra.copy(), list(counts), sequence) for record, spectra, counts, sequence in rows]
    change(altered[-1])
    try:
        check_integrations(altered, reference)
    except CaseFailure as failure:
        return str(failure)
    return None


def one_sum(row):
    row[1][2, 17] += 1


def one_count(row):
    row[2][1] += 1


def case_stream(session):
    device = session.device
    out = os.path.join(session.folder, "integrations")
    session.tool("timing", "--frames", FRAMES)
    wait_placed(session)
    wait_integrations(session)
    session.tool("receive", "--out", out, "--count", 5, "--bins", BINS, "--port", free_port(), "--duration", 600,
                 "--setup", "--stream-ip", HOST_IP, "--mac", HOST_MAC)
    rows = read_files(out)
    session.note(f"{len(rows)} integrations written: seq {[r[3] for r in rows]}")
    reference = Reference(device)
    require(reference.skews is not None and reference.saturate == SATURATE,
            f"device capture names skews {reference.skews} and saturation {reference.saturate}")
    session.note(check_integrations(rows, reference))
    stats = device.stats()
    require(stats["bad_frames"] == 0 and stats["misaddressed"] == 0 and stats["send_errors"] == 0,
            f"bridge: {stats['bad_frames']} bad frames, {stats['misaddressed']} misaddressed, "
            f"{stats['send_errors']} send errors")

    # the check must refuse the same files with one sum or one count changed by one
    for what, change in (("a sum", one_sum), ("a count", one_count)):
        reason = refused(rows, reference, change)
        require(reason is not None, f"the check passes the files with {what} of the last integration changed by one")
        session.note(f"with {what} changed by one the check refuses: {reason}")


# ----------------------------------------------------------------------------
# Calibration
# ----------------------------------------------------------------------------
def plan_folder(vdev):
    return os.path.join(vdev, "cal_short")


def active_set(client):
    state, ids = client.read(BANK_STATE, 2)
    return (ids >> 16 if state & 1 else ids & 0xFFFF), state


CALIBRATE = ("--frame-seconds", "0.3", "--sweep-timeout", "900", "--swap-timeout", "600", "--idle-timeout", "120",
             "--poll", "0.5")


def case_sweep(session):
    plan = os.path.join(plan_folder(session.vdev), "plan.json")
    session.tool("timing", "--frames", FRAMES)
    wait_placed(session)
    with session.client() as client:
        before, _ = active_set(client)
        sweeps = client.read_word(SWEEP_COUNTS) & 0xFF
    _, out, _ = session.tool("calibrate", plan, *CALIBRATE)
    with session.client() as client:
        after, state = active_set(client)
        status = client.read_word(SOLVER_STATUS)
        done = client.read_word(SWEEP_COUNTS) & 0xFF
    session.note(f"set 0x{before:04X} -> 0x{after:04X}, BANK_STATE 0x{state:08X}, SOLVER_STATUS 0x{status:08X}, "
                 f"sweeps {sweeps} -> {done}; {out.strip().splitlines()[-1] if out.strip() else ''}")
    require(after >> 15 and after != before and not state >> 1 & 1, f"no new solver set active (0x{after:04X})")
    require(status >> 28 & 3 == 1 and status & 0x3FF == 0, f"SOLVER_STATUS 0x{status:08X} after a good sweep")
    require(done == sweeps + 1, f"SWEEP_COUNTS {sweeps} -> {done}")

    # the stream carries the new set from the boundary of the swap on
    out_folder = os.path.join(session.folder, "after_sweep")
    session.tool("receive", "--out", out_folder, "--count", 2, "--bins", BINS, "--port", free_port(),
                 "--duration", 600, "--setup", "--stream-ip", HOST_IP, "--mac", HOST_MAC)
    ids = [record["set_id"] for record, _, _, _ in read_files(out_folder)]
    session.note(f"integrations after the swap carry sets {[hex(i) for i in ids]}")
    require(ids and all(i == after for i in ids), f"integrations after the swap carry sets {ids}, not {after}")
    session.solver_set = after


def case_sweep_refused(session):
    with open(os.path.join(plan_folder(session.vdev), "plan.json")) as handle:
        plan = json.load(handle)
    # entry 1 expects its tone one bin above where the synthesizer puts it
    plan["entries"][1]["data"] += 1 << 16
    wrong = os.path.join(session.folder, "plan_wrong_bin.json")
    with open(wrong, "w") as handle:
        json.dump(plan, handle, indent=1)
    with session.client() as client:
        before, _ = active_set(client)
    _, out, _ = session.tool("calibrate", wrong, *CALIBRATE, expect=1)
    with session.client() as client:
        after, state = active_set(client)
        status = client.read_word(SOLVER_STATUS)
    session.note(f"refused sweep: SOLVER_STATUS 0x{status:08X}, set 0x{before:04X} -> 0x{after:04X}; "
                 f"{out.strip().splitlines()[-1] if out.strip() else ''}")
    require(status >> 28 & 3 == 2 and status & 0x3FF >= 1 and status >> 11 & 1,
            f"SOLVER_STATUS 0x{status:08X}: not refused for a peak off its bin")
    require(after == before and not state >> 1 & 1, f"set 0x{before:04X} became 0x{after:04X} after a refusal")
    require("refused" in out, "the calibration tool does not report the refusal")


# ----------------------------------------------------------------------------
# Update
# ----------------------------------------------------------------------------
UPDATE_TIMES = ("--command-timeout", "120", "--reboot-wait", "1", "--boot-timeout", "600", "--fallback-timeout",
                "1200", "--poll", "0.2")


def image_state(session):
    with session.client() as client:
        client.restart()
        return client.read_word(IMAGE), client.read_word(VERSION)


def case_update(session):
    images = boot_images.images()
    paths = {}
    for name in ("primary_bad_crc", "primary", "primary_new"):
        paths[name] = os.path.join(session.folder, f"{name}.bit")
        with open(paths[name], "wb") as handle:
            handle.write(images[name])

    image, version = image_state(session)
    require(image & 1 and version == GOLDEN_VERSION, f"power-up: IMAGE 0x{image:X}, VERSION 0x{version:08X}")

    session.tool("update", "run", paths["primary_bad_crc"], *UPDATE_TIMES, expect=1)
    image, version = image_state(session)
    session.note(f"bad-CRC image: IMAGE 0x{image:X}, VERSION 0x{version:08X}")
    require(image & 1 and version == GOLDEN_VERSION, "the bad-CRC image did not leave the golden image running")

    session.tool("update", "run", paths["primary"], *UPDATE_TIMES)
    image, version = image_state(session)
    session.note(f"good image: IMAGE 0x{image:X}, VERSION 0x{version:08X}")
    require(image == 0x2 and version == PRIMARY_VERSION, "the good image is not running confirmed")

    _, out, _ = session.tool("update", "run", paths["primary_new"], "--no-confirm", "--wait-fallback", *UPDATE_TIMES)
    image, version = image_state(session)
    session.note(f"unconfirmed image: IMAGE 0x{image:X}, VERSION 0x{version:08X}")
    require("not confirmed" in out and "fell back to golden" in out,
            "the update tool did not report the unconfirmed image and its fallback")
    require(image & 1 and version == GOLDEN_VERSION, "the unconfirmed image did not fall back to golden")
    # the golden image's start-up check runs with FLASH_STATUS bit 0 set
    with session.client() as client:
        deadline = time.monotonic() + 300.0
        while client.read_word(FLASH_STATUS) & 1 and time.monotonic() < deadline:
            time.sleep(0.5)
        check = client.read_word(FLASH_CHECK) & 7
    require(check == 1, f"the golden image's check of the unconfirmed image reads {check}, not valid")

    # the daily start-up boots the image left in flash and confirms it
    session.tool("update", "start", *UPDATE_TIMES)
    image, version = image_state(session)
    session.note(f"start-up from golden: IMAGE 0x{image:X}, VERSION 0x{version:08X}")
    require(image == 0x2 and version == PRIMARY_VERSION, "update start did not leave the primary image confirmed")


# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Device, its settings, and its cases in order
LANES = {
    "spectrometer": (dict(saturate=SATURATE), [("replay", case_replay), ("restart", case_restart),
                                                ("stream", case_stream)]),
    "update":       (dict(kind="update"), [("update", case_update)]),
    "calibration":  (dict(cal_plan=True), [("sweep", case_sweep), ("sweep_refused", case_sweep_refused)]),
}


def run_lane(name, args, selected, results, lock):
    options, cases = LANES[name]
    cases = [(case, function) for case, function in cases if not selected or case in selected]
    if not cases:
        return
    folder = os.path.join(args.vdev, "runs", name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    kind = options.get("kind", "spectrometer")
    device = VirtualDevice(kind, args.vdev, folder, stimulus=args.stimulus, images=args.images,
                           cal_plan=plan_folder(args.vdev) if options.get("cal_plan") else None,
                           saturate=options.get("saturate"))
    session = Session(device, folder)
    session.vdev = args.vdev
    start = time.monotonic()
    try:
        device.start()
    except Exception as error:
        with lock:
            for case, _ in cases:
                results.append((case, False, 0.0, [f"{name} device did not start: {error}"]))
        return
    try:
        for case, function in cases:
            session.lines = []
            begin = time.monotonic()
            try:
                function(session)
                ok, lines = True, session.lines
            except Exception as error:
                ok, lines = False, session.lines + [f"{type(error).__name__}: {error}"]
            with lock:
                results.append((case, ok, time.monotonic() - begin, lines))
                print(f"{'PASS' if ok else 'FAIL'}  {case:<14} {time.monotonic() - begin:6.1f} s  ({name} device)",
                      flush=True)
                for line in lines[-12:]:
                    print(f"      {line[:220]}", flush=True)
    finally:
        code = device.stop()
        with lock:
            print(f"      {name} device stopped after {time.monotonic() - start:.0f} s, exit {code}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdev", default=os.path.join(ROOT, "build", "vdev"))
    parser.add_argument("--stimulus", default=os.path.join(ROOT, "build", "sim_top", "b6", "stimulus"))
    parser.add_argument("--images", default=os.path.join(ROOT, "build", "boot", "images"))
    parser.add_argument("--jobs", type=int, default=2, help="devices run side by side")
    parser.add_argument("cases", nargs="*", help="cases to run (default all)")
    args = parser.parse_args()

    known = [case for _, cases in LANES.values() for case, _ in cases]
    unknown = [c for c in args.cases if c not in known]
    if unknown:
        print(f"unknown cases: {' '.join(unknown)} (known: {' '.join(known)})")
        return 1
    if not args.cases or {"sweep", "sweep_refused"} & set(args.cases):
        subprocess.run([sys.executable, os.path.join(ROOT, "tb", "top", "tone_segments.py"), "--plan", "short",
                        "--out", plan_folder(args.vdev)], check=True, stdout=subprocess.DEVNULL)

    start = time.monotonic()
    results, lock = [], threading.Lock()
    lanes = [name for name in LANES]
    running = []
    for name in lanes:
        while len([t for t in running if t.is_alive()]) >= args.jobs:
            time.sleep(0.5)
        thread = threading.Thread(target=run_lane, args=(name, args, set(args.cases), results, lock))
        thread.start()
        running.append(thread)
    for thread in running:
        thread.join()

    selected = args.cases or known
    ran = {case for case, _, _, _ in results}
    failed = [case for case, ok, _, _ in results if not ok] + [c for c in selected if c not in ran]
    print(f"run_vdev: {len(selected)} cases in {time.monotonic() - start:.0f} s of wall time, {args.jobs} devices "
          f"side by side")
    print(f"{len(selected) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
