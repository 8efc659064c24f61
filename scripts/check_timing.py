#!/usr/bin/env python3
# ============================================================================
# check_timing.py : clocks, hold and crossings from a nextpnr log
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# Clocks of the specification, MHz, by the net name nextpnr reports
CLOCKS = {
    "dsp_clk": 125.0, "solver_clk": 62.5, "sys_clk": 125.0, "tx_clk_90": 125.0,
    "ctrl_clk": 50.0, "rgmii_rxc": 125.0,
    "cap_clk[0]": 125.0, "cap_clk[1]": 125.0, "cap_clk[2]": 125.0, "cap_clk[3]": 125.0,
}

# Clocks that clock no fabric register, so nextpnr reports no path for them
UNTIMED = {
    "tx_clk_90": "clocks only the ODDRX1F that forwards rgmii_txc",
}

# Routed-delay bound of a crossing by destination clock, ns (Clock and Reset
# Plan, clock crossings)
CROSSING_BOUND = {
    "dsp_clk": 8.0, "sys_clk": 8.0, "rgmii_rxc": 8.0, "tx_clk_90": 8.0,
    "cap_clk[0]": 8.0, "cap_clk[1]": 8.0, "cap_clk[2]": 8.0, "cap_clk[3]": 8.0,
    "solver_clk": 16.0, "ctrl_clk": 20.0,
}

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)[ \t]*$", re.M)
EVENT = r"(?:(?:posedge|negedge)\s+(\S+?)|(<async>))"
FMAX_PAIR = re.compile(r"Max frequency for\s+" + EVENT + r"\s+->\s+" + EVENT +
                       r"\s*: ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)[ \t]*$", re.M)
CROSS = re.compile(r"Max delay\s+" + EVENT + r"\s+->\s+" + EVENT + r"\s*: ([\d.]+) ns[ \t]*$", re.M)
REPORT_LINE = re.compile(r"Max (frequency|delay)\b")
HOLD = re.compile(r"(hold|min) time violation", re.IGNORECASE)
MULTS = re.compile(r"MULT18X18D:\s+(\d+)/\s*\d+")
REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")


