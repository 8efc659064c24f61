# ============================================================================
# cli.py : command-line entry of the host tools
# ============================================================================

import argparse
import fcntl
import os
import socket
import struct
import sys
import time

from . import registers as reg
from .calibrate import CalibrationDriver, CalibrationError, CalibrationSettings, Plan, solver_refusal, sweep_text
from .client import ClientSettings, NoResponse, ProtocolError, RegisterClient, RegisterError
from .files import IntegrationWriter
from .phy import PhyError, PhySettings, PhyTool
from .registers import bits
from .stream import StreamReceiver, StreamSettings
from .update import PRIMARY_BASE, BITSTREAM_PREAMBLE, UpdateError, Updater, UpdateSettings, image_text

SIOCGIFADDR = 0x8915


def say(text):
    print(text, flush=True)


def warn(text):
    print(text, file=sys.stderr, flush=True)


def number(text):
    return int(text, 0)


# ----------------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------------
def client_of(args):
    settings = ClientSettings(response_timeout=args.timeout, attempts=args.attempts, restart_hold=args.hold,
                              trace=warn if args.verbose else None)
    return RegisterClient(args.device, settings)


def local_route(device_ip):
    """(local IPv4 address, interface MAC) of the route to the device; Linux only for the MAC."""
    probe = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    try:
        probe.connect((device_ip, reg.REGISTER_PORT))
        local_ip = probe.getsockname()[0]
        for _, name in socket.if_nameindex():
            try:
                answer = fcntl.ioctl(probe.fileno(), SIOCGIFADDR, struct.pack("256s", name.encode()[:15]))
            except OSError:
                continue
            if socket.inet_ntoa(answer[20:24]) == local_ip:
                with open(f"/sys/class/net/{name}/address") as handle:
                    return local_ip, handle.read().strip()
    finally:
        probe.close()
    raise OSError(f"no interface holds {local_ip}; give the stream MAC address with --mac")


def stream_setup(client, ip=None, port=None, mac=None, enable=True):
    if ip is None or mac is None:
        local_ip, local_mac = local_route(client.address[0])
        ip = ip or local_ip
        mac = mac or local_mac
    high, low = reg.mac_words(mac)
    client.write(reg.STREAM_MAC_HIGH, [high, low, reg.ip_word(ip), reg.STREAM_PORT if port is None else port])
    client.write(reg.STREAM_ENABLE, int(enable))
    return ip, mac


# ----------------------------------------------------------------------------
# status, read, write, sync
# ----------------------------------------------------------------------------
def optional(client, address, count=1):
    try:
        return client.read(address, count)
    except RegisterError:
        return None


def command_status(args):
    with client_of(args) as client:
        identity, version, image, status = client.read(reg.DEVICE_ID, 4)
        say(f"device      0x{identity:08X}{'' if identity == reg.DEVICE_ID_VALUE else ' (not SSB1)'}, "
            f"version {version >> 16}.{version & 0xFFFF}, {image_text(image)}")
        if not image & reg.IMAGE_GOLDEN and not image & reg.IMAGE_CONFIRMED:
            say(f"watchdog    {client.read_word(reg.WATCHDOG) / reg.CTRL_CLOCK_HZ:.3f} s left")
        say(f"clocks      PLL A {'locked' if status & 1 else 'unlocked'}, PLL B "
            f"{'locked' if status >> 1 & 1 else 'unlocked'}, inputs valid "
            f"{''.join(str(i) for i in range(4) if status >> (11 + i) & 1) or 'none'}")
        network = client.read(reg.DEVICE_MAC_HIGH, 8)
        say(f"device      {reg.ip_text(network[2])}, {reg.mac_text(network[0], network[1])}")
        say(f"stream      {'enabled' if network[7] & 1 else 'disabled'}, to {reg.ip_text(network[5])}:"
            f"{network[6]}, {reg.mac_text(network[3], network[4])}")
        timing = optional(client, reg.INTEGRATION_FRAMES, 8)
        if timing:
            frames, seconds, _, timing_status, sticky, pps, _, sequence = timing
            state = [text for bit, text in ((0, "time unverified"), (1, "tick phase from PPS"),
                                            (2, "seconds waiting"), (3, "integrating")) if timing_status >> bit & 1]
            say(f"timing      N = {frames}, second {seconds}, integration {sequence}, {', '.join(state)}")
            say(f"            sticky flags 0x{sticky:08X} {reg.flag_names(sticky & 0x7FF)}, PPS on time "
                f"{pps & 0xFFFF}, missing {bits(pps, 23, 16)}, off {pps >> 24}")
        banks = optional(client, reg.BANK_STATE, 2)
        if banks:
            state, ids = banks
            active = ids >> 16 if state & 1 else ids & 0xFFFF
            say(f"coefficients bank {state & 1} active, set 0x{active:04X}"
                f"{', swap pending' if state >> 1 & 1 else ''}")
        sweep = optional(client, reg.SWEEP_CONTROL)
        if sweep:
            say(f"calibration {sweep_text(sweep[0])}")
        phy = optional(client, reg.PHY_STATUS)
        if phy:
            from .phy import PhyStatus
            say(f"PHY         {PhyStatus(phy[0])}")
        check = client.read_word(reg.FLASH_CHECK)
        say(f"flash       check '{reg.CHECK_RESULTS[check & 7] if check & 7 < 6 else check & 7}', "
            f"{'supported' if check >> 9 & 1 else 'not supported'}")
    return 0


