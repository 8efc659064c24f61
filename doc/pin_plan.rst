Pin and Bank Plan
=================

1 Design
--------

The spectrometer sits in an LFE5U-85F, speed grade 8, CABGA554. The four ADC
ports enter on the left and right sides as LVDS: pol A (ADC 0, I and ADC 1, Q)
in bank 6 on the left, pol B (ADC 2, I and ADC 3, Q) in bank 3 on the right.
Each ADC brings its DCO pair to one of the two PCLK pairs of its bank, six data
pairs and one marker pair. The 10 MHz reference, PPS and synthesizer control use
bank 0, the host link and the 50 MHz oscillator bank 1, the configuration flash
bank 8, and the reboot line and status lamps bank 4. Banks 2 and 7 carry
nothing.

Every pin below was taken from the Trellis package database of the device
(LFE5U-85F, CABGA554), and the plan was placed and routed as an I/O skeleton of
the top level with every port, both PLLs and the full input gearing of all four
ADCs. That run and its figures are kept in the run record of the I/O skeleton.

2 Banks
-------

The bank supplies and contents are as follows.

====  ======  =====  ==============================================================
Bank  Side    VCCIO  Contents
====  ======  =====  ==============================================================
0     top     3.3 V  ref_10m on ULC_GPLL1T_IN (A2), pps_in, synthesizer SPI, syn_lock
1     top     2.5 V  RGMII with RXC on PCLKT1_0 (D13), MDC, MDIO, PHY reset,
                     osc_50m on URC_GPLL1T_IN (A24)
2     right   2.5 V  unused
3     right   2.5 V  ADC 2 (DCO on PCLKT3_0) and ADC 3 (DCO on PCLKT3_1),
                     16 of 24 pairs, LVDS only
4     bottom  3.3 V  programn_out, led[3:0]
6     left    2.5 V  ADC 0 (DCO on PCLKT6_0) and ADC 1 (DCO on PCLKT6_1),
                     16 of 24 pairs, LVDS only
7     left    2.5 V  unused
8     bottom  3.3 V  configuration flash, clock through USRMCLK
====  ======  =====  ==============================================================

The ADC ports take 32 LVDS input pairs. The requirement's 28 are the six data
pairs and the clock (DCO) pair of each of the four ADCs, and every ADC also has
a marker pair (section 5), which adds four. Each side carries the 16 pairs of
its polarization. In the package database banks 3 and 6 bond 48 pins (24
pairs) each and banks 2 and 7 bond 32 pins (16 pairs) each, so the ADCs use the
larger bank of each side and 8 pairs of each ADC bank stay free. The pairs are
counted per bank in the table below.

====  =====  ======  ====  ===  ======  ====  ======  ====
Bank  Side   Inputs  Data  DCO  Marker  Used  Bonded  Free
====  =====  ======  ====  ===  ======  ====  ======  ====
6     left   0, 1    12    2    2       16    24      8
7     left   none    0     0    0       0     16      16
3     right  2, 3    12    2    2       16    24      8
2     right  none    0     0    0       0     16      16
All                  24    4    4       32    80      48
====  =====  ======  ====  ===  ======  ====  ======  ====

The counts were taken from the Trellis package database (LFE5U-85F,
CABGA554) and the constraint file. Every one of the 32 true pins is an A or C
pad of bank 6 or 3, its complement is the B or D pad at the same row and
column, and the four DCO pins are the PCLKT pins of their banks. Banks 2 and 7
are supplied at 2.5 V and left unconnected.

3 Pins
------

Every top-level port is listed below. An LVDS port names its true (P) pin, and
the complement (N) pin is implied by the pair. In nextpnr and Trellis an LVDS
input is constrained on its true pin only, and that pin must be an A or C pad
of a left or right bank.

