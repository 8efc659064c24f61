Interface Specification
=======================

1 Design
--------

The spectrometer is seen from outside through its device pins, through a
register space of 32-bit words reached by UDP requests on the host link, and
through the spectrum stream, a sequence of UDP packets that carries every
finished integration. All multi-byte fields on the link are big-endian. The
register space is divided into blocks of 256 bytes, each served by one unit
in its own clock domain, and a register request always completes, with an
error when the unit behind it cannot answer. The data path, the rules behind
the fields and the flag conditions are given in the Spectrometer
Specification.

2 Ports
-------

2.1 ADC inputs
^^^^^^^^^^^^^^

Every ADC input is an LVDS pair with the on-die 100 ohm termination
(DIFFRESISTOR=100), named by its true pin. Input i uses adc_dco[i],
adc_data[6i+5:6i] and adc_mark[i]. The ports are listed below.

============  ===  ===========  ====  ===================================================
Port          Dir  I/O type     Pin   Function
============  ===  ===========  ====  ===================================================
adc_dco[0]    in   LVDS         H2    ADC 0 (pol A I) data clock, 250 MHz, PCLKT6_0
adc_data[0]   in   LVDS         K2    ADC 0 lane 0, 500 Mb/s
adc_data[1]   in   LVDS         K3    ADC 0 lane 1
adc_data[2]   in   LVDS         L2    ADC 0 lane 2
adc_data[3]   in   LVDS         K1    ADC 0 lane 3
adc_data[4]   in   LVDS         N1    ADC 0 lane 4
adc_data[5]   in   LVDS         N3    ADC 0 lane 5
adc_mark[0]   in   LVDS         P4    ADC 0 marker, 5 MHz
adc_dco[1]    in   LVDS         H3    ADC 1 (pol A Q) data clock, PCLKT6_1
adc_data[6]   in   LVDS         P6    ADC 1 lane 0
adc_data[7]   in   LVDS         R4    ADC 1 lane 1
adc_data[8]   in   LVDS         R6    ADC 1 lane 2
adc_data[9]   in   LVDS         V4    ADC 1 lane 3
adc_data[10]  in   LVDS         U6    ADC 1 lane 4
adc_data[11]  in   LVDS         W4    ADC 1 lane 5
adc_mark[1]   in   LVDS         W5    ADC 1 marker
adc_dco[2]    in   LVDS         H25   ADC 2 (pol B I) data clock, PCLKT3_0
adc_data[12]  in   LVDS         K25   ADC 2 lane 0
adc_data[13]  in   LVDS         K24   ADC 2 lane 1
adc_data[14]  in   LVDS         L25   ADC 2 lane 2
adc_data[15]  in   LVDS         K26   ADC 2 lane 3
adc_data[16]  in   LVDS         N26   ADC 2 lane 4
adc_data[17]  in   LVDS         N24   ADC 2 lane 5
adc_mark[2]   in   LVDS         P23   ADC 2 marker
adc_dco[3]    in   LVDS         H24   ADC 3 (pol B Q) data clock, PCLKT3_1
adc_data[18]  in   LVDS         P21   ADC 3 lane 0
adc_data[19]  in   LVDS         R23   ADC 3 lane 1
adc_data[20]  in   LVDS         R21   ADC 3 lane 2
adc_data[21]  in   LVDS         V23   ADC 3 lane 3
adc_data[22]  in   LVDS         U21   ADC 3 lane 4
adc_data[23]  in   LVDS         W23   ADC 3 lane 5
adc_mark[3]   in   LVDS         W22   ADC 3 marker
============  ===  ===========  ====  ===================================================

Lane L of an ADC carries sample bit 2L on the rising DCO edge and bit 2L+1 on
the falling edge, with the DCO centred in the data eye (assumed ADC format).
The samples are 12-bit two's complement (assumed).

2.2 Reference, synthesizer and clocks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reference inputs, the synthesizer control and the control oscillator are
listed below. The synthesizer SPI runs in mode 0, MSB first, 24 bits a word.

============  ===  ===========  ====  ===================================================
Port          Dir  I/O type     Pin   Function
============  ===  ===========  ====  ===================================================
ref_10m       in   LVCMOS33     A2    10 MHz reference, PLL A input (ULC_GPLL1T_IN)
pps_in        in   LVCMOS33     D5    1 PPS, rising edge, pulled down
syn_sclk      out  LVCMOS33     E6    synthesizer SPI clock, idle low
syn_mosi      out  LVCMOS33     D6    synthesizer SPI data out
syn_cs_n      out  LVCMOS33     C6    synthesizer SPI chip select, low active
syn_miso      in   LVCMOS33     B6    synthesizer SPI data in, pulled up
syn_lock      in   LVCMOS33     A5    synthesizer lock detect, high when locked, pulled
                                      down
osc_50m       in   LVCMOS25     A24   50 MHz oscillator, PLL B input and ctrl_clk
                                      (URC_GPLL1T_IN)
============  ===  ===========  ====  ===================================================

2.3 Host link
^^^^^^^^^^^^^

The host link is RGMII at 1 Gb/s to a PHY that adds the receive clock delay
and has its transmit delay off. Data and control are double data rate, bits
3:0 and the enable on the rising edge.

============  ===  ===========  ====  ===================================================
Port          Dir  I/O type     Pin   Function
============  ===  ===========  ====  ===================================================
rgmii_rxc     in   LVCMOS25     D13   receive clock, 125 MHz, PCLKT1_0
rgmii_rxd[0]  in   LVCMOS25     C13   receive data
rgmii_rxd[1]  in   LVCMOS25     C14   receive data
rgmii_rxd[2]  in   LVCMOS25     B13   receive data
rgmii_rxd[3]  in   LVCMOS25     B14   receive data
rgmii_rx_ctl  in   LVCMOS25     A14   receive enable and error
rgmii_txc     out  LVCMOS25     D16   transmit clock, 125 MHz, 90 degrees after the data
rgmii_txd[0]  out  LVCMOS25     E16   transmit data, fast slew
rgmii_txd[1]  out  LVCMOS25     B16   transmit data, fast slew
rgmii_txd[2]  out  LVCMOS25     C16   transmit data, fast slew
rgmii_txd[3]  out  LVCMOS25     A16   transmit data, fast slew
rgmii_tx_ctl  out  LVCMOS25     A17   transmit enable and error, fast slew
phy_mdc       out  LVCMOS25     B17   management clock, ctrl_clk / 24 (2.083 MHz)
                                      during a frame, low between frames
phy_mdio      io   LVCMOS25     C17   management data, pulled up, driven by the
                                      device only during its own bits
phy_reset_n   out  LVCMOS25     D17   PHY reset, low active, driven by the PHY
                                      management block (section 5.9) in both
                                      images
============  ===  ===========  ====  ===================================================

2.4 Flash, reboot and status
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The configuration flash is on the configuration pins of bank 8. Its clock
leaves through USRMCLK on the dedicated CCLK pin, which is not a port of the
design.

============  ===  ===========  ====  ===================================================
Port          Dir  I/O type     Pin   Function
============  ===  ===========  ====  ===================================================
flash_cs_n    out  LVCMOS33     AA2   flash chip select, low active, pulled up
flash_mosi    out  LVCMOS33     AE2   flash data out (D0)
flash_miso    in   LVCMOS33     AD2   flash data in (D1), pulled up
flash_wp_n    out  LVCMOS33     AF2   flash write protect, driven high, pulled up
flash_hold_n  out  LVCMOS33     AE1   flash hold, driven high, pulled up
programn_out  out  LVCMOS33     AA22  pulls PROGRAMN low to reconfigure, otherwise
                                      released (high impedance)
led[3:0]      out  LVCMOS33     see   status lamps, high to light, section 2.5
                                      below
============  ===  ===========  ====  ===================================================

2.5 Status lamps
^^^^^^^^^^^^^^^^

The four lamps let a person at the receiver tell, without the host, whether
the image runs and which one it is, whether the reference is present, whether
a new image still waits for its confirmation, and whether the data are good.
The lamps are listed below.

======  ====  ==========================================================  =========================
Lamp    Pin   Lit in the primary image                                    Golden image
======  ====  ==========================================================  =========================
led[0]  AB24  while PLL A reports lock (STATUS bit 0 before its            as in the primary image
              synchronizer), and dark for 100 ms after every unlock
led[1]  AA24  from the cycle in which the watchdog takes the confirm key   dark
              until the device is configured again (IMAGE bit 1)
led[2]  AB25  in every dsp_clk cycle in which all four inputs are valid    dark
              at the aligner output (STATUS bits 14:11 all set). Dark
              during a DSP reset and while any input is unplaced, and
              for 100 ms after every cycle with an input not valid and
              after every DSP reset.
led[3]  AA25  heartbeat: dark for 2^25 ctrl_clk cycles (0.67 s), then     lit
              lit for 2^25 cycles, and so on, counted from the end of
              configuration and restarted dark by every control reset
======  ====  ==========================================================  =========================

Lamps led[0] and led[2] report faults, and each is held dark after a fault so
that a person sees it however short it was. Such a lamp is lit in a cycle of
its clock only when its condition held at each of the last H edges of that
clock, so a fault seen at a single edge keeps it dark for H cycles, 100 ms.
The lamps and their hold times are listed below.

======  =========  =====================  ==========  =================================
Lamp    Clock      H                      Hold        Reset that also darkens it
======  =========  =====================  ==========  =================================
led[0]  ctrl_clk   LAMP_HOLD_CYCLES       100 ms      power-on reset
led[2]  dsp_clk    2.5 LAMP_HOLD_CYCLES   100 ms      DSP reset
======  =========  =====================  ==========  =================================

ctrl_clk runs from the oscillator whether or not the reference is present, so
led[0] takes PLL A lock through two flops on ctrl_clk, and a loss of lock
that spans a ctrl_clk edge is held. led[0] follows the lock 3 ctrl_clk
cycles late and led[2] follows the valid bits 1 dsp_clk cycle late. dsp_clk stops only with PLL A unlocked,
and the DSP reset then holds led[2] dark, so its 100 ms run from the end of
that reset. LAMP_HOLD_CYCLES is a parameter of both top levels, 5,000,000 in
the images. The top-level testbench of the production image sets it to 16,
which holds led[0] for 16 ctrl_clk cycles (0.32 us) and led[2] for 40 dsp_clk
cycles. led[1] and led[3] show steady states and are not held. The host reads
the same conditions from the system block, where short events are kept.

3 Host link protocol
--------------------

3.1 Ethernet, ARP and IPv4
^^^^^^^^^^^^^^^^^^^^^^^^^^

The device has one MAC address and one IPv4 address, both set in the network
block. It takes received frames of 64 to 1,522 bytes with a good FCS and
drops every other frame, counting it. It answers

* an ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4, opcode 1)
  for its IP address, sent to its MAC address or to the broadcast address,
  with an ARP reply to the requester,
* an IPv4 frame sent to its MAC address and IP address, with no options, not
  fragmented, with a good header checksum, protocol UDP, destination port
  0x5352 and consistent IP and UDP lengths, as a register request
  (section 3.2).

Every other frame is dropped without an answer. The UDP checksum of received
frames is not checked.

The device sends IPv4 frames with version 4, header length 5, type of service
0, an identification that counts up by one per IPv4 frame sent, the
don't-fragment bit set, a time to live of 64, protocol 17 and a UDP checksum
of zero. Frames shorter than 60 bytes before the FCS are padded with zeros.
The spectrum stream goes from UDP port 0x5353 to the MAC address, IP address
and UDP port set in the network block, and no ARP lookup is made for it. When
the transmitter has a control frame (an ARP reply or a register response) and
a stream packet waiting at the same time, it alternates between the two.

3.2 Register service
^^^^^^^^^^^^^^^^^^^^

A register request is the UDP payload below, sent to device port 0x5352
(21330).

======  ====  =======  =====================================================
Offset  Size  Field    Meaning
======  ====  =======  =====================================================
0       2     magic    0x5352
2       2     seq      sequence number chosen by the host, any value in a
                       SYNC