def command_read(args):
    with client_of(args) as client:
        for k, word in enumerate(client.read(args.address, args.count)):
            say(f"0x{args.address + 4 * k:04X}  0x{word:08X}")
    return 0


def command_write(args):
    with client_of(args) as client:
        client.write(args.address, args.values)
    return 0


def command_sync(args):
    with client_of(args) as client:
        kept = client.sync()
    say("nothing executed since power-up" if kept is None else f"kept seq {kept}")
    return 0


# ----------------------------------------------------------------------------
# network, stream, timing
# ----------------------------------------------------------------------------
def command_network(args):
    with client_of(args) as client:
        if args.device_ip:
            client.change_device_ip(args.device_ip)
            say(f"device address now {args.device_ip}, until the next configuration")
        for name, address in reg.NETWORK_COUNTERS:
            say(f"{name:17s} {client.read_word(address)}")
    return 0


def command_stream(args):
    with client_of(args) as client:
        if args.disable:
            client.write(reg.STREAM_ENABLE, 0)
            say("stream disabled")
            return 0
        ip, mac = stream_setup(client, args.ip, args.port, args.mac)
        say(f"stream enabled to {ip}:{reg.STREAM_PORT if args.port is None else args.port}, {mac}")
    return 0


def command_timing(args):
    with client_of(args) as client:
        if args.frames is not None:
            client.write(reg.INTEGRATION_FRAMES, args.frames)
        if args.pps_offset is not None:
            client.write(reg.PPS_OFFSET, args.pps_offset & 0xFFFFFFFF)
        if args.seconds is not None:
            client.write(reg.SECONDS, args.seconds)
        elif args.set_time:
            # written 0.3 s into a host second, taken at the device's next wrap
            now = time.time()
            time.sleep((1.3 - now % 1.0) % 1.0)
            client.write(reg.SECONDS, int(time.time()) + 1)
        frames, seconds, _, status = client.read(reg.INTEGRATION_FRAMES, 4)
        say(f"N = {frames} frames, second {seconds}, TIMING_STATUS 0x{status:02X}"
            f"{', seconds waiting for the next wrap' if status & reg.SECONDS_WAITING else ''}"
            f"{', time unverified' if status & reg.TIME_UNVERIFIED else ''}"
            f"{'' if status & reg.TICK_PHASE_SET else ', no PPS edge has set the tick phase'}")
    return 0


