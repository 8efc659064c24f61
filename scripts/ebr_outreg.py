#!/usr/bin/env python3
# ============================================================================
# ebr_outreg.py : move fabric registers behind block RAM into its output register
# ============================================================================
"""Rewrite a synth_ecp5 JSON netlist so that a block RAM port whose every used
output bit feeds one fabric flip-flop and nothing else uses the DP16KD output
register (REGMODE OUTREG) instead, and the flip-flops are removed.

Yosys maps every memory with REGMODE NOREG, so the RAM's clock-to-out (about
4.1 ns at speed grade 8) and the route to the next register share one cycle.
With the output register the clock-to-out is about 0.7 ns.

The rewrite keeps the cycle behaviour: the NOREG output changes at the read
edge and the flip-flop takes it at the next edge; the output register takes
the read latch at that same next edge. A port is rewritten only if all of
these hold, else it is left alone:
  - both ports are in true dual-port mode (no 36-bit pseudo dual-port mode),
    the port is NOREG, its clock is not inverted, OCE is tied high and its
    reset tied low;
  - every used output bit drives exactly one load, the DI of a TRELLIS_FF,
    and no module port;
  - each such flip-flop is clocked by the port's clock on the rising edge,
    has its enable tied high (CEMUX 1, or CEMUX CE with CE tied high), no
    set or reset (LSRMUX LSR with LSR unconnected or tied low) and resets to
    0 (REGSET RESET), the value the output register starts with.
Every port rewritten is listed in the report, one line each.
"""

import argparse
import collections
import json
import os
import re
import sys


def width(value):
    """A Yosys parameter, binary string or integer, as an integer."""
    if isinstance(value, int):
        return value
    return int(value.strip(), 2)


def text(value):
    return value.strip() if isinstance(value, str) else str(value)


def constant(bits, level):
    return len(bits) == 1 and bits[0] == level


def rewrite_module(module):
    cells = module["cells"]
    port_bits = set()
    for port in module.get("ports", {}).values():
        port_bits.update(bit for bit in port["bits"] if isinstance(bit, int))

    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads[bit].append((name, pin))

    rewritten = []
    removed = set()
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] != "DP16KD":
            continue
        params = cell["parameters"]
        conn = cell["connections"]
        if width(params.get("DATA_WIDTH_A", 18)) == 36 or width(params.get("DATA_WIDTH_B", 18)) == 36:
            continue
        for side in "AB":
            if text(params.get("REGMODE_" + side, "NOREG")) != "NOREG":
                continue
            if text(params.get("CLK%sMUX" % side, "CLK" + side)) != "CLK" + side:
                continue
            if not constant(conn.get("OCE" + side, ["1"]), "1"):
                continue
            if not constant(conn.get("RST" + side, ["0"]), "0"):
                continue
            clock = conn.get("CLK" + side)
            outputs = [(pin, conn[pin][0]) for pin in conn
                       if re.fullmatch("DO%s([0-9]+)" % side, pin) and isinstance(conn[pin][0], int)]
            used = [(pin, bit) for pin, bit in outputs if loads.get(bit) or bit in port_bits]
            if not used:
                continue
            registers = []
            for pin, bit in used:
                sinks = loads.get(bit, [])
                if bit in port_bits or len(sinks) != 1 or sinks[0][1] != "DI":
                    break
                flop_name = sinks[0][0]
                flop = cells[flop_name]
                if flop["type"] != "TRELLIS_FF" or flop_name in removed:
                    break
                fp = flop["parameters"]
                fc = flop["connections"]
                if fc.get("CLK") != clock or text(fp.get("CLKMUX", "CLK")) != "CLK":
                    break
                # The enable counts as tied high only through CEMUX 1 or a CE
                # pin tied high under CEMUX CE; the reset as tied low only
                # through an unconnected or low LSR pin under LSRMUX LSR.
                cemux = text(fp.get("CEMUX", "CE"))
                lsrmux = text(fp.get("LSRMUX", "LSR"))
                enable_tied = cemux == "1" or (cemux == "CE" and constant(fc.get("CE", []), "1"))
                reset_tied = lsrmux == "LSR" and constant(fc.get("LSR", ["0"]), "0")
                if not (enable_tied and reset_tied) or text(fp.get("REGSET", "RESET")) != "RESET":
                    break
                registers.append((pin, flop_name, fc["Q"][0]))
            else:
                params["REGMODE_" + side] = "OUTREG"
                for pin, flop_name, q in registers:
                    conn[pin] = [q]
                    removed.add(flop_name)
                rewritten.append("%s port %s: %d output bits, output register" % (name, side, len(registers)))
    for flop_name in removed:
        del cells[flop_name]
    return rewritten, len(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--report", required=True, help="list of the ports rewritten")
    parser.add_argument("--require", type=int, default=0,
                        help="fail unless at least this many ports are rewritten")
    args = parser.parse_args()

    with open(args.input) as handle:
        design = json.load(handle)
    if not design.get("modules"):
        sys.exit("ebr_outreg: %s holds no module" % args.input)

    lines = []
    ports = 0
    flops = 0
    for module_name in sorted(design["modules"]):
        module = design["modules"][module_name]
        if "cells" not in module:
            continue
        rewritten, removed = rewrite_module(module)
        lines += ["%s: %s" % (module_name, line) for line in rewritten]
        ports += len(rewritten)
        flops += removed
    lines.append("total: %d block RAM ports moved to the output register, %d flip-flops removed" % (ports, flops))

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    if ports < args.require:
        if os.path.exists(args.output):
            os.remove(args.output)
        sys.exit("ebr_outreg: %d ports rewritten, at least %d required" % (ports, args.require))

    with open(args.output, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
