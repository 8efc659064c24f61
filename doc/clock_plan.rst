Clock and Reset Plan
====================

1 Design
--------

The DSP clock is locked to the 10 MHz reference, which also disciplines the ADC
sample clocks, so the four capture clocks and dsp_clk share one frequency with a
fixed but unknown phase. The host link and the control logic run from the
50 MHz oscillator, so Ethernet answers without a reference and in the golden
image. Every crossing between two clocks is treated as asynchronous, including
dsp_clk to solver_clk, because nextpnr constrains no path between two clocks
and honours no false or multicycle path. Each crossing therefore has a
synchronizer and a routed-delay bound, checked from the nextpnr report.

2 Clocks
--------

The clocks of the device are listed below.

=============  =================  =======================================  ==============================================
Clock          Frequency          Source                                   Contents
=============  =================  =======================================  ==============================================
adc_dco[3:0]   250 MHz            ADC i DCO on a PCLK pair, ECLKSYNCB of   edge clock of every IDDRX2F of ADC i
                                  its bank (ECLK0 or ECLK1)
cap_clk[3:0]   125 MHz            CLKDIVF /2 of the edge clock of ADC i    word assembly, marker detect, FIFO write
dsp_clk        125 MHz            PLL A CLKOP, from ref_10m                aligner, FFTs, combiners, correlators,
                                                                           sequencer, synthesizer SPI master, time
                                                                           stamps, readout
solver_clk     62.5 MHz           PLL A CLKOS, phase-aligned with dsp_clk  coefficient solver, coefficient RAM port B
sys_clk        125 MHz            PLL B CLKOP, from osc_50m                RGMII transmit, UDP, packet arbiter
tx_clk_90      125 MHz, +90 deg   PLL B CLKOS                              forwarded rgmii_txc only (one ODDRX1F)
ctrl_clk       50 MHz             osc_50m through a DCCA                   register bus, flash SPI master, clock monitors,
                                                                           flash updater, PHY management (MDIO master)
rgmii_rxc      125 MHz            PHY, on PCLKT1_0                         receive MAC, receive FIFO write side
ref_10m        10 MHz             reference, on ULC_GPLL1T_IN              PLL A only
=============  =================  =======================================  ==============================================

The flash clock (through USRMCLK) and phy_mdc are outputs of ctrl_clk
registers, and syn_sclk is an output of dsp_clk registers. None of them is a
clock inside the device. All ports of the solver carry solver_clk itself. No
path relies on the phase relation between solver_clk and dsp_clk.

ctrl_clk is taken from the oscillator through an explicit DCCA, because the
global promoter of nextpnr would otherwise move the PLL B input onto the global
net, fed from the pin through general routing, and leave the dedicated PLL input
unused.

3 PLL settings
--------------

3.1 Ranges
^^^^^^^^^^

The ranges below are those of the ECP5 family data sheet (sysCLOCK PLL Timing)
as encoded in the Trellis PLL calculator and the LiteX ECP5 PLL model.

==================================  ======================
Quantity                            Range
==================================  ======================
Input frequency, fIN                8 to 400 MHz
Phase detector frequency, fPFD      3.125 to 400 MHz
VCO frequency, fVCO                 400 to 800 MHz
Output frequency                    3.125 to 400 MHz
CLKI_DIV, CLKFB_DIV, output DIV     1 to 128
==================================  ======================

With feedback from CLKOP, fPFD = fIN / CLKI_DIV, fCLKOP = fPFD x CLKFB_DIV,
fVCO = fCLKOP x CLKOP_DIV and each other output runs at fVCO / DIV. An output
edge is delayed by CPHASE + FPHASE/8 VCO periods, with CPHASE = DIV - 1 taken
as zero phase, so the offset between two outputs of one PLL is the difference
of their CPHASE + FPHASE/8.

3.2 PLL A (reference)
^^^^^^^^^^^^^^^^^^^^^