4       1     op       operation, table below
5       1     count    number of words, 1 to 64, and 1 in a SYNC
6       2     rsvd     ignored
8       4     addr     byte address of the first word, a multiple of 4, any
                       value in a SYNC
12      4 n   data     count words to write, write requests only
======  ====  =======  =====================================================

The operations are as follows.

==  =====  ========================================================
Op  Name   Action
==  =====  ========================================================
1   read   reads count words, from addr upward
2   write  writes count words, from addr upward
3   SYNC   reports the kept seq (see below) and touches no register
==  =====  ========================================================

The response goes to the source MAC address, IP address and UDP port of the
request, from port 0x5352, with the layout below.

======  ====  =======  =====================================================
Offset  Size  Field    Meaning
======  ====  =======  =====================================================
0       2     magic    0x5352
2       2     seq      seq of the request
4       1     op       op of the request
5       1     status   status code, table below
6       1     count    words completed, or 1 in a SYNC answer
7       1     rsvd     zero
8       4     addr     addr of the request
12      4 n   data     the words read, one per word completed, in a read
                       response, or the SYNC word in a SYNC answer
======  ====  =======  =====================================================

The SYNC word holds the state that the replay rule below works from.

=====  =================================================================
Bits   Meaning
=====  =================================================================
15:0   kept seq, zero while bit 16 is clear
16     1 when a request has been executed since power-up, so a seq is kept
31:17  zero
=====  =================================================================

The status codes are as follows.

====  ==================  ==========================================================================
Code  Name                Meaning
====  ==================  ==========================================================================
0     ok                  every word completed
1     bad address         a word's address is not a multiple of 4, is 0x10000 or above, lies in a
                          block that does not exist (0x0800 to 0xFFFF), or is an offset of the
                          network block that has no register, or the word writes a read-only
                          network register
2     target unavailable  the block's unit answered a word with an error: its domain is in reset or
                          its clock or PLL is absent, it did not answer within 4,096 ctrl_clk
                          cycles, the offset has no register, the register is read-only, or the
                          written value was refused (each block's table gives its refusals)
3     malformed           magic not 0x5352, op not 1, 2 or 3, count 0 or above 64, count other
                          than 1 in a SYNC, or a UDP payload length other than 12 bytes (read and
                          SYNC) or 12 + 4 count bytes (write)
4     busy                the request arrived while the service was busy with another request
====  ==================  ==========================================================================

Words are executed one at a time, at addr, addr + 4 and so on. Execution stops
at the first word that fails, and the response then carries that word's status
and, in count, the number of words completed before it. The writes of the
completed words have taken effect. A word answered with status 2 has not
taken effect, or its effect was undone by the reset of the unit's domain, with
three exceptions. A write to a setting of the timing or calibration block, which
only power-up clears, and a MIN_POWER or bank-ready write to the coefficient
block can take effect and still be answered with status 2 when the domain
enters reset before the acknowledge returns (for the coefficient block a
solver reset, which a DSP reset and a PLL A unlock also assert), and so can a
word of any block that is cut off by a control reset (section 5.1). After such
an answer the host reads the register, or the bank state, back. Every other answer tells exactly what the
request did. A read returns one data word per completed word.

The service executes one request at a time. It keeps the sequence number and
the response of the last executed request in state that only power-up clears,
so a sys reset does not lose them. A request is executed only once the whole
frame has been received with a good FCS and its write data are in the
service's buffer. The service is busy from the arrival of a request that it
executes or replays until the response has left. Arrival is the moment the
request's UDP header has been received. A request is handled as follows, in
this order.

1. A malformed request is answered with status 3, count 0 and no data. It is
   neither executed nor kept.
2. A request that arrives while the service is busy, a SYNC included, is
   answered with status 4, count 0 and no data. It is neither executed nor
   kept, and the host retries it later with the same seq.
3. A SYNC is answered with status 0, count 1 and the SYNC word. It is never
   executed and never kept, and the kept seq and response stay as they were,
   whatever its seq.
4. A request whose seq equals the kept seq is not executed again. It is
   answered with the kept response, whatever its op, address and data.
5. A request whose seq is the kept seq + 1 (modulo 2^16), or any request when
   nothing has been executed since power-up, is executed, and its seq and
   response replace the kept ones.
6. Any other request is a late copy of an older request. It is dropped without
   an answer and counted in STALE_REQUESTS (network block).

A write therefore takes effect exactly once however often it is retried or
duplicated by the network, and status 0 means that it was executed once. The
host sends one request at a time, waits for its response or a time-out,
retries with the same seq, and takes seq + 1 for the next request. The rule
relies on no copy of a request arriving after 65,535 later requests.

A request whose execution has begun is never cut short by a sys reset. The
service and the register bus master take the sys reset only between
requests, so a request that is executing when the reset asserts runs to its
last word, and its sequence number and response are kept together, in the
cycle after that word, as for any other request. The service then takes the
reset and its response is not sent. The delay is that of the words left, at
most the request's count of words at 4,096 ctrl_clk cycles each (5.24 ms for
64 words whose targets all time out) and about 12 ctrl_clk cycles a word
otherwise. The outcomes of a sys reset are listed below.

==========================================  ==================================================
sys reset asserted                          Outcome
==========================================  ==================================================
while the request frame is being received   the frame is dropped and counted in RX_DROPPED.
                                            The request is never executed, and its retry is
                                            handled as a new arrival.
while the whole request frame waits in the  the frame is dropped and counted in RX_DROPPED
receive FIFO                                (RX_FRAMES has counted it as well). Its retry
                                            is handled as a new arrival.
and released before the request frame's     the frame is received whole and handled as any
first preamble symbol                       other (Clock and Reset Plan, section 5.2).
while the request executes, its last word   every word is executed once, and the kept seq and
included                                    response become those of the request. The
                                            response is not sent and is counted in
                                            TX_DROPPED. Its retry is answered with the kept
                                            response (rule 4) and counted in REPLAYS.
while its response or an answer waits or    the frame is dropped and counted in TX_DROPPED.
is being sent                               The kept state is unchanged, and a retry is
                                            answered with the kept response.
while the service finishes a request after  a request that arrives meanwhile is held in the
the reset has ended                         receive FIFO, not answered busy, and handled once
                                            the service has taken the reset.
==========================================  ==================================================

A request that arrives while a busy, malformed or SYNC answer waits to be sent
is held until that answer has left, so the SYNC word gives the kept seq as it
was when the SYNC arrived.

A host that does not know the kept seq, after its own restart for example,
takes up the sequence again as follows.

1. It sends nothing for the longest time that its network can hold a packet,
   so that no request it sent before can still arrive.
2. It sends SYNC and retries it until it is answered with status 0. The seq
   field is not compared with the kept seq and comes back in the answer, so
   the host can use it to match the answer with its SYNC.
3. It continues with the kept seq + 1 when bit 16 of the SYNC word is set, and
   with any seq when it is clear.

The wait in step 1 is needed because a copy of the request that was
outstanding at the restart could otherwise be executed under the seq that the
host takes next. Its response would then acknowledge the host's new request,
which would be answered from the kept response and never executed. The
protocol model of the register service (Spectrometer Specification, section
10) checks the replay rule and this procedure for write requests.

3.3 Spectrum stream
^^^^^^^^^^^^^^^^^^^

Each integration is sent as 64 data packets and one closing header, from
device port 0x5353. A data packet is a 32-byte header followed by 128 words of
8 bytes, 1,056 bytes of UDP payload. Data packet p (0 to 63) carries spectrum
p/8 (numbering in the Spectrometer Specification, section 2.5) from bin
128 (p mod 8), in natural bin order. Each word is the bin's 54-bit signed sum,
sign-extended to a 64-bit big-endian two's complement number. The closing
header is the 32-byte header followed by 15 count fields, 92 bytes of UDP
payload. The header has the layout below.

======  ====  ===========  ====================================================================
Offset  Size  Field        Meaning
======  ====  ===========  ====================================================================
0       2     magic        0x5353
2       1     type         0 data, 1 closing complete, 2 closing aborted, 3 closing overrun
3       1     index        data packet index 0 to 63, or in a closing header the number of data
                           packets sent for the integration (64 when complete)
4       4     sequence     integration sequence number
8       4     seconds      seconds at the integration's first sample
12      4     ticks        dsp_clk cycles within the second at the integration's first sample at
                           the ADC pins, 0 to 124,999,999 (Spectrometer Specification, section 4.3)
16      4     frames       frames in the integration, N
20      2     set_id       coefficient set ID used by every frame of the integration
22      2     flags        flags, table below
24      2     first_bin    first bin of the packet, 128 (index mod 8), zero in a closing header
26      2     bin_count    bins in the packet, 128, zero in a closing header
28      1     delay_0      aligner delay of input 0, cycles
29      1     delay_1      aligner delay of input 1, cycles
30      1     delay_2      aligner delay of input 2, cycles
31      1     delay_3      aligner delay of input 3, cycles
======  ====  ===========  ====================================================================

The count fields follow the header in a closing header only. Each is a 32-bit
unsigned number, and field k lies at offset 32 + 4k. Their definitions are in
the Spectrometer Specification, section 4.5.

======  ====  ===============  =============================================================
Offset  Size  Field            Meaning
======  ====  ===============  =============================================================
32      4     saturated_0      valid samples of input 0 at code +2047 or -2048
36      4     saturated_1      the same for input 1
40      4     saturated_2      the same for input 2
44      4     saturated_3      the same for input 3
48      4     frames_flag_0    frames of the integration whose flag vector has bit 0 set
52      4     frames_flag_1    the same for bit 1
...     ...   ...              ...
88      4     frames_flag_10   the same for bit 10
======  ====  ===============  =============================================================

Data packets have the same 1,056 bytes in both layouts. A host tells the
closing header of this layout from the 32-byte closing header of release 1.0
by its UDP payload length, 92 bytes against 32, and every field of the first
32 bytes keeps its offset and meaning. A complete or overrun closing header
carries the counts of its integration's closing record. For every flag j of 0
to 10, frames_flag_j is zero exactly when flag j is clear in the same header.

A packet counts as sent when the MAC has put the last byte of its frame check
sequence on the RGMII pins, or when it has discarded the packet whole while
the stream is disabled. The packetizer starts the next packet only then. A
closing header that a sys reset cuts off, in the packetizer or in the MAC, is
sent again whole after the reset, with the same type and fields, so it is
never lost. A data packet cut off in the same way is not counted in the
index of its integration's closing header. Every packet cut off is counted
in READOUT_DROPPED.

An aborted closing header carries the fields of its integration as follows.

=========================================  =============================================
Integration                                Fields of its aborted closing header
=========================================  =============================================
its descriptor is held by the packetizer   every field, as in its data packets, and the
(its readout had begun)                    counts of its closing record
the last one opened before a DSP reset,    sequence, seconds, ticks, set_id and the four
and the one opened before it when its      delays from its opening record. frames, flags
number is one less, without a held         and counts from its closing record when it
descriptor                                 closed before the reset, and otherwise frames
                                           zero, no flag but 11 and every count zero.
any other                                  sequence, and zero in every other field and
                                           count but flag 11
=========================================  =============================================

The DSP reset is held until the packetizer has walked the range of the
records of that reset, so every later DSP reset, also while sys_clk is stopped,
merges into it and no record is replaced or lost.

The flags are the same in every packet of an
integration, except bits 11 and 12, which appear only in closing headers of
type 2 and 3. The conditions of the flags are given in the Spectrometer
Specification, section 4.4.

===  =====================
Bit  Flag
===  =====================
0-3  input i not valid
4    reference unlocked
5    PPS missing
6    PPS early or late
7    tone
8    relock outside
9    time unverified
10   alignment lost
11   aborted
12   overrun
13+  zero
===  =====================

A build with fewer than 128 bins a spectrum, used in simulation, sends each
spectrum in one data packet: 8 data packets an integration, index = spectrum,
first_bin 0 and bin_count B.

