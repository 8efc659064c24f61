Host Software User Guide
========================

1 Design
--------

The host software drives the spectrometer over its Ethernet link. It is the
Python package ``host`` at the top of the repository, written for Python 3.11
with NumPy as its only library, and it does not use the bit-exact model. One
command, ``python -m host``, run from the repository root, gives every tool as
a subcommand. Each tool is also a class that a script can use directly.

The package holds the modules below.

==============  ================================================================
Module          Contents
==============  ================================================================
client.py       register client: UDP requests, retries, the replay rule and the
                host restart procedure (Interface Specification, section 3.2)
stream.py       stream receiver: rebuilds each integration from its packets and
                checks it (Interface Specification, section 3.3)
files.py        integration files, NumPy arrays with a JSON side file
calibrate.py    calibration sweep driver (Interface Specification, section 5.6)
update.py       primary image update, reboot, confirm and fallback
phy.py          PHY status, MDIO access and PHY reset
registers.py    register addresses, keys and field decoders
cli.py          the subcommands of ``python -m host``
==============  ================================================================

The tools talk to two UDP services of the device. Register requests go to
port 21330 (0x5352) and are answered from it, one request outstanding at a
time. The spectrum stream leaves port 21331 (0x5353) for the address, port and
MAC address set in the network block. Every subcommand takes the global
options of section 10 before its own name, for example
``python -m host --device 192.168.1.10 status``.

2 Network
---------

2.1 Device settings
^^^^^^^^^^^^^^^^^^^

Every image starts with the network settings below, after power-up and after
every reconfiguration by REBOOT, watchdog or keep-alive. A new device address
written by the host lasts until the next configuration.

====================  ====================  ==================================
Setting               Value at start        Register
====================  ====================  ==================================
Device MAC address    02:53:53:42:00:01     DEVICE_MAC_HIGH, DEVICE_MAC_LOW
Device IPv4 address   192.168.1.10          DEVICE_IP
Register service      UDP port 21330        fixed
Stream source         UDP port 21331        fixed
Stream destination    none, stream off      STREAM_MAC_HIGH to STREAM_ENABLE
Link                  1000BASE-T, full      PHY management block
                      duplex only
====================  ====================  ==================================

2.2 Host settings
^^^^^^^^^^^^^^^^^

The host needs a 1000BASE-T port, or a gigabit switch port, because the PHY
advertises 1000 Mb/s full duplex only and the link works in no other mode. The
host takes a static IPv4 address in 192.168.1.0/24 (192.168.1.1, for
instance), so that it reaches the device after every configuration. The device
answers ARP for its own address, so no static ARP entry is needed.

The device makes no ARP lookup for the stream. Its destination MAC address is
written into the network block, which ``python -m host stream`` and
``python -m host receive --setup`` do from the host's own interface on the
route to the device. That lookup reads the Linux interface list, and on other
systems the MAC address is given with ``--mac``. A host firewall must let UDP
datagrams in from port 21330 and to the stream port.

The largest IPv4 packet is a data packet of 1,084 bytes, so the usual MTU of
1,500 bytes needs no change. An integration of N = 122 frames sends 65 packets every
999 us. The receiver asks for a socket buffer of 32 MiB, and Linux caps it at
``net.core.rmem_max``, so that limit is raised first to keep a short stall of
the host from losing packets:

.. code-block:: sh

   sysctl -w net.core.rmem_max=33554432

3 First start
-------------

The board powers up into the golden image, which answers on Ethernet but has
no spectrometer. The primary image is started from it by the host at every
power-up, and it must be confirmed within 60 s or the watchdog returns the
device to the golden image (Spectrometer Specification, section 8.4).

With the 10 MHz reference, the PPS, the four ADCs and the Ethernet cable
connected and the host set up as in section 2.2, a new board is brought up as
follows.

1. ``python -m host status`` reads the device. The first line names the golden
   image, and the last line gives the check of the primary image that the
   golden image ran at start-up.