PLL A is placed at the upper left (EHXPLL_UL) and takes ref_10m on its
dedicated input. The largest phase detector frequency that divides both
10 MHz and 125 MHz is 5 MHz, so CLKI_DIV is 2. CLKOP_DIV of 4, 5 or 6 would
give a legal VCO of 500, 625 or 750 MHz, and 5 is used because 625 MHz lies
nearest the middle of the range.

==============  =====  ==================================
Setting         Value  Result
==============  =====  ==================================
CLKI_DIV        2      fPFD = 5 MHz, in range
CLKFB_DIV       25     fCLKOP = 125 MHz (dsp_clk)
FEEDBK_PATH     CLKOP
CLKOP_DIV       5      fVCO = 625 MHz, in range
CLKOP_CPHASE    4      zero phase
CLKOS_DIV       10     fCLKOS = 62.5 MHz (solver_clk)
CLKOS_CPHASE    9      zero phase
==============  =====  ==================================

Both outputs are at zero phase, so every solver_clk rising edge coincides with
a dsp_clk rising edge.

3.3 PLL B (system)
^^^^^^^^^^^^^^^^^^

PLL B is placed at the upper right (EHXPLL_UR) and takes osc_50m on its
dedicated input. The largest phase detector frequency that divides both 50 MHz
and 125 MHz is 25 MHz, so CLKI_DIV is 2.

==============  =====  ==========================================
Setting         Value  Result
==============  =====  ==========================================
CLKI_DIV        2      fPFD = 25 MHz, in range
CLKFB_DIV       5      fCLKOP = 125 MHz (sys_clk)
FEEDBK_PATH     CLKOP
CLKOP_DIV       5      fVCO = 625 MHz, in range
CLKOP_CPHASE    4      zero phase
CLKOS_DIV       5      fCLKOS = 125 MHz (tx_clk_90)
CLKOS_CPHASE    5      one VCO period (1.6 ns) after CLKOP
CLKOS_FPHASE    2      a further 2/8 of a VCO period (0.4 ns)
==============  =====  ==========================================

CLKOS therefore lags CLKOP by 2.0 ns, a quarter of the 8 ns period, or
90 degrees. Both PLLs use the loop filter settings ICP_CURRENT 12,
LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2, which are the
values the Trellis PLL calculator gives for these frequencies.

4 Clock crossings
-----------------

Every crossing is listed below with its synchronizer and its routed-delay
bound. The bound applies to every fabric path of the crossing, from the last
register in the source domain to the first register in the destination domain,
including a data bus qualified by a handshake or a FIFO pointer. A word that
crosses through a gray-pointer FIFO, a gray count or a handshake must arrive
within one destination clock period, so the bound is that period unless
stated otherwise.

====  =======================  ================================================  ===========================  ==========
No.   Crossing                 Mechanism                                         Synchronizer                 Bound
====  =======================  ================================================  ===========================  ==========
X1    cap_clk[i] to dsp_clk    input FIFO, 64 entries, LUT RAM, gray pointers    2 flops on each pointer      8.0 ns
X2    dsp_clk to cap_clk[i]    read pointer of the X1 FIFO                       2 flops                      8.0 ns
X3    dsp_clk to solver_clk    calibration window words, request toggle with a   toggle on 2 flops            16.0 ns
                               held word, written into a 4-entry FIFO that lies
                               wholly in solver_clk. Acknowledge of X4
X4    solver_clk to dsp_clk    window request, held word. Acknowledge of X3      toggle on 2 flops            8.0 ns
X5    solver_clk to dsp_clk    coefficient RAM, port B (write) against port A    none in the data path, bank  8.0 ns
                               (read); bank-ready and bank-owner levels          levels on 2 flops
X6    dsp_clk to solver_clk    bank-free report of the combiner                  2 flops                      16.0 ns
X7    ctrl_clk to solver_clk   host coefficient load and read-back request,      toggle on 2 flops            16.0 ns
                               held address and data