============  ====  ====  ========  =====  ========================  =====
Port          Pin   Bank  I/O type  N pin  Pin function              Dir
============  ====  ====  ========  =====  ========================  =====
adc_dco[0]    H2    6     LVDS      H1     PCLKT6_0                  in
adc_data[0]   K2    6     LVDS      J1     GR_PCLK6_0                in
adc_data[1]   K3    6     LVDS      L3     GR_PCLK6_1                in
adc_data[2]   L2    6     LVDS      M1     -                         in
adc_data[3]   K1    6     LVDS      L1     -                         in
adc_data[4]   N1    6     LVDS      N2     -                         in
adc_data[5]   N3    6     LVDS      M3     -                         in
adc_mark[0]   P4    6     LVDS      P5     -                         in
adc_dco[1]    H3    6     LVDS      J3     PCLKT6_1                  in
adc_data[6]   P6    6     LVDS      N4     -                         in
adc_data[7]   R4    6     LVDS      T5     -                         in
adc_data[8]   R6    6     LVDS      T4     -                         in
adc_data[9]   V4    6     LVDS      U5     -                         in
adc_data[10]  U6    6     LVDS      U4     -                         in
adc_data[11]  W4    6     LVDS      V6     -                         in
adc_mark[1]   W5    6     LVDS      W6     -                         in
adc_dco[2]    H25   3     LVDS      H26    PCLKT3_0                  in
adc_data[12]  K25   3     LVDS      J26    GR_PCLK3_0                in
adc_data[13]  K24   3     LVDS      L24    GR_PCLK3_1                in
adc_data[14]  L25   3     LVDS      M26    -                         in
adc_data[15]  K26   3     LVDS      L26    -                         in
adc_data[16]  N26   3     LVDS      N25    -                         in
adc_data[17]  N24   3     LVDS      M24    -                         in
adc_mark[2]   P23   3     LVDS      P22    -                         in
adc_dco[3]    H24   3     LVDS      J24    PCLKT3_1                  in
adc_data[18]  P21   3     LVDS      N23    -                         in
adc_data[19]  R23   3     LVDS      T22    -                         in
adc_data[20]  R21   3     LVDS      T23    -                         in
adc_data[21]  V23   3     LVDS      U22    -                         in
adc_data[22]  U21   3     LVDS      U23    -                         in
adc_data[23]  W23   3     LVDS      V21    -                         in
adc_mark[3]   W22   3     LVDS      W21    -                         in
ref_10m       A2    0     LVCMOS33  -      ULC_GPLL1T_IN             in
pps_in        D5    0     LVCMOS33  -      -                         in
syn_sclk      E6    0     LVCMOS33  -      -                         out
syn_mosi      D6    0     LVCMOS33  -      -                         out
syn_cs_n      C6    0     LVCMOS33  -      -                         out
syn_miso      B6    0     LVCMOS33  -      -                         in
syn_lock      A5    0     LVCMOS33  -      -                         in
osc_50m       A24   1     LVCMOS25  -      URC_GPLL1T_IN             in
rgmii_rxc     D13   1     LVCMOS25  -      PCLKT1_0                  in
rgmii_rxd[0]  C13   1     LVCMOS25  -      GR_PCLK1_0                in
rgmii_rxd[1]  C14   1     LVCMOS25  -      GR_PCLK1_1                in
rgmii_rxd[2]  B13   1     LVCMOS25  -      -                         in
rgmii_rxd[3]  B14   1     LVCMOS25  -      -                         in
rgmii_rx_ctl  A14   1     LVCMOS25  -      -                         in
rgmii_txc     D16   1     LVCMOS25  -      -                         out
rgmii_txd[0]  E16   1     LVCMOS25  -      -                         out
rgmii_txd[1]  B16   1     LVCMOS25  -      -                         out
rgmii_txd[2]  C16   1     LVCMOS25  -      -                         out
rgmii_txd[3]  A16   1     LVCMOS25  -      -                         out
rgmii_tx_ctl  A17   1     LVCMOS25  -      -                         out
phy_mdc       B17   1     LVCMOS25  -      -                         out
phy_mdio      C17   1     LVCMOS25  -      -                         inout
phy_reset_n   D17   1     LVCMOS25  -      -                         out
flash_cs_n    AA2   8     LVCMOS33  -      HOLDN/DI/BUSY/CSSPIN/CEN  out
flash_mosi    AE2   8     LVCMOS33  -      D0/MOSI/IO0               out
flash_miso    AD2   8     LVCMOS33  -      D1/MISO/IO1               in
flash_wp_n    AF2   8     LVCMOS33  -      D2/IO2                    out
flash_hold_n  AE1   8     LVCMOS33  -      D3/IO3                    out
programn_out  AA22  4     LVCMOS33  -      -                         out
led[0]        AB24  4     LVCMOS33  -      -                         out
led[1]        AA24  4     LVCMOS33  -      -                         out
led[2]        AB25  4     LVCMOS33  -      -                         out
led[3]        AA25  4     LVCMOS33  -      -                         out
============  ====  ====  ========  =====  ========================  =====