2. When the check is "valid", ``python -m host update start`` reboots into the
   primary image and confirms it. Otherwise the primary image is written first
   with ``python -m host update run primary.bit`` (section 8), which also
   reboots into it and confirms it.
3. ``python -m host status`` now names the primary image, confirmed. PLL A is
   locked when the reference is present, and the inputs lock and are placed by
   themselves, so the clocks line lists inputs 0 to 3 as valid.
4. ``python -m host phy status`` shows the link as usable: up, 1000 Mb/s and
   full duplex.

The ``status`` subcommand prints one line for each of the system, network,
stream, timing, coefficient, calibration, PHY and flash blocks. A block that
answers with status 2, as the timing, coefficient and calibration blocks do
in the golden image, is left out. While the primary image is not confirmed,
a line gives the watchdog's time left.

4 Integrations
--------------

4.1 Length and time
^^^^^^^^^^^^^^^^^^^

The integration length N is set in frames of 8.192 us, from 122 (999.4 us) to
1,220,703 (10 s), and applies from the next integration that starts. The time
is set from the host's clock, which must follow UTC within a few hundred
milliseconds (NTP, for instance). The commands below set one second
integrations and the time.

.. code-block:: sh

   python -m host timing --frames 122070
   python -m host timing --set-time

``--set-time`` waits until 0.3 s after a second of the host's clock and writes
the number of the next second, which the device takes at its next wrap of the
ticks. Flag 9 (time unverified) clears once a written value has been taken
while a PPS edge has set the tick phase, and ``timing`` without options shows
both. ``--seconds`` writes a chosen value instead, and ``--pps-offset`` sets the
board delay of the PPS edge in cycles (-12 to +12).

4.2 Receiving
^^^^^^^^^^^^^

``receive`` binds UDP port 21331 on the host, points the stream at itself
when ``--setup`` is given, and writes every integration it rebuilds into a
folder:

.. code-block:: sh

   python -m host receive --setup --out data --count 100 --group 10

It stops after ``--count`` integrations or ``--duration`` seconds, or at a
keyboard interrupt. Each file pair holds ``--group`` integrations, and a line
is printed for each pair as it is written. Reports of lost, late and faulty
packets (section 6) go to the standard error, followed by the totals. The
command ends with status 1 when fewer integrations than ``--count`` were
received or any packet was lost, malformed or failed a check.

The receiver assumes spectra of 1,024 bins. A simulation build with fewer bins
is received with ``--bins``, 64 for the build at LOG2_BINS 6, whose
integrations have 8 data packets.

At short integrations the files are written in groups of 100 or more, so that
the host writes a few files a second. The rates at which the receiver keeps
every packet are given in section 11.

5 File format
-------------

5.1 Files
^^^^^^^^^

Each file pair holds one or more integrations in the order received. The
NumPy file ``NAME.npz`` holds the numbers and ``NAME.json`` describes them,
and both can be read without this package. NAME is
``ssb_YYYYMMDDTHHMMSS_SEQUENCE``, from the host's UTC time at the closing
header of the first integration and its sequence number in ten digits. A
suffix ``_1``, ``_2`` and so on is added when the name exists already, as it
can after a power cycle restarts the sequence numbers. Both files are written
under a temporary name ending in ``.part`` and then renamed, so a file with the
final name is always whole.

5.2 Arrays
^^^^^^^^^^

The NumPy file holds the arrays below, each with the integration as its first
axis (K integrations, B bins a spectrum).

================  ===========  =========  =========================================================
Array             Shape        Type       Contents
================  ===========  =========  =========================================================
spectra           K, 8, B      int64      the 54-bit sums, spectra 0 to 7 in the order of the
                                          Spectrometer Specification, section 2.5
bin_received      K, 8, B      bool       the bin's data packet was received. A bin not received
                                          holds 0 in spectra.
