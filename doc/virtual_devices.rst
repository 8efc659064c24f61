Virtual Devices
===============

1 Design
--------

A virtual device is a Verilator simulation of the design whose RGMII pins are
bridged to UDP sockets on the local host, so that the host tools (Host
Software User Guide) reach it as they reach a board, with no change. Two are
built, because the spectrometer's top level has no configuration flash and a
PROGRAMN pulse reconfigures nothing there.

============  ====================================  ======================================================
Device        Testbench                             Contents
============  ====================================  ======================================================
spectrometer  top-level testbench, LOG2_BINS 6,     the production top level with the ADC, reference, PPS
              N_MIN_FRAMES 4, 12,500 ticks a second and synthesizer models on its inputs and the SPI flash
                                                    model on its flash pins
update        boot testbench                        golden and primary images on one flash model, switched
                                                    by the configuration model on PROGRAMN, with the
                                                    watchdog at 15,000 ctrl_clk cycles (300 us), the
                                                    reboot delay at 5,000 cycles and a bench image of
                                                    379 bytes
============  ====================================  ======================================================

Both are the project's testbenches built with TB_BRIDGE defined and the
scenario ``serve``. The testbench's own host model then stays idle and the
bridge (tb/vdev/rgmii_bridge.sv and tb/vdev/udp_bridge.c) takes the pins. The
spectrometer plays the stimulus of tb/top/stimulus.py, with full-scale codes on
chosen inputs as in the count scenarios, or the tone segments of a plan from
tb/top/tone_segments.py, which follow the synthesizer words the design sends.
The update device is commissioned with the golden image and the jump only and
powered up once.

2 Bridge
--------

The bridge binds two UDP ports on 127.0.0.1: the device port, to which the host
tools send their register requests, and a control port. Each datagram on the
device port is sent to the device as an Ethernet, IPv4 and UDP frame, from the
host addresses below to the device's power-up addresses and port 21330, with
the datagram's source port as the UDP source port. The device's MAC address is
learned by ARP before the first frame and again whenever the host sends while
its last request is still unanswered. Every frame from the device is checked
(preamble, FCS, addresses, IPv4 header) and its UDP payload is sent from the
device port to 127.0.0.1 at the frame's destination port, so a register
response returns to the tool that sent the request and the stream goes to the
port set in STREAM_PORT.

The bridge uses the addresses below.

=================  ===================  =============================================
Address            Value                Use
=================  ===================  =============================================
host IPv4          127.0.0.1            source of every request, the only stream IP
                                        address delivered
host MAC           02:00:00:00:00:01    source of every request, the only stream MAC
                                        address delivered
device IPv4        192.168.1.10         power-up value of DEVICE_IP
device UDP port    21330                register service
=================  ===================  =============================================

A frame to another MAC or IPv4 address is counted as misaddressed and dropped,
as a network would lose it. The stream must therefore be set up with
``--stream-ip 127.0.0.1 --mac 02:00:00:00:00:01``.

The control port takes one text command a datagram and answers each.

=====================  ===================================================================
Command                Action
=====================  ===================================================================
ping                   answers ``pong`` and the device time in ns
drop N [SEQ [OP]]      drops the next N register responses, or those of one seq and op
stats                  counters of datagrams, frames, ARP, responses forwarded and
                       dropped, stream packets, bad and misaddressed frames
restart                closes and opens the device socket and learns the MAC address again
quit                   ends the simulation
=====================  ===================================================================

A device is restarted from power-up by starting its simulation again on the
same ports (``VirtualDevice.restart`` in tb/vdev/vdev.py). Every line of the
bridge's traffic goes to bridge.log in the device's folder with the device
time, and the testbench's own events to capture.txt and sim.log.

3 Running
---------