The host receives exactly one closing header for every sequence number, in
sequence order, each after the data packets of its integration. A gap in the
data packets of an integration is shown by the index of its closing header.
While the stream is disabled in the network block, whole packets are
discarded, from the next packet boundary on. When the stream source stops in
the middle of a packet, the transmitter sends the RGMII error code for the
bytes of the stall, so the frame arrives corrupt, and counts the underrun.

4 Register access
-----------------

The register space has 16-bit byte addresses. Every register is a 32-bit word
at an address that is a multiple of 4. Bits not listed in a register's table
read as zero and are ignored when written. The blocks below are served in the
clock domains shown.

=======================  ==============  =================  =========================================
Block                    Base            Served in          Reset of its settings
=======================  ==============  =================  =========================================
system                   0x0000          ctrl_clk           control reset (watchdog, keep-alive
                                                            and reboot power-up only)
network                  0x0100          sys_clk            power-up only
timing and integration   0x0200          dsp_clk            power-up only (status with the DSP reset)
ADC input i              0x0300 + 0x40i  ctrl_clk, with     power-up only (counters with the control
                                         status from        reset, status from the capture and DSP
                                                            domains)
                                         cap_clk[i] and
                                         dsp_clk
coefficients             0x0400          solver_clk         solver reset, also asserted by a DSP
                                                            reset and a PLL A unlock (bank state
                                                            and MIN_POWER power-up only)
calibration              0x0500          dsp_clk            power-up only (status with the DSP reset)
flash                    0x0600          ctrl_clk           control reset
PHY management           0x0700          ctrl_clk           power-up only
=======================  ==============  =================  =========================================

The register service runs in sys_clk and passes each word of a request to the
ctrl_clk register bus, which serves the system, ADC, flash and PHY management
blocks itself and passes timing, coefficient and calibration words across to
their domains. The network block is served in sys_clk directly. The system,
ADC and PHY management blocks answer in the cycle after the word reaches the
bus and the flash block two cycles after it. A word to the timing or calibration block takes about 12
ctrl_clk cycles and a word to the coefficient block about 10 when the domain
runs.

A word to the timing or calibration block is answered with an error at once
while the DSP reset is seen in ctrl_clk, which lasts up to 3 ctrl_clk cycles
after its release, and while dsp_clk is absent (no dsp_clk activity seen for
7 ctrl_clk cycles, 140 ns). A word to the coefficient block is answered with
an error at once while the solver reset is seen in ctrl_clk. A word already
in a crossing is answered with an error when its domain enters reset, or when
no answer has come within 1,024 ctrl_clk cycles (timing and calibration) or
256 ctrl_clk cycles (coefficients). The crossing is then reset as a whole and
cannot execute the word later. The timing and calibration blocks then answer
every word with an error at once for 16 cycles and for as long as dsp_clk
stays absent. The coefficient block holds its crossing in reset for 4 cycles,
and the crossing is ready up to 3 cycles after that. A coefficient word that
arrives meanwhile waits in the block and is sent once the crossing is ready,
unless the solver reset is seen first, which answers it with an error. The
bus answers with an error after 4,096 ctrl_clk cycles (81.92 us) without an
answer, which no block reaches while ctrl_clk runs. The ADC block refuses
only the registers that need a domain that is not running (section 5.4). In
the golden image only the system, network, flash and PHY management blocks
exist, and a word to any other block is answered with status 2 in the cycle
after it reaches the bus.

Reset values below are those after the reset named in the table above. A
register marked "power-up" keeps its value through every domain reset. Access
types are RW (read and write), RO (read only, a write is an error), WO (write
only, reads return zero) and W1C (write 1 to clear). An error ends the request
with status 1 in the network block and with status 2 in every other block.

5 Register blocks
-----------------

5.1 System block, 0x0000
^^^^^^^^^^^^^^^^^^^^^^^^

The system block identifies the image and controls the domain resets, the
reboot, the watchdog and the keep-alive of the boot sequence (Spectrometer
Specification, section 8.4). It is present in both images.

=======  =============  =======  ==============  ======  ====================================================
Address  Register       Bits     Reset           Access  Meaning
=======  =============  =======  ==============  ======  ====================================================
0x0000   DEVICE_ID      31:0     0x53534231      RO      "SSB1"
0x0004   VERSION        31:16    build           RO      major version of the image
                        15:0     build           RO      minor version of the image
0x0008   IMAGE          0        build           RO      1 in the golden image, 0 in the primary image
                        1        0 power-up      RO      primary image confirmed
                        2        1 primary,      RO      watchdog running
                                 0 golden,
                                 power-up
                        3        0 power-up      RO      keep-alive running (primary image)
0x000C   STATUS         0        \-              RO      PLL A (reference) locked
                        1        \-              RO      PLL B (system) locked
                        5:2      \-              RO      cap_clk[i] running, seen by the monitor of the
                                                         reset controller
                        6        \-              RO      rgmii_rxc running
                        7        \-              RO      DSP domain in reset
                        8        \-              RO      solver domain in reset
                        9        \-              RO      syn_lock
                        10       \-              RO      dsp_clk running (primary image), ref_10m toggling
                                                         (golden image)
                        14:11    \-              RO      input i (bit 11 + i) valid at the aligner output
                        15       \-              RO      flag 9 (time unverified) of the last integration
                                                         closed. It reads 0 from a DSP reset until the
                                                         first integration after it closes, and 1 in the
                                                         golden image.
0x0010   SCRATCH        31:0     0               RW      free for the host
0x0014   RESETS         3:0      0               RW      write 1 to reset capture domain i, read 1 while
                                                         that domain is in reset
                        4        0               RW      DSP domain, as above. It also resets the solver
                                                         domain.
                        5        0               RW      solver domain, as above
                        6        0               RW      sys domain, as above, applied 1 ms after the
                                                         write is acknowledged
                        7        0               RW      receive domain, as above
                        8        0               RW      control domain, as above, applied 1 ms after the
                                                         write is acknowledged. It restarts the register
                                                         bus and the flash updater and clears SCRATCH and
                                                         the ADC counters, and nothing else (section 5.1)
0x0018   REBOOT         31:0     \-              WO      0x5245424F reboots 1 ms after the write is
                                                         acknowledged, by pulling PROGRAMN low for 256
                                                         ctrl_clk cycles (5.12 us). The key is refused
                                                         while FLASH_STATUS bit 0 is set and, in the
                                                         golden image, unless FLASH_CHECK bits 2:0 read 1
                                                         (primary image valid). Any other value is
                                                         refused.
0x001C   WATCHDOG       31:0     3,000,000,000   RW      reads the ctrl_clk cycles left before the watchdog
                                 primary,                expires, 0 once confirmed and in the golden image.
                                 0 golden,               Writing 0x434F4E46 confirms the primary image.
                                 power-up                Any other value is refused, and so is the key in
                                                         the golden image.
0x0020   KEEPALIVE      15:0     0 power-up      RW      keep-alive time in ms (units of 50,000 ctrl_clk
                                                         cycles), 10 to 65,535
                        16       0 power-up      RW      keep-alive enabled. A write with bit 16 set and
                                                         bits 15:0 below 10 is refused. Writing 0 to bit
                                                         16 stops the keep-alive.
0x0024   ALIVE_LEFT     15:0     0 power-up      RO      whole units left in the cycle before this read's
                                                         own reload, the time itself while stopped
=======  =============  =======  ==============  ======  ====================================================

A written 1 in RESETS holds its domain in reset for 64 to 80 ctrl_clk cycles
(1.3 to 1.6 us), and several bits in one write reset their domains together.
The DSP reset lasts longer: it is released only once the readout has sent the
aborted closing headers of the integrations it cut off (Spectrometer
Specification, section 5.2, rule 5), which takes microseconds while the link
runs and lasts for as long as sys_clk is stopped or the sys reset is held.
While it lasts, the timing and calibration blocks answer with status 2 and
the solver is held.
A domain reads as in reset while its command is held, while its own reset is
seen in ctrl_clk and while its clock is absent. The sys and control resets
and the reboot wait 1 ms (50,000 ctrl_clk cycles) so that the response to
their write leaves first. They share one delay, which every such write and
the watchdog's expiry restart. PROGRAMN goes low 50,002 ctrl_clk cycles after
the clock edge at which the block samples the REBOOT write, or after the
expiry edge, unless the flash updater is busy then. The watchdog, the confirm
bit, the reboot and the delayed resets are cleared only at power-up, so the
control reset neither restarts nor stops the watchdog.

A reboot never starts while a flash command runs, because the device would
then configure from a busy flash and read the jump sector from it. A REBOOT
write sampled while FLASH_STATUS bit 0 is set is refused with status 2 and
has no effect. The bit is set through every step of a command, from the cycle
the command is accepted, the waits for the flash's own busy bit included. A
reboot that falls due while a command runs (the command was started after the
REBOOT write, or the watchdog expired during it) pulls PROGRAMN low 2 cycles
after FLASH_STATUS bit 0 clears. The updater ends every command within
2^29 + 5,000 ctrl_clk cycles (10.74 s) of its acceptance (section 5.7), which
bounds the wait. A control reset that falls due with such a reboot, or while
it waits, is not applied, since it would cut the command off and leave the
flash busy under PROGRAMN.

The watchdog counts down from the end of the power-on reset. A WATCHDOG read
sampled k cycles before the expiry edge returns k + 1, so a request sampled at
the expiry edge has 1 cycle left and one sampled after it has 0. From the
expiry edge on, every request to the system block is answered with status 2
and has no effect, reads included, and PROGRAMN goes low 1 ms later as for a
REBOOT, so the refusal of a late confirm key reaches the host before the
image goes. A confirm key sampled with 2 or more cycles left is answered with
status 0 and confirms the image, because the watchdog takes it one cycle
after the sample. A key sampled with 1 or 0 cycles left is answered with
status 2 and the image reboots, so the answer always tells whether the key
took effect. A confirmed primary image answers the key with status 0 and no
effect. The golden image refuses it with status 2, so that a retry reaching
the golden image after a reconfiguration cannot read back as a confirm.

The keep-alive of the primary image is reloaded by every word that the
ctrl_clk register bus issues, to any block but the network block, which is
served in sys_clk. A KEEPALIVE write sets the time and the enable bit in the
cycle after it is sampled, with a reload. With time T, the keep-alive expires
at the clock edge T x 50,000 cycles after the edge that sampled the last word,
unless a word is sampled at that edge too. From the expiry edge on, every
request to the system block is answered with status 2 and has no effect, and
PROGRAMN goes low 50,002 ctrl_clk cycles after it, or 2 cycles after
FLASH_STATUS bit 0 clears if that is later, exactly as after a watchdog expiry.
A confirmed image keeps its confirm bit, and the watchdog and the keep-alive
are independent, so whichever expires first returns the image. Only power-up
clears the keep-alive, so a control reset neither stops nor reloads it. An
ALIVE_LEFT read returns the units left before its own reload, so T minus
the whole units elapsed since the last word, and tells the host how close it
came to the expiry. In the golden image KEEPALIVE and ALIVE_LEFT read 0
and a KEEPALIVE write is refused.

The kept seq and response of the register service (section 3.2) do not
survive a reconfiguration, and a newly configured image executes any request
as a new one. After a request that got no answer, the host therefore reads
IMAGE, or sends a SYNC, before it retries a REBOOT write or the confirm key.
IMAGE tells which image runs and whether it is confirmed, an IMAGE read
answered with status 2 shows that the watchdog has expired, and a SYNC word
with bit 16 clear shows that the device has been configured since the
request was sent.

The control reset (RESETS bit 8) holds the ctrl_clk logic below for 64 to 80
ctrl_clk cycles, and no other domain sees it. Its effects are the following.

* The register bus master and the bus crossings to the timing, calibration
  and coefficient blocks restart. A register request then in progress ends at
  its current word with status 2, and its earlier words have taken effect.
  That word can have taken effect too when it had reached its block before
  the reset, so the host sends no request from a RESETS write with bit 8 set
  until 1.1 ms after its acknowledge.