The buffer attributes are set per port in the constraint file. Every LVDS input
has the on-die 100 ohm termination (DIFFRESISTOR=100), so no termination
resistor is fitted on the board. The RGMII outputs are fast-slewing, the other
outputs slow. pps_in and syn_lock are pulled down, so a missing PPS or
synthesizer reads as absent rather than floating. syn_miso, flash_miso and
phy_mdio are pulled up. Trellis sets the drive strength only on 3.3 V pins, so
the 2.5 V outputs of bank 1 keep the default drive.

4 Rules
-------

The pin plan follows the rules below, each for the reason given.

=============================================================  ==============================================================
Rule                                                           Reason
=============================================================  ==============================================================
Both inputs of a polarization sit on one side, in one bank.    Their capture skew stays bounded, since both take edge clocks
                                                               of one bank and dividers of one side.
Each DCO enters on its own PCLK pair of the bank.              A PCLK pin drives the bank's ECLKSYNCB without general
                                                               routing. The two pairs of a bank give ECLK0 and ECLK1.
The two ADCs of a side share the larger bank.                  The two CLKDIVF of a side take ECLK0 and ECLK1 respectively,
                                                               from either bank of that side. nextpnr 0.11.1 gives the first
                                                               edge clock of every bank index 0, so one ADC in bank 2 and
                                                               one in bank 3 both claim CLKDIV0 and the design does not pack.
Banks carrying ADC pairs hold nothing but LVDS.                Single-ended switching noise stays out of the 500 Mb/s data
                                                               eyes.
Banks 2 and 7 stay unused.                                     No switching signal sits beside the ADC banks.
Each LVDS pair is constrained on its true pin, an A or C pad.  Trellis implies the complement. nextpnr does not report a pair
                                                               placed on a B or D pad, it fails later with an unrelated
                                                               routing error.
ref_10m and osc_50m enter on the dedicated PLL inputs.         The PLLs take their reference without general routing.
rgmii_rxc enters on a PCLK pin.                                The receive clock reaches its global buffer directly.
The flash sits on the configuration pins of bank 8.            The device boots from it and the design updates it, with the
                                                               clock driven through USRMCLK.
PROGRAMN is driven from a bank 4 pin.                          A register command reboots the device, so a failed update
                                                               falls back to the golden image, which answers on Ethernet.
=============================================================  ==============================================================

The package database confirms that H2/H1 and H3/J3 are PCLKT6_0 and PCLKT6_1,
that H25/H26 and H24/J24 are PCLKT3_0 and PCLKT3_1, that ULC_GPLL1T_IN (A2) is
in bank 0 and URC_GPLL1T_IN (A24) in bank 1. The A/B pairs carry the true LVDS
output drivers, which matters only for outputs. As inputs the A/B and C/D pairs
are equal, and both kinds are used here.

The ADC banks run at 2.5 V, the supply nextpnr associates with LVDS. nextpnr
treats an LVDS input as a weak supply constraint and would accept it in a 3.3 V
bank as well, so the 2.5 V supply of banks 3 and 6 is a board rule and not a
tool check.

The device has four CLKDIVF, two per side, and the ADCs use all four, so no
other x2 gearing interface can be added.

osc_50m also clocks the control logic directly. A24 is not a PCLK pin, so the
oscillator reaches its clock buffer through general routing, while PLL B keeps
the dedicated input path from the same pin. The I/O skeleton run shows both
routes.

5 ADC interface
---------------

The ADC interface below is assumed, since the ADC part is chosen by the board
design. Each assumption is marked.

=========================  ===================================================================  ========
Item                       Value                                                                Source
=========================  ===================================================================  ========
Sample format              12-bit two's complement                                              assumed
Samples per DCO period     one sample per DCO period, DCO 250 MHz                               assumed
Bit order                  lane L carries sample bit 2L on the DCO rising edge and bit 2L+1     assumed
                           on the falling edge
DCO phase                  centred in the data eye (90 degrees)                                 assumed
Lanes per ADC              six data pairs, 500 Mb/s each                                        derived
=========================  ===================================================================  ========