``make vdev-build`` builds both devices under build/vdev. ``make
vdev-spectrometer`` and ``make vdev-update`` run one on port 21330 (PORT= to
change) until interrupted. The tools then take the device address and their
time-outs in wall-clock seconds, for example::

   python3 -m host --device 127.0.0.1:21330 --timeout 4 --hold 0.2 status
   python3 -m host --device 127.0.0.1:21330 --timeout 4 receive --out runs --bins 64 \
       --setup --stream-ip 127.0.0.1 --mac 02:00:00:00:00:01

On the shared build machine the spectrometer ran 5 to 11 us of device time a
wall-clock second and the update device about 70 us (runs of section 4). A
register request takes 2 to 5 us of device time, so about half a second. An
integration of 96 frames is 49 us of device time.

4 Tests
-------

``make vdev-test`` runs the unit tests of tb/vdev/test_host_formats.py and
then the cases of tb/vdev/run_vdev.py, each device in a simulation of its own,
two side by side. Every tool runs as ``python3 -m host`` with a response
time-out of 4 s, 4 attempts and a hold of 0.2 s, except where the register
client's Python interface is named. The cases are listed below.

=============  ============  ==========================================================================
Case           Device        Check
=============  ============  ==========================================================================
replay         spectrometer  the bridge drops the response to a TABLE_DATA write. The client sends the
                             write again with its seq, REPLAYS moves by one and TABLE_ADDRESS reads 1,
                             since the table pointer moves at every executed access
restart        spectrometer  a host whose TABLE_DATA write goes unanswered exits after one attempt.
                             A new host sends SYNC first, writes with the kept seq + 1, and
                             TABLE_ADDRESS reads 2
stream         spectrometer  N = 96, inputs 1 and 3 with full-scale codes. ``receive --count 5`` writes
                             five integrations, read back with NumPy and JSON alone. Each is complete,
                             flagged only with flag 9, and its sums equal the model's at the pin slot
                             that its stamp gives with one offset for all, unique within 16 samples.
                             Its 15 counts equal those of the model's samples. The check is then seen
                             to refuse the files with one sum, and with one count, changed by one
update         update        ``update run`` of the bad-CRC image exits 1 with the golden image running,
                             of the bench image exits 0 with it running confirmed, and of a longer
                             image with ``--no-confirm --wait-fallback`` leaves the golden image running
                             after the watchdog, with the image still checked valid. ``update start``
                             then boots and confirms it
sweep          calibration   plan "short" (four points a sideband, M = 8): ``calibrate`` exits 0, a
                             solver set with bit 15 is active, SOLVER_STATUS reports it written with no
                             refused point, and the next integrations received carry its ID
sweep_refused  calibration   the same plan with entry 1 expecting its tone one bin too high:
                             ``calibrate`` exits 1 and reports the refusal, SOLVER_STATUS shows
                             outcome 2 with a point off its bin, and the set in use stays
=============  ============  ==========================================================================

The unit tests feed the model's packet writer (model/ssbmodel/packets.py) to
the receiver's assembler at 64 and 1,024 bins: whole integrations, the closing
header of release 1.0, a lost data packet, a partial first integration, a
broken count identity, aborted and overrun headers, a sequence gap, duplicate,
late and malformed packets. The integration files are read back with NumPy and
JSON alone. The register client's requests are compared with the model's
request writer, and the client runs against the model's register service on a
local socket for a lost response, busy answers to its limit and beyond, and a
new host after an old one.

Three runs of all six cases took 236 s, 240 s and 242 s of wall-clock time on
the shared build machine. From a clean clone of cc79239 with an empty HOME,
make vdev-test took 19.5 minutes, of which building the two devices at two
jobs took about 15.

5 Limits
--------

The bridge does not follow a change of DEVICE_IP, and a DEVICE_MAC change is
followed only after a request goes unanswered. It holds one datagram while the
device does not answer ARP and drops older ones. The spectrometer's spectra
are checked against the model only with the fixed stimulus. After a sweep
they are compared for their set ID alone, since the tone plan's playback is
checked by the top-level scenarios cal and counts_cal. The PHY tool has no
case, because the design of this tree has no PHY management block. The update
device's watchdog is 300 us, so the update tool reports 0.000 s left at the
confirm.
