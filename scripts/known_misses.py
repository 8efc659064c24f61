#!/usr/bin/env python3
# ============================================================================
# known_misses.py : known-miss list and the failure signature match
# ============================================================================

import re
import signal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIST = ROOT / "tests" / "known_misses.txt"

# ----------------------------------------------------------------------------
# Failure lines
# ----------------------------------------------------------------------------
# A line of a check's log is a failure line when one of these matches it. The
# Verilator pattern is anchored to the start of the line, because make
# echoes recipes that grep for the same words.
FAILURE_LINES = [
    ("Verilator",   r"^\s*(\[\d+\] )?%(Error|Fatal)\b"),
    ("testbench",   r"\bFAIL\b|\bERROR\b|(?i:\bmismatch)"),
    ("count",       r"\b[1-9]\d*( [\w-]+){0,3} (errors?|failures?|failed)\b"),
    ("make",        r"^make(\[\d+\])?: \*\*\*"),
    ("Python",      r"^Traceback \(most recent call last\)|^(\w+\.)*\w*(Error|Exception)\b(:|$)"),
    ("time-out",    r"(?i:\btime-?out\b|\btimed out\b)"),
    ("crash",       r"Segmentation fault|core dumped|\bAborted\b|\bKilled\b|Bus error|Illegal instruction|"
                    r"Floating point exception|terminate called"),
    ("missing",     r"No such file or directory|command not found|No rule to make target|(?i:\bcannot open\b)|"
                    r"can't open|Permission denied"),
]
FAILURE_PATTERNS = [(kind, re.compile(pattern)) for kind, pattern in FAILURE_LINES]


def failure_kind(line):
    return next((kind for kind, pattern in FAILURE_PATTERNS if pattern.search(line)), None)


# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------
# An entry is "TARGET: REASON" on one line, followed by its signature, one
# indented "error REGEX" line for each failure line that the named failure
# prints
class Entry:
    def __init__(self, target, reason, number):
        self.target, self.reason, self.number = target, reason, number
        self.errors = []


def read_list(path=LIST):
    """Entries by target, and the problems of lines that do not parse."""
    entries, problems, entry = {}, [], None
    if not path.exists():
        return entries, problems
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if raw[0].isspace():
            keyword, _, pattern = line.partition(" ")
            if entry is None or keyword != "error" or not pattern.strip():
                problems.append(f"{path.name}:{number}: unparsed line '{line[:80]}'")
                continue
            try:
                entry.errors.append(re.compile(pattern.strip()))
            except re.error as error:
                problems.append(f"{path.name}:{number}: bad expression ({error})")
            continue
        target, colon, reason = line.partition(":")
        if not colon or not target.strip() or " " in target.strip() or not reason.strip():
            problems.append(f"{path.name}:{number}: unparsed line '{line[:80]}'")
            entry = None
            continue
        entry = Entry(target.strip(), reason.strip(), number)
        entries[entry.target] = entry
    for entry in entries.values():
        if not entry.errors:
            problems.append(f"{path.name}:{entry.number}: {entry.target} names no failure line")
    return entries, problems


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def judge(entry, status, text):
    """PASS, MISS or FAIL for a listed check, from its exit status and log, with the lines that decided it."""
    if status == "time-out":
        return "FAIL", ["time-out, which is never the named failure"]
    if not isinstance(status, int):
        return "FAIL", [f"{status}, which is never the named failure"]
    if isinstance(status, int) and status < 0:
        name = signal.Signals(-status).name if -status in signal.valid_signals() else str(-status)
        return "FAIL", [f"killed by signal {name}, which is never the named failure"]
    if status == 0:
        return "PASS", []
    if not entry.errors:
        return "FAIL", ["the entry names no failure line"]

    failures = [(line, failure_kind(line)) for line in text.splitlines()]
    failures = [(line, kind) for line, kind in failures if kind]
    problems = []
    for pattern in entry.errors:
        if not any(pattern.search(line) for line, _ in failures):
            problems.append(f"named failure line missing: {pattern.pattern}")
    for line, kind in failures:
        if not any(pattern.search(line) for pattern in entry.errors):
            problems.append(f"{kind} line outside the named failure: {line.strip()[:200]}")
    if not failures:
        problems.append(f"exit {status} and no failure line in the log")
    return ("FAIL", problems) if problems else ("MISS", [])