Each IDDRX2F delivers four bits of a lane per cap_clk cycle, Q0 the oldest.
In adc_io the bits of lane L appear at data_bits[4L+3:4L], so one cap_clk word
holds two samples. Which of the two is the even one depends on the CLKDIVF
start phase, which the capture logic sets from the marker.

The marker needs a pair of its own. The six data pairs carry the twelve sample
bits and nothing else, two bits a lane in every DCO period, so no lane has a
spare bit that could mark a sample, and the DCO is a free-running clock that
names no sample. The marker is the 10 MHz reference divided by two on the
board, a 5 MHz square wave, with the divider synchronized to the PPS. Its
rising edge therefore comes every 50 samples, exactly 25 cap_clk cycles, in the
same word slot every period, and it ties the sample count of every input to the
PPS. A 1:4 LVDS fanout buffer sends one copy to each ADC port. There the marker
pair passes its own DELAYF and the same IDDRX2F gearing as the data, on the
same edge clock and CLKDIVF, so the marker bits and the sample bits of a word
are captured in the same cap_clk cycle.

6 Tied and reserved pins
------------------------

The pins below carry no port but must be handled on the board as stated.

=======================================  ==================================================================
Pins                                     Handling
=======================================  ==================================================================
N pin of every LVDS pair (table 3)       reserved for the pair, routed as the complement trace only
Rows 83 to 92 of banks 3 and 6           8 free pairs per bank, reserved for LVDS inputs only, left open
(T24..W24 and T3..W3, table below)
Banks 2 and 7, every pin                 left open, VCCIO 2.5 V supplied
A3 (ULC_GPLL1C_IN), A25 (URC_GPLL1C_IN)  left open, beside the single-ended PLL reference inputs
D14 (PCLKC1_0)                           left open, beside rgmii_rxc
E13, E14 (PCLKT1_1, PCLKC1_1)            reserved, a second PCLK input of bank 1
AB2 (SN/CSN)                             pulled up, slave SPI select, unused
AC2, AB3, AD3, AA1, AB1, AC1, AD1        left open, configuration pins not used in Master SPI boot
PROGRAMN, INITN, DONE                    pulled up to 3.3 V, PROGRAMN also wired to programn_out (AA22)
CFG pins                                 strapped for Master SPI boot from the flash
flash_wp_n, flash_hold_n, flash_cs_n     pulled up at the flash, so the flash is idle while the FPGA is
                                         unconfigured
=======================================  ==================================================================

The free pairs of rows 83 to 92 are, as true/complement pins, T24/U24,
R24/P24, P25/P26, T25/R26, V26/U25, U26/T26, V24/W26 and W25/W24 in bank 3,
and T3/U3, R3/P3, P2/P1, T2/R1, V1/U2, U1/T1, V3/W1 and W2/W3 in bank 6.

7 Timing budgets
----------------

Each external interface is budgeted below at the device pins. The ADC, PHY,
synthesizer, flash and reference distribution are chosen by the board design,
so their figures are assumed. The ECP5 figures are assumed as well, because
the data sheet's switching characteristics were not read for this plan.
Section 7.10 collects the ECP5 figures, which must be replaced by the data
sheet's values for speed grade 8 before sign-off. nextpnr times none of these
paths, since the edge clocks inside the I/O cells, the forwarded transmit clock
and the paths between pins and fabric registers are outside its model.

7.1 ADC data
^^^^^^^^^^^^

At 500 Mb/s a bit lasts 2.0 ns, so a DCO edge centred in the eye leaves 1.0 ns
on each side. The data lanes pass a DELAYG in ECLK_CENTERED mode, which delays
them by the insertion delay of the edge clock so that the centring at the pins
is kept at the input flip-flops. The budget below holds for each side of the
edge.

=============================================  ========  ========
Item                                           Value     Source
=============================================  ========  ========
Half bit time                                  1.000 ns  derived
ADC data to DCO skew                           0.150 ns  assumed
DCO and data jitter, peak                      0.100 ns  assumed
Board skew, lane to DCO, after length match    0.030 ns  assumed
Edge clock to ECLK_CENTERED delay tracking     0.150 ns  assumed
Input cell setup (or hold) requirement         0.300 ns  assumed
Margin                                         0.270 ns  derived
=============================================  ========  ========