X8    solver_clk to ctrl_clk   response to X7, held read data                    toggle on 2 flops            20.0 ns
X9    dsp_clk to sys_clk       readout FIFO in EBR, gray pointers                2 flops on each pointer      8.0 ns
X10   sys_clk to dsp_clk       read pointer of the X9 FIFO                       2 flops                      8.0 ns
X11   rgmii_rxc to sys_clk     receive FIFO, gray pointers                       2 flops on each pointer      8.0 ns
X12   sys_clk to rgmii_rxc     read pointer of the X11 FIFO                      2 flops                      8.0 ns
X13   sys_clk to ctrl_clk      register request, held bus                        toggle on 2 flops            20.0 ns
X14   ctrl_clk to sys_clk      register response, held data                      toggle on 2 flops            8.0 ns
X15   ctrl_clk to dsp_clk      configuration shadows, held bus                   toggle on 2 flops            8.0 ns
X16   dsp_clk to ctrl_clk      status snapshots, held bus                        toggle on 2 flops            20.0 ns
X17   ctrl_clk to cap_clk[i]   input configuration and DELAYF steps, held bus    toggle on 2 flops            8.0 ns
X18   cap_clk[i] to ctrl_clk   input status and alignment state, held bus        toggle on 2 flops            20.0 ns
X19   monitored clock to       clock monitors of cap_clk[i], dsp_clk,            2 flops on a divided toggle  20.0 ns
      ctrl_clk                 solver_clk, sys_clk, rgmii_rxc
X20   ctrl_clk to cap_clk[i]   gear_reset pulse to CLKDIVF and IDDRX2F           asynchronous reset           none
X21   PLL lock to each domain  ref_locked, sys_locked                            2 flops per domain           none
X22   pin to dsp_clk           pps_in                                            2 flops                      none
X23   pin to ctrl_clk and      syn_lock                                          2 flops in each domain       none
      dsp_clk
X24   pin to dsp_clk           syn_miso                                          2 flops                      none
X25   dsp_clk to sys_clk       abort limit and reset records of the readout,     toggle on 2 flops            8.0 ns
                               held bus, power-up domains
X26   dsp_clk to sys_clk       count mirror, block RAM written on dsp_clk and    read only while the DSP      8.0 ns
                               read on sys_clk                                   reset is held
X27   sys_clk to dsp_clk       acknowledge of X25 and walk acknowledgement       2 flops                      8.0 ns
X28   pin to ctrl_clk          phy_mdio, read bits of the PHY                    2 flops                      none
X29   rgmii_rxc to sys_clk     receive event counts (frames good, CRC errors,    2 flops on each count        8.0 ns
                               dropped), 3-bit gray code each
X30   dsp_clk to ctrl_clk      system STATUS (0x000C) levels: time unverified,   2 flops on each bit          20.0 ns
                               capture placed per input, each read alone
====  =======================  ================================================  ===========================  ==========

nextpnr reports one worst routed delay for each ordered pair of clocks, so the
check compares it with the smallest bound of that pair in the table above. The
pair bounds are therefore 8.0 ns into dsp_clk, sys_clk, rgmii_rxc and
cap_clk[i], 16.0 ns into solver_clk and 20.0 ns into ctrl_clk. Paths that end
on an asynchronous reset pin (X20) appear in the report as paths into cap_clk[i]
and are held to the same 8.0 ns, which they meet easily. The gear_reset pulse
lasts 7 ctrl_clk cycles (140 ns).

A toggle crossing built on cdc_word (every crossing above synchronized by a
toggle on 2 flops, but for the window words of X3 and their acknowledge) holds
its bus in the source domain. The held bus follows the source word in every
cycle in which the crossing is ready and stays still from the cycle in which
the request toggles until the acknowledge returns. The destination takes the
bus once, at the edge where the synchronized toggle first differs from its
last value, and toggles its acknowledge at that same edge, so the bus can
change only after it has been taken. The enable of the held bus is the ready
flag alone, formed from flip-flops, and the source's load strobe reaches only
the request bit.