* The flash updater restarts. A command in progress is cut off with chip
  select raised at once, and a program or erase that the flash has accepted
  completes inside the flash.
* SCRATCH and the six counters of every ADC input read zero afterwards, and
  the heartbeat lamp restarts dark.

The ADC block settings (ALIGN_STATE, BASE_TAP, PLACEMENT_SETTING and MEASURE),
the stored alignment state and lock decisions, the clock monitors, the
capture logic, the aligner, the PHY management block with its frames and
reset pulse, and every other domain run on, so every input stays
locked and placed and the integrations in progress are not flagged by it.
STATUS bit 2 and bit 8 of an ADC input read 0 for up to 64 ctrl_clk cycles
after the release, until the next status word of the domain arrives.

The ports of the timing, calibration and coefficient blocks take a word from
the first ctrl_clk cycle after the release. Their views of the DSP and solver
resets and of dsp_clk run on through the control reset, and a word that
arrives while the block's crossing is still leaving its reset, for up to 3
ctrl_clk cycles, waits for it. Such a word is answered up to 3 cycles later
than it would be otherwise, and with status 2 only for the causes of section 4.

In the golden image bits 2 to 5, 7, 8 and 11 to 14 of STATUS and bits 0 to 5
of RESETS read 0, and a RESETS write with any of bits 0 to 5 set is refused
and resets nothing. The confirm key is refused there. The block answers with
status 2 at offsets 0x0028 to 0x00FC and for a write to DEVICE_ID, VERSION,
IMAGE, STATUS or ALIVE_LEFT.

5.2 Network block, 0x0100
^^^^^^^^^^^^^^^^^^^^^^^^^

The network block sets the device and stream addresses and counts the link
events. Its registers are cleared at power-up only, so a sys reset keeps the
device reachable at the address the host gave it. All counters are 32 bits
and wrap.

=======  ===================  =====  ==========  ======  =========================================================
Address  Register             Bits   Reset       Access  Meaning
=======  ===================  =====  ==========  ======  =========================================================
0x0100   DEVICE_MAC_HIGH      15:0   0x0253      RW      device MAC address, bits 47:32
0x0104   DEVICE_MAC_LOW       31:0   0x53420001  RW      device MAC address, bits 31:0
0x0108   DEVICE_IP            31:0   0xC0A8010A  RW      device IPv4 address (192.168.1.10)
0x010C   STREAM_MAC_HIGH      15:0   0           RW      stream destination MAC address, bits 47:32
0x0110   STREAM_MAC_LOW       31:0   0           RW      stream destination MAC address, bits 31:0
0x0114   STREAM_IP            31:0   0           RW      stream destination IPv4 address
0x0118   STREAM_PORT          15:0   0x5353      RW      stream destination UDP port
0x011C   STREAM_ENABLE        0      0           RW      1 sends the stream, 0 discards it by whole packets
0x0120   RX_FRAMES            31:0   0           RO      frames received with a good FCS and a length of 64
                                                         to 1,522 bytes
0x0124   RX_CRC_ERRORS        31:0   0           RO      frames of a good length and without a receive error
                                                         received with a bad FCS
0x0128   RX_DROPPED           31:0   0           RO      frames dropped: receive error, bad length, preamble
                                                         fault, receive FIFO full or cut off by a receive or
                                                         sys reset. The MAC takes any number of 0x55 bytes,
                                                         none included, before the SFD 0xD5. Another byte, a
                                                         receive error or RX_DV low before the SFD is a
                                                         preamble fault.
0x012C   ARP_REPLIES          31:0   0           RO      ARP replies sent
0x0130   REQUESTS             31:0   0           RO      register requests that reach the register service,
                                                         malformed, busy, SYNC, replayed and stale ones
                                                         included
0x0134   REPLAYS              31:0   0           RO      requests answered with the kept response
0x0138   BUSY                 31:0   0           RO      requests answered busy
0x013C   MALFORMED            31:0   0           RO      requests answered malformed
0x0140   BUS_ERRORS           31:0   0           RO      words answered with status 2
0x0144   TX_FRAMES            31:0   0           RO      frames sent, of every kind
0x0148   STREAM_PACKETS       31:0   0           RO      stream packets put on the RGMII pins. A packet
                                                         discarded while the stream is disabled is not
                                                         counted here (section 3.3).
0x014C   STREAM_UNDERRUNS     31:0   0           RO      stream packets ended with an error code
0x0150   TX_DROPPED           31:0   0           RO      frames in flight lost to a sys reset
0x0154   READOUT_PACKETS      31:0   0           RO      stream data packets counted as sent (section 3.3)
0x0158   READOUT_OVERRUNS     31:0   0           RO      closing headers of type overrun sent
0x015C   READOUT_ABORTED      31:0   0           RO      closing headers of type aborted sent, for any cause
0x0160   READOUT_DROPPED      31:0   0           RO      stream packets cut off by a sys reset (section 3.3)
0x0164   STALE_REQUESTS       31:0   0           RO      requests dropped as late copies (section 3.2, rule 6)
=======  ===================  =====  ==========  ======  =========================================================

A new device address applies to the next frame received and to every frame
sent after the write, including the response to the write itself. The MAC
address changes in two steps, one per register. The counters are kept in
distributed RAM and brought up to date one counter every two sys_clk cycles,
so each is updated once every 36 cycles, and every counter read delays the
round by a cycle. A read can therefore miss the events of about the last 40
cycles, which appear at a later read. Each receive counter crosses from
rgmii_rxc on its own gray-coded count, so it is exact but lags its events by
a few cycles, and the three receive counters are not one coherent snapshot.
A frame that ends within two cycles of a sys reset can be counted both as sent
and as dropped.

The MAC counts every frame on the receive pins that begins after the
power-up reset, a run of rgmii_rxc cycles with RX_DV sampled high, exactly
once, in one of RX_FRAMES, RX_CRC_ERRORS and RX_DROPPED, whatever receive and
sys resets occur. A frame that a receive reset cuts before the MAC has judged
it, and a frame whose first symbol is sampled while the receive reset is
asserted, are counted in RX_DROPPED. The MAC takes the receive reset through a
synchronizer, so a frame that closes as the reset asserts is either judged or
cut, never both (Clock and Reset Plan, section 5.2). A frame that the MAC has
counted in RX_FRAMES can still be lost to a receive or sys reset that asserts
before the parser is done with it, that is while it is committed to, waits in
or is read from the receive FIFO, or while its request waits for the register
service or its ARP reply for the transmitter. RX_DROPPED then counts it a second time, so the three
counters together exceed the frames received by the frames lost in this way.
Such frames are added to RX_DROPPED one every 8 sys_clk cycles after the reset
ends, so all of them appear within 3 us of the release. Offsets 0x0168 to 0x01FC have no register. An
access to them, or a write to a counter, ends the request with status 1.

5.3 Timing block, 0x0200
^^^^^^^^^^^^^^^^^^^^^^^^

The timing block sets the integration length and the time, and reports the
time base, the PPS checks and the flags. Its settings are cleared at
power-up only. Its status follows the DSP reset.

=======  ==================  =====  =========  ======  ==========================================================
Address  Register            Bits   Reset      Access  Meaning
=======  ==================  =====  =========  ======  ==========================================================
0x0200   INTEGRATION_FRAMES  20:0   122        RW      N, frames per integration, from the next integration that
                                    power-up           starts after the write. A value outside 122 to 1,220,703
                                                       is refused. A build with N_MIN_FRAMES below 122 powers
                                                       up with N = N_MIN_FRAMES and accepts N_MIN_FRAMES to
                                                       1,220,703.
0x0204   SECONDS             31:0   0          RW      read: the seconds now, and the ticks of the same cycle are
                                                       kept for TICKS. Write: the seconds of the next second,
                                                       taken at the next wrap of the ticks.
0x0208   TICKS               26:0   0          RO      ticks kept by the last read of SECONDS
0x020C   TIMING_STATUS       0      1          RO      time unverified (flag 9)
                             1      0          RO      tick phase set by a PPS edge
                             2      0          RO      a written SECONDS value waits for the next wrap
                             3      0          RO      an integration is running
                             4      \-         RO      PLL A locked, synchronized to dsp_clk
                             5      power-up   RO      active coefficient bank
                             6      power-up   RO      coefficient bank swap pending
0x0210   STICKY_FLAGS        10:0   0          W1C     OR of flags 0 to 10 of every closed integration
                                    power-up
                             16     0          W1C     a bank-ready was dropped because a swap was pending or
                                    power-up           because it named the active bank
                             17     1          W1C     a DSP reset has occurred, the one at power-up included
                                    power-up
0x0214   PPS_COUNTS          15:0   0          RO      PPS edges on time (the phasing edge included)
                             23:16  0          RO      seconds whose window held no PPS edge
                             31:24  0          RO      PPS edges early or late
0x0218   PPS_OFFSET          31:0   0          RW      board delay from the PPS edge to the nearest marker edge,
                                    power-up           dsp_clk cycles, two's complement, -12 to +12, taken
                                                       into the time-stamp snap. Another value is refused.
0x021C   SEQUENCE            31:0   0          RO      sequence number of the integration in progress
=======  ==================  =====  =========  ======  ==========================================================

The PPS counters wrap and clear with a DSP reset. Bit 17 of STICKY_FLAGS is
set during every DSP reset and in the first cycle after it, so the host sees
each reset even when its requests fall outside it, and the bit reads 1 after
power-up until the host clears it. A flag that is set again in the cycle in
which the host clears it stays set. The rules of the time base and of flag 9
are given in the Spectrometer Specification, section 4.3.

PPS_OFFSET reads back sign-extended, so -12 reads 0xFFFFFFF4. It enters the
time stamp only (Spectrometer Specification, section 4.3), and applies from
the first integration whose first sample pair leaves the aligner after the
write. The aligner takes its placement phase from the ADC block (registers
PLACEMENT_SETTING and PLACEMENT_STATUS at 0x0330 and 0x0334), and its mod-25
counter is started by the PPS edge directly (Spectrometer Specification,
section 3.4).

The block answers with status 2 at offsets 0x0220 to 0x02FC, which have no
register, for a write to TICKS, TIMING_STATUS, PPS_COUNTS or SEQUENCE, and
for a write to INTEGRATION_FRAMES or PPS_OFFSET with a value out of range. A
refused write changes nothing. Writes to SECONDS and STICKY_FLAGS are always
accepted.

5.4 ADC block, 0x0300 + 0x40 i
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each input i has 12 registers at 0x0300 + 0x40 i + 4 k, k = 0 to 11. Three
more registers, shared by all inputs, sit at 0x0330 to 0x0338 in the range of
input 0. The block is served in ctrl_clk. Status from the capture domain is
valid only while that domain runs ("capture alive": a status word arrived
within 64 ctrl_clk cycles and the clock monitor does not hold the capture
logic in reset), and status from the aligner only while the DSP domain runs
("aligner alive": a status word arrived within 64 ctrl_clk cycles and the DSP
reset, seen through a synchronizer, is low). The registers of input i are
listed below, with offsets from 0x0300 + 0x40 i.

=========  ===============  =====  =======  ======  ===========================================================
Offset     Register         Bits   Reset    Access  Meaning
=========  ===============  =====  =======  ======  ===========================================================
0x00       STATUS           0      0        RO      capture clock present (an edge of cap_clk divided by 16
                                                    within the last 16 ctrl_clk cycles)
                            1      1        RO      capture logic held in reset by the clock monitor
                            2      0        RO      capture alive
                            3      0        RO      capture locked to the marker
                            4      0        RO      edge measurement or lock decision in progress
                            5      0        RO      lock refused, waiting 128 marker periods to retry
                            6      0        RO      suspect: a lock fell outside the stored alignment since
                                                    the host last wrote ALIGN_STATE
                            8      0        RO      aligner alive
                            9      0        RO      input placed by the aligner
                            10     0        RO      last marker refused by the aligner (more than 3 cycles
                                                    from a placed input)
                            14:12  0        RO      last loss cause: 0 none, 1 FIFO empty, 2 marker off the
                                                    placement phase, 3 FIFO level step, 4 entry not valid,
                                                    5 placement changed