The ECP5 and ECP5-5G High-Speed I/O Interface technical note gives, as its
example for a centred x2 receive interface at the maximum rate, a setup and
hold of 0.320 ns each referred to the pins. A figure at the pins already contains the
insertion delay that ECLK_CENTERED matches, so the 0.450 ns taken here for
tracking and cell together covers it with 0.130 ns to spare. The lane-to-DCO
match of 0.030 ns corresponds to about 4 mm of trace.

7.2 Marker
^^^^^^^^^^

The marker is sampled like a data lane, but the board does not place its edge
in the eye. Its position against the sample boundary is measured at lock by
stepping the marker DELAYF, lock is refused inside a guard band, and a relock
keeps the input's label while the edge has moved by less than one bit time
less the guard band (Spectrometer Specification, sections 3.2 and 3.3). The
board must keep the four marker copies within 0.100 ns of each other at the
pins (fanout skew plus trace match, assumed), far inside the 4 ns sample
period. The budget below holds at the default settings of 80 taps a bit time
and 19 taps of guard band.

==========================================================  =========  ======================
Item                                                        Value      Source
==========================================================  =========  ======================
Bit time, 80 taps                                           2.000 ns   default, tap assumed
Guard band, 19 taps                                         0.475 ns   default, tap assumed
DELAYF tap, the resolution of a position                    0.025 ns   assumed
Drift of the marker edge against the data between locks     0.300 ns   assumed
DCO and marker jitter, peak                                 0.100 ns   assumed
Movement the relock accepts, bit time less guard band       1.525 ns   derived
Relock margin, less drift, jitter and one tap               1.100 ns   derived
Guard band that keeps a lock through the drift              0.425 ns   derived
Guard band margin at the default                            0.050 ns   derived
==========================================================  =========  ======================

The relock rule keeps the label through the assumed drift with 1.100 ns to
spare, so a relock after that drift keeps the input on its sample. The guard
band that keeps every lock through the same drift is the drift, the jitter and
one tap, 0.425 ns or 17 taps, and the default of 19 taps leaves 0.050 ns over
it. A lock is accepted in 122 of the 160 taps of a sample. Both margins rest on
the assumed tap of 25 ps; a smaller tap shrinks the guard band in time and a
larger one shrinks the relock margin.

7.3 RGMII receive
^^^^^^^^^^^^^^^^^

The PHY adds the receive clock delay (RGMII with internal delay), so RXC arrives
centred in the data. rgmii_rxd and rgmii_rx_ctl pass a DELAYG in SCLK_CENTERED
mode, which delays them by the insertion delay of the global clock carrying
rgmii_rxc. Each half of the 8 ns period carries one bit.

=============================================  ========  ===============================
Item                                           Value     Source
=============================================  ========  ===============================
Data valid before RXC at the pins (PHY)        1.200 ns  assumed, RGMII 2.0 PHY figure
Data valid after RXC at the pins (PHY)         1.200 ns  assumed, RGMII 2.0 PHY figure
Board skew, data to RXC                        0.050 ns  assumed
Global clock to SCLK_CENTERED delay tracking   0.150 ns  assumed
Input cell setup (or hold) requirement         0.500 ns  assumed
Margin, each side                              0.500 ns  derived
=============================================  ========  ===============================

7.4 RGMII transmit
^^^^^^^^^^^^^^^^^^

Data leave the ODDRX1F cells on sys_clk and rgmii_txc leaves an ODDRX1F on the
clock 90 degrees later (tx_clk_90), so at the PHY the clock edge falls 2.0 ns
after each data change. The transmit delay in the PHY must be off. Both clocks
come from one VCO through equal dividers, so their duty-cycle errors are taken
as equal, and the error of a half period shortens only the hold side.

=============================================  ========  ================================
Item                                           Value     Source
=============================================  ========  ================================
Clock after data, from the PLL setting         2.000 ns  derived
PLL static phase error, CLKOS to CLKOP         0.100 ns  assumed
Output skew, rgmii_txc to data pins            0.200 ns  assumed
Duty-cycle error of a half period              0.100 ns  assumed
Board skew                                     0.050 ns  assumed
Setup at the PHY (2.0 less errors)             1.650 ns  derived
Hold at the PHY (4.0 less 2.0 less errors)     1.550 ns  derived
PHY setup requirement                          1.000 ns  assumed, RGMII 2.0 receiver figure
PHY hold requirement                           0.800 ns  assumed, RGMII 2.0 receiver figure
Setup margin                                   0.650 ns  derived
Hold margin                                    0.750 ns  derived
=============================================  ========  ================================

