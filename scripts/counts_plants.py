#!/usr/bin/env python3
# ============================================================================
# counts_plants.py : count testbenches run on planted faults
# ============================================================================

import argparse
import csv
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "counts_plants.csv"


# A plant may take several rows of one name, each replacing one text that
# must occur exactly once. A row with no file plants nothing in the RTL and
# runs the testbench with its flags alone.
def plant(rows, tree):
    for row in rows:
        if not row["file"]:
            continue
        path = tree / row["file"]
        text = path.read_text()
        hits = text.count(row["find"])
        if hits != 1:
            raise SystemExit(f"plant {row['name']}: the text to replace is found {hits} times in {row['file']}")
        path.write_text(text.replace(row["find"], row["replace"]))


def run(rows, source, work, timeout):
    row = rows[0]
    tree = work / row["name"]
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(source, tree / "rtl")
    plant(rows, tree)
    command = ["make", "-C", str(ROOT), row["target"], f"COUNTS_RTL={tree / 'rtl'}", f"COUNTS={tree / 'build'}",
               "COUNTS_JOBS=2", f"COUNTS_RUN_EXTRA={row['flags']}"]
    log = tree / "check.log"
    with log.open("w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    output = log.read_text(errors="replace")
    built = (tree / "build").exists() and not re.search(r"Exiting due to \d+ error", output)
    seen = re.search(row["expect"], output) is not None
    if status is None:
        verdict = "TIMED OUT"
    elif not built:
        verdict = "DOES NOT BUILD"
    elif status != 0 and seen:
        verdict = "caught"
    elif status != 0:
        verdict = "FAILED WITHOUT THE EXPECTED CHECK"
    else:
        verdict = "MISSED"
    first = next((line for line in output.splitlines() if re.search(row["expect"], line)), "")
    print(f"plant {row['name']} ({row['cover']}) {verdict}: {row['target']}")
    if first:
        print(f"    {first.strip()[:160]}")
    return verdict == "caught"


def main():
    parser = argparse.ArgumentParser(description="run the count testbenches on planted faults")
    parser.add_argument("names", nargs="*", help="plants to run, all when none")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL tree to plant in")
    arguments = parser.parse_args()

    plants = {}
    with TABLE.open(newline="") as handle:
        for row in csv.DictReader(handle):
            plants.setdefault(row["name"], []).append(row)
    unknown = set(arguments.names) - set(plants)
    if unknown:
        raise SystemExit(f"no plants named {', '.join(sorted(unknown))}")
    selected = [rows for name, rows in plants.items() if not arguments.names or name in arguments.names]
    if not selected:
        raise SystemExit("no plant to run")

    work = ROOT / "build" / "counts" / "plants"
    work.mkdir(parents=True, exist_ok=True)
    caught = sum(run(rows, arguments.rtl.resolve(), work, arguments.timeout) for rows in selected)
    print(f"{caught} passed, {len(selected) - caught} failed")
    return 0 if caught == len(selected) else 1


if __name__ == "__main__":
    sys.exit(main())
