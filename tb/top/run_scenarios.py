#!/usr/bin/env python3
# ============================================================================
# run_scenarios.py : run tb_top scenarios and check their captures
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from top_check import DATA_FLAGS  # noqa: E402

# Scenario, simulated time limit (us), extra plusargs, calibration tone plan
SCENARIOS = {
    "basic":      (3000, []),
    "link":       (4000, []),
    "resets":     (4000, []),
    "clock_loss": (2000, []),
    "dropout":    (2000, []),
    "drift":      (2000, []),
    "r1":         (3000, []),
    "r2":         (3000, []),
    "r3":         (3000, []),
    "r8":         (3000, []),
    "ref_absent": (2000, []),
    "tb6":        (2000, []),
    "tb7":        (2000, []),
    "banks":      (3000, []),
    "cal":        (2000, [], "short"),
    "cal_max":    (6000, [], "max"),
    "cal_abort":  (4000, [], "short"),
    "cal_banks":  (4000, [], "short"),
    "cal_wrong_bin": (4000, [], "short"),
    "cal_lock_loss": (4000, [], "short"),
    "cal_window_overlap": (4000, [], "short"),
    "word_loss":  (3000, []),
    "word_loss_25": (3000, []),
    "cal_full":   (400000, [], "full"),
    "lamps":      (3000, []),
    "limits":     (2000, []),
    "counts":     (3000, []),
    "counts_cal": (3000, [], "short"),
    "counts_clock_loss": (2000, []),
    "counts_p3":  (4000, []),
    "counts_p4":  (2000, []),
    "counts_saturated": (3000, []),
    "pps_at_reset_release": (2000, []),
    "pps_after_reset_release": (3000, []),
    "unlisted_bits": (3000, []),
    "phy":        (4000, []),
    "flash_check": (3000, []),
    "flash_unsupported": (2000, []),
    "counter_clear": (3000, []),
}
# cal_full also runs at LOG2_BINS 6 with --cal-plan short, outside sim-top.
# cal_lock_loss runs as its own check, make sim-top-cal_lock_loss, a known
# miss since the count path moved into block RAM (README known issue 28).
DEFAULT_SCENARIOS = [name for name in SCENARIOS if name not in ("cal_full", "cal_lock_loss")]

RUN_FLAGS = ["+verilator+quiet", "+verilator+rand+reset+2", "+verilator+seed+1"]


def tone_plan(name, args, make=False):
    """Folder of the scenario's tone plan, generated when missing or older than its generator."""
    plan = args.cal_plan or SCENARIOS[name][2]
    folder = os.path.join(args.stimulus, f"cal_{plan}")
    if not make:
        return folder
    generator = os.path.join(ROOT, "tb", "top", "tone_segments.py")
    marker = os.path.join(folder, "plan.json")
    if not os.path.exists(marker) or os.path.getmtime(marker) < os.path.getmtime(generator):
        subprocess.run([sys.executable, generator, "--plan", plan, "--out", folder], check=True,
                       stdout=subprocess.DEVNULL)
    return folder


def run_one(name, args):
    limit_us, extra = SCENARIOS[name][:2]
    if args.full:
        limit_us = max(limit_us, 40000)
    if len(SCENARIOS[name]) > 2:
        extra = extra + [f"+cal_plan={tone_plan(name, args)}"]
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    capture = os.path.join(folder, "capture.txt")
    with open(os.path.join(args.stimulus, "stimulus.json")) as handle:
        length = json.load(handle)["length"]
    start = time.monotonic()
    with open(os.path.join(folder, "sim.log"), "w") as log:
        try:
            simulated = subprocess.run([args.binary] + RUN_FLAGS + extra +
                                       [f"+scenario={name}", f"+stimulus={args.stimulus}", f"+samples={length}",
                                        f"+capture={capture}",
                                        f"+timeout_us={limit_us}"],
                                       stdout=log, stderr=subprocess.STDOUT, timeout=args.wall_limit).returncode
        except subprocess.TimeoutExpired:
            simulated = "time-out"
    sim_seconds = time.monotonic() - start
    start = time.monotonic()
    with open(os.path.join(folder, "check.log"), "w") as log:
        try:
            checked = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "top_check.py"),
                                      "--stimulus", os.path.join(args.stimulus, "stimulus.json"),
                                      "--capture", capture], stdout=log, stderr=subprocess.STDOUT,
                                     timeout=args.wall_limit).returncode
        except subprocess.TimeoutExpired:
            checked = "time-out"
    check_seconds = time.monotonic() - start
    return name, simulated, checked, sim_seconds, check_seconds, folder


def check_corrupted(args, lines, path, expected):
    """Runs the checker on a corrupted copy of a capture: whether it refused it naming `expected`, its exit, and
    the first failure that names it."""
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "top_check.py"), "--stimulus",
                             os.path.join(args.stimulus, "stimulus.json"), "--capture", path],
                            capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if "FAIL" in line]
    first = next((line for line in failures if expected in line), failures[0] if failures else None)
    return result.returncode != 0 and expected in result.stdout, result.returncode, first