sequence          K            uint32     integration sequence number
type              K            uint8      1 complete, 2 aborted, 3 overrun
seconds           K            uint32     seconds at the integration's first sample
ticks             K            uint32     dsp_clk cycles within that second, 0 to 124,999,999
frames            K            uint32     frames in the integration, N
set_id            K            uint16     coefficient set ID
flags             K            uint16     flag bits, bits 11 and 12 from the closing header
delays            K, 4         uint8      aligner delay of each input, cycles
counts            K, 15        uint32     saturated_0 to saturated_3, frames_flag_0 to
                                          frames_flag_10
counts_present    K            bool       the closing header carried the counts (92 bytes). A
                                          32-byte closing header leaves counts at zero.
packets_sent      K            uint8      data packets the device sent, from the closing header
packets_received  K            uint8      data packets received
received_time     K            float64    host time of the closing header, s since 1970 UTC
================  ===========  =========  =========================================================

5.3 Side file
^^^^^^^^^^^^^

The JSON side file is one object with the keys below. Its ``integrations``
list holds one object a line, in the order of the arrays.

=============  ============================================================================
Key            Value
=============  ============================================================================
format         "ssb-integrations"
version        1
arrays         name of the NumPy file
bins           B
spectra        the eight spectrum names, "USB XX" to "LSB XY im"
count_fields   the 15 count names, as in the Interface Specification, section 3.3
types          names of the packet types, indexed by type
integrations   per integration: sequence, type (name), seconds, ticks, frames, set_id, flags,
               flag_names, delays, counts (an object by count name, or null), packets_sent,
               packets_received, received_time and problems, the check failures of section 6
               as text
=============  ============================================================================

A file pair is read with NumPy and the standard library alone:

.. code-block:: python

   import json
   import numpy as np

   name = "data/ssb_YYYYMMDDTHHMMSS_SEQUENCE"
   arrays = np.load(name + ".npz")
   side = json.load(open(name + ".json"))
   usb_xx = arrays["spectra"][:, 0, :]
   good = (arrays["type"] == 1) & (arrays["flags"] == 0) & arrays["bin_received"].all(axis=(1, 2))

``host.files.load(path)`` returns the same arrays in a dictionary, with the
parsed side file under ``"side"``.

5.4 Integrations written
^^^^^^^^^^^^^^^^^^^^^^^^

Every integration whose closing header arrives is written, aborted and
overrun ones included, with the fields of its closing header. Data packets
that were sent but not received leave their bins at zero with
``bin_received`` false, and ``packets_received`` falls short of
``packets_sent``. An integration whose closing header never arrives is
reported and not written. The first integration of a receive is not written
when its earlier packets were sent before the receiver started.

6 Stream checks
---------------

The receiver checks every packet and every rebuilt integration, and reports
each fault on one line that names its kind and sequence number. The kinds are
listed below.

===========  ======================================================================================
Kind         Reported when
===========  ======================================================================================
lost         a data packet counted as sent in the closing header did not arrive, a closing header
             is missing from the sequence, or an integration's data packets were followed by a later
             closing header instead of their own
late         a data packet arrived after a higher index of its integration, or after its closing
             header, or a closing header arrived after a later one
duplicate    a data packet arrived twice
malformed    wrong magic, type or length, or an index, first_bin or bin_count that does not fit the
             spectrum length
check        the integration broke a rule of the Interface Specification, section 3.3, listed
             below
partial      the first integration of the receive began before the receiver, and is dropped
incomplete   an integration had data packets but no closing header when the receive ended
===========  ======================================================================================

A late or duplicate packet is reported and is not counted as lost. A packet
that arrives after its closing header is dropped. The check kind covers the
rules below, each reported with the values found.

* Every data packet and the closing header carry the same seconds, ticks,
  frames, set ID, flag bits 0 to 10 and delays, and data packets carry no flag
  above bit 10.
* The closing type agrees with flags 11 and 12, and flag bits 15 to 13 are
  clear.
* A complete closing header counts all data packets, and no data packet
  arrives above the count sent.
* For each flag j of 0 to 10, frames_flag_j is zero exactly when flag j is
  clear, and it is not above the frame count.
* saturated_i is not above the samples of the frames, 2B a frame.
* An aborted closing header with zero frames has no flag but 11 and no count
  other than zero.
