#!/usr/bin/env python3
# ============================================================================
# check_all.py : run every CI check and count the results
# ============================================================================

import subprocess
import sys
import threading
import time
from pathlib import Path

import known_misses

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
        ("known-miss match",  "known-misses-selftest", 120),
        ("coverage gate",     "coverage-selftest", 120),
        ("unit testbenches",  "sim-units",   1800),
        ("more unit benches", "sim-units2",  3600),
        ("count testbenches", "sim-counts",   900),
        ("second DSP reset",  "sim-counts-second-reset", 600),
        ("long first frame",  "sim-counts-first-frame",  600),
    ],
    [
        ("top testbench",     "sim-top",     3600),
        ("lock loss sweep",   "sim-top-cal_lock_loss", 1800),
    ],
    [
        ("full synthesis",    "synth",       2400),
        ("pack",              "pack",        1200),
        ("boot testbench",    "sim-boot",    1800),
    ],
    [
        ("virtual devices",   "vdev-test",   3600),
    ],
]
LAST = [("planted faults", "faults", 3600)]
CHECKS = [check for lane in LANES for check in lane] + LAST


# A check listed in tests/known_misses.txt still runs. It is reported as a
# known miss, and does not fail the run, only when its log shows the named
# failure and no other failure line (scripts/known_misses.py). A pass is
# reported too, so the entry can be removed.
KNOWN_MISSES = known_misses.LIST


def main():
    selected = sys.argv[1:]
    misses, problems = known_misses.read_list()
    problems += [f"{KNOWN_MISSES.name}: {target} is no CI check" for target in misses
                 if target not in {check[1] for check in CHECKS}]
    log_folder = ROOT / "build" / "checks"
    log_folder.mkdir(parents=True, exist_ok=True)
    passed, failed, missed = [], [], []
    if problems:
        failed.append("known-miss list")
        print(f"FAIL  known-miss list: {len(problems)} problems in {KNOWN_MISSES.relative_to(ROOT)}", flush=True)
        for problem in problems:
            print(f"      {problem}")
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
        except OSError as error:
            status = "not run"
            log.write_text(f"make: {error}\n")
        seconds = time.monotonic() - start
        text = log.read_text(errors="replace")
        verdict, reasons = ("PASS", []) if status == 0 else ("FAIL", [])
        if target in misses:
            verdict, reasons = known_misses.judge(misses[target], status, text)
        with lock:
            if verdict == "PASS":
                passed.append(name)
                note = "  (listed as a known miss, now passing)" if target in misses else ""
                print(f"PASS  {name:<18} {seconds:7.1f} s{note}", flush=True)
            elif verdict == "MISS":
                missed.append(name)
                print(f"MISS  {name:<18} {seconds:7.1f} s  known miss: {misses[target].reason}", flush=True)
                print(f"      log: {log}, the named failure and no other failure line", flush=True)
            else:
                failed.append(name)
                listed = ", listed as a known miss but not failing as named" if target in misses else ""
                print(f"FAIL  {name:<18} {seconds:7.1f} s  (exit {status}{listed}); last lines of {log}:",
                      flush=True)
                for reason in reasons[:20]:
                    print(f"      {reason}")
                for line in text.splitlines()[-25:]:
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
