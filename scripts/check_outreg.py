#!/usr/bin/env python3
# ============================================================================
# check_outreg.py : block RAM output-register rewrite against expected ports
# ============================================================================
"""Check the report and netlists of scripts/ebr_outreg.py against the ports
that must and must not move into the DP16KD output register."""

import argparse
import json
import re
import sys

PORT_LINE = re.compile(r"(?P<module>\S+): (?P<cell>\S+) port (?P<side>[AB]): (?P<bits>\d+) output bits, output register")
TOTAL_LINE = re.compile(r"total: (?P<ports>\d+) block RAM ports moved to the output register, "
                        r"(?P<flops>\d+) flip-flops removed")


def fail(message):
    sys.exit("check_outreg: FAIL %s" % message)


def load_module(path, name):
    try:
        with open(path) as handle:
            return json.load(handle)["modules"][name]
    except (OSError, ValueError, KeyError) as error:
        fail("%s: no module %s (%s)" % (path, name, error))


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("report %s: %s" % (path, error))
    if not lines:
        fail("report %s is empty" % path)

    ports = []
    for number, line in enumerate(lines[:-1], 1):
        match = PORT_LINE.fullmatch(line)
        if not match:
            fail("report %s line %d not understood: %r" % (path, number, line))
        ports.append((match["module"], match["cell"], match["side"], int(match["bits"])))
    total = TOTAL_LINE.fullmatch(lines[-1])
    if not total:
        fail("report %s has no total line at its end: %r" % (path, lines[-1]))
    if int(total["ports"]) != len(ports) or int(total["flops"]) != sum(port[3] for port in ports):
        fail("report %s: total line %r disagrees with its %d port lines" % (path, lines[-1], len(ports)))
    if len(set(port[:3] for port in ports)) != len(ports):
        fail("report %s lists a port twice" % path)
    return ports


def regmode(cell, side):
    return str(cell["parameters"].get("REGMODE_" + side, "NOREG")).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--before", required=True, help="netlist given to ebr_outreg.py")
    parser.add_argument("--after", required=True, help="netlist written by ebr_outreg.py")
    parser.add_argument("--module", required=True)
    parser.add_argument("--rewrite", action="append", default=[], metavar="CELL=PORTS",
                        help="regular expression of DP16KD cells and the number of their ports rewritten")
    parser.add_argument("--keep", action="append", default=[], metavar="CELL",
                        help="regular expression of DP16KD cells that must keep both ports")
    args = parser.parse_args()

    ports = read_report(args.report)
    before = load_module(args.before, args.module)
    after = load_module(args.after, args.module)
    rams = {name for name, cell in before["cells"].items() if cell["type"] == "DP16KD"}

    # Expected ports
    rules = []
    for rule in args.rewrite:
        pattern, _, count = rule.rpartition("=")
        if not pattern or not count.isdigit() or int(count) < 1:
            fail("--rewrite %r is not CELL=PORTS" % rule)
        rules.append((pattern, int(count)))
    rules += [(pattern, 0) for pattern in args.keep]

    # Report against the expected ports
    errors = []
    for module, cell, side, bits in ports:
        if module != args.module:
            errors.append("%s port %s is in module %s" % (cell, side, module))
        if cell not in rams:
            errors.append("%s is not a DP16KD cell of %s" % (cell, args.before))
        if not any(re.fullmatch(pattern, cell) and count for pattern, count in rules):
            errors.append("%s port %s was rewritten but is not expected to be" % (cell, side))
    for name in sorted(rams):
        matched = [pattern for pattern, _ in rules if re.fullmatch(pattern, name)]
        if len(matched) != 1:
            errors.append("%s matches %d of the expected patterns, not exactly one" % (name, len(matched)))
    for pattern, count in rules:
        cells = sorted(name for name in rams if re.fullmatch(pattern, name))
        listed = [port for port in ports if re.fullmatch(pattern, port[1])]
        if not cells:
            errors.append("no DP16KD cell of %s matches %s" % (args.module, pattern))
        if len(listed) != count:
            errors.append("%s: %d ports rewritten, %d expected" % (pattern, len(listed), count))

    # Netlist against the report
    listed = {(cell, side): bits for _, cell, side, bits in ports}
    flops_before = {name for name, cell in before["cells"].items() if cell["type"] == "TRELLIS_FF"}
    flops_after = {name for name, cell in after["cells"].items() if cell["type"] == "TRELLIS_FF"}
    removed = flops_before - flops_after
    if flops_after - flops_before:
        errors.append("flip-flops added: %s" % ", ".join(sorted(flops_after - flops_before)))
    if len(removed) != sum(listed.values()):
        errors.append("%d flip-flops removed, the report gives %d" % (len(removed), sum(listed.values())))
    removed_q = {before["cells"][name]["connections"]["Q"][0] for name in removed}
    if {name for name, cell in after["cells"].items() if cell["type"] == "DP16KD"} != rams:
        errors.append("the DP16KD cells of %s differ from those of %s" % (args.after, args.before))
    for name in sorted(rams):
        if name not in after["cells"]:
            errors.append("%s is missing from %s" % (name, args.after))
            continue
        for side in "AB":
            was, now = regmode(before["cells"][name], side), regmode(after["cells"][name], side)
            if (name, side) not in listed:
                if now != was:
                    errors.append("%s port %s changed from %s to %s without a report line" % (name, side, was, now))
                continue
            if (was, now) != ("NOREG", "OUTREG"):
                errors.append("%s port %s is %s, was %s, must go from NOREG to OUTREG" % (name, side, now, was))
            pins = after["cells"][name]["connections"]
            moved = [pin for pin in pins if re.fullmatch("DO%s[0-9]+" % side, pin) and pins[pin][0] in removed_q]
            if len(moved) != listed[(name, side)]:
                errors.append("%s port %s drives %d Q nets of removed flip-flops, the report gives %d"
                              % (name, side, len(moved), listed[(name, side)]))

    if errors:
        fail("%s\n  " % args.report + "\n  ".join(errors))
    print("check_outreg: PASS %d ports of %s rewritten as expected, %d DP16KD cells checked"
          % (len(ports), args.module, len(rams)))


if __name__ == "__main__":
    main()