7.5 Synthesizer SPI
^^^^^^^^^^^^^^^^^^^

The synthesizer SPI master runs in mode 0 on dsp_clk, with a half period of H
dsp_clk cycles set by the sequencer register SPI_HALF_PERIOD (default 6, so
48 ns and 10.4 MHz). syn_sclk, syn_mosi and syn_cs_n leave fabric registers as
ordinary LVCMOS33 outputs and change only at half-period boundaries. MOSI
changes with the falling clock edge, so it is stable for a whole half period
on either side of the rising edge at which the synthesizer samples it.
syn_miso passes a two-flop synchronizer, and the bit kept is the one that its
first flop takes at the dsp_clk edge launching a rising edge, one half period
after the falling edge that shifted it out. The budget below is at the
default half period.

==============================================================  =======  ========
Item                                                            Value    Source
==============================================================  =======  ========
Half period, 6 cycles of 8 ns                                   48.0 ns  derived
Output skew, syn_mosi or syn_cs_n against syn_sclk              2.0 ns   assumed
MOSI setup (or hold) at the synthesizer, half period less skew  46.0 ns  derived
Synthesizer setup (or hold) requirement                         10.0 ns  assumed
MOSI margin, each side                                          36.0 ns  derived
dsp_clk register to the syn_sclk pin                            8.0 ns   assumed
Board, each way                                                 1.0 ns   assumed
Synthesizer clock to MISO valid                                 15.0 ns  assumed
syn_miso pin to the sampling register, with its setup           5.0 ns   assumed
MISO round trip                                                 30.0 ns  derived
MISO margin, half period less round trip                        18.0 ns  derived
Shortest half period accepted by SPI_HALF_PERIOD, 4 cycles      32.0 ns  derived
MISO margin at the shortest half period                         2.0 ns   derived
==============================================================  =======  ========

The round trip fits a half period of 4 cycles (32 ns) with 2 ns to spare, so
SPI_HALF_PERIOD must not be set below 4 with these figures. The register
refuses a smaller value. MISO holds until
the next falling edge has passed through the synthesizer, a half period after
the sample, so its hold margin is a half period. syn_cs_n falls one half
period before the first rising edge, rises one half period after the last
falling edge and stays high for at least one half period, 48 ns each at the
default.

7.6 Reference
^^^^^^^^^^^^^

ref_10m feeds PLL A on its dedicated input as LVCMOS33, so a sine-wave
reference must be squared to 3.3 V CMOS on the board. PLL A divides it by 2
for a 5 MHz phase detector. Its jitter passes to dsp_clk, and the ADC sample
clocks are disciplined by the same reference on the board, so only the
difference matters to the capture crossing, whose FIFO absorbs any phase. The
reference enters the timing of the marker (section 7.2) and the PPS check
(section 7.7) only through that common origin.

============================================  ==============  ========
Item                                          Value           Source
============================================  ==============  ========
Period at the pin                             100 ns          derived
Period at the phase detector, CLKI_DIV 2      200 ns          derived
Period jitter at the pin, peak to peak        0.100 ns        assumed
PLL input period jitter tolerance             0.400 ns        assumed
Jitter margin                                 0.300 ns        derived
Duty cycle at the pin                         45 to 55 %      assumed
PLL input duty cycle range                    40 to 60 %      assumed
Duty cycle margin                             5 % each side   derived
Rise and fall time at the pin, 10 to 90 %     2.0 ns at most  assumed
============================================  ==============  ========

7.7 PPS
^^^^^^^

pps_in is an LVCMOS33 input with a pull-down, sampled by dsp_clk through a
two-stage synchronizer and an edge detector. Only the variation of the PPS
edge against dsp_clk matters, because the first edge after a DSP reset sets the
tick phase and every later edge is checked against it, an edge at tick
124,999,999, 0 or 1 being on time (Spectrometer Specification, section 4.3).
An edge that falls within the register window can be taken in either of two
cycles, at the first edge as at any later one, so the variation that the check
tolerates is one dsp_clk cycle less that window.