* Every received sum lies in the 54-bit signed range.

7 Calibration
-------------

7.1 Sweep plan
^^^^^^^^^^^^^^

A sweep is described by a JSON plan file with the keys below. The plan that
tb/top/tone_segments.py writes for the testbench (``plan.json``) is accepted as
it is. Numbers can also be given as strings such as ``"0x020000"``.

================  =================  ==========================================================
Key               Register           Value
================  =================  ==========================================================
points            POINTS             K, points a sideband, 2 to 128
accumulate        ACCUMULATE_FRAMES  M, frames accumulated a point, 1 to 65,535
settle            SETTLE_FRAMES      frames waited after each point word and after the
                                     tone-off word, 0 to 65,535
prefix            POINT_PREFIX       upper 8 bits of every point word
tone_off_word     TONE_OFF_WORD      the 24-bit word that turns the tone off
raw_words         SPI_WORD           24-bit words sent before the sweep to set the
                                     synthesizer up and turn its output on
entries           TABLE_DATA         one object an entry: address, (sideband << 7) | index,
                                     and data, (expected bin << 16) | low 16 bits of the point
                                     word. Sideband, index, bin and word can be given as
                                     separate keys instead.
spi_half_period   SPI_HALF_PERIOD    optional, 4 to 255 dsp_clk cycles
min_power         MIN_POWER          optional, 1 to 2^32 - 1
================  =================  ==========================================================

Entries 0 to K - 1 of both sidebands are needed. Their bins must lie in 2 to
B - 3 and rise by at least 5 within each sideband (Spectrometer
Specification, section 6.1). The synthesizer words depend on the synthesizer
on the board, and its data sheet gives them. The example below uses the word
format of the synthesizer model of the top-level testbench, in which register
0x01 holds the tone's offset in units of 250 MHz / 65,536 and register 0x02
bit 0 turns the output on. It is a sweep of K = 64 points at bins 8 + 16 i,
cut here after the first entry of each sideband.

.. code-block:: json

   {"points": 64, "accumulate": 16, "settle": 16, "prefix": "0x01",
    "tone_off_word": "0x020000", "raw_words": ["0x010100", "0x020001"],
    "entries": [{"sideband": 0, "index": 0, "bin": 8, "word": "0x0100"},
                {"sideband": 1, "index": 0, "bin": 8, "word": "0xFF00"}]}

7.2 Running a sweep
^^^^^^^^^^^^^^^^^^^

``python -m host calibrate plan.json`` runs the sweep to its end. It waits for
the sweep engine to be idle, refuses to start while the host owns the idle
coefficient bank, writes the settings and the tone table and reads both back,
sends the raw words, starts the sweep and polls until the sweep engine is idle
with the last point released and the solver is neither sweeping nor writing
a bank. It then reads the outcome in SOLVER_STATUS. A written set is followed
until it is active at an integration boundary, and the command prints its set
ID, its bank and the integration in progress when the swap was seen, which
already uses the new set. The command ends with status 0 only for a set written and swapped. The other
outcomes are printed as below and end with status 1.

==============================  ===============================================================
Outcome                         Printed
==============================  ===============================================================
start refused by the tone       the first entry that breaks a rule, its sideband and index, and
table check                     the rules it breaks
sweep refused by the solver     the number of refused points and the first one's sideband,
                                index, polarization and reasons (peak below MIN_POWER times M,
                                peak off its bin), or a window read during an accumulation
sweep ended early               an abort, or a solver or DSP reset that cleared SOLVER_STATUS
==============================  ===============================================================

A refused sweep leaves the set in use unchanged. A synthesizer that reports
no lock (SWEEP_CONTROL bit 5) after the raw words is named in a warning,
because its points will be refused. ``calibrate`` without a plan prints the
sweep and solver status, and ``calibrate --abort`` aborts a running sweep or,
while idle, sends the tone-off word. A keyboard interrupt during a sweep
aborts it as well. ``--no-configure`` starts a sweep with the settings and
table already in the device.