0x04       ALIGN_STATE      7:0    0        RW      stored edge position, taps after the sample boundary
                            9:8    0        RW      stored label, two's complement, -1 to +1 samples. The
                                                    value 2 stands for -2, which lies outside the range.
                            31     0        RW      stored state valid. Every accepted lock replaces bits 9:0
                                                    and sets bit 31. A write replaces them and clears the
                                                    suspect bit. With bit 31 clear the next lock takes
                                                    label 0.
0x08       EDGE             7:0    0        RO      edge position decided at the last lock, taps
                            9:8    0        RO      label of the current lock
                            10     0        RO      slot of the edge (1: second sample of the word)
                            11     0        RO      input slipped by one sample
                            12     0        RO      current lock outside the stored alignment
                            13     0        RO      DELAYF CFLAG
                            22:16  0        RO      crossing count of the last measurement, taps
                            30:24  0        RO      marker DELAYF tap now
0x0C       BASE_TAP         6:0    0        RW      DELAYF tap for operation and for the start of the edge
                                                    measurement
0x10       COMMAND          0      \-       WO      relock: restart the lock sequence
                            1      \-       WO      pulse the gearing reset and check the clock again, with
                                                    the capture logic held meanwhile
                            2      \-       WO      clear the six counters of this input
0x14       ALIGNER          0      0        RO      input placed
                            1      0        RO      last marker refused
                            12:8   0        RO      arrival offset of the placed marker, two's complement,
                                                    -12 to +12 cycles
                            23:16  0        RO      input delay, the FIFO level when the marker word left
                                                    the FIFO, cycles
                            26:24  0        RO      last loss cause, as in STATUS
0x18       COUNT_LOCKS      15:0   0        RO      accepted locks
0x1C       COUNT_CLOCK      15:0   0        RO      clock losses seen by the monitor
0x20       COUNT_MARKER     15:0   0        RO      marker errors of the capture logic and marker or level
                                                    losses in the aligner
0x24       COUNT_EMPTY      15:0   0        RO      placement losses by an empty FIFO
0x28       COUNT_FULL       15:0   0        RO      gaps where words were dropped at a full FIFO
0x2C       COUNT_REFUSED    15:0   0        RO      locks refused by the guard band or the DELAYF range, and
                                                    markers refused by the aligner's 3-cycle rule
=========  ===============  =====  =======  ======  ===========================================================

The counters are 16 bits, wrap, and clear with the control reset or COMMAND
bit 2. They read as zero while a clear is in progress. A clear ends once the
counter sweep has passed all eight slots of the input in order, which takes
at most 40 ctrl_clk cycles plus one cycle for every counter read in that
time. A marker refused only because its FIFO holds too large a
backlog is not counted, since the FIFO is emptied and the next marker is
taken. The shared registers are the following.

=======  ==================  =====  =====  ======  ===============================================================
Address  Register            Bits   Reset  Access  Meaning
=======  ==================  =====  =====  ======  ===============================================================
0x0330   PLACEMENT_SETTING   4:0    0      RW      placement phase for the host setting, 0 to 24 (a larger value
                                                   is refused)
                             8      0      RW      use this phase instead of the one derived from the first lock
0x0334   PLACEMENT_STATUS    4:0    0      RO      placement phase in use
                             8      0      RO      placement phase set
                             9      0      RO      mod-25 counter running
                             10     0      RO      counter started without a PPS edge, 2^27 dsp_clk cycles
                                                   (1.07 s) after the DSP reset
                             11     0      RO      a PPS edge found the counter more than one cycle from its
                                                   phase, held until the next DSP reset
0x0338   MEASURE             5:0    19     RW      guard band, taps, for every input
                             14:8   80     RW      bit time, taps, for every input (2 ns at an assumed 25 ps a
                                                   tap)
=======  ==================  =====  =====  ======  ===============================================================

The block answers with status 2 in the following cases:

* a read of EDGE while capture is not alive,
* a write to COMMAND with bit 0 set while capture is not alive,
* a read of ALIGNER or PLACEMENT_STATUS while the aligner is not alive,
* a write to STATUS, EDGE, ALIGNER, a counter or PLACEMENT_STATUS,
* a write to PLACEMENT_SETTING with a phase above 24,
* a write to ALIGN_STATE with bit 31 set and a position (bits 7:0) of two
  bit times (MEASURE bits 14:8) or more, which lies outside the sample,
* a write to BASE_TAP with a base tap (bits 6:0) that, added to the bit time,
  exceeds 127, which leaves the edge measurement too few DELAYF taps,
* a write to MEASURE with a guard band (bits 5:0) of 0 or not below the bit
  time (bits 14:8), which leaves no position at which a lock is accepted and
  kept,
* a write to MEASURE with a bit time of which two bit times do not exceed the
  stored position of an input whose stored state is valid (ALIGN_STATE bit
  31), which would leave that position outside the sample,
* a write to MEASURE with a bit time that, added to the BASE_TAP of any
  input, exceeds 127,
* a write to MEASURE in the 3 ctrl_clk cycles of a lock decision, which would
  mix the old and new settings. The host writes it again.
* an access to offset 0x3C of input 0 or to offsets 0x30 to 0x3C of inputs 1
  to 3, which have no register.

A refused access changes nothing. The capture logic takes BASE_TAP when a lock
sequence starts (Spectrometer Specification, section 3.2) and keeps it until
that sequence ends, so an accepted write moves neither a measurement in
progress nor a lock in place. The host writes COMMAND bit 0 after it to
apply the new base tap at once. A COMMAND write with bit 0 set while capture
is not alive is refused whole, so its bits 1 and 2 do not act either, and the
host writes them without bit 0 to pulse the gearing reset or clear the
counters of an input that is not alive.

STATUS, ALIGN_STATE, BASE_TAP, the counters, PLACEMENT_SETTING and MEASURE are
read at any time, and COMMAND reads as zero.

5.5 Coefficient block, 0x0400
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The coefficient block loads a stored coefficient set into the idle bank and
reads either bank back, through port B of the coefficient RAMs on
solver_clk, and shows the bank state. It is served by the bank manager on
solver_clk behind a crossing from ctrl_clk (section 4). The fields of
BANK_STATE and SET_IDS come from the latest bank state word from dsp_clk,
which is a few cycles old. The bank ownership rules are those of the
Spectrometer Specification, section 6.5.

=========  ==============  =====  ========  ======  ===========================================================
Address    Register        Bits   Reset     Access  Meaning
=========  ==============  =====  ========  ======  ===========================================================
0x0400     BANK_STATE      0      \-        RO      active bank
                           1      \-        RO      swap pending
                           2      \-        RO      bank of the tag being issued at the aligner output
                           3      0         RO      a bank state word has arrived since the last solver
                                                    reset
                           5:4    \-        RO      bank that combiner A (bit 4) and B (bit 5) is reading
                           7:6    \-        RO      combiner A (bit 6) and B (bit 7) has read a bin since
                                                    its DSP reset
                           9:8    0         RO      owner of the idle bank: 0 none, 1 host, 2 solver,
                                                    3 bank-ready raised, until a state word shows the swap
                                                    pending or committed
                           10     0         RO      bank taken by the last owner
                           11     0         RO      idle bank free to take: a state word has arrived, no
                                                    swap is pending, and neither the tag bank nor a valid
                                                    reading bank is the idle bank
0x0404     SET_IDS         15:0   0         RO      set ID of bank 0
                                  power-up
                           31:16  0         RO      set ID of bank 1
                                  power-up
0x0408     CONTROL         2:0    \-        WO      001 take the idle bank, refused unless bit 11 of
                                                    BANK_STATE is set and the bank has no owner. 010 finish:
                                                    send bank-ready with LOAD_SET_ID for the owned bank,
                                                    refused unless the host owns it. 100 release the bank
                                                    without bank-ready, refused unless the host owns it.
                                                    000 does nothing, and any other value is refused.
0x040C     LOAD_SET_ID     15:0   0         RW      set ID sent with the host's bank-ready
0x0410     POINTER         0      0         RW      part: 0 real, 1 imaginary
                           10:1   0         RW      bin. With B below 1,024 bins the field holds log2 B bits
                                                    from bit 1, and the bits above read zero.
                           11     0         RW      sideband, 0 USB, 1 LSB
                           12     0         RW      combiner, 0 pol A, 1 pol B
                           16     0         RW      bank for reads
0x0414     MIN_POWER       31:0   8         RW      minimum power of a point's peak per accumulated
                                  power-up          frame. QQ>>>(2 log2 B - 4) (shift 16 at full size) is
                                                    compared with MIN_POWER times M. 1 to 2^32 - 1,
                                                    a write of 0 is refused.
0x0418     SOLVER_STATUS   9:0    0         RO      points refused in the sweep in progress, or in the last
                                                    sweep once it has ended, 0 to 512 (each polarization of a
                                                    point counts once)
                           10     0         RO      the first refused point's peak was below MIN_POWER
                                                    times M
                           11     0         RO      the first refused point's peak was off its expected
                                                    bin. Bits 10 and 11 can both be set.
                           18:12  0         RO      index of the first refused point, the first in sweep
                                                    order with polarization A before B
                           19     0         RO      sideband of the first refused point's tone, 0 USB, 1 LSB
                           20     0         RO      polarization of the first refused point, 0 pol A, 1 pol B
                           21     0         RO      a window of the sweep was read while a calibration
                                                    correlator accumulated, which the hand-off excludes.
                                                    The sweep is refused.
                           24     0         RO      sweep in progress in the solver, from its first point to
                                                    its last point's release or its early end
                           25     0         RO      the solver is writing the idle bank, from the last
                                                    point's release to its bank-ready
                           29:28  0         RO      outcome of the last sweep that ended: 0 none, 1 set
                                                    written, 2 refused (a refused point or bit 21),
                                                    3 ended early
0x0480 to  DATA            16:0   \-        RW      coefficient part at the pointer, 17-bit two's complement at
0x04FC                                              scale 2^15, sign-extended on read. A write of the real
                                                    part is held, and a write of the imaginary part stores it
                                                    with the held real part in the bank the host owns. A
                                                    write is refused unless the host owns the idle bank. A
                                                    read returns the part from the bank in POINTER bit 16,
                                                    whoever owns it. Every access that is not refused moves
                                                    the pointer on by one part.
=========  ==============  =====  ========  ======  ===========================================================

The pointer runs through the part, then the bin, then the sideband, then the
combiner, so a whole set is 8,192 data words in the order pol A USB, pol A
LSB, pol B USB, pol B LSB, bins 0 to 1,023, real before imaginary. Every word
address from 0x0480 to 0x04FC reaches the data port, so one request of up to
32 words moves 16 coefficients, and a set takes 256 requests. A read takes
port B for one solver_clk cycle, and a solver write waits for it.

A solver reset, which a DSP reset and a PLL A unlock also assert, withdraws
the host's ownership and returns POINTER and LOAD_SET_ID to zero. Taking the
idle bank does not change its set ID, which keeps the ID of the set it last
held until bank-ready writes the new one, also when the bank is discarded
half written. The block answers with status 2 at offsets 0x041C to 0x047C,
which have no register, for a write to BANK_STATE, SET_IDS or SOLVER_STATUS,
for a refused CONTROL value, for a refused DATA write and for a MIN_POWER
write of 0. A refused access changes nothing
and does not move the pointer.

