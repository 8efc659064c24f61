#!/usr/bin/env python3
# ============================================================================
# stream_rate.py : paced model stream into python -m host receive
# ============================================================================

import argparse
import os
import re
import socket
import subprocess
import sys
import tempfile
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np  # noqa: E402

from ssbmodel import packets  # noqa: E402


def free_port():
    probe = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    probe.bind(("127.0.0.1", 0))
    port = probe.getsockname()[1]
    probe.close()
    return port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True, help="integration time, s")
    parser.add_argument("--count", type=int, default=3000, help="integrations sent")
    parser.add_argument("--group", type=int, default=100, help="integrations a file")
    parser.add_argument("--bins", type=int, default=1024)
    args = parser.parse_args()

    port = free_port()
    rng = np.random.default_rng(1)
    sums = rng.integers(-(1 << 50), 1 << 50, size=(8, args.bins))
    template = packets.data_packets(sums, packets.Integration(0, 1, 2, 122, 1, 0, (0, 0, 0, 0)))

    with tempfile.TemporaryDirectory() as folder:
        receiver = subprocess.Popen(
            [sys.executable, "-m", "host", "receive", "--out", folder, "--count", str(args.count), "--group",
             str(args.group), "--bins", str(args.bins), "--port", str(port), "--listen", "127.0.0.1",
             "--duration", str(args.count * args.period + 5.0)],
            cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        time.sleep(1.0)

        # the sequence field (bytes 4 to 7) is rewritten in each copy of the template
        sender = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        start = time.perf_counter()
        behind = 0
        for sequence in range(args.count):
            number = sequence.to_bytes(4, "big")
            for packet in template:
                sender.sendto(packet[:4] + number + packet[8:], ("127.0.0.1", port))
            meta = packets.Integration(sequence, 1, 2, 122, 1, 0, (0, 0, 0, 0))
            sender.sendto(packets.closing_header(packets.TYPE_COMPLETE, len(template), meta, [0] * 15),
                          ("127.0.0.1", port))
            wait = start + (sequence + 1) * args.period - time.perf_counter()
            if wait > 0:
                time.sleep(wait)
            else:
                behind += 1
        sent_seconds = time.perf_counter() - start
        _, errors = receiver.communicate(timeout=args.count * args.period + 60.0)

    totals = re.search(r"^packets=.*$", errors, re.MULTILINE)
    if totals is None:
        print(errors, file=sys.stderr)
        raise SystemExit("stream_rate: no totals line from the receiver")
    counters = dict(item.split("=") for item in totals.group(0).split())
    closed = int(counters["complete"])
    lost = int(counters["lost_packets"]) + 64 * int(counters["lost_closing"])
    data = len(template) * args.count
    print(f"period {args.period * 1e3:g} ms, {len(template) + 1} packets an integration, "
          f"{args.count} sent in {sent_seconds:.2f} s ({behind} sends behind the pace), group {args.group}")
    print(f"closing headers received {closed} of {args.count}, data packets lost {lost} of {data} "
          f"({100.0 * lost / data:.2f}%), load average {os.getloadavg()[0]:.1f} on {os.cpu_count()} cores")
    return 0 if closed == args.count and not lost else 1

if __name__ == "__main__":
    sys.exit(main())