The sweep and swap time-outs follow from the plan, N and the frame time of
8.192 us, with a factor of 2 and 5 s added. ``--frame-seconds``,
``--sweep-timeout`` and ``--swap-timeout`` change them.

8 Image update
--------------

8.1 Writing and booting an image
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``python -m host update run primary.bit`` updates the primary image from
either image and boots it. It takes these steps, each of which must succeed
before the next.

1. It waits for the flash to be idle, erases the record sector (0x5F0000) and
   reads FLASH_CHECK bit 8 set.
2. It erases the 64 KiB sectors that the image covers from 0x300000 and
   programs the image 128 bytes at a time. A block of 0xFF bytes is left
   erased.
3. It reads the whole image back and compares it.
4. It programs the 16-byte update record (magic, length, CRC-32, seal) with
   the rest of its block 0xFF, and reads it back.
5. It runs the flash check and requires FLASH_CHECK to read "valid" and
   FLASH_CRC to equal the CRC-32 of the file.
6. When the primary image runs, it reboots into the golden image and waits for
   its start-up check to find the new image valid.
7. It writes REBOOT once and waits until a SYNC word shows a newly configured
   image, then reads IMAGE.
8. It reads the watchdog, writes the confirm key and reads IMAGE bit 1 set.

The command prints the image length, its CRC-32 and the watchdog time left at
the confirm. When the golden image answers after step 7, the primary image
did not configure and the device fell back, which the command reports with
status 1. ``--no-confirm`` leaves the new image unconfirmed, and with
``--wait-fallback`` the command then waits for the watchdog to return the
device to the golden image and reports the time it took.

A refused flash command is reported with its cause: an address in the golden
region or the jump sector, image sectors written before the record sector was
erased, a flash that failed the capacity rule at start-up, or a command still
running. A file without the ECP5 preamble in its first 1,024 bytes is refused
unless ``--any-data`` is given.

8.2 Single steps
^^^^^^^^^^^^^^^^

The other actions of ``update`` are listed below.

=======  ==========================================================================
Action   Effect
=======  ==========================================================================
status   IMAGE, FLASH_STATUS, FLASH_ID, the last check result, FLASH_CRC and the
         record read from the flash
check    runs the flash check and prints its result and the record
write    steps 1 to 5 of section 8.1, without a reboot
start    from the golden image, REBOOT into the primary image, then the confirm
reboot   REBOOT and the image that comes up
confirm  the confirm key, refused once the watchdog has expired
watch    waits until the golden image answers and prints the time
=======  ==========================================================================

A REBOOT write and the confirm key are sent once and never retried blindly,
because the replay rule does not survive a reconfiguration. After a send that
got no answer, the tool reads IMAGE, after a SYNC, before it acts again
(Interface Specification, section 5.1).

The watchdog gives 60 s from configuration to the confirm. The keep-alive is
not enabled by the tools. A host that enables it (system register KEEPALIVE)
must then read a register more often than its time.

9 PHY management
----------------

``python -m host phy status`` prints the PHY status of the last poll (link,
negotiation, speed, duplex, whether the link is usable, the start-up writes,
a reset in progress and a missing answer), the PHY address and the counts of
link losses and PHY resets. The other actions are listed below.

===================  ==================================================================
Action               Effect
===================  ==================================================================
read REG             reads PHY register REG (0 to 31) through MDIO_COMMAND and
                     MDIO_RESULT, and reports a PHY that gives no answer
write REG VALUE      writes VALUE to PHY register REG
reset                pulses the PHY reset and waits until the start-up writes are done
address [N]          reads PHY_ADDRESS, or writes N first
===================  ==================================================================

``--phy`` names the PHY address of a read or write, which is otherwise the
PHY_ADDRESS register's. A request that meets the previous one still busy is
sent again until ``--command-timeout``. The register requests travel through
the PHY, so a reset takes the link down for the 10 ms pulse, the 50 ms wait
and the negotiation that follows. ``reset`` therefore accepts a lost answer
to its write, polls until the start-up writes are done or
``--reset-timeout`` (10 s) has passed, and then checks that PHY_COUNTS
counted the pulse. ``reset --no-wait`` returns after the write.

