#!/usr/bin/env python3
# ============================================================================
# vdev.py : start, control and stop a virtual device
# ============================================================================

import argparse
import ctypes
import json
import os
import signal
import socket
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

RUN_FLAGS = ["+verilator+quiet", "+verilator+rand+reset+2", "+verilator+seed+1"]

# Simulated time limit: far beyond any session, the guard is the process owner
TIME_LIMIT_US = 100_000_000

PR_SET_PDEATHSIG = 1


def free_port():
    with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as probe:
        probe.bind(("127.0.0.1", 0))
        return probe.getsockname()[1]


def _die_with_parent():
    # A device left behind by a killed test would run on at full speed
    ctypes.CDLL("libc.so.6", use_errno=True).prctl(PR_SET_PDEATHSIG, signal.SIGTERM)


class DeviceError(Exception):
    pass


class VirtualDevice:
    """One simulated device on a local UDP port.

    kind is "spectrometer" (the top-level testbench, ADC and synthesizer
    models on its inputs) or "update" (the boot testbench's golden and primary
    images on one flash). The host tools reach it at `device`.
    """

    def __init__(self, kind, vdev, folder, port=None, control_port=None, stimulus=None, cal_plan=None,
                 saturate=None, images=None):
        if kind not in ("spectrometer", "update"):
            raise ValueError(f"unknown device kind {kind}")
        self.kind = kind
        self.binary = os.path.join(vdev, "spectrometer", "Vtb_top") if kind == "spectrometer" else \
            os.path.join(vdev, "update", "Vtb_boot")
        self.folder = folder
        self.port = port
        self.control_port = control_port
        self.stimulus = stimulus or os.path.join(ROOT, "build", "sim_top", "b6", "stimulus")
        self.images = images or os.path.join(ROOT, "build", "boot", "images")
        self.cal_plan = cal_plan
        self.saturate = saturate or {}
        self.process = None
        self.starts = 0

    @property
    def device(self):
        return f"127.0.0.1:{self.port}"

    @property
    def bridge_log(self):
        return os.path.join(self.folder, "bridge.log")

    def plusargs(self):
        args = RUN_FLAGS + ["+scenario=serve", f"+timeout_us={TIME_LIMIT_US}",
                            f"+capture={os.path.join(self.folder, 'capture.txt')}",
                            f"+bridge_port={self.port}", f"+bridge_control={self.control_port}",
                            f"+bridge_log={self.bridge_log}"]
        if self.kind == "update":
            return args + [f"+images={self.images}"]
        with open(os.path.join(self.stimulus, "stimulus.json")) as handle:
            length = json.load(handle)["length"]
        args += [f"+stimulus={self.stimulus}", f"+samples={length}"]
        if self.cal_plan:
            args.append(f"+cal_plan={self.cal_plan}")
        args += [f"+saturate{adc}={period}" for adc, period in sorted(self.saturate.items())]
        return args

    # ------------------------------------------------------------------------
    # Process
    # ------------------------------------------------------------------------
    def start(self, ready_timeout=60.0):
        if not os.path.exists(self.binary):
            raise DeviceError(f"{self.binary} is not built (make vdev-build)")
        os.makedirs(self.folder, exist_ok=True)
        self.port = self.port or free_port()
        self.control_port = self.control_port or free_port()
        self.starts += 1
        log = open(os.path.join(self.folder, f"sim{'' if self.starts == 1 else self.starts}.log"), "w")
        self.process = subprocess.Popen([self.binary] + self.plusargs(), stdout=log, stderr=subprocess.STDOUT,
                                        preexec_fn=_die_with_parent)
        log.close()
        deadline = time.monotonic() + ready_timeout
        while time.monotonic() < deadline:
            if self.process.poll() is not None:
                raise DeviceError(f"{self.kind} device ended with exit {self.process.returncode} at start-up "
                                  f"(see {self.folder})")
            try:
                self.control("ping", timeout=0.5)
                return self
            except DeviceError:
                pass
        self.kill()
        raise DeviceError(f"{self.kind} device did not answer on its control port within {ready_timeout:g} s")

    def stop(self, timeout=30.0):
        """Asks the testbench to finish, and kills it if it does not."""
        if self.process is None or self.process.poll() is not None:
            return None if self.process is None else self.process.returncode
        try:
            self.control("quit")
            self.process.wait(timeout)
        except (DeviceError, subprocess.TimeoutExpired):
            self.kill()
        return self.process.returncode

    def kill(self):
        if self.process is not None and self.process.poll() is None:
            self.process.kill()
            self.process.wait()

    def restart(self):
        """Power cycle: a new simulation on the same ports."""
        self.stop()
        return self.start()

    def __enter__(self):
        return self.start()

    def __exit__(self, *exception):
        self.stop()

    # ------------------------------------------------------------------------
    # Bridge control
    # ------------------------------------------------------------------------
    def control(self, text, timeout=10.0):
        with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as handle:
            handle.settimeout(timeout)
            handle.sendto(text.encode(), ("127.0.0.1", self.control_port))
            try:
                answer = handle.recv(4096).decode()
            except OSError as error:
                raise DeviceError(f"no answer to '{text}' on control port {self.control_port}: {error}") from None
        if answer.startswith("error"):
            raise DeviceError(f"bridge refused '{text}': {answer}")
        return answer

    def drop(self, count=1, seq=None, op=None):
        """Drops the next `count` register responses, or those of one seq (and op)."""
        text = f"drop {count}" + ("" if seq is None else f" {seq}") + ("" if op is None else f" {op}")
        self.control(text)

    def restart_bridge(self):
        self.control("restart")

    def stats(self):
        return {key: float(value) if "." in value else int(value)
                for key, value in (item.split("=") for item in self.control("stats").split())}

    def time_ns(self):
        return float(self.control("ping").split()[1])

    def log_lines(self):
        with open(self.bridge_log) as handle:
            return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description="Run a virtual device until interrupted")
    parser.add_argument("kind", choices=("spectrometer", "update"))
    parser.add_argument("--vdev", default=os.path.join(ROOT, "build", "vdev"), help="folder of the built devices")
    parser.add_argument("--port", type=int, default=21330, help="device UDP port on 127.0.0.1 (%(default)s)")
    parser.add_argument("--control-port", type=int, help="bridge control port (default: a free one)")
    parser.add_argument("--out", help="folder for the logs (default build/vdev/run_KIND)")
    parser.add_argument("--stimulus", help="stimulus folder of tb/top/stimulus.py (spectrometer)")
    parser.add_argument("--images", help="image folder of tb/boot/boot_images.py (update)")
    parser.add_argument("--cal-plan", help="tone plan folder from tb/top/tone_segments.py (spectrometer)")
    parser.add_argument("--saturate", action="append", default=[], metavar="INPUT:PERIOD",
                        help="full-scale codes on an input, one +2047 and one -2048 a period")
    args = parser.parse_args()
    saturate = dict(tuple(int(v) for v in item.split(":")) for item in args.saturate)
    folder = args.out or os.path.join(args.vdev, f"run_{args.kind}")
    device = VirtualDevice(args.kind, args.vdev, folder, args.port, args.control_port, stimulus=args.stimulus,
                           cal_plan=args.cal_plan, saturate=saturate, images=args.images)
    device.start()
    print(f"{args.kind} device at {device.device}, bridge control port {device.control_port}, logs in {folder}",
          flush=True)
    print(f"host tools: python3 -m host --device {device.device} --timeout 5 --hold 0.1 status", flush=True)
    try:
        device.process.wait()
    except KeyboardInterrupt:
        device.stop()
    return 0


if __name__ == "__main__":
    sys.exit(main())