=================================================================  ========  =======
Item                                                               Value     Source
=================================================================  ========  =======
Tolerance of the check, one dsp_clk cycle                          8.000 ns  derived
PPS edge wander against the 10 MHz reference at the pin, peak      2.000 ns  assumed
dsp_clk phase wander against ref_10m in PLL A, peak                0.300 ns  assumed
Input pad and routing delay change over temperature                0.500 ns  assumed
Register window (setup plus hold) of the synchronizer              0.500 ns  assumed
Margin                                                             4.700 ns  derived
PPS high time at the pin                                           1 us      assumed
Shortest high time always seen, one cycle and the register window  8.500 ns  derived
=================================================================  ========  =======

A constant offset between the PPS and the reference, for example from the
trace lengths, moves the tick phase once and does not count against the
margin. The marker divider on the board is synchronized to the same PPS, so
the placement counter and the marker keep one phase (Spectrometer
Specification, section 3.4).

7.8 Configuration flash
^^^^^^^^^^^^^^^^^^^^^^^

The flash updater drives the flash in SPI mode 0 at a quarter of ctrl_clk
(12.5 MHz). The clock leaves through USRMCLK on the configuration clock pin,
flash_mosi and flash_cs_n leave fabric registers on the bank 8 pins, and
flash_miso is sampled in the ctrl_clk cycle that launches the rising clock
edge, two cycles (40 ns) after the falling edge that shifted it out. MOSI
changes with the falling edge, two cycles before the rise, and stays two
cycles after it. flash_wp_n and flash_hold_n are held high. The delay through
USRMCLK is unknown, so the clock path is given a wide range.

==============================================================  ===============  ========
Item                                                            Value            Source
==============================================================  ===============  ========
Half period, two ctrl_clk cycles                                40.0 ns          derived
ctrl_clk register through USRMCLK to the clock pin              2.0 to 12.0 ns   assumed
ctrl_clk register to the flash_mosi or flash_cs_n pin           2.0 to 8.0 ns    assumed
Clock against data skew, either way                             10.0 ns          derived
MOSI setup (or hold) at the flash, half period less skew        30.0 ns          derived
Flash setup (or hold) requirement                               5.0 ns           assumed
MOSI margin, each side                                          25.0 ns          derived
Board, each way                                                 0.5 ns           assumed
Flash clock to MISO valid                                       8.0 ns           assumed
flash_miso pin to the sampling register, with its setup         5.0 ns           assumed
MISO round trip, slowest clock path                             26.0 ns          derived
MISO margin, half period less round trip                        14.0 ns          derived
==============================================================  ===============  ========

MISO holds until the next falling edge has reached the flash, two cycles after
the sample, so its hold margin is 40 ns less the data path. flash_cs_n falls
six ctrl_clk cycles (120 ns) before the first rising edge, rises three cycles
(60 ns) after the last falling edge and stays high for at least 160 ns between
transfers.

7.9 PHY management
^^^^^^^^^^^^^^^^^^

The PHY management block (Interface Specification, section 5.9) runs the
clause 22 interface from ctrl_clk. phy_mdc, phy_mdio and its output enable
leave fabric registers with no logic behind them, and phy_mdio is an LVCMOS25
tristate pin with a pull-up. A bit lasts 24 ctrl_clk cycles (480 ns, 2.083
MHz), with phy_mdc low for the first 12 and high for the last 12. phy_mdio
changes one cycle (20 ns) after phy_mdc falls, so at the device pins it is
stable 220 ns before and 260 ns after each rising edge. The budget below is
at the PHY pins for the device's bits and at the sampling register for the
PHY's bits.

==============================================================  ==============  ========
Item                                                            Value           Source
==============================================================  ==============  ========
phy_mdc period, high and low time                               480, 240,       derived
                                                                240 ns
Clause 22 minimum period, high and low time                     400, 160,       clause 22
                                                                160 ns
phy_mdio change before the rising edge, 11 cycles               220.0 ns        derived
phy_mdio change after the rising edge, 13 cycles                260.0 ns        derived
ctrl_clk register to an LVCMOS25 output pin                     2.0 to 8.0 ns   assumed
Output skew, phy_mdio against phy_mdc, either way               6.0 ns          derived
Board skew, either way                                          1.0 ns          assumed
Setup at the PHY, 220 less skews                                213.0 ns        derived
Hold at the PHY, 260 less skews                                 253.0 ns        derived
PHY setup (or hold) requirement                                 10.0 ns         clause 22
Setup margin                                                    203.0 ns        derived
Hold margin                                                     243.0 ns        derived
==============================================================  ==============  ========

