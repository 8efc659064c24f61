#!/usr/bin/env python3
# ============================================================================
# known_misses_selftest.py : crafted logs through the known-miss match
# ============================================================================

import sys
from pathlib import Path

import known_misses

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "known_misses"

# Lines added to a case's log
SEGFAULT         = ["Segmentation fault (core dumped)", "make: *** [mk/demo.mk:12: demo-check] Error 139"]
TRACEBACK        = ["Traceback (most recent call last):", '  File "scripts/demo_check.py", line 40, in <module>',
                    "KeyError: 'slot'"]
NO_BINARY        = ["make: build/demo/Vtb_demo: No such file or directory"]
DEMO_MISMATCH    = ["ERROR cycle 5120, demo: table write mismatch at slot 3 field 2, 17 against 16"]
DEMO_TIME_OUT    = ["ERROR cycle 90000, demo: time-out waiting for the reply"]
TABLE_WRITE      = ["ERROR cycle 51207, random traffic, longer first frames: table write of 7 at slot 4 field 2, "
                    "expected 6 at slot 4 field 2"]
THREE_ASSERTIONS = ["3 RTL assertion failures in build/counts/groups/first_frame.log"]
MODEL_MISMATCH   = ["      top_check cal_lock_loss: FAIL integration seq 12: sums do not equal the model's in 3 bins",
                    "      top_check cal_lock_loss: 30 integrations, 9 failures"]
SWEEP_HANG       = ["FAIL  cal_lock_loss simulation 1800.0 s (exit time-out), check   3.1 s (exit 1)"]
BENCH_TIME_LIMIT = ["      4000.000 us: host ERROR: time-out after 4000 us"]

# Case: list, log, exit status, lines added, lines dropped (those that start
# with the text or one of the texts), and the verdict it must give
TABLE = [
    ("named failure alone",                 "list.txt", "demo_named.txt", 2, [], None, "MISS"),
    ("listed check passes",                 "list.txt", "demo_named.txt", 0, [], None, "PASS"),
    ("time-out",                            "list.txt", "demo_named.txt", "time-out", [], None, "FAIL"),
    ("killed by SIGSEGV",                   "list.txt", "demo_named.txt", -11, [], None, "FAIL"),
    ("killed by SIGKILL",                   "list.txt", "demo_named.txt", -9, [], None, "FAIL"),
    ("make not found",                      "list.txt", "demo_named.txt", "not run", [], None, "FAIL"),
    ("segmentation fault in the log",       "list.txt", "demo_named.txt", 2, SEGFAULT, None, "FAIL"),
    ("Python traceback in the log",         "list.txt", "demo_named.txt", 2, TRACEBACK, None, "FAIL"),
    ("missing binary in the log",           "list.txt", "demo_named.txt", 2, NO_BINARY, None, "FAIL"),
    ("named failure and a mismatch",        "list.txt", "demo_named.txt", 2, DEMO_MISMATCH, None, "FAIL"),
    ("named failure and a time-out line",   "list.txt", "demo_named.txt", 2, DEMO_TIME_OUT, None, "FAIL"),
    ("named failure missing",               "list.txt", "demo_named.txt", 2, DEMO_MISMATCH, "ERROR cycle 4411",
     "FAIL"),
    ("closing line missing",                "list.txt", "demo_named.txt", 2, [], "FAIL demo", "FAIL"),
    ("exit without a failure line",         "list.txt", "demo_named.txt", 2, [], ("ERROR", "FAIL", "make"),
     "FAIL"),
    ("empty log",                           "list.txt", "demo_empty.txt", 2, [], None, "FAIL"),
    ("unparsed log",                        "list.txt", "demo_unparsed.txt", 2, [], None, "FAIL"),
    ("first frame, named failure",          "known_misses.txt", "first_frame_named.txt", 2, [], None, "MISS"),
    ("first frame, a table write wrong",    "known_misses.txt", "first_frame_named.txt", 2, TABLE_WRITE, None,
     "FAIL"),
    ("first frame, one assertion less",     "known_misses.txt", "first_frame_named.txt", 2, THREE_ASSERTIONS, "4 RTL",
     "FAIL"),
    ("lock loss, named failure",            "known_misses.txt", "cal_lock_loss_named.txt", 2, [], None, "MISS"),
    ("lock loss, a model mismatch",         "known_misses.txt", "cal_lock_loss_named.txt", 2, MODEL_MISMATCH,
     "      top_check cal_lock_loss: 30 integrations", "FAIL"),
    ("lock loss, simulation time-out",      "known_misses.txt", "cal_lock_loss_named.txt", 2, SWEEP_HANG,
     "FAIL  cal_lock_loss", "FAIL"),
    ("lock loss, bench time limit",         "known_misses.txt", "cal_lock_loss_named.txt", 2, BENCH_TIME_LIMIT,
     None, "FAIL"),
]

# Each target is the first of its case's log
TARGETS = {"list.txt": "demo-check", "first_frame_named.txt": "sim-counts-first-frame",
           "cal_lock_loss_named.txt": "sim-top-cal_lock_loss"}


def case_log(name, added, dropped):
    lines = (CASES / name).read_text(errors="replace").splitlines()
    if dropped is not None:
        lines = [line for line in lines if not line.startswith(dropped)]
    return "\n".join(lines + added) + "\n"


def main():
    failures = 0

    # Every crafted file is in a case
    used = {list_name for _, list_name, *_ in TABLE} | {log for _, _, log, *_ in TABLE} | {"bad_list.txt"}
    for path in sorted(CASES.glob("*.txt")):
        if path.name not in used:
            print(f"FAIL  {path.name}: in {CASES.name} and in no case")
            failures += 1

    # A list whose lines do not parse
    entries, problems = known_misses.read_list(CASES / "bad_list.txt")
    if len(problems) == 4 and "demo-check" in entries:
        print(f"PASS  list with unparsed lines: {len(problems)} problems")
        for problem in problems:
            print(f"      {problem}")
    else:
        failures += 1
        print(f"FAIL  list with unparsed lines: {problems}, expected 4")

    lists = {}
    for list_name in ("list.txt", "known_misses.txt"):
        path = known_misses.LIST if list_name == "known_misses.txt" else CASES / list_name
        lists[list_name], problems = known_misses.read_list(path)
        if problems:
            failures += 1
            print(f"FAIL  {list_name} does not parse: {'; '.join(problems)}")

    for name, list_name, log, status, added, dropped, expected in TABLE:
        target = TARGETS.get(log) or TARGETS[list_name]
        entry = lists[list_name].get(target)
        if entry is None:
            failures += 1
            print(f"FAIL  {name}: no entry for {target} in {list_name}")
            continue
        verdict, reasons = known_misses.judge(entry, status, case_log(log, added, dropped))
        shown = f"exit {status}, {verdict}" + (f": {reasons[0]}" if reasons else "")
        if verdict == expected:
            print(f"PASS  {name}: {shown}")
        else:
            failures += 1
            print(f"FAIL  {name}: {shown}, expected {expected}")
            for reason in reasons[1:8]:
                print(f"      {reason}")

    cases = len(TABLE) + 1
    print(f"{cases - failures} of {cases} known-miss cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