The solver takes the expected bin of each point from the tone table of the
calibration block (section 5.6) and M from the point message. It refuses a
point whose peak is below MIN_POWER times M or off that bin, and a sweep with
a refused point, or with bit 21 set, raises no bank-ready, so the set in use
and its ID stay (Spectrometer Specification, sections 6.3 and 6.7). The
solver copies MIN_POWER and M when it takes the first point of a sweep out of
its message register, and uses them for the whole sweep. The take follows the
point's arrival at once while the solver is idle, but waits while the solver
is still writing the idle bank for the previous sweep (bit 25), so a
MIN_POWER write applies to a sweep when it is answered before that sweep's
first point is taken. One answered before the sweep's start write always
applies to it, and one answered after bit 24 has been read set for the sweep
applies from the next sweep. A MIN_POWER write answered with status 2 for a
solver reset can still have taken effect (section 3.2), so the host reads it
back. MIN_POWER keeps its value through every reset but power-up.

Reading SOLVER_STATUS has no side effect, and a write is refused, also during
a sweep, so the host cannot clear the refusal of a sweep in progress. Bits 21
to 0 clear when the solver takes the first point of a sweep, bits 29:28 change
only when a sweep ends, and bits 24 and 25 follow the solver's state. A solver
reset clears every bit. A read during a sweep returns the count so far, and
the sweep's figures are final once bits 24 and 25 are both clear after its
last point has been released (SWEEP_CONTROL bit 6 clear with the sweep engine
idle). The solver's sets carry IDs with bit 15
set (0x8001 upward, one per finished set since power-up, wrapping to 0x8000
after 0xFFFF), so the host gives its own sets IDs with bit 15 clear.
LOAD_SET_ID accepts any value, and nothing checks this rule.

5.6 Calibration block, 0x0500
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The calibration block runs the sweep and the synthesizer. Its settings are
cleared at power-up only. A setting can be changed only while the sweep
engine is idle, and a write that is refused changes nothing. The sweep itself
is described in the Spectrometer Specification, section 6.1.

=======  =================  =====  ========  ======  ==========================================================
Address  Register           Bits   Reset     Access  Meaning
=======  =================  =====  ========  ======  ==========================================================
0x0500   SWEEP_CONTROL      0      \-        W       start a sweep, refused unless idle and unless the tone
                                                     table passes the start check (Spectrometer Specification,
                                                     section 6.1)
                            1      \-        W       abort. A running sweep or raw word ends after the SPI word
                                                     in progress and the tone-off word is sent. While idle, the
                                                     tone-off word is sent. In states 0, 6 and 7 it has no
                                                     effect.
                            2:0    \-        R       state: 0 recover, 1 idle, 2 raw word, 3 point word,
                                                     4 settle, 5 accumulate, 6 tone-off word, 7 settle after
                                                     tone-off
                            3      \-        R       idle
                            4      power-up  R       tone flag (flag 7)
                            5      \-        R       syn_lock, synchronized to dsp_clk
                            6      0         R       the solver holds a point, from its hand-off until its
                                                     release
                            7      0         R       SPI word in progress
                            8      0         R       the last start was refused by the tone table check
                            9      0         R       the refused entry's bin lies outside 2 to B - 3
                            10     0         R       the refused entry's bin is less than 5 above the bin of
                                                     the entry before it in its sideband
                            22:16  0         R       index of the current point
                            23     0         R       sideband of the current point's tone, 0 USB, 1 LSB
                            30:24  0         R       index of the refused entry
                            31     0         R       sideband of the refused entry
0x0504   POINTS             7:0    64        RW      K, points per sideband, 2 to 128
                                   power-up
0x0508   ACCUMULATE_FRAMES  15:0   1         RW      M, frames accumulated per point, 1 to 65,535
                                   power-up
0x050C   SETTLE_FRAMES      15:0   1         RW      whole frames waited after each point word and after the
                                   power-up          tone-off word, 0 to 65,535
0x0510   TABLE_ADDRESS      7:0    0         RW      tone table pointer, entry {sideband (bit 7), index
                                   power-up          (bits 6:0)}
0x0514   TABLE_DATA         15:0   0         RW      synthesizer word bits 15:0 of the tone table entry at the
                                   power-up          pointer
                            25:16  0         RW      expected bin of the entry, 0 to B - 1, in the spectrum of
                                   power-up          the entry's sideband
                                                     Every read or write moves the pointer on by one. Refused
                                                     unless idle.
0x0518   TONE_OFF_WORD      23:0   0         WO      synthesizer word that turns the tone off
                                   power-up
0x051C   POINT_PREFIX       23:16  0         WO      upper 8 bits of every point word, whose lower 16 bits are
                                   power-up          bits 15:0 of the table entry
0x0520   SPI_HALF_PERIOD    7:0    6         RW      syn_sclk half period in dsp_clk cycles, 4 to 255
                                   power-up
0x0524   SPI_WORD           23:0   \-        RW      write: send this raw word, refused unless idle. It sets the
                                                     tone flag. Read: the last 24 bits received on syn_miso.
0x0528   SWEEP_COUNTS       7:0    0         RO      sweeps completed
                            15:8   0         RO      sweeps aborted
=======  =================  =====  ========  ======  ==========================================================

The host sets up the synthesizer and turns its output on with raw words
before a sweep. A raw word sets the tone flag, which then stays set until a
tone-off word has been sent and the settling time has passed. Writing 3 to
SWEEP_CONTROL while idle is an abort, and no sweep starts. SWEEP_COUNTS, the
point index and sideband and bits 8 to 10 and 24 to 31 clear with a DSP
reset.

A write of 1 to SWEEP_CONTROL while idle runs the start check over entries
{0, 0} to {0, K - 1} and {1, 0} to {1, K - 1} before it is answered, one
entry a dsp_clk cycle, so its answer comes about 2K dsp_clk cycles later than
that of another word, 2.1 us at most. A start that passes is answered with
status 0 and clears bits 8 to 10 and 24 to 31. A start that fails is
answered with status 2, sends no word and sets bit 8, bit 9 or 10 or both
for the rules that the first failing entry breaks, and bits 31:24 to that
entry's address. The table powers up at zero and keeps its contents through
every reset. Bits 31:26 of TABLE_DATA read as zero and are ignored when
written, and a bin above B - 1 is stored as written and refused at the
start.

The block answers with status 2 in the following cases, and a refused write
changes nothing:

* a write to POINTS, ACCUMULATE_FRAMES, SETTLE_FRAMES, TABLE_ADDRESS,
  TONE_OFF_WORD, POINT_PREFIX, SPI_HALF_PERIOD or SPI_WORD while the sweep
  engine is not idle,
* a read or write of TABLE_DATA while the sweep engine is not idle,
* a write to SWEEP_CONTROL with bit 0 set while the sweep engine is not idle,
  also when bit 1 is set, so the abort of that write does not happen,
* a write to SWEEP_CONTROL with bit 0 set and bit 1 clear whose start check
  fails,
* a value outside the range given for POINTS, ACCUMULATE_FRAMES,
  SETTLE_FRAMES or SPI_HALF_PERIOD,
* a write to SWEEP_COUNTS,
* an access to offsets 0x052C to 0x05FC, which have no register.

5.7 Flash block, 0x0600
^^^^^^^^^^^^^^^^^^^^^^^

The flash updater reads, programs and erases the configuration flash through
USRMCLK, and checks the primary image against its update record. It is
present in both images. A command runs in the background and the host polls
FLASH_STATUS. Program and erase are refused for any address in the golden
region (0x000000 to 0x2FFFFF) or the jump sector (0xFF0000 to 0xFFFFFF), in
the image sectors (0x300000 to 0x5EFFFF) until the record sector has been
erased, and everywhere when the JEDEC ID read at start-up did not meet the
capacity rule. The flash map, the record, the check and the rules are given
in the Spectrometer Specification, section 8.2.

=============  ===============  =====  ========  ======  ==========================================================
Address        Register         Bits   Reset     Access  Meaning
=============  ===============  =====  ========  ======  ==========================================================
0x0600         FLASH_ADDRESS    23:0   0         RW      byte address of the next command, taken when the command
                                                         starts and writable while a command runs
0x0604         FLASH_COMMAND    2:0    \-        WO      1 read 128 bytes into the buffer, from any address. 2
                                                         program the buffer's 128 bytes, address a multiple of
                                                         128. 3 erase the 64 KiB sector, address a multiple of
                                                         65,536. 4 read the JEDEC ID. 5 check the primary image,
                                                         address ignored. Refused while busy, for another code,
                                                         for an unaligned program or erase, and for a program or
                                                         erase that the rules above refuse.
0x0608         FLASH_STATUS     0      0         RO      command in progress
                                1      0         RO      last command ended with an error, because the flash did
                                                         not set its write enable latch or its busy bit was still
                                                         set 2^28 ctrl_clk cycles (5.37 s) into a wait
                                15:8   0         RO      flash status register from the last status read of the
                                                         last command
0x060C         FLASH_ID         23:0   0         RO      JEDEC ID read at start and by command 4, manufacturer
                                                         in bits 23:16, capacity in bits 7:0. Command 4 does
                                                         not change FLASH_CHECK bit 9.
0x0610         FLASH_CHECK      2:0    0         RO      result of the last check of the primary image: 0 none
                                                         since the reset or since a program or erase accepted in
                                                         0x300000 to 0x5FFFFF, or a check runs. 1 valid, 2 no
                                                         record, 3 length out of range, 4 CRC mismatch, 5 flash
                                                         not supported
                                8      0         RO      record sector erased, image sectors writable
                                9      0         RO      the JEDEC ID read at start-up met the capacity rule,
                                                         manufacturer neither 0x00 nor 0xFF and capacity
                                                         0x18
0x0614         FLASH_CRC        31:0   0         RO      CRC-32 of the image computed by the last check, 0 when it
                                                         ended before the image
0x0680-0x06FC  FLASH_BUFFER     31:0   not       RW      128-byte buffer, word k holds flash bytes address + 4k to
                                       cleared           address + 4k + 3, the lowest address in bits 31:24.
                                                         Refused while busy.
=============  ===============  =====  ========  ======  ==========================================================

A command runs as follows, in SPI mode 0 at 12.5 MHz with chip select high for
at least 160 ns between transfers:

1. The status register is read (opcode 0x05) until the busy bit is clear.
2. For program and erase, write enable (0x06) is sent and the status register
   is read. A clear write enable latch ends the command with an error.
3. The command itself is sent: read (0x03, 3 address bytes, 128 bytes in),
   page program (0x02, 3 address bytes, 128 bytes out), 64 KiB sector erase
   (0xD8) or JEDEC ID (0x9F, 3 bytes in). A check reads the 16 record bytes
   from 0x5F0000 (0x03) and, if the record holds, the image from 0x300000 in
   a second read, and ends there without step 4.
4. The status register is read until the busy bit is clear, and its last value
   goes to FLASH_STATUS bits 15:8.

After every reset the updater runs steps 1 and 3 of a JEDEC ID read, and the
golden image then runs a check, from step 1. FLASH_STATUS bit 0 is set from
the first cycle after the reset until this start-up sequence ends, and
FLASH_ID, FLASH_CHECK and FLASH_CRC then hold its results.

The waits of steps 1 and 4 each end at the first status read after 2^28
ctrl_clk cycles (5.37 s). A check reads each byte in 35 cycles, at most
3,080,208 bytes. Every command and the start-up sequence therefore end within
2^29 + 5,000 ctrl_clk cycles (10.74 s) of their start. FLASH_STATUS bit 0 is set from the cycle
the command is accepted until it ends, and a reboot waits for it (section
5.1).

The buffer holds 128 bytes, because
the block is 64 words in all and its registers take the lower half, so a
256-byte flash page is written by two program commands, at the page start and
at 128 bytes above it, each after its own buffer load. A control reset during
a command raises chip select at once. A program or erase that the flash has
already accepted then completes inside the flash, and the start-up sequence
waits for it in step 1, with FLASH_STATUS bit 0 set. The bit therefore stays
set from the release until the flash is idle, and a REBOOT waits for it as
for any command. The buffer is not cleared by any reset.

