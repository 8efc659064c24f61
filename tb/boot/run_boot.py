#!/usr/bin/env python3
# ============================================================================
# run_boot.py : run the tb_boot scenarios and the image format check
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# The image generator is imported from the source tree, which must stay free
# of compiled files
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import boot_images  # noqa: E402

# Name, scenario, simulated time limit (us), extra plusargs, expected to fail
# with this text in its log (the planted fault), or None
# Longest first, so that two jobs finish together
RUNS = [
    ("power_cut", "power_cut", 12000, [], None),
    ("keepalive", "keepalive", 8000, [], None),
    ("bad_image", "bad_image", 8000, [], None),
    ("confirm",   "confirm",   8000, [], None),
    ("update",    "update",    8000, [], None),
    ("planted: configuration ignores the CRC", "bad_image", 8000, ["+plant=crc_ignored", "+stop_at_error"],
     "host ERROR: REBOOT into the bad-CRC image"),
    ("truncated", "truncated", 8000, [], None),
    ("power_up",  "power_up",  8000, [], None),
    ("no_jump",   "no_jump",   8000, ["+fallback=none"], None),
    ("reboot_busy", "reboot_busy", 8000, [], None),
    ("control_reset_busy", "control_reset_busy", 8000, [], None),
    ("small_flash", "small_flash", 8000, [], None),
]

RUN_FLAGS = ["+verilator+quiet", "+verilator+rand+reset+2", "+verilator+seed+1"]

DEVICE_FRAMES = 13294


def folder_name(name):
    return name.split(":")[0].replace(" ", "_")


def run_one(run, args):
    name, scenario, limit_us, extra, expected_failure = run
    folder = os.path.join(args.out, folder_name(name))
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "sim.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run([args.binary] + RUN_FLAGS + args.plusargs.split() + extra +
                                  [f"+scenario={scenario}", f"+images={args.images}",
                                   f"+capture={os.path.join(folder, 'capture.txt')}", f"+timeout_us={limit_us}"],
                                  stdout=log, stderr=subprocess.STDOUT, timeout=args.wall_limit).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            code = f"not run: {error.strerror}"
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    finished = "tb_boot: scenario" in text and "finished" in text
    if expected_failure is None:
        ok = code == 0 and finished and "host ERROR" not in text
    else:
        ok = code != 0 and isinstance(code, int) and finished and expected_failure in text
    return name, ok, code, seconds, text.splitlines()


def image_format_check(args):
    """The scenario images against the Project Trellis reader: three must load, the bad-CRC one must not."""
    tool = shutil.which("ecpunpack")
    if tool is None:
        return "image format against ecpunpack", False, "-", 0.0, ["ecpunpack not found"]
    start = time.monotonic()
    folder = os.path.join(args.out, "format")
    os.makedirs(folder, exist_ok=True)
    images = boot_images.images()
    lines = []
    ok = True
    for name, usercode, want_ok in (("golden", "474c4431", True), ("primary", "50524d31", True),
                                    ("primary_new", "50524d31", True), ("primary_bad_crc", None, False)):
        path = os.path.join(folder, f"{name}.bit")
        with open(path, "wb") as handle:
            handle.write(images[name])
        result = subprocess.run([tool, path, os.path.join(folder, f"{name}.config")],
                                capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        if want_ok:
            passed = (result.returncode == 0 and "program DONE" in output
                      and f"USERCODE to 0x{usercode}" in output)
        else:
            passed = result.returncode != 0 and "crc fail" in output
        ok = ok and passed
        last = [line for line in output.splitlines() if line.strip()][-1:] or ["(no output)"]
        lines.append(f"{name}.hex, {len(images[name])} bytes: ecpunpack exit {result.returncode}, {last[0][:150]}")
    return "image format against ecpunpack", ok, "-", time.monotonic() - start, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--images", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall-limit", type=int, default=600, help="seconds for each simulation")
    parser.add_argument("--plusargs", default="", help="added to every simulation, e.g. +reference")
    parser.add_argument("runs", nargs="*", help="names of runs (default all)")
    args = parser.parse_args()

    runs = [run for run in RUNS if not args.runs or folder_name(run[0]) in args.runs]
    if args.runs and len(runs) != len(args.runs):
        print(f"unknown runs in {' '.join(args.runs)}")
        return 1
    passed, failed = [], []
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(image_format_check, args)] + [pool.submit(run_one, run, args) for run in runs]
        for future in futures:
            name, ok, code, seconds, log = future.result()
            (passed if ok else failed).append(name)
            print(f"{'PASS' if ok else 'FAIL'}  {name:<40} {seconds:6.1f} s (exit {code})")
            summary = [line for line in log if line.startswith("tb_boot:") or "host ERROR" in line
                       or "ecpunpack" in line]
            for line in (summary if ok else log[-25:])[-12:]:
                print(f"      {line[:200]}")
    print(f"run_boot: {len(runs) + 1} checks in {time.monotonic() - start:.0f} s of wall time, {args.jobs} jobs")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
