#!/usr/bin/env python3
# ============================================================================
# counts_model_check.py : closing counts of a testbench trace against the model
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from ssbmodel import counts  # noqa: E402

INPUTS = 4


def read_trace(path):
    cycles = {}
    closes = []
    writes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            values = [int(field) for field in fields[1:]]
        except ValueError:
            raise SystemExit(f"{path}:{number}: unparsed line: {line}")
        if fields[0] == "C" and len(values) == 3 + 2 * INPUTS:
            cycles.setdefault(values[0], []).append(values[1:])
        elif fields[0] == "R" and len(values) == 3 + counts.COUNT_FIELDS:
            closes.append(values)
        elif fields[0] == "W" and len(values) == 3:
            writes.setdefault(values[0], []).append(values[1:])
        else:
            raise SystemExit(f"{path}:{number}: unparsed line: {line}")
    return cycles, closes, writes


def columns(rows):
    rows = np.array(rows, dtype=np.int64)
    valid = np.array([(rows[:, 0] >> i) & 1 for i in range(INPUTS)], dtype=bool)
    return rows[:, 2::2].T, rows[:, 3::2].T, valid, rows[:, 1]


def model_counts(rows, frame_cycles):
    records = counts.frame_records(*columns(rows), frame_cycles)
    return len(records), counts.integration_counts(records), counts.flags_of(records)


# The n-th write of a field is that of the n-th pass that holds the field.
# A closed integration has written every pass, and one cut by a DSP reset a
# prefix of them.
def check_writes(integration, rows, seen, frame_cycles, closed):
    passes = counts.table_writes(*columns(rows), frame_cycles)
    expected = {}
    for writes in passes:
        for field, value in writes:
            expected.setdefault(field, []).append(value)
    written = {}
    for field, value in seen:
        written.setdefault(field, []).append(value)
    problems = []
    for field in range(counts.COUNT_FIELDS):
        model = expected.get(field, [])
        design = written.get(field, [])
        if len(design) > len(model) or (closed and len(design) != len(model)):
            problems.append(f"field {field} written {len(design)} times, model {len(model)}")
        for number, (value, model_value) in enumerate(zip(design, model)):
            if value != model_value:
                problems.append(f"write {number} of field {field} is {value}, model {model_value}")
                break
    for problem in problems[:4]:
        print(f"FAIL integration {integration}: {problem}")
    return len(problems) != 0


def main():
    parser = argparse.ArgumentParser(description="compare every close of a trace with the model")
    parser.add_argument("trace")
    parser.add_argument("--frame-cycles", type=int, required=True)
    parser.add_argument("--min-closes", type=int, default=1)
    arguments = parser.parse_args()

    cycles, closes, writes = read_trace(arguments.trace)
    failures = 0
    closed = {values[0] for values in closes}
    for integration in sorted(writes):
        if integration not in cycles:
            print(f"FAIL table writes of integration {integration} with no cycles in the trace")
            failures += 1
        elif check_writes(integration, cycles[integration], writes[integration], arguments.frame_cycles,
                          integration in closed):
            failures += 1
    for integration, frames, flags, *words in closes:
        if integration not in cycles:
            print(f"FAIL close of integration {integration} with no cycles in the trace")
            failures += 1
            continue
        model_frames, model_words, model_flags = model_counts(cycles[integration], arguments.frame_cycles)
        if (frames, flags, words) != (model_frames, model_flags, model_words):
            print(f"FAIL integration {integration}: {frames} frames, flags {flags:04x}, counts {words}; "
                  f"model {model_frames} frames, flags {model_flags:04x}, counts {model_words}")
            failures += 1

    if len(closes) < arguments.min_closes:
        print(f"FAIL {len(closes)} closes in the trace, at least {arguments.min_closes} expected")
        failures += 1
    if any(values[0] not in writes for values in closes):
        print("FAIL a close with no table writes in the trace")
        failures += 1
    if failures:
        print(f"FAIL counts against the model: {failures} closes or integrations differ, of {len(closes)} closes")
        return 1
    print(f"PASS counts against the model: {len(closes)} closes, {sum(len(rows) for rows in writes.values())} "
          f"table writes of {len(writes)} integrations, {sum(len(rows) for rows in cycles.values())} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