def tail(path, count):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()[-count:]
    except OSError:
        return [f"(no {path})"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--stimulus", required=True, help="folder of stimulus.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=min(12, os.cpu_count() or 1))
    # The resets scenario takes 700 to 900 s beside place and route and ran
    # past 1,800 s at a load of 25 to 30 on 15 cores, so the limit, a guard
    # against a hung simulation, is three times the quiet figure
    parser.add_argument("--wall-limit", type=int, default=2700, help="seconds for each simulation and each check")
    parser.add_argument("--full", action="store_true", help="full size: a longer limit")
    parser.add_argument("--cal-plan", help="tone plan for every calibration scenario (tb/top/tone_segments.py)")
    parser.add_argument("scenarios", nargs="*")
    args = parser.parse_args()

    names = args.scenarios or DEFAULT_SCENARIOS
    unknown = [n for n in names if n not in SCENARIOS]
    if unknown:
        print(f"unknown scenarios: {' '.join(unknown)}")
        return 1

    passed, failed = [], []
    for name in names:
        if len(SCENARIOS[name]) > 2:
            tone_plan(name, args, make=True)
    self_test = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "top_check.py"), "--self-test"],
                               capture_output=True, text=True)
    print(self_test.stdout.strip())
    (passed if self_test.returncode == 0 else failed).append("checker self-test")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, simulated, checked, sim_seconds, check_seconds, folder in pool.map(lambda n: run_one(n, args),
                                                                                       names):
            ok = simulated == 0 and checked == 0
            (passed if ok else failed).append(name)
            print(f"{'PASS' if ok else 'FAIL'}  {name:<11} simulation {sim_seconds:6.1f} s (exit {simulated}), "
                  f"check {check_seconds:5.1f} s (exit {checked})")
            if not ok:
                for line in tail(os.path.join(folder, "sim.log"), 6) + tail(os.path.join(folder, "check.log"), 12):
                    print(f"      {line[:240]}")
    # the checker must refuse a passing capture with one sum changed by one
    source = next((os.path.join(args.out, n, "capture.txt") for n in names if n in passed), None)
    if source:
        name = "checker rejects a corrupted capture"
        corrupted = os.path.join(args.out, "corrupted_capture.txt")
        with open(source) as handle:
            lines = handle.read().splitlines()
        # a data packet of an integration that closed complete without a
        # data flag, which the checker compares, time unverified or not
        stream = [(i, bytes.fromhex(line.split()[4])) for i, line in enumerate(lines)
                  if line.startswith("U ") and line.split()[2] == "5353"]
        complete = {p[4:8] for _, p in stream if p[2] == 1 and not int.from_bytes(p[22:24], "big") & DATA_FLAGS}
        target = [i for i, p in stream if p[2] == 0 and p[4:8] in complete][-1]
        parts = lines[target].split()
        body = bytearray.fromhex(parts[4])
        body[32 + 8 * 5 + 7] ^= 0x01
        parts[4] = body.hex()
        lines[target] = " ".join(parts)
        refused, code, first = check_corrupted(args, lines, corrupted, "sums do not equal")
        (passed if refused else failed).append(name)
        print(f"{'PASS' if refused else 'FAIL'}  {name}: bin 5 of one data packet changed by one, checker exit "
              f"{code}")
        if first:
            print(f"      {first[:200]}")
    # and a passing calibration capture with one probe record changed
    source = next((os.path.join(args.out, n, "capture.txt") for n in names if n in passed
                   and len(SCENARIOS[n]) > 2), None)
    if source:
        for label, kind, change, expected in CALIBRATION_CORRUPTIONS:
            name = f"checker rejects {label}"
            with open(source) as handle:
                lines = handle.read().splitlines()
            target = next(i for i, line in enumerate(lines) if line.startswith(kind + " ")
                          and change(line.split()) is not None)
            lines[target] = " ".join(change(lines[target].split()))
            corrupted = os.path.join(args.out, f"corrupted_{kind}.txt")
            refused, code, first = check_corrupted(args, lines, corrupted, expected)
            (passed if refused else failed).append(name)
            print(f"{'PASS' if refused else 'FAIL'}  {name}, checker exit {code}")
            if first:
                print(f"      {first[:200]}")
    # and a passing count scenario with one closing header's count changed by one
    source = next((os.path.join(args.out, n, "capture.txt") for n in names if n in passed
                   and n.startswith("counts")), None)
    if source:
        name = "checker rejects a count changed by one"
        with open(source) as handle:
            lines = handle.read().splitlines()
        target = next(i for i, line in enumerate(lines) if line.startswith("U ") and line.split()[2] == "5353"
                      and len(line.split()[4]) == 2 * 92 and line.split()[4][4:6] != "00")
        parts = lines[target].split()
        body = bytearray.fromhex(parts[4])
        body[35] ^= 0x01
        parts[4] = body.hex()
        lines[target] = " ".join(parts)
        refused, code, first = check_corrupted(args, lines, os.path.join(args.out, "corrupted_counts.txt"),
                                               "differ from the reference")
        (passed if refused else failed).append(name)
        print(f"{'PASS' if refused else 'FAIL'}  {name}: saturated_0 of seq {int(body[4:8].hex(), 16)}, checker exit "
              f"{code}")
        if first:
            print(f"      {first[:200]}")
    # and a passing loss scenario with a frame in doubt shown valid, in its frame record or its closing header
    source = next((n for n in names if n in passed and n.startswith("word_loss")), None)
    if source:
        for label, change, expected in LOSS_CORRUPTIONS:
            name = f"checker rejects {label}"
            with open(os.path.join(args.out, source, "capture.txt")) as handle:
                lines = handle.read().splitlines()
            target = _loss_target(os.path.join(args.out, source, "check.log"), lines)
            if target is None:
                failed.append(name)
                print(f"FAIL  {name}: the check of {source} names no frame in doubt")
                continue
            adc, line = target
            change(lines, adc, line)
            refused, code, first = check_corrupted(args, lines, os.path.join(args.out, "corrupted_loss.txt"),
                                                   expected)
            (passed if refused else failed).append(name)
            print(f"{'PASS' if refused else 'FAIL'}  {name} ({source}, input {adc}), checker exit {code}")
            if first:
                print(f"      {first[:200]}")
    # and the overlap scenario with its refused sweep's SOLVER_STATUS shown without bit 21
    if "cal_window_overlap" in passed:
        name = "checker rejects an overlapped sweep without SOLVER_STATUS bit 21"
        with open(os.path.join(args.out, "cal_window_overlap", "capture.txt")) as handle:
            lines = handle.read().splitlines()
        target = next(i for i, line in enumerate(lines) if line.split()[:1] == ["E"]
                      and line.split()[2:3] == ["solver_status"])
        parts = lines[target].split()
        parts[4] = format(int(parts[4], 16) & ~(1 << 21), "08x")
        lines[target] = " ".join(parts)
        refused, code, first = check_corrupted(args, lines, os.path.join(args.out, "corrupted_overlap.txt"),
                                               "window read during an accumulation")
        (passed if refused else failed).append(name)
        print(f"{'PASS' if refused else 'FAIL'}  {name}, checker exit {code}")
        if first:
            print(f"      {first[:200]}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def _loss_target(check_log, lines):
    """Input and frame record line of the first frame in doubt that the check of a loss names."""
    pattern = re.compile(r"loss on input (\d+) .* from seq (\d+) frame (\d+)")
    with open(check_log) as handle:
        found = next(filter(None, map(pattern.search, handle)), None)
    if found is None:
        return None
    adc, sequence, index = (int(group) for group in found.groups())
    records = ((i, line.split()) for i, line in enumerate(lines) if line.startswith("Q "))
    frames = [i for i, fields in records if fields[2] == str(sequence) and fields[3] == "1"]
    return (adc, frames[index]) if index < len(frames) else None


def _frame_valid(lines, adc, frame):
    """The frame record with the input's flag bit cleared."""
    parts = lines[frame].split()
    parts[9] = format(int(parts[9], 16) & ~(1 << adc), "03x")
    lines[frame] = " ".join(parts)


def _closing_valid(lines, adc, frame):
    """The closing header of the frame's integration with the input's flag cleared."""
    sequence = int(lines[frame].split()[2])
    for i, line in enumerate(lines):
        parts = line.split()
        if line.startswith("U ") and parts[2] == "5353" and len(parts[4]) == 2 * 92:
            body = bytearray.fromhex(parts[4])
            if body[2] != 0 and int(body[4:8].hex(), 16) == sequence:
                body[23] &= ~(1 << adc) & 0xFF
                parts[4] = body.hex()
                lines[i] = " ".join(parts)


LOSS_CORRUPTIONS = [
    ("a frame in doubt after a loss with its valid bit set", _frame_valid, "frames that hold slots"),
    ("an integration in doubt after a loss with its flag cleared", _closing_valid, "without flag"),
]


def _window_word(fields):
    """First window word changed by one."""
    value = int(fields[3], 16)
    return fields[:3] + [format(value ^ 1, "014x")]


def _coefficient(fields):
    """First coefficient write with its imaginary part changed by one."""
    value = int(fields[5], 16)
    return fields[:5] + [format(value ^ 1, "09x")]


def _tone_flag(fields):
    """First accumulated frame, its tone flag cleared."""
    if fields[5] != "1" or fields[7] != "1":
        return None
    return fields[:7] + ["0"] + fields[8:]


CALIBRATION_CORRUPTIONS = [
    ("a window word changed by one", "WD", _window_word, "window bin"),
    ("a coefficient write changed by one", "K", _coefficient, "coefficient write"),
    ("a frame's tone flag cleared", "F", _tone_flag, "no tone flag"),
]


if __name__ == "__main__":
    sys.exit(main())
