#!/usr/bin/env python3
# ============================================================================
# check_timing_selftest.py : crafted nextpnr excerpts through check_timing.py
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_timing"

# Case: log, routed netlist, and the ERROR lines it must give (each text
# must open exactly one of them, and no other ERROR line may appear)
TABLE = [
    ("good.log",               "good_routed.json",             []),
    ("clock_fail.log",         "good_routed.json",             ["clock sys_clk: 121.36 MHz (FAIL"]),
    ("clock_missing.log",      "good_routed.json",             ["clock rgmii_rxc: no 'Max frequency' line"]),
    ("hold.log",               "good_routed.json",             ["hold: ERROR: Hold/min time violation"]),
    ("crossing_over.log",      "good_routed.json",             ["crossing ctrl_clk -> cap_clk[0]: 8.64 ns over 8.0 ns"]),
    ("pair_fail.log",          "good_routed.json",             ["pair sys_clk -> sys_clk: 238.10 MHz, FAIL"]),
    ("unparsed_delay.log",     "good_routed.json",             ["unparsed report line: Info: Max delay posedge dsp_clk"]),
    ("unparsed_frequency.log", "good_routed.json",             ["clock cap_clk[2]: no 'Max frequency' line",
                                                                "unparsed report line: Info: Max frequency for clock '$glbnet$cap_clk[2]'"]),
    ("good.log",               "multiplier_clock_routed.json", ["multiplier calibration.product[1]: REG_OUTPUT_CLK on CLK1"]),
    ("good.log",               "missing_routed.json",          ["multipliers: 2 placed and no routed netlist"]),
]

# Cases that stop before the report, with the message they must print
STOPS = [
    ("not_routed.log", "no 'Routing complete' line"),
]


def run(checker, log, netlist):
    command = [sys.executable, str(checker), str(CASES / log), "--netlist", str(CASES / netlist)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checker", default=str(ROOT / "scripts" / "check_timing.py"))
    arguments = parser.parse_args()
    failures = 0

    # Every crafted log is in a case
    listed = {log for log, _, _ in TABLE} | {log for log, _ in STOPS}
    for path in sorted(CASES.glob("*.log")):
        if path.name not in listed:
            print(f"FAIL  {path.name}: in {CASES.name} and in no case")
            failures += 1

    for log, netlist, expected in TABLE:
        status, output = run(arguments.checker, log, netlist)
        errors = [line[len("ERROR "):] for line in output.splitlines() if line.startswith("ERROR ")]
        problems = []
        if expected and status != 1:
            problems.append(f"exit {status}, not 1")
        if not expected and status != 0:
            problems.append(f"exit {status}, not 0")
        if "Traceback" in output:
            problems.append("checker crashed")
        for text in expected:
            if sum(error.startswith(text) for error in errors) != 1:
                problems.append(f"no single ERROR line '{text}'")
        for error in errors:
            if not any(error.startswith(text) for text in expected):
                problems.append(f"unexpected ERROR line '{error}'")
        name = f"{log} + {netlist}"
        if problems:
            failures += 1
            print(f"FAIL  {name}: " + "; ".join(problems))
            for line in output.splitlines()[-12:]:
                print(f"      {line}")
        elif expected:
            print(f"PASS  {name}: exit {status}, " + " | ".join(errors))
        else:
            print(f"PASS  {name}: exit 0, no error")

    for log, message in STOPS:
        status, output = run(arguments.checker, log, "good_routed.json")
        if status != 0 and message in output and "Traceback" not in output:
            print(f"PASS  {log}: exit {status}, {output.strip()}")
        else:
            failures += 1
            print(f"FAIL  {log}: exit {status}, '{message}' not printed")

    cases = len(TABLE) + len(STOPS)
    print(f"{cases - failures} of {cases} timing checker cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