The PHY drives each read bit after a rising edge of phy_mdc with an output
delay of 0 to 300 ns, and the device takes it at the ctrl_clk edge one cycle
before the edge that raises phy_mdc again. Both times below count from the
ctrl_clk edge that raised phy_mdc one bit before.

==============================================================  ==============  ========
Item                                                            Value           Source
==============================================================  ==============  ========
ctrl_clk register to the phy_mdc pin, slowest                   8.0 ns          assumed
Board, each way                                                 1.0 ns          assumed
PHY clock to phy_mdio valid, slowest                            300.0 ns        clause 22
phy_mdio pin to the sampling register, with its setup           5.0 ns          assumed
Bit valid at the sampling register, latest                      315.0 ns        derived
Sampling edge, 23 cycles                                        460.0 ns        derived
Setup margin                                                    145.0 ns        derived
ctrl_clk register to the phy_mdc pin, fastest                   2.0 ns          assumed
Board and PHY clock to output, fastest                          0.0 ns          assumed
Next bit at the sampling register, earliest, one bit later      482.0 ns        derived
Hold requirement of the sampling register at the pin            1.0 ns          assumed
Hold margin                                                     21.0 ns         derived
==============================================================  ==============  ========

The device releases phy_mdio 260 ns after the rising edge before a read's
turnaround, and the PHY drives at the earliest just after the next rising
edge reaches it, 482 ns after that edge, which leaves at least 213 ns between
the two drivers with the slowest output path. After the last data bit the PHY
releases at the latest 310 ns after the edge at the device (slowest output
path, board and output delay, taking its release as slow as its output
delay), while the device drives the next frame no sooner than 760 ns after
that edge, because an idle bit follows every frame. The gap is 452 ns.

phy_reset_n leaves a fabric register and is held low for 10 ms by a PHY_RESET
key, and from configuration until 10 ms after the power-on reset (31 ms in
all) at power-up. The first start-up write follows 50 ms after phy_reset_n
rises. The PHY's shortest reset pulse is assumed to be 10 ms and its time
from the end of reset to a working management interface 50 ms or less, so
both timings meet the assumptions with no margin and must be checked against
the PHY's data sheet. A start-up write that the PHY misses shows as
PHY_STATUS bit 1 staying clear, and the host then writes the PHY_RESET key.

7.10 ECP5 figures used
^^^^^^^^^^^^^^^^^^^^^^

The ECP5 figures taken in the budgets above are listed below. Each is assumed
and must be replaced by the data sheet's value for speed grade 8, with the
margin of its section derived again.

=============================================================  ==============  =======
Figure                                                         Value           Section
=============================================================  ==============  =======
IDDRX2F input cell setup (or hold), behind ECLK_CENTERED       0.300 ns        7.1
Edge clock to ECLK_CENTERED delay tracking                     0.150 ns        7.1
DELAYF tap                                                     0.025 ns        7.2
IDDRX1F input cell setup (or hold), behind SCLK_CENTERED       0.500 ns        7.3
Global clock to SCLK_CENTERED delay tracking                   0.150 ns        7.3
PLL B static phase error, CLKOS to CLKOP                       0.100 ns        7.4
ODDRX1F output skew, clock pin to data pins in one bank        0.200 ns        7.4
Duty-cycle error of a PLL output, per half period              0.100 ns        7.4
Fabric register to an LVCMOS33 output pin, with routing        2.0 to 8.0 ns   7.5, 7.8
Fabric register through USRMCLK to the configuration clock     2.0 to 12.0 ns  7.8
LVCMOS33 input pin to a fabric register, with its setup        5.0 ns          7.5, 7.8
Fabric register to an LVCMOS25 output pin, with routing        2.0 to 8.0 ns   7.9
LVCMOS25 input pin to a fabric register, with its setup        5.0 ns          7.9
Hold requirement of a fabric register at an LVCMOS25 input     1.0 ns          7.9
PLL input period jitter tolerance                              0.400 ns        7.6
PLL input duty cycle range                                     40 to 60 %      7.6
PLL A output phase wander against its input                    0.300 ns        7.7
Register window (setup plus hold) of the PPS synchronizer      0.500 ns        7.7
=============================================================  ==============  =======
