#!/usr/bin/env python3
# ============================================================================
# coverage_report.py : RTL line coverage per unit, with reasons for misses
# ============================================================================

import argparse
import importlib.util
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Tops that tb_top does not build: the golden image has a bench of its own
NOT_PRODUCTION = ("rtl/top/ssb_golden_top.sv", "rtl/top/io_skeleton_top.sv")


def scenario_names():
    """The scenarios that run_scenarios.py runs when given none, as sim-top does."""
    path = os.path.join(ROOT, "tb", "top", "run_scenarios.py")
    spec = importlib.util.spec_from_file_location("run_scenarios", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return list(getattr(module, "DEFAULT_SCENARIOS", module.SCENARIOS))


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

def merge(args):
    names = scenario_names()
    files, missing = [], []
    for name in names:
        path = os.path.join(args.runs, name, "coverage.dat")
        if os.path.getsize(path) if os.path.exists(path) else 0:
            files.append(path)
        else:
            missing.append(name)
    if missing:
        print(f"coverage_report: FAIL no coverage file from scenarios {' '.join(missing)} "
              f"(of the {len(names)} that run_scenarios.py runs by default)")
        return 1
    result = subprocess.run(["verilator_coverage", "-write", args.out] + files, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(args.out):
        print(f"coverage_report: FAIL verilator_coverage exit {result.returncode}: {result.stderr.strip()[:400]}")
        return 1
    print(f"coverage_report: merged {len(files)} scenarios ({' '.join(names)}) into {args.out}")
    return 0


# ----------------------------------------------------------------------------
# Coverage data
# ----------------------------------------------------------------------------

def line_numbers(text):
    lines = set()
    for part in text.split(","):
        if "-" in part:
            start, end = part.split("-")
            lines.update(range(int(start), int(end) + 1))
        elif part:
            lines.add(int(part))
    return lines


def read_points(path, source_root, problems):
    """Line points of rtl/ files: {(file, point key): (lines, count)}, instances combined."""
    points = {}
    with open(path, errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            if raw.startswith("#") or not raw.strip():
                continue
            match = re.match(r"^C '(.*)' (\d+)$", raw.rstrip("\n"))
            if not match:
                problems.append(f"{path}:{number}: unparsed line")
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            if fields.get("t") != "line":
                continue
            source = os.path.relpath(os.path.realpath(os.path.join(ROOT, fields["f"])), source_root)
            if not source.startswith("rtl/") or source in NOT_PRODUCTION:
                continue
            lines = line_numbers(fields.get("S", fields["l"]))
            key = (source, fields["l"], fields.get("n", ""), fields.get("o", ""))
            count = int(match.group(2))
            if key in points:
                points[key] = (points[key][0] | lines, max(points[key][1], count))
            else:
                points[key] = (lines, count)
    return points


def line_status(points):
    """{file: {line: hit}}, a line hit when every point that holds it was hit in some instance."""
    status = defaultdict(dict)
    for (source, *_), (lines, count) in points.items():
        for line in lines:
            status[source][line] = status[source].get(line, True) and count > 0
    return status


# ----------------------------------------------------------------------------
# Reasons
# ----------------------------------------------------------------------------

class Waiver:
    """A reason for lines not hit, either "waive" (counted, with its reason) or
    "exclude" (no run-time code, left out of the count). Selectors (FILE is a
    path under rtl/):
    FILE:LINE or FILE:FIRST-LAST     those lines
    FILE:/REGEX/ or /REGEX/          lines whose text matches, in FILE or anywhere
    FILE:/REGEX/+N or FILE:/REGEX/-N a matching line and the N lines after or before it
    FILE:function:NAME               the body of function NAME, to its endfunction
    """

    def __init__(self, number, kind, selector, reason):
        self.number, self.kind, self.selector, self.reason = number, kind, selector, reason
        self.used = 0
        self.file, self.where = None, selector
        if not (selector.startswith("/") and selector.endswith("/")):
            self.file, _, self.where = selector.partition(":")
        self.cache = {}
        if not (re.fullmatch(r"\d+(-\d+)?", self.where) or re.fullmatch(r"/.+/([+-]\d+)?", self.where)
                or re.fullmatch(r"function:\w+", self.where)):
            raise ValueError(f"waiver line {number}: selector '{selector}' is not one of FILE:LINE[-LINE], "
                             "[FILE:]/REGEX/, FILE:/REGEX/+N or -N, FILE:function:NAME")

    def lines(self, source, text):
        """Line numbers of `source` that the selector names."""
        if source not in self.cache:
            chosen = set()
            if re.fullmatch(r"\d+(-\d+)?", self.where):
                first, _, last = self.where.partition("-")
                chosen = set(range(int(first), int(last or first) + 1))
            elif self.where.startswith("function:"):
                name = self.where.split(":", 1)[1]
                inside = False
                for number, line in enumerate(text, 1):
                    if re.search(rf"\bfunction\b.*\b{name}\s*\(", line):
                        inside = True
                    if inside:
                        chosen.add(number)
                        if re.search(r"\bendfunction\b", line):
                            inside = False
            else:
                pattern, _, after = self.where[1:].rpartition("/")
                extra = int(after) if after else 0
                for number, line in enumerate(text, 1):
                    if re.search(pattern, line.strip()):
                        chosen.update(range(min(number, number + extra), max(number, number + extra) + 1))
            self.cache[source] = chosen
        return self.cache[source]

    def matches(self, source, line, text):
        if self.file is not None and self.file != source:
            return False
        return line in self.lines(source, text)


def read_waivers(path):
    waivers = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            if not raw.strip() or raw.lstrip().startswith("#"):
                continue
            parts = raw.split(None, 2)
            if len(parts) < 3 or parts[0] not in ("waive", "exclude"):
                raise ValueError(f"{path}:{number}: expected 'waive|exclude SELECTOR REASON'")
            waivers.append(Waiver(number, parts[0], parts[1], parts[2].strip()))
    return waivers


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def source_lines(root, source):
    try:
        with open(os.path.join(root, source), errors="replace") as handle:
            return handle.read().splitlines()
    except OSError:
        return []


def waivers_of_hit_lines(waivers, status, source_root):
    """Waivers of kind waive whose selector names lines that are hit, with those lines."""
    found = []
    for waiver in waivers:
        if waiver.kind != "waive":
            continue
        lines = []
        for source in sorted(status):
            if waiver.file is not None and waiver.file != source:
                continue
            text = source_lines(source_root, source)
            lines += [f"{source}:{n}" for n, hit in sorted(status[source].items())
                      if hit and 0 < n <= len(text) and waiver.matches(source, n, text)]
        if lines:
            found.append((waiver, lines))
    return found


def scenario_results(path):
    if not path or not os.path.exists(path):
        return [], []
    passed, failed = [], []
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^(PASS|FAIL)  (\S+)\s+simulation", line)
            if match:
                (passed if match.group(1) == "PASS" else failed).append(match.group(2))
    return passed, failed


def report(args):
    problems = []
    if not os.path.exists(args.data):
        print(f"coverage_report: FAIL no coverage data {args.data}")
        return 1
    source_root = os.path.realpath(args.source)
    points = read_points(args.data, source_root, problems)
    waivers = read_waivers(args.waivers)
    status = line_status(points)

    production = sorted(p for p in (os.path.relpath(os.path.join(d, f), source_root)
                                    for d, _, names in os.walk(os.path.join(source_root, "rtl")) for f in names)
                        if p.endswith((".sv", ".svh", ".v")) and p not in NOT_PRODUCTION)
    rows, misses = [], []
    totals = defaultdict(lambda: [0, 0, 0, 0])
    for source in production:
        text = source_lines(source_root, source)
        # a block's line range also spans its blank and comment lines
        lines = {n: h for n, h in status.get(source, {}).items()
                 if 0 < n <= len(text) and text[n - 1].strip() and not text[n - 1].strip().startswith("//")}
        hit = sum(lines.values())
        waived = excluded = 0
        for line in sorted(n for n, h in lines.items() if not h):
            reason = next((w for w in waivers if w.matches(source, line, text)), None)
            if reason:
                reason.used += 1
                waived += reason.kind == "waive"
                excluded += reason.kind == "exclude"
            misses.append((source, line, text[line - 1].strip(), reason))
        rows.append((source, len(lines) - excluded, hit, waived))
        for key in (os.path.dirname(source), "all"):
            totals[key][0] += len(lines) - excluded
            totals[key][1] += hit
            totals[key][2] += waived
            totals[key][3] += excluded

    def percent(part, whole):
        return 100.0 * part / whole if whole else 0.0

    measured, hit, waived, excluded = totals["all"]
    unexplained = [m for m in misses if m[3] is None]
    raw = percent(hit, measured)
    effective = percent(hit + waived, measured)

    out = [f"Line coverage of the RTL from tb_top ({args.data})", "",
           f"{'unit or file':<44} {'lines':>6} {'hit':>6} {'reason':>6} {'none':>5} {'hit %':>7} {'with reason %':>14}"]
    for unit in sorted(k for k in totals if k != "all"):
        m, h, w, _ = totals[unit]
        out.append(f"{unit + '/':<44} {m:>6} {h:>6} {w:>6} {m - h - w:>5} {percent(h, m):>6.1f}% {percent(h + w, m):>13.1f}%")
        for source, m, h, w in rows:
            if os.path.dirname(source) == unit:
                note = "" if m else "  (no line points: types, constants or code outside simulation)"
                out.append(f"  {os.path.basename(source):<42} {m:>6} {h:>6} {w:>6} {m - h - w:>5} "
                           f"{percent(h, m):>6.1f}% {percent(h + w, m):>13.1f}%{note}")
    out.append(f"{'all production RTL':<44} {measured:>6} {hit:>6} {waived:>6} {len(unexplained):>5} "
               f"{raw:>6.1f}% {effective:>13.1f}%")
    out += ["", f"Lines left out of the count as no run-time code: {excluded}",
            "", f"Lines not hit ({len(misses) - excluded}, {len(unexplained)} without a reason)", ""]
    for source, line, content, reason in misses:
        if reason and reason.kind == "exclude":
            continue
        out.append(f"{source}:{line}: {content[:90]}")
        out.append(f"    {'reason: ' + reason.reason if reason else 'NO REASON'}")
    out += ["", "Lines left out of the count", ""]
    for source, line, content, reason in misses:
        if reason and reason.kind == "exclude":
            out.append(f"{source}:{line}: {content[:60]:<60}  {reason.reason}")
    stale = [w for w in waivers if not w.used]
    if stale:
        out += ["", "Waivers that matched no line not hit (left over, or the lines are now hit)"]
        out += [f"  {args.waivers}:{w.number}: {w.selector}" for w in stale]
    covering = waivers_of_hit_lines(waivers, status, source_root)
    if covering:
        out += ["", "Waivers that also name lines that are hit"]
        out += [f"  {args.waivers}:{w.number}: {w.selector}  {len(lines)} lines hit, first {lines[0]}"
                for w, lines in covering]
    for problem in problems:
        out.append(f"PROBLEM {problem}")
    with open(args.table, "w") as handle:
        handle.write("\n".join(out) + "\n")

    kinds = defaultdict(int)
    for _, _, _, reason in misses:
        if reason and reason.kind == "waive":
            kinds[reason.reason.split(":", 1)[0]] += 1
    passed_runs, failed_runs = scenario_results(args.scenarios_log)
    failures = list(problems)
    if args.scenarios_log and not os.path.exists(args.scenarios_log):
        failures.append(f"no scenarios log {args.scenarios_log}")
    if measured == 0:
        failures.append("no line points of rtl/ in the data")

    # Only lines hit count towards the minimum. The reasons explain the rest.
    if raw < args.minimum:
        failures.append(f"{raw:.1f}% of lines hit, below {args.minimum}%")
    verdict = "FAIL" if failures else "PASS"
    record = [f"coverage: {verdict} {raw:.1f}% of {measured} RTL lines hit (needs {args.minimum}%), "
              f"{effective:.1f}% hit or with a reason, {len(unexplained)} lines without a reason, {excluded} lines "
              "of tables and constant functions not counted",
              f"  scenarios run: {len(passed_runs) + len(failed_runs)}, failing their own checks: "
              f"{' '.join(failed_runs) or 'none'}",
              f"  lines not hit by reason: " + (", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                                                 or "none"),
              f"  waivers matching no line not hit: {len(stale)}, waivers that also name lines hit: {len(covering)}",
              f"  per-unit table and every line not hit: {args.table}"]
    record += [f"  FAIL {f}" for f in failures]
    with open(args.record, "w") as handle:
        handle.write("\n".join(record) + "\n")
    print("\n".join(out[:3 + len(totals) + len(rows)]))
    print("\n".join(record))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    one = modes.add_parser("merge", help="merge the coverage file of every scenario")
    one.add_argument("--runs", required=True)
    one.add_argument("--out", required=True)
    two = modes.add_parser("report", help="per-unit table and lines not hit")
    two.add_argument("--data", required=True)
    two.add_argument("--source", default=ROOT, help="folder holding the rtl/ tree the data was built from")
    two.add_argument("--waivers", required=True)
    two.add_argument("--minimum", type=float, required=True, help="percent of lines hit")
    two.add_argument("--scenarios-log")
    two.add_argument("--table", required=True)
    two.add_argument("--record", required=True)
    args = parser.parse_args()
    return merge(args) if args.mode == "merge" else report(args)


if __name__ == "__main__":
    sys.exit(main())