# ----------------------------------------------------------------------------
# receive
# ----------------------------------------------------------------------------
def command_receive(args):
    settings = StreamSettings(port=args.port, address=args.listen, bins=args.bins, source=args.source)

    def written(base, batch):
        kinds = sorted({i.type_name for i in batch})
        flagged = sum(1 for i in batch if i.flags)
        say(f"{os.path.basename(base)}: seq {batch[0].sequence} to {batch[-1].sequence}, {', '.join(kinds)}, "
            f"{flagged} flagged, set 0x{batch[-1].set_id:04X}")
    with StreamReceiver(settings) as receiver, \
            IntegrationWriter(args.out, args.group, background=True, written=written) as writer:
        if args.setup:
            with client_of(args) as client:
                ip, mac = stream_setup(client, args.stream_ip, receiver.port, args.mac)
            warn(f"stream enabled to {ip}:{receiver.port}, {mac}")
        closed = receiver.run(writer.write, args.count, args.duration, report=warn)
    counters = receiver.assembler.counters
    warn(" ".join(f"{name}={value}" for name, value in counters.items()))
    faults = counters["lost_packets"] + counters["lost_closing"] + counters["check_failures"] + counters["malformed"]
    if args.count is not None and closed < args.count:
        warn(f"{closed} of {args.count} integrations received")
        return 1
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# calibrate
# ----------------------------------------------------------------------------
def command_calibrate(args):
    settings = CalibrationSettings(poll_interval=args.poll, frame_seconds=args.frame_seconds,
                                   sweep_timeout=args.sweep_timeout, swap_timeout=args.swap_timeout,
                                   idle_timeout=args.idle_timeout)
    with client_of(args) as client:
        driver = CalibrationDriver(client, settings, report=warn)
        if args.abort:
            driver.abort()
            say("abort written")
            return 0
        if args.plan is None:
            say(f"SWEEP_CONTROL {sweep_text(client.read_word(reg.SWEEP_CONTROL))}")
            status = client.read_word(reg.SOLVER_STATUS)
            say(f"SOLVER_STATUS 0x{status:08X}, last outcome '{('none', 'written', 'refused', 'ended early')[bits(status, 29, 28)]}'"
                f", {solver_refusal(status)}")
            return 0
        plan = Plan.load(args.plan)
        try:
            result = driver.run(plan, configure=not args.no_configure)
        except KeyboardInterrupt:
            driver.abort()
            warn("sweep aborted")
            return 1
        say(str(result))
        return 0 if result.outcome == "written" else 1


# ----------------------------------------------------------------------------
# update
# ----------------------------------------------------------------------------
def command_update(args):
    settings = UpdateSettings(poll_interval=args.poll, command_timeout=args.command_timeout,
                              reboot_wait=args.reboot_wait, boot_timeout=args.boot_timeout,
                              fallback_timeout=args.fallback_timeout)
    with client_of(args) as client:
        updater = Updater(client, settings, report=warn)
        if args.action == "status":
            values = updater.status()
            say(f"image       {image_text(values['IMAGE'])}")
            say(f"flash       status 0x{values['FLASH_STATUS']:08X}, ID 0x{values['FLASH_ID']:06X}")
            check = values["FLASH_CHECK"]
            say(f"check       '{reg.CHECK_RESULTS[check & 7] if check & 7 < 6 else check & 7}', CRC-32 "
                f"0x{values['FLASH_CRC']:08X}, record sector {'erased' if check >> 8 & 1 else 'not erased'}")
            say(f"record      {updater.read_record()}")
            return 0
        if args.action == "check":
            result, crc = updater.check()
            say(f"check '{reg.CHECK_RESULTS[result] if result < 6 else result}', CRC-32 0x{crc:08X}; "
                f"{updater.read_record()}")
            return 0 if result == reg.CHECK_VALID else 1
        if args.action == "reboot":
            say(f"now running: {image_text(updater.reboot())}")
            return 0
        if args.action == "start":
            result = updater.start()
            for note in result.notes:
                say(note)
            if result.fallback:
                return 1
            say(f"running the primary image, confirmed"
                f"{'' if result.watchdog_left is None else f' with {result.watchdog_left:.3f} s left'}")
            return 0
        if args.action == "confirm":
            left = updater.confirm()
            say("already confirmed" if left is None else f"confirmed with {left:.3f} s left on the watchdog")
            return 0
        if args.action == "watch":
            say(f"golden image answered after {updater.wait_fallback():.1f} s")
            return 0

        if args.image is None:
            raise SystemExit(f"update {args.action} needs an image file")
        with open(args.image, "rb") as handle:
            image = handle.read()
        if BITSTREAM_PREAMBLE not in image[:1024] and not args.any_data:
            raise UpdateError(f"{args.image} holds no ECP5 preamble in its first 1,024 bytes (--any-data to write "
                              f"it anyway)")
        shown = {}

        def progress(step, done, total):
            tenth = done * 10 // total
            if shown.get(step) != tenth:
                shown[step] = tenth
                warn(f"{step} {done}/{total}")
        if args.action == "write":
            record = updater.write_image(image, progress)
            say(f"written at 0x{PRIMARY_BASE:06X} and checked: {record}")
            return 0
        result = updater.update(image, confirm=not args.no_confirm, progress=progress)
        for note in result.notes:
            say(note)
        if result.fallback:
            return 1
        if result.confirmed:
            say(f"running the new primary image, confirmed with {result.watchdog_left:.3f} s left")
            return 0
        say("running the new primary image, not confirmed")
        if args.wait_fallback:
            say(f"golden image answered after {updater.wait_fallback():.1f} s: fell back to golden")
        return 0


