#!/usr/bin/env python3
# ============================================================================
# coverage_report_selftest.py : crafted coverage data through the gate
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "coverage"
OUT = ROOT / "build" / "coverage_selftest"

# The unit has 100 counted lines, and the waivers give a reason for ten
# lines from line 94, so both data sets are 99% hit or with a reason
MINIMUM = 90

# Case: data, scenarios log, exit it must give, and texts that its output,
# record and table must hold. Every FAIL line must hold one of the texts.
TABLE = [
    ("hit90.dat",     "scenarios.txt", 0, ["coverage: PASS 90.0% of 100 RTL lines hit (needs 90.0%), 99.0% hit or",
                                           "1 lines without a reason",
                                           "rtl/demo/demo_unit.sv:104: default: value <= 8'd0;", "NO REASON",
                                           "waivers.txt:6: rtl/demo/demo_unit.sv:/7'd127/",
                                           "waivers.txt:5: rtl/demo/demo_unit.sv:94-103  1 lines hit, first "
                                           "rtl/demo/demo_unit.sv:94",
                                           "scenarios run: 2, failing their own checks: resets"]),
    ("hit89.dat",     "scenarios.txt", 1, ["FAIL 89.0% of lines hit, below 90.0%",
                                           "coverage: FAIL 89.0% of 100 RTL lines hit (needs 90.0%), 99.0% hit or"]),
    ("unparsed.dat",  "scenarios.txt", 1, ["coverage: FAIL 90.0% of 100 RTL lines hit", "unparsed.dat:3: unparsed line"]),
    ("no_rtl.dat",    "scenarios.txt", 1, ["coverage: FAIL 0.0% of 0 RTL lines hit",
                                           "FAIL no line points of rtl/ in the data",
                                           "FAIL 0.0% of lines hit, below 90.0%"]),
    ("missing.dat",   "scenarios.txt", 1, ["coverage_report: FAIL no coverage data"]),
    ("hit90.dat",     "missing.txt",   1, ["coverage: FAIL 90.0% of 100 RTL lines hit", "FAIL no scenarios log"]),
]


def run(report, data, scenarios, index):
    folder = OUT / str(index)
    folder.mkdir(parents=True, exist_ok=True)
    record, table = folder / "record.txt", folder / "coverage.txt"
    for stale in (record, table):
        stale.unlink(missing_ok=True)
    command = [sys.executable, report, "report",
               "--data", str(CASES / data), "--source", str(CASES), "--waivers", str(CASES / "waivers.txt"),
               "--minimum", str(MINIMUM), "--scenarios-log", str(CASES / scenarios),
               "--table", str(table), "--record", str(record)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    text = result.stdout + result.stderr
    for path in (record, table):
        if path.exists():
            text += path.read_text()
    return result.returncode, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default=str(ROOT / "scripts" / "coverage_report.py"))
    arguments = parser.parse_args()
    failures = 0
    for index, (data, scenarios, status, expected) in enumerate(TABLE):
        code, text = run(arguments.report, data, scenarios, index)
        problems = []
        if code != status:
            problems.append(f"exit {code}, not {status}")
        if "Traceback" in text:
            problems.append("the report crashed")
        fail_lines = {line.strip() for line in text.splitlines() if "FAIL" in line}
        for wanted in expected:
            if wanted not in text:
                problems.append(f"no '{wanted}'")
        for line in fail_lines:
            if not any(wanted in line for wanted in expected):
                problems.append(f"unexpected line '{line}'")
        name = f"{data} with {scenarios}"
        if problems:
            failures += 1
            print(f"FAIL  {name}: " + "; ".join(problems))
            for line in text.splitlines()[-12:]:
                print(f"      {line}")
        else:
            verdict = next((line.strip() for line in text.splitlines() if line.startswith("coverage")), "")
            print(f"PASS  {name}: exit {code}, {verdict[:150]}")
    print(f"{len(TABLE) - failures} of {len(TABLE)} coverage gate cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