10 Register client
------------------

10.1 Requests and retries
^^^^^^^^^^^^^^^^^^^^^^^^^

The client sends one request at a time and waits for the answer whose seq,
op and address match, from the address it sent to. A request that gets no
answer is sent again with the same seq, and the device answers a copy of an
executed request from its kept response without executing it again, so a
write takes effect once however often it is sent. The answers are handled as
below.

============================  ===============================================================
Answer                        Client
============================  ===============================================================
status 0                      returns the words read, takes seq + 1 for the next request
status 1 or 2                 raises RegisterError with the status, the address of the word
                              that failed and the words completed, takes seq + 1
status 3 (malformed)          raises ProtocolError and keeps the seq
status 4 (busy)               waits busy_delay and sends again, without using an attempt
none after every attempt      raises NoResponse. Whether the request ran is unknown, so the
                              next request first runs the restart procedure.
============================  ===============================================================

A request of more than 64 words is split into requests of 64. A status 2 can
leave a written value in place in the cases of the Interface Specification,
section 3.2, so a script reads such a register back after it.

10.2 Restart procedure
^^^^^^^^^^^^^^^^^^^^^^

A client does not know the kept seq when it starts, so its first request runs
the host restart procedure: it sends nothing for the hold time, then sends
SYNC until it is answered, and continues with the kept seq + 1, or with seq 1
when nothing has run since power-up. Every ``python -m host`` command is a new
client, so each command waits the hold first. The hold must be the longest
time the network can keep a packet. The default of 2 s suits a direct cable or
a local switch, and a routed network needs more (``--hold``). Two hosts must
never send requests to one device at the same time, because each would take
the other's requests for late copies.

10.3 Settings
^^^^^^^^^^^^^

The global options of ``python -m host`` and the matching fields of
``ClientSettings`` are listed below.

============  ================  ============  ============================================
Option        Field             Default       Meaning
============  ================  ============  ============================================
--device      (constructor)     192.168.1.10  device address, IP or IP:PORT, also from the
                                              environment variable SSB_DEVICE
--timeout     response_timeout  0.25 s        wait for an answer after each send
--attempts    attempts          8             sends of one request with one seq
--hold        restart_hold      2 s           silent hold of the restart procedure
(none)        busy_delay        2 ms          wait after a busy answer
(none)        busy_limit        2,000         busy answers before ProtocolError
(none)        sync_attempts     20            sends of one SYNC
--verbose     trace             off           prints every datagram received
============  ================  ============  ============================================

A script uses the client as below. The other tools take a client in the same
way (``CalibrationDriver``, ``Updater``, ``PhyTool``), and their time-outs are
fields of ``CalibrationSettings``, ``UpdateSettings`` and ``PhySettings``.

.. code-block:: python

   from host.client import ClientSettings, RegisterClient
   from host import registers

   with RegisterClient("192.168.1.10", ClientSettings(restart_hold=2.0)) as client:
       client.write(registers.INTEGRATION_FRAMES, 1221)
       frames, seconds = client.read(registers.INTEGRATION_FRAMES, 2)

Every time-out of the tools is a setting, because a simulated device runs
about 20 us of device time a wall-clock second. A run against a simulated
device sets the response time-out, the hold and the tools' time-outs from its
own scaled timers, and the defaults suit the device.

11 Limits
---------

The receiver runs in one Python thread beside a file writer thread. Its rate
was measured with scripts/stream_rate.py, which sends the model's packets
paced to a chosen integration time over the loopback interface to
``python -m host receive`` (run record "Host receiver rate"). On a shared
build machine it lost 7% to 13% of the data packets at N = 122 (1 ms) with
files of 100 or 1,000 integrations, and none at 2 ms and 5 ms. Every loss is
reported, and a host that must keep every 1 ms integration needs a faster
receiver.

The interface MAC address for the stream is found only on Linux. The tools do
not store or load coefficient sets or alignment states, and do not manage the
keep-alive.