X3 is a handshake of its own, not built on cdc_word. The read engine loads
the held word and toggles the request in one dsp_clk cycle, and only once the
acknowledge of the previous word has returned. The solver side writes the
held word into its FIFO at the first solver_clk edge at which the
synchronized request differs from its acknowledge and the FIFO has room, and
toggles the acknowledge at that edge. The write comes two solver_clk edges
after the first edge that samples the request at the earliest, so a held word
within the 16.0 ns bound has settled when it is written.

The EBR of X5 has one clock per port, so no fabric path joins the two domains
through the memory. The ownership rules of the coefficient banks keep port A
from reading a bank while port B writes it.

phy_mdio (X28) is sampled in ctrl_clk at a fixed point of the bit that the
device itself clocks on phy_mdc, so its timing is a budget (Pin and Bank Plan,
section 7.9) rather than a crossing bound. The two flops only keep a PHY that
drives the bus at any other time from reaching the block's logic as a
metastable value. The PHY management block sits in ctrl_clk and reaches the
register service through the register crossings X13 and X14, as the other
ctrl_clk blocks do.

X25 is built on cdc_word and is reset only at power-up, so a DSP or sys reset
cannot cut its word off. Its pair bounds are those of X9 and X10. The limit is
loaded once no count pass is in flight, and the DSP reset is held until the
packetizer's walk acknowledgement has crossed back (X27), so the records under
the held bus cannot change and the crossing has no latency bound: a word can
wait in it for as long as sys_clk is stopped.

The count mirror (X26) is one block RAM with its write port on dsp_clk and its
read port on sys_clk, so no fabric path joins the domains through it. The
packetizer reads it only while the DSP reset is held for the records it walks,
after the last write of the pass in flight, and a simulation assertion in
readout_unit holds that no read meets a pending write.

5 Resets
--------

5.1 Domains
^^^^^^^^^^^

Each domain has its own reset, asserted asynchronously and released
synchronously by a three-stage synchronizer clocked by the domain. A domain whose
clock is absent stays in reset until the clock returns.

Logic that a domain reset leaves running must not sample registers that the
reset clears between two clock edges. The receive MAC's frame counters are
cleared at power-up only and judge every frame from the MAC's frame state, so
that state takes the receive reset through a further two-stage synchronizer
and resets at an rgmii_rxc edge (section 5.2).

In the dsp, solver and sys domains every unit takes its reset from a register
of its own, which asserts with the domain reset and releases one cycle after
it. The domain reset therefore drives one flip-flop per unit instead of a net
across the die into every unit, and all units of a domain leave reset in the
same cycle. The copies are listed below. The domains, their
reset sources and the effect of resetting each one alone are listed below.

=============  =============  ============================================  ==================================================
Domain         Clock          Asserted by                                   Effect of a reset of this domain alone
=============  =============  ============================================  ==================================================
capture i      cap_clk[i]     register command, loss of adc_dco[i] seen     gear_reset is pulsed and the clock checked again
                              by its monitor                                until it runs. The valid bit of input i clears and
                                                                            the input relocks by its marker. The other inputs
                                                                            run on.
dsp            dsp_clk        register command, ref_locked low, held by     every DSP unit and the solver are reset. Aborted
                              the readout's records_hold until the walk     headers are sent for every integration whose
                              of its aborted headers is acknowledged        readout had not completed. The coefficient bank
                                                                            state is kept. Alignment restarts.
solver         solver_clk     register command, dsp reset, ref_locked low   a running sweep is aborted and the idle bank is
                                                                            discarded.
sys            sys_clk        register command, sys_locked low              frames in flight are dropped and counted, and
                                                                            whole frames waiting in the receive FIFO are
                                                                            dropped (section 5.2).
receive        rgmii_rxc      register command, loss of rgmii_rxc seen      frames in flight are dropped and counted.
                              by its monitor