The block answers with status 2 at offsets 0x0618 to 0x067C, which have no
register, for a write to FLASH_STATUS, FLASH_ID, FLASH_CHECK or FLASH_CRC, for
a refused FLASH_COMMAND and for a buffer access while busy. FLASH_COMMAND reads
as zero.

An update of the primary image runs as follows. The host waits for
FLASH_STATUS bit 0 to clear, erases the record sector 0x5F0000 (FLASH_CHECK
bit 8 sets), erases the image sectors from 0x300000 and programs the image,
reads the whole image back and compares it, then programs the 16-byte record
at 0x5F0000 with the rest of the buffer 0xFF, runs command 5 and reads
FLASH_CHECK, which must read 1 before a REBOOT is accepted. A power cut before
the record program leaves the record erased, and the golden image's check at
the next start reports 2.

5.8 Limits of the timing settings
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every host-set field that sets a period, a delay, a tap count, a phase, a
frame count or a threshold is listed below with the values it accepts and the
budget that sets the limit. A write outside the range is answered with status
2 and changes nothing.

==================================  ======================  ===============================================
Field                               Accepted                Limit set by
==================================  ======================  ===============================================
INTEGRATION_FRAMES (N)              122 to 1,220,703        integration length of 999.4 us to 9.999999 s
                                                            and the 54-bit accumulator bound (Spectrometer
                                                            Specification, sections 2.6 and 4.1)
PPS_OFFSET                          -12 to +12 cycles       the time-stamp snap to the 25-cycle marker
                                                            period (Spectrometer Specification, section 4.3)
SECONDS                             any                     no budget, a count of seconds
PLACEMENT_SETTING bits 4:0          0 to 24                 the mod-25 placement counter (Spectrometer
                                                            Specification, section 3.4)
ALIGN_STATE bits 7:0 with bit 31    below 2 x bit time      the relock rule, which is exact only for a
                                                            stored position inside the sample (Pin and Bank
                                                            Plan, section 7.2). Checked against the bit time
                                                            in force at the write.
BASE_TAP                            0 to 127 less the bit   the DELAYF range of 128 taps. The edge
                                    time                    measurement steps up to one bit time above the
                                                            base tap and is refused at tap 127
                                                            (Spectrometer Specification, section 3.2).
                                                            Checked against the bit time in force at the
                                                            write. The power-up values, a base tap of 0
                                                            and a bit time of 80 taps, meet it, and base
                                                            taps up to 47 are accepted at that bit time.
MEASURE bits 5:0 (guard band)       1 to 63 taps, below     a lock window that is not empty. A guard band
                                    the bit time            of 0 accepts an edge on the sample boundary,
                                                            and one of a bit time or more leaves no
                                                            position at which a lock is accepted and kept
                                                            (Spectrometer Specification, section 3.2).
                                                            The value for the board follows the guard
                                                            budget (Pin and Bank Plan, section 7.2).
MEASURE bits 14:8 (bit time)        2 to 127 taps, above    the stored positions, which must stay inside
                                    the guard band, above   the sample of two bit times, and the DELAYF
                                    half of every valid     range above every base tap, as for BASE_TAP.
                                    stored position and     The value for the board is the bit period in
                                    not above 127 less any  taps (Pin and Bank Plan, section 7.2).
                                    input's BASE_TAP
ACCUMULATE_FRAMES (M)               1 to 65,535             the calibration sums' accumulator bound
                                                            (Spectrometer Specification, section 2.6)
SETTLE_FRAMES                       0 to 65,535             no budget. The tone flag covers every settling
                                                            frame, whatever their number.
SPI_HALF_PERIOD                     4 to 255                the synthesizer MISO round trip of 30 ns, which
                                                            needs a half period of 32 ns or more (Pin and
                                                            Bank Plan, section 7.5)
MIN_POWER                           1 to 2^32 - 1           a threshold above zero. At 0 a noise peak
                                                            passes whenever the bin test does
                                                            (Spectrometer Specification, section 6.7).
KEEPALIVE bits 15:0 with bit 16     10 to 65,535 ms         the 1.1 ms that the host waits after a control
                                                            reset (section 5.1), which a shorter time
                                                            would not outlast with room for retries
==================================  ======================  ===============================================

5.9 PHY management block, 0x0700
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The PHY management block drives the management interface of the Ethernet
PHY (clause 22 of IEEE 802.3) and its reset pin. After every PHY reset it
makes the PHY advertise 1000BASE-T full duplex only and restart
auto-negotiation, and then it polls the link every millisecond. The host can
read and write any PHY register and pulse the PHY reset. The block is present
in both images and is served in ctrl_clk. Its registers, its frames and its
reset pulse are cleared at power-up only, so no domain reset, the control
reset included, changes or cuts them. A PHY reset and a link that cannot
carry the host link stop and reset nothing else in the device. Both are only
reported and counted.

The registers are listed below. Every reset value is that of power-up.

=======  ============  =====  =====  ======  ==============================================================
Address  Register      Bits   Reset  Access  Meaning
=======  ============  =====  =====  ======  ==============================================================
0x0700   PHY_STATUS    0      0      RO      link up, register 1 bit 2 at the last poll
                       1      0      RO      auto-negotiation complete, register 1 bit 5 at the last poll
                       3:2    3      RO      speed resolved at the last poll: 0 10 Mb/s, 1 100 Mb/s,
                                             2 1000 Mb/s, 3 none
                       4      0      RO      full duplex resolved at the last poll
                       5      0      RO      link usable: bits 0 and 4 set and bits 3:2 reading 2, the only
                                             mode in which the host link works
                       6      0      RO      start-up writes done since the last PHY reset pulse
                       7      1      RO      PHY reset in progress: phy_reset_n low, or the wait after it
                       8      0      RO      no answer at the last poll: a read of the poll found the
                                             second turnaround bit high
0x0704   PHY_ADDRESS   4:0    0      RW      PHY address of the start-up writes and the poll
0x0708   MDIO_COMMAND  15:0   \-     WO      data of a write
                       20:16  \-     WO      register
                       25:21  \-     WO      PHY address
                       26     \-     WO      1 write, 0 read. The write starts one host frame. It is
                                             refused while MDIO_RESULT bit 31 is set.
0x070C   MDIO_RESULT   15:0   0      RO      data of the last host read
                       29:28  0      RO      outcome of the last host request: 0 none (none has ended
                                             since the last was accepted), 1 done, 2 no answer (a read
                                             whose second turnaround bit was high)
                       30     0      RO      the last host request waited for a frame of the block to end
                       31     0      RO      busy: a host request waits or runs
0x0710   PHY_RESET     31:0   \-     WO      0x50485952 ("PHYR") pulls phy_reset_n low for 10 ms, waits
                                             50 ms and runs the start-up writes again. Any other value, and
                                             the key while phy_reset_n is low, is refused.
0x0714   PHY_COUNTS    15:0   0      RO      link losses: polls that found the link down after a poll that
                                             found it up, held at 65,535
                       31:16  0      RO      PHY resets: pulses started by PHY_RESET, held at 65,535
=======  ============  =====  =====  ======  ==============================================================

Every frame has 32 preamble ones, the start 01, the operation (01 write, 10
read), the PHY address, the register, the turnaround and 16 data bits, each
field most significant bit first, followed by one bit time with phy_mdio
released. A bit lasts 24 ctrl_clk cycles (480 ns): phy_mdc is low for 12 and
high for 12, and it stays low between frames. The device changes phy_mdio one
cycle after phy_mdc falls and releases it for the turnaround and data of a
read, so the PHY drives the second turnaround bit and the data. Each read bit
is taken one cycle before the edge that raises phy_mdc. A frame lasts 1,560
cycles (31.2 us), and the next frame can begin in the cycle after it ends.
A read whose second turnaround bit is high has no answer, and its data are
what the bus held, 0xFFFF with the pull-up alone.

The PHY reset and the start-up run as follows, at the production times. The
three times are parameters of both top levels (PHY_RESET_CYCLES,
PHY_WAIT_CYCLES and PHY_POLL_CYCLES), and the top-level testbench sets them
to 256, 512 and 8,192 cycles.

==============================  ==============================================================================
Step                            Timing
==============================  ==============================================================================
Reset pulse                     phy_reset_n is low from configuration until 500,000 cycles (10 ms) after the
                                end of the power-on reset, and after an accepted key from the edge that
                                samples the key for 500,000 cycles.
Wait                            2,500,000 cycles (50 ms) from the rise of phy_reset_n. PHY_STATUS bit 7 is
                                set through the pulse and the wait.
Start-up writes                 register 4 = 0x0001 (selector field only, no 10 or 100 Mb/s ability), then
                                register 9 = 0x0200 (1000BASE-T full duplex only), then register 0 = 0x1340
                                (auto-negotiation enabled and restarted, 1000 Mb/s, full duplex), to
                                PHY_ADDRESS. The first begins in the cycle after the wait, its first phy_mdc
                                rising edge 2,500,013 cycles after phy_reset_n rises. PHY_STATUS bit 6 sets
                                in the cycle after the last ends.
Poll                            reads of registers 1, 5 and 10 at PHY_ADDRESS. The first poll begins 2
                                cycles after the last start-up write ends, and each later one 50,000 cycles
                                (1 ms) after the one before. Bits 5:0 and 8 of PHY_STATUS change in the
                                cycle after the third read ends.
==============================  ==============================================================================

The speed and duplex are the highest mode of the following list that both
the advertisement and the partner's abilities hold, and 3 (none) with half
duplex when there is no such mode or auto-negotiation is not complete. The
list follows the priority of IEEE 802.3 annex 28B.3 without 100BASE-T2.

==========================  =============================  ==============================
Mode                        Advertisement                  Partner
==========================  =============================  ==============================
1000 Mb/s, full duplex      register 9 bit 9               register 10 bit 11
1000 Mb/s, half duplex      register 9 bit 8               register 10 bit 10
100 Mb/s, full duplex       register 4 bit 8               register 5 bit 8
100 Mb/s, half duplex (T4)  register 4 bit 9               register 5 bit 9
100 Mb/s, half duplex       register 4 bit 7               register 5 bit 7
10 Mb/s, full duplex        register 4 bit 6               register 5 bit 6
10 Mb/s, half duplex        register 4 bit 5               register 5 bit 5
==========================  =============================  ==============================

The advertisement is the value last written to registers 4 and 9 of the PHY
at PHY_ADDRESS, by the start-up or by a host write, and the start-up values
from power-up. A host that writes its own advertisement therefore sees the
speed that the PHY negotiates with it. A poll in which any read has no answer
sets bit 8 and reads as link down, negotiation not complete, speed 3 and half
duplex, since the pull-up alone reads as all ones. Such a poll counts as a
link loss when the poll before it found the link up.

Bits 5:0 and 8 of PHY_STATUS keep the values of the last whole poll through a
PHY reset, until the first poll after the start-up writes. That poll counts a
link loss when it finds the link down and the last poll before the reset had
found it up.

An MDIO_COMMAND write sampled while bit 31 of MDIO_RESULT is clear is
accepted. It sets bit 31 and clears bits 30:28 at once, and bits 15:0 change
only when a read ends. When no frame runs in the cycle after the write is
sampled, the host frame begins in that cycle, its first phy_mdc rising edge
13 cycles after the sample, and bit 31 clears 1,562 cycles after the sample.
When a frame of the block runs then, a start-up write or a poll read, the
request waits for that frame to end, bit 30 sets, and the host frame goes
before the next frame of the block. A poll in progress continues after it.
Requests are also served during the reset pulse and the wait, where a read
normally has no answer because the PHY is in reset or still starting. A write
ends with outcome 1.

A PHY_RESET key sampled while phy_reset_n is high, the wait included, is
accepted. phy_reset_n falls at the edge that samples it, bit 7 sets, bit 6
clears and PHY_COUNTS bits 31:16 count it. A frame on the wire runs to its
end. The result of a start-up write or poll read then on the wire is
dropped, the poll in progress is abandoned, and a host frame ends and reports
its outcome as usual. The start-up writes and the polls follow the pulse and
the wait as after power-up.