# ----------------------------------------------------------------------------
# phy
# ----------------------------------------------------------------------------
def command_phy(args):
    settings = PhySettings(command_timeout=args.command_timeout, reset_timeout=args.reset_timeout)
    with client_of(args) as client:
        tool = PhyTool(client, settings)
        if args.action == "status":
            losses, resets = tool.counts()
            say(f"{tool.status()}; PHY address {tool.address()}, link losses {losses}, resets {resets}")
        elif args.action == "read":
            say(f"register {args.register}: 0x{tool.read(args.register, args.phy):04X}")
        elif args.action == "write":
            tool.write(args.register, args.value, args.phy)
        elif args.action == "reset":
            status = tool.reset(wait=not args.no_wait)
            say("reset pulse started" if status is None else f"after the reset: {status}")
        elif args.action == "address":
            say(f"PHY address {tool.address(args.register)}")
    return 0


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
def parser():
    top = argparse.ArgumentParser(prog="python -m host", description="Host tools of the spectrometer")
    top.add_argument("--device", default=os.environ.get("SSB_DEVICE", reg.DEFAULT_DEVICE_IP),
                     help="device address, IP or IP:PORT (default $SSB_DEVICE or %(default)s)")
    top.add_argument("--timeout", type=float, default=0.25, help="response time-out, s (%(default)s)")
    top.add_argument("--attempts", type=int, default=8, help="sends of one request (%(default)s)")
    top.add_argument("--hold", type=float, default=2.0,
                     help="silent hold of the restart procedure, s: the longest a packet can stay in the network "
                          "(%(default)s)")
    top.add_argument("--verbose", action="store_true", help="print every register response")
    commands = top.add_subparsers(dest="command", required=True)

    commands.add_parser("status", help="identity, image, clocks, timing and link state").set_defaults(
        run=command_status)
    sub = commands.add_parser("read", help="read registers")
    sub.add_argument("address", type=number)
    sub.add_argument("count", type=number, nargs="?", default=1)
    sub.set_defaults(run=command_read)
    sub = commands.add_parser("write", help="write registers from ADDRESS upward")
    sub.add_argument("address", type=number)
    sub.add_argument("values", type=number, nargs="+")
    sub.set_defaults(run=command_write)
    commands.add_parser("sync", help="report the kept seq").set_defaults(run=command_sync)

    sub = commands.add_parser("network", help="link counters, device address")
    sub.add_argument("--device-ip", help="new device IPv4 address, kept until the next configuration")
    sub.set_defaults(run=command_network)
    sub = commands.add_parser("stream", help="stream destination")
    sub.add_argument("--ip", help="destination IPv4 address (default: this host's address on the route)")
    sub.add_argument("--port", type=number, help="destination UDP port (default 21331)")
    sub.add_argument("--mac", help="destination MAC address (default: this host's interface, Linux)")
    sub.add_argument("--disable", action="store_true")
    sub.set_defaults(run=command_stream)
    sub = commands.add_parser("timing", help="integration length and time")
    sub.add_argument("--frames", type=number, help="frames per integration, N")
    sub.add_argument("--set-time", action="store_true", help="set SECONDS from this host's clock (UTC)")
    sub.add_argument("--seconds", type=number, help="value for SECONDS, taken at the next wrap")
    sub.add_argument("--pps-offset", type=number, help="PPS_OFFSET, -12 to +12 cycles")
    sub.set_defaults(run=command_timing)

    sub = commands.add_parser("receive", help="receive integrations and write them to files")
    sub.add_argument("--out", required=True, help="folder for the files")
    sub.add_argument("--count", type=int, help="stop after this many integrations")
    sub.add_argument("--duration", type=float, help="stop after this many seconds")
    sub.add_argument("--bins", type=int, default=1024, help="bins of a spectrum (%(default)s)")
    sub.add_argument("--port", type=number, default=reg.STREAM_PORT, help="local UDP port (%(default)s)")
    sub.add_argument("--listen", default="", help="local address to bind")
    sub.add_argument("--source", help="take packets from this IPv4 address only")
    sub.add_argument("--group", type=int, default=1, help="integrations a file (%(default)s)")
    sub.add_argument("--setup", action="store_true", help="point the stream at this receiver and enable it")
    sub.add_argument("--stream-ip", help="with --setup: destination address (default: this host's)")
    sub.add_argument("--mac", help="with --setup: destination MAC address")
    sub.set_defaults(run=command_receive)

    sub = commands.add_parser("calibrate", help="run a calibration sweep to its swap")
    sub.add_argument("plan", nargs="?", help="sweep plan, JSON; without it the sweep and solver status")
    sub.add_argument("--abort", action="store_true", help="abort a sweep or send the tone-off word")
    sub.add_argument("--no-configure", action="store_true", help="keep the settings and tone table in place")
    sub.add_argument("--poll", type=float, default=0.05, help="poll interval, s (%(default)s)")
    sub.add_argument("--frame-seconds", type=float, default=8.192e-6, help="device frame time, s (%(default)s)")
    sub.add_argument("--sweep-timeout", type=float, help="s (default from the plan and the frame time)")
    sub.add_argument("--swap-timeout", type=float, help="s (default from INTEGRATION_FRAMES and the frame time)")
    sub.add_argument("--idle-timeout", type=float, default=2.0, help="s (%(default)s)")
    sub.set_defaults(run=command_calibrate)

    sub = commands.add_parser("update", help="primary image update")
    sub.add_argument("action", choices=("run", "write", "status", "check", "start", "reboot", "confirm",
                                           "watch"))
    sub.add_argument("image", nargs="?", help="bitstream of the primary image (run, write)")
    sub.add_argument("--no-confirm", action="store_true", help="run: leave the new image unconfirmed")
    sub.add_argument("--wait-fallback", action="store_true", help="run --no-confirm: wait for the golden image")
    sub.add_argument("--any-data", action="store_true", help="write a file without an ECP5 preamble")
    sub.add_argument("--poll", type=float, default=0.001, help="poll interval, s (%(default)s)")
    sub.add_argument("--command-timeout", type=float, default=11.0, help="s (%(default)s)")
    sub.add_argument("--reboot-wait", type=float, default=1.0, help="s before the first SYNC (%(default)s)")
    sub.add_argument("--boot-timeout", type=float, default=30.0, help="s (%(default)s)")
    sub.add_argument("--fallback-timeout", type=float, default=75.0, help="s (%(default)s)")
    sub.set_defaults(run=command_update)

    sub = commands.add_parser("phy", help="PHY status, registers and reset")
    sub.add_argument("action", choices=("status", "read", "write", "reset", "address"))
    sub.add_argument("register", type=number, nargs="?", help="register (read, write), or address (address)")
    sub.add_argument("value", type=number, nargs="?", help="value (write)")
    sub.add_argument("--phy", type=number, help="PHY address (default PHY_ADDRESS)")
    sub.add_argument("--no-wait", action="store_true", help="reset: do not wait for the start-up writes")
    sub.add_argument("--command-timeout", type=float, default=0.5, help="s (%(default)s)")
    sub.add_argument("--reset-timeout", type=float, default=10.0, help="s (%(default)s)")
    sub.set_defaults(run=command_phy)
    return top


def main(argv=None):
    args = parser().parse_args(argv)
    if args.command == "phy" and args.action in ("read", "write") and args.register is None or \
            args.command == "phy" and args.action == "write" and args.value is None:
        raise SystemExit("phy read needs REGISTER, phy write needs REGISTER and VALUE")
    try:
        return args.run(args)
    except (RegisterError, NoResponse, ProtocolError, CalibrationError, UpdateError, PhyError, OSError,
            ValueError) as error:
        warn(f"{args.command}: {error}")
        return 1