control        ctrl_clk       configuration, watchdog, host command         the register bus, flash SPI master and flash
                                                                            updater restart. The ADC clock monitors and the
                                                                            PHY management block, which power-up alone
                                                                            clears, and the other domains run on.
=============  =============  ============================================  ==================================================

The local copies are these.

=============  ======  ===========================================================================
Domain         Copies  Units
=============  ======  ===========================================================================
dsp            15      PPS edge detector, capture and aligner, sequencer, four FFTs, two combiners,
                       bank manager, science correlator, readout, two calibration correlators,
                       window reader
solver         4       sequencer (calibration hand-off), bank manager, window reader, solver
sys            3       readout, both readout stream slices, host link
=============  ======  ===========================================================================

The active coefficient bank, both set IDs and the pending-swap bit sit in a
register cleared only at power-up, so no domain reset changes them. The PLLs
have no reset input in use. Each relocks by itself when its input returns, and
its lock output holds the domains it feeds in reset meanwhile.

5.2 Ports and crossings in reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No port accepts a transfer while the logic behind it is in reset. Each side of
a crossing passes its reset state to the other side through a two-stage
synchronizer, and a side whose partner is in reset neither offers nor accepts a
transfer.

A crossing FIFO is reset as a whole. A reset on either side is carried to the
other side, and both sides are held in reset until each has seen the reset of
the other. Both pointers therefore return to zero while neither side reads the
other's pointer, and the FIFO leaves reset empty on both sides.

The receive MAC takes the receive reset only. While a sys reset holds the
write side of the receive FIFO (X11), the FIFO reports itself full, and the
hold ends at most 4 rgmii_rxc cycles after the host link's sys reset is
released. A frame is dropped, and counted in RX_DROPPED, when one of its
bytes reaches the write side during the hold or a hold begins between its
first stored byte and its commit. The MAC stores the first byte of a frame 16
rgmii_rxc cycles after the frame's first preamble symbol is sampled (9 cycles
when the frame begins with its SFD), so every frame whose first symbol is
sampled after the sys reset is released is received whole. A frame received
whole and waiting in the FIFO when a hold begins is lost, and it is counted
in RX_DROPPED after the reset by the rule of the Interface Specification,
section 5.2.

A hold begins between two rgmii_rxc edges, as either reset asserts, and the
full flag then rises at once. The MAC registers the flag once as a frame
closes and counts the frame from that register, so the frame is counted once
even when the hold begins in its closing cycle. Such a frame is lost with the
FIFO's contents, and if the register missed the hold, the frame is counted in
RX_FRAMES and again in RX_DROPPED, as a frame lost from the FIFO.

The MAC's frame state takes the receive reset through a two-stage
synchronizer and resets at an rgmii_rxc edge. The MAC sees the line through
two more register stages, so the release keeps its place on the line. After
a receive reset the MAC takes every frame whose first preamble symbol is
sampled in the first rgmii_rxc cycle after the release or later. A frame
whose first symbol was sampled while the reset was asserted is ignored up to
its end and counted in RX_DROPPED, as is a frame in flight as the reset
asserted. The synchronizer's first stage takes the reset at the first or the
second rgmii_rxc edge after it asserts. If that edge is E, a frame whose
first sample with RX_DV low after the frame is taken at E - 2 or earlier is
judged and counted as usual, and a frame that has not reached that sample by
E - 2 is cut and counted in RX_DROPPED. The write side of the FIFO leaves
reset 3 cycles after the release, long before that first byte.

A register request to a domain in reset or with its clock absent is answered
with an error within 4,096 ctrl_clk cycles (81.92 us), never left waiting. The
bus then resynchronizes its handshake with that domain before the next request
to it.

The register crossings X7, X8, X15 and X16 of the timing, calibration and
coefficient blocks leave a control reset 3 ctrl_clk cycles after its release.
The block's bridge holds a word that arrives meanwhile and sends it when the
crossing is ready, and its views of the far domain's reset and clock are not
cleared by the control reset, so the port takes a word from the first
ctrl_clk cycle after the release.
