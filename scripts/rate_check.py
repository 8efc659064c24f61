#!/usr/bin/env python3
# ============================================================================
# rate_check.py : back-to-back integrations and readout rate in a capture
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from top_check import (FLAG_ABORTED, FLAG_OVERRUN, TYPE_COMPLETE, TYPE_DATA, TYPE_OVERRUN,  # noqa: E402
                       parse_capture, parse_packet)


def integrations(capture, bins, problems):
    """Closing headers in arrival order, each with its data packets."""
    open_data = {}
    closed = []
    for time, payload in capture.packets:
        packet = parse_packet(time, payload, bins, problems)
        if packet is None:
            continue
        if packet.kind == TYPE_DATA:
            open_data.setdefault(packet.sequence, []).append(packet)
        else:
            closed.append((packet, open_data.pop(packet.sequence, [])))
    return closed


def check(capture, args):
    """Failures and notes for one capture."""
    failures, notes = [], []
    bins = 1 << args.log2_bins
    per_integration = 8 * max(1, bins // 128)
    cycles = args.frames * bins
    period_ns = 8.0 * cycles
    if capture.ignored:
        failures.append(f"{len(capture.ignored)} packets were ignored by the host, so the link was not kept up")
    problems = []
    closed = integrations(capture, bins, problems)
    failures += problems
    if not capture.ended:
        failures.append("the capture has no end record")

    # no overrun anywhere in the run
    overruns = [p.sequence for p, _ in closed if p.kind == TYPE_OVERRUN or p.flags & FLAG_OVERRUN]
    if overruns:
        failures.append(f"overrun closing headers or flags on seq {overruns}")

    # each integration on its own: complete, N frames, every data packet once
    good = {}
    for closing, data in closed:
        reasons = []
        if closing.kind != TYPE_COMPLETE or closing.flags & (FLAG_ABORTED | FLAG_OVERRUN):
            reasons.append(f"type {closing.kind}, flags {closing.flags:#06x}")
        if closing.frames != args.frames:
            reasons.append(f"{closing.frames} frames")
        indices = sorted(p.index for p in data)
        if indices != list(range(per_integration)) or closing.index != per_integration:
            reasons.append(f"{len(data)} data packets (closing header counts {closing.index})")
        readout_ns = closing.time - min((p.time for p in data), default=closing.time)
        if readout_ns >= period_ns:
            reasons.append(f"readout took {readout_ns / 1000:.1f} us, longer than the integration")
        good[closing.sequence] = (closing, readout_ns, reasons)

    # longest run of consecutive sequence numbers that start N frames apart
    # and close one integration period apart
    runs, current = [], []
    previous = None
    for closing, _ in closed:
        sequence = closing.sequence
        _, _, reasons = good[sequence]
        joined = False
        if not reasons and previous is not None and current and sequence == previous.sequence + 1:
            start = closing.seconds * args.tps + closing.ticks
            before = previous.seconds * args.tps + previous.ticks
            spacing = closing.time - previous.time
            if start - before == cycles and abs(spacing - period_ns) <= args.spread * period_ns:
                joined = True
            else:
                notes.append(f"seq {sequence} starts {start - before} cycles after seq {previous.sequence} "
                             f"(expected {cycles}) and closed {spacing / 1000:.3f} us after it")
        if joined:
            current.append(sequence)
        else:
            if current:
                runs.append(current)
            current = [sequence] if not reasons else []
        if reasons:
            notes.append(f"seq {sequence} left out: {'; '.join(reasons)}")
        previous = closing
    if current:
        runs.append(current)
    longest = max(runs, key=len, default=[])

    if len(longest) < args.consecutive:
        failures.append(f"longest run of back-to-back complete integrations of {args.frames} frames is "
                        f"{len(longest)}, at least {args.consecutive} required")
    figures = {"closed": len(closed), "longest": len(longest), "first": longest[0] if longest else None,
               "last": longest[-1] if longest else None, "overruns": len(overruns)}
    if longest:
        readouts = [good[s][1] for s in longest]
        figures["readout_max_us"] = max(readouts) / 1000
        figures["readout_mean_us"] = sum(readouts) / len(readouts) / 1000

    # saturated samples of the run, and one input at full scale for a whole integration
    counts = [good[s][0].counts for s in longest if good[s][0].counts is not None]
    if counts:
        figures["saturated"] = [(sum(c[i] for c in counts), min(c[i] for c in counts), max(c[i] for c in counts))
                                for i in range(4)]
    if args.saturated_input is not None:
        samples = 2 * bins * args.frames
        whole = [s for s in longest if good[s][0].counts is not None
                 and good[s][0].counts[args.saturated_input] == samples]
        figures["whole"] = whole
        if not whole:
            failures.append(f"no integration of the run has all {samples} samples of input {args.saturated_input} "
                            "saturated")
    return failures, notes, figures


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

def corrupted(capture, kind, bins, frames, saturated_input=None):
    """A copy of the capture with one planted fault in the middle of the run."""
    packets = list(capture.packets)
    closings = [i for i, (t, p) in enumerate(packets) if len(p) >= 32 and p[0:2] == b"SS" and p[2] != TYPE_DATA]
    middle = closings[len(closings) // 2]
    time, payload = packets[middle]
    payload = bytearray(payload)
    if kind == "lost data packet":
        data = [i for i in range(closings[len(closings) // 2 - 1] + 1, middle)]
        del packets[data[len(data) // 2]]
    elif kind == "frame gap":
        ticks = int.from_bytes(payload[12:16], "big")
        payload[12:16] = (ticks + bins).to_bytes(4, "big")
        packets[middle] = (time, bytes(payload))
    elif kind == "overrun header":
        payload[2] = TYPE_OVERRUN
        flags = int.from_bytes(payload[22:24], "big") | FLAG_OVERRUN
        payload[22:24] = flags.to_bytes(2, "big")
        packets[middle] = (time, bytes(payload))
    elif kind == "release 1.0 closing header":
        packets[middle] = (time, bytes(payload[:32]))
    elif kind == "readout late":
        shift = 8.0 * frames * bins
        packets = [(t + shift if i >= middle else t, p) for i, (t, p) in enumerate(packets)]
    elif kind == "whole integration short of one saturated sample":
        field = 32 + 4 * saturated_input
        whole = 2 * bins * frames
        for i in closings:
            time, payload = packets[i]
            if len(payload) == 92 and int.from_bytes(payload[field:field + 4], "big") == whole:
                payload = bytearray(payload)
                payload[field:field + 4] = (whole - 1).to_bytes(4, "big")
                packets[i] = (time, bytes(payload))
    copy = type(capture)(**{**capture.__dict__, "packets": packets})
    return copy


def log_lines(path, wanted):
    """Stripped lines of a log that `wanted` accepts; none when the log is missing."""
    if not os.path.exists(path):
        return []
    with open(path, errors="replace") as handle:
        return [line.strip() for line in handle if wanted(line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--capture", required=True)
    parser.add_argument("--log2-bins", type=int, required=True)
    parser.add_argument("--frames", type=int, required=True, help="N of every integration in the run")
    parser.add_argument("--tps", type=int, required=True, help="ticks a second of the build")
    parser.add_argument("--consecutive", type=int, required=True, help="shortest run of integrations accepted")
    # register responses share the transmit link, so the closing headers
    # drift by some microseconds around a coefficient load
    parser.add_argument("--spread", type=float, default=0.05,
                        help="allowed spread of the closing header spacing, a fraction of the integration")
    parser.add_argument("--saturated-input", type=int, default=None,
                        help="input that must be at full scale for the whole of one integration of the run")
    parser.add_argument("--check-log", help="check.log of the scenario, whose count notes go into the record")
    parser.add_argument("--scenario-log", help="output of run_scenarios.py, whose checker refusals go into the record")
    parser.add_argument("--scenario-exit", default="0", help="exit status of run_scenarios.py")
    parser.add_argument("--wall", type=int, default=None, help="wall time of the run, seconds")
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    if args.scenario_exit != "0":
        failures.append(f"the scenario run (simulation, model check or checker self-test) exited {args.scenario_exit}")
    if not os.path.exists(args.capture):
        failures.append(f"no capture {args.capture}")
        figures, notes = {}, []
    else:
        problems = []
        capture = parse_capture(args.capture, problems)
        failures += problems
        found, notes, figures = check(capture, args)
        failures += found

        # each planted fault must be refused
        if not found:
            kinds = ["lost data packet", "frame gap", "overrun header", "release 1.0 closing header", "readout late"]
            if args.saturated_input is not None:
                kinds.append("whole integration short of one saturated sample")
            for kind in kinds:
                refused, _, _ = check(corrupted(capture, kind, 1 << args.log2_bins, args.frames,
                                                args.saturated_input), args)
                lines.append(f"planted {kind}: {'refused' if refused else 'NOT refused'}"
                             + (f" ({refused[0]})" if refused else ""))
                if not refused:
                    failures.append(f"the check did not refuse a capture with a {kind}")

    # the model's check of the counts, and the checker's refusal of a changed count
    if args.check_log:
        notes_found = log_lines(args.check_log, lambda line: "counts:" in line)
        lines += notes_found
        if not notes_found:
            failures.append(f"{args.check_log} holds no count check")
    if args.scenario_log:
        refusals = log_lines(args.scenario_log, lambda line: "checker rejects" in line)
        lines += refusals
        if args.saturated_input is not None and not any(line.startswith("PASS") and "count changed" in line
                                                         for line in refusals):
            failures.append("the scenario run did not show the checker refusing a count changed by one")

    verdict = "FAIL" if failures else "PASS"
    summary = (f"release-rate: {verdict} {figures.get('longest', 0)} back-to-back integrations of {args.frames} "
               f"frames (seq {figures.get('first')} to {figures.get('last')}), {figures.get('closed', 0)} closed, "
               f"{figures.get('overruns', 0)} overruns")
    if "readout_max_us" in figures:
        summary += f", readout {figures['readout_mean_us']:.1f} us mean, {figures['readout_max_us']:.1f} us max"
    if "saturated" in figures:
        summary += "; saturated samples by input, total (least to most an integration): " + ", ".join(
            f"{i}: {total:,} ({low:,} to {high:,})" for i, (total, low, high) in enumerate(figures["saturated"]))
    if figures.get("whole"):
        summary += f"; input {args.saturated_input} saturated throughout seq {figures['whole']}"
    if args.wall is not None:
        summary += f", wall {args.wall // 60} min {args.wall % 60} s"
    out = [summary] + [f"  {line}" for line in lines + notes] + [f"  FAIL {f}" for f in failures]
    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    with open(args.record, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