def multiplier_clocks(netlist):
    """MULT18X18D whose registers use a clock line other than CLK0's net.

    nextpnr times every register of a MULT18X18D on the clock of its CLK0,
    and the four multipliers of a DSP block share their clock lines, so a
    register on another line is timed on the wrong clock. Returns the number
    of multipliers and one line per register that is."""
    design = json.loads(Path(netlist).read_text())
    module = next(iter(design["modules"].values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    count = 0
    problems = []
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] != "MULT18X18D":
            continue
        count += 1

        def net_of(pin):
            bits = cell["connections"].get(pin, [])
            return names.get(bits[0], str(bits[0])) if bits else None
        clock0 = net_of("CLK0")
        for register in REGISTERS:
            line = str(cell["parameters"].get(register, "NONE")).strip()
            if line == "NONE":
                continue
            net = net_of(line)
            if net != clock0:
                problems.append(f"multiplier {cell_name}: {register} on {line} ({clock_name(str(net), False)}), "
                                f"timed on CLK0 ({clock_name(str(clock0), False)})")
    return count, problems


def clock_name(raw, golden):
    name = raw.strip("'")
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    for known in CLOCKS:
        if name == known or name.endswith("." + known):
            return known
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--golden", action="store_true", help="the golden image has no DSP clocks")
    parser.add_argument("--netlist", help="routed netlist (nextpnr --write), routed.json beside the log by default")
    arguments = parser.parse_args()

    text = Path(arguments.log).read_text(errors="replace")
    # The last timing report of the log is the routed one
    marker = text.rfind("Info: Routing complete.")
    if marker < 0:
        raise SystemExit(f"{arguments.log}: no 'Routing complete' line, so no routed timing report")
    routed = text[marker:]

    expected = dict(CLOCKS)
    if arguments.golden:
        for name in ("dsp_clk", "solver_clk", "cap_clk[0]", "cap_clk[1]", "cap_clk[2]", "cap_clk[3]"):
            expected.pop(name)

    errors = []
    seen = {}
    for raw, achieved, verdict, target in FMAX.findall(routed):
        name = clock_name(raw, arguments.golden)
        seen[name] = (float(achieved), float(target), verdict)
    for name, frequency in expected.items():
        if name not in seen and name in UNTIMED:
            print(f"clock {name:<12}   untimed  ({UNTIMED[name]})")
            continue
        if name not in seen:
            errors.append(f"clock {name}: no 'Max frequency' line in the routed report")
            continue
        achieved, target, verdict = seen[name]
        if abs(target - frequency) > 0.01:
            errors.append(f"clock {name}: constrained at {target} MHz, the specification's is {frequency} MHz")
        if achieved < frequency or verdict != "PASS":
            errors.append(f"clock {name}: {achieved:.2f} MHz ({verdict} at {target} MHz), needs {frequency} MHz")
        print(f"clock {name:<12} {achieved:8.2f} MHz  (needs {frequency} MHz)")
    for name in sorted(set(seen) - set(expected)):
        print(f"clock {name:<12} {seen[name][0]:8.2f} MHz  (not a clock of the specification)")

    # Related clocks and opposite edges of one clock get a line per pair
    for source, source_async, destination, destination_async, achieved, verdict, target in FMAX_PAIR.findall(routed):
        source = clock_name(source or source_async, arguments.golden)
        destination = clock_name(destination or destination_async, arguments.golden)
        print(f"pair  {source:>12} -> {destination:<12} {float(achieved):8.2f} MHz  ({verdict} at {target} MHz)")
        if verdict != "PASS" or float(achieved) < float(target):
            errors.append(f"pair {source} -> {destination}: {achieved} MHz, {verdict} at {target} MHz")

    # A report line none of the patterns reads could hide a failure
    for line in routed.splitlines():
        if REPORT_LINE.search(line) and not (FMAX.search(line) or FMAX_PAIR.search(line) or CROSS.search(line)):
            errors.append(f"unparsed report line: {line.strip()}")

    for line in routed.splitlines():
        if HOLD.search(line):
            errors.append(f"hold: {line.strip()}")
    if not any(HOLD.search(line) for line in routed.splitlines()):
        print("hold: no violation reported (nextpnr lists hold/min violations only when there are some)")

    # Multipliers: the log gives their count, the routed netlist beside it
    # their clock lines
    mults = MULTS.findall(text)
    if not mults:
        errors.append("multipliers: no MULT18X18D line in the log's utilization")
    elif int(mults[-1]) == 0:
        print("multipliers: none placed")
    else:
        netlist = Path(arguments.netlist) if arguments.netlist else Path(arguments.log).with_name("routed.json")
        if not netlist.is_file():
            errors.append(f"multipliers: {int(mults[-1])} placed and no routed netlist {netlist} to check their clocks")
        else:
            count, problems = multiplier_clocks(netlist)
            if count != int(mults[-1]):
                errors.append(f"multipliers: {count} in {netlist}, the log places {mults[-1]}")
            errors.extend(problems)
            print(f"multipliers: {count} MULT18X18D, {len(problems)} registers on a clock other than CLK0's")

    crossings = CROSS.findall(routed)
    for source, source_async, destination, destination_async, delay in crossings:
        source = clock_name(source or source_async, arguments.golden)
        destination = clock_name(destination or destination_async, arguments.golden)
        if source == destination or source == "<async>" or destination == "<async>":
            continue
        bound = CROSSING_BOUND.get(destination)
        if bound is None:
            errors.append(f"crossing {source} -> {destination}: destination has no bound")
            continue
        verdict = "ok" if float(delay) <= bound else "OVER"
        print(f"crossing {source:>12} -> {destination:<12} {float(delay):6.2f} ns  bound {bound} ns  {verdict}")
        if verdict != "ok":
            errors.append(f"crossing {source} -> {destination}: {delay} ns over {bound} ns")

    for error in errors:
        print(f"ERROR {error}")
    print(f"{len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
