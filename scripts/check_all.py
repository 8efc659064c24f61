#!/usr/bin/env python3
# ============================================================================
# check_all.py : run every CI check and count the results
# ============================================================================

import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Checks: name, make target, time limit in seconds. The lanes run side by
# side, since synthesis takes one core while the testbenches take the rest;
# the planted faults run after all of them.
LANES = [
    [
        ("lint",              "lint",         600),
        ("model unit tests",  "model-test",   600),
        ("pin plan",          "pin-check",    120),
        ("timing checker",    "timing-selftest", 120),
        ("unit testbenches",  "sim-units",   1800),
        ("more unit benches", "sim-units2",  2700),
        ("count testbenches", "sim-counts",   900),
        ("second DSP reset",  "sim-counts-second-reset", 600),
        ("long first frame",  "sim-counts-first-frame",  600),
    ],
    [
        ("top testbench",     "sim-top",     2700),
        ("lock loss sweep",   "sim-top-cal_lock_loss", 1800),
    ],
    [
        ("full synthesis",    "synth",       2400),
        ("pack",              "pack",        1200),
        ("boot testbench",    "sim-boot",    1800),
    ],
    [
        ("virtual devices",   "vdev-test",   2400),
    ],
]
LAST = [("planted faults", "faults", 3600)]
CHECKS = [check for lane in LANES for check in lane] + LAST


# A check listed here still runs. Its failure is reported as a known miss
# with its reason and does not fail the run; a pass is reported too, so the
# entry can be removed.
KNOWN_MISSES = ROOT / "tests" / "known_misses.txt"


def known_misses():
    misses = {}
    if KNOWN_MISSES.exists():
        for line in KNOWN_MISSES.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                target, _, reason = line.partition(":")
                misses[target.strip()] = reason.strip()
    return misses


def main():
    selected = sys.argv[1:]
    misses = known_misses()
    log_folder = ROOT / "build" / "checks"
    log_folder.mkdir(parents=True, exist_ok=True)
    passed, failed, missed = [], [], []
    lock = threading.Lock()

    def run(name, target, limit):
        log = log_folder / f"{target}.log"
        start = time.monotonic()
        try:
            with log.open("w") as handle:
                status = subprocess.run(["make", "--no-print-directory", target], cwd=ROOT,
                                        stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        seconds = time.monotonic() - start
        with lock:
            if status == 0:
                passed.append(name)
                note = "  (listed as a known miss, now passing)" if target in misses else ""
                print(f"PASS  {name:<18} {seconds:7.1f} s{note}", flush=True)
            elif target in misses:
                missed.append(name)
                print(f"MISS  {name:<18} {seconds:7.1f} s  known miss: {misses[target]}", flush=True)
                print(f"      log: {log}", flush=True)
            else:
                failed.append(name)
                print(f"FAIL  {name:<18} {seconds:7.1f} s  (exit {status}); last lines of {log}:", flush=True)
                lines = log.read_text(errors="replace").splitlines()
                for line in lines[-25:]:
                    print(f"      {line}")

    def run_lane(lane):
        for name, target, limit in lane:
            if not selected or target in selected:
                run(name, target, limit)

    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    run_lane(LAST)

    if missed:
        print(f"known misses, run and failing as listed in {KNOWN_MISSES.relative_to(ROOT)}: "
              + ", ".join(missed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