PHY_ADDRESS takes effect from the next frame that the block begins, so the
start-up after power-up uses the value written in the first 60 ms. A host on
a board whose PHY has another address than 0 writes PHY_ADDRESS and then the
PHY_RESET key. The block answers with status 2 at offsets 0x0718 to 0x07FC,
which have no register, for a write to PHY_STATUS, MDIO_RESULT or
PHY_COUNTS, for a refused MDIO_COMMAND and for a refused PHY_RESET value.
MDIO_COMMAND and PHY_RESET read as zero.

6 Concurrent requests
---------------------

Where two requests can meet on one address or resource, the outcome is given
below. Orders not listed here cannot meet, because the register service
executes one request at a time and the bus one word at a time.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Host coefficient load and the solver both take the idle bank
     - The first take that reaches the bank manager owns the bank until it
       finishes or releases it, and a host take wins over a solver request in
       the same solver_clk cycle. The other is refused (the host's CONTROL
       write with status 2, the solver by waiting), and the solver takes the
       bank when it is free again. BANK_STATE bit 10 tells the host which bank
       it got.
   * - Host DATA access while the solver writes the idle bank
     - A host write is refused with status 2, since the host does not own the
       bank. A host read takes port B for one cycle and the solver's write
       waits for it.
   * - Host DATA write after a reset withdrew the host's ownership
     - Refused with status 2, changes nothing, and never lands in the bank of
       a later owner.
   * - Host take just after a swap, while the old bank's bins are still in
       the FFT or the combiners
     - Refused with status 2 until a bank state word shows that both
       combiners have read a bin tagged with the new active bank, so no bin of
       the old bank remains in flight. The host retries.
   * - Host take while a swap is pending, after a bank-ready of the host or
       the solver
     - Refused with status 2 until the swap has committed at the next
       boundary and the old bank has drained as above.
   * - Host set loaded with an ID that the solver also gives out
     - Accepted. Nothing compares the IDs, so two sets can carry one ID. The
       host gives its sets IDs with bit 15 clear to avoid this.
   * - Bank-ready and an integration boundary in the same dsp_clk cycle
     - The ready sets the pending bit and the swap commits at the next
       boundary, one integration later. A ready taken in any cycle before the
       boundary cycle commits at that boundary.
   * - Bank-ready while a swap is pending, or naming the active bank
     - The ready is dropped and STICKY_FLAGS bit 16 is set. The pending swap
       commits as before. The ownership rule makes this case a fault.
   * - Write to INTEGRATION_FRAMES and a boundary
     - A write that reaches dsp_clk before the boundary cycle sets the length
       of the integration that starts there. A write in the boundary cycle or
       after it applies from the following boundary. The running integration
       keeps its length in every case.
   * - Write to SECONDS and the wrap of the ticks
     - A write that reaches the time base before the last tick of a second is
       taken at that wrap. A write in the wrap cycle is taken one second later.
       Of two writes within one second the later is taken.
   * - Write to PPS_OFFSET and the first sample of an integration
     - A write that reaches the timing block before the cycle in which the
       integration's first sample pair leaves the aligner applies to its
       stamp. A write in that cycle or after applies from the next
       integration.
   * - Read of SECONDS and TICKS
     - TICKS returns the ticks of the cycle in which SECONDS was read, so the
       pair is coherent when SECONDS is read first.
   * - Write of 1 to a STICKY_FLAGS bit in the cycle in which its flag is set
       again
     - The bit stays set.
   * - A request retried with the same seq
     - Answered with the kept response and not executed again, also across a
       sys reset (section 3.2).
   * - sys reset while a request executes
     - The request runs to its last word and is kept, its response is not
       sent, and its retry is answered with the kept response (section 3.2).
   * - A late copy of an older request after a newer one has executed
     - Dropped without an answer and counted in STALE_REQUESTS.
   * - A request, a SYNC included, while another executes or its response
       waits to be sent
     - Answered busy (status 4), neither executed nor kept. The host retries
       it with the same seq.
   * - A request while a busy, malformed or SYNC answer waits to be sent
     - Held in the receive FIFO until the answer has left, so no request
       executes between a SYNC and its answer. Frames that do not fit the
       FIFO are dropped and counted in RX_DROPPED.
   * - Coefficient access while the solver domain is in reset, which a DSP
       reset and a PLL A unlock also cause
     - Refused at once with status 2. An access already in the crossing is
       answered with status 2 when the reset is seen, and the reset withdraws
       the host's ownership of the idle bank.
   * - A word to any remote block that does not answer
     - Status 2 after 256 ctrl_clk cycles for the coefficient block, 1,024
       for the timing and calibration blocks and 4,096 at the bus for the
       others. The crossing is reset, so the word is never executed later.
   * - A readout still running when the integration two later opens
     - The readout issues no read from the cycle in which the first write
       into its bank is presented and discards every read return that is not
       yet part of a committed packet, so the packet in progress is discarded.
       The integration is closed with an overrun header that counts the
       packets already sent. The new integration accumulates normally.
   * - DSP reset during a readout
     - The readout stops. Every integration opened and not closed, the one
       being read included, gets an aborted closing header in sequence order,
       with the count of its data packets already sent.
   * - DSP reset between a boundary and the closing record of the integration
       it ends, while its last count pass runs
     - The pass finishes, but the closing record never leaves. The
       integration's aborted closing header has frames zero, no flag but 11
       and every count zero. The next sequence number is not used
       up, so the first integration after the reset carries it.
   * - sys reset during a readout
     - The readout FIFO is reset and the integration being sent is closed as
       aborted. The next integration is sent normally.
   * - sys reset while a closing header is sent, in the packetizer or in the
       MAC
     - The header is sent again whole after the reset with the same type and
       fields, and the cut-off frame is counted in READOUT_DROPPED.
   * - DSP reset during a sweep
     - The sweep ends, and an SPI word in progress is completed. After the
       reset the tone-off word is sent and the tone flag stays set until the
       settling time after it has passed. The idle bank is discarded.
   * - Solver reset during a sweep
     - The sweep is aborted after the SPI word in progress and the tone-off
       word is sent. The idle bank is discarded.
   * - Write to ALIGN_STATE in the cycle a lock completes
     - The written value is kept.
   * - Relock command in the cycle of a lock decision
     - The lock restarts. The stored state holds the decided values, and the
       new lock is compared with them.
   * - Write to MEASURE during a lock decision
     - Refused with status 2, nothing changes, and the decision ends under
       the settings it started with. A write sampled before the decision is
       taken applies to it.
   * - Write to BASE_TAP during an edge measurement or lock decision
     - Accepted within its limit. The sequence in progress steps, returns and
       locks at the base tap it started with, and the new value applies from
       the next start of a lock sequence.
   * - Write to PLACEMENT_SETTING with a new phase while inputs are placed
     - Every placed input loses its placement (cause 5) and is placed again at
       the new phase. The integrations in between are flagged.
   * - Calibration setting written during a sweep
     - Refused with status 2, nothing changes.
   * - Write to MIN_POWER during a sweep
     - Accepted unless the value is 0. The sweep keeps the threshold that
       the solver formed when it took its first point, and the new value
       applies from the next sweep. A write answered before the start write
       of a sweep applies to that sweep.
   * - Write to SOLVER_STATUS during a sweep
     - Refused with status 2, like any write to it. The sweep's count, first
       refused point and outcome are unchanged, and a sweep with a refused
       point raises no bank-ready.
   * - Abort, solver reset or DSP reset during a sweep with a refused point
     - An abort ends the sweep with outcome 3 and keeps its count and first
       refused point. A reset clears SOLVER_STATUS. In every case no
       bank-ready is raised and the set in use stays.
   * - Write of 3 (start and abort) to SWEEP_CONTROL
     - While idle it is an abort that sends the tone-off word, and no sweep
       starts. While not idle it is refused with status 2 and the abort does
       not happen.
   * - STREAM_ENABLE cleared during a stream packet
     - The packet in progress is sent whole. Later packets are discarded whole
       until the stream is enabled again at a packet boundary.
   * - Network address written while a response is queued
     - A frame that has started keeps the addresses it started with. Later
       frames use the new ones.
   * - Flash command while one runs, or a buffer access while busy
     - Refused with status 2.
   * - Write to FLASH_ADDRESS while a command runs
     - Accepted. The running command keeps the address it started with.
   * - A 256-byte flash page written by two program commands
     - Each command programs its own 128 bytes. The buffer for the second
       half can be loaded only after the first command has ended (FLASH_STATUS
       bit 0 clear), because the buffer is refused while busy.
   * - REBOOT or RESETS bit 6 or 8 written
     - Applied 1 ms after the acknowledge, so the response leaves first. A
       later write of any of them, or the watchdog's expiry, restarts the
       delay for all that wait.
   * - REBOOT while a flash command runs (FLASH_STATUS bit 0 set)
     - Refused with status 2, and nothing changes.
   * - REBOOT in the golden image after a program or erase accepted in the
       primary region, or while a check runs
     - Refused with status 2 until a check reports the image valid, since the
       write or the check start cleared FLASH_CHECK bits 2:0.
   * - Flash command or buffer access during the start-up sequence
     - Refused with status 2, as while any command runs. FLASH_ADDRESS
       accepts writes.
   * - Control reset while the flash programs or erases
     - FLASH_STATUS bit 0 reads 1 from the first cycle after the release
       until a status read finds the flash idle. The check result of the
       golden image is cleared and found again by the start-up check.
   * - Register word sampled at the edge where the keep-alive would expire
     - The word reloads the keep-alive, which does not expire, and a system
       block request sampled at that edge is served.
   * - Flash command started while a reboot waits its delay, or the watchdog
       expiry while a flash command runs
     - PROGRAMN goes low 2 cycles after FLASH_STATUS bit 0 clears, if that is
       later than the end of the delay. A control reset due with the reboot
       is not applied.
   * - Control reset while the inputs are locked and placed
     - Every input stays locked and placed. No gearing reset is pulsed, no
       clock loss is counted or reported, and no loss cause is set.
   * - WATCHDOG confirm and the watchdog expiry
     - A confirm key sampled with 2 or more cycles left (section 5.1) is
       answered with status 0 and confirms the image. One sampled with 1 or 0
       cycles left is answered with status 2, as is every system block request
       from the expiry edge on, and PROGRAMN goes low 50,002 cycles after that
       edge. The answer always tells whether the key took effect.
   * - MDIO_COMMAND written while a host request waits or runs
     - Refused with status 2, and nothing changes.
   * - Host request and a frame of the PHY management block, a start-up
       write or a poll read
     - The request waits for the frame on the wire to end and goes before
       the block's next frame, and MDIO_RESULT bit 30 sets. A request whose
       write is sampled in the cycle in which the block begins a frame waits
       for that frame. A poll in progress continues after the request, so
       its reads can fall on either side of a host write.
   * - Host request waiting when the wait after a PHY reset ends
     - The request goes first and the start-up writes follow it.
   * - PHY_RESET key while phy_reset_n is low
     - Refused with status 2. The pulse keeps its length and is not counted
       again. A key during the wait is accepted and starts a new pulse.
   * - PHY_RESET key while a frame is on the wire
     - The frame runs to its end. A start-up write or poll read has its
       result dropped and the poll is abandoned, and a host request reports
       its outcome as usual.
   * - PHY_ADDRESS written while the block's frames run
     - The frame on the wire keeps its address, and the block's next frame
       takes the new one, also within a poll.
   * - Host write to register 4 or 9 of the PHY at PHY_ADDRESS
     - The speed and duplex of PHY_STATUS are resolved against the written
       advertisement from the next poll on. The PHY negotiates with it only
       after a restart of auto-negotiation, for example a write of 0x1340 to
       register 0.
   * - Control reset while a host request waits or runs, or during a PHY
       reset pulse
     - The block carries on. An MDIO_COMMAND write answered with status 2
       because of the reset can have been accepted, so the host reads
       MDIO_RESULT before it sends the command again.
