Spectrometer Specification
==========================

1 Design
--------

The spectrometer is a four-input calibrating sideband-separating spectrometer in
an LFE5U-85F, speed grade 8, CABGA554. It takes four real 12-bit ADC streams at
250 MS/s, which carry the I and Q outputs of the IF hybrid of each polarization,
and transforms each stream into 1,024 bins every 8.192 us. Each polarization's
I and Q spectra are combined into an upper (USB) and a lower (LSB) sideband
spectrum with per-bin complex coefficients. The science correlator then sums
XX, YY and complex XY of each sideband into eight 54-bit spectra over an
integration of N whole frames, and the finished integration leaves over UDP on
the RGMII host link together with its time stamp, its flags, its counts of
saturated samples and flagged frames, and the ID of the coefficient set that
produced it. A calibration path measures the receiver's I/Q imbalance with a
swept tone, solves for new coefficients and writes them into the idle
coefficient bank, which becomes active at an integration boundary.

The inputs are numbered as follows.

=====  ================  ============
Input  Signal            ADC pins
=====  ================  ============
0      pol A, I          bank 6, left
1      pol A, Q          bank 6, left
2      pol B, I          bank 3, right
3      pol B, Q          bank 3, right
=====  ================  ============

The data path runs at one sample pair per 125 MHz cycle per input. Every
stage after the input aligner is a stream of one bin a cycle without
back-pressure, and each bin carries a tag (section 2.2) that tells every later
unit which bank, mode and frame it belongs to. A unit switches banks or modes
on the tag of the data it is processing and never on a global strobe, because
the units sit at different pipeline depths. The stages are listed below with
their clocks, which the Clock and Reset Plan describes in full.

=====  =================================================================  =====  =============================
Stage  Unit                                                               Count  Clock
=====  =================================================================  =====  =============================
1      ADC capture and lane alignment (IDDRX2F 4:1, marker, monitor)      4      cap_clk[i]
2      Input aligner (crossing FIFO read by cycle phase)                  4      dsp_clk
3      Real 2048-point FFT, 1,024 bins                                    4      dsp_clk
4      Sideband combiner, double-banked coefficients                      2      dsp_clk, solver_clk (port B)
5      Science correlator, A/B accumulator banks                          1      dsp_clk
6      Readout and UDP transmit                                           1      dsp_clk, sys_clk
7      Calibration correlator (auto and cross of I, Q)                    2      dsp_clk
8      Coefficient solver (peak pick, complex divide, interpolation)      1      solver_clk
9      Timing, integration and tone sequencer                             1      dsp_clk
10     Ethernet MAC, ARP, UDP, register bus, flash, PHY management        1      rgmii_rxc, sys_clk, ctrl_clk
=====  =================================================================  =====  =============================

dsp_clk is locked to the 10 MHz reference, which also disciplines the ADC
sample clocks, so the capture clocks and dsp_clk share one frequency with a
fixed but unknown phase. The host link and the control logic run from the
50 MHz oscillator, so the device answers on Ethernet with no reference present
and in the golden image. The ports, registers and packet formats are given in
the Interface Specification.

2 Data path
-----------

2.1 Samples
^^^^^^^^^^^

Each ADC sample is a 12-bit two's complement number (assumed ADC format). Each
of the six data pairs of an ADC carries two bits of a sample per DCO period,
bit 2L on the rising edge and bit 2L+1 on the falling edge of lane L (assumed
ADC format, see the Pin and Bank Plan, section 5). The IDDRX2F cells deliver
four bits per lane per cap_clk cycle, so each input yields two samples a cycle.
The earlier sample of a word is the even sample x[2n] and the later one the odd
sample x[2n+1].

The capture logic pairs samples in the fabric. When the marker (section 3)
shows that the word boundary falls one sample late, the input is slipped by one
sample, which takes the even sample from the second half of the previous word.
CLKDIVF ALIGNWD is tied low, because its stretched cycle would disturb
cap_clk. Each word enters a 64-entry crossing FIFO as the entry below.

=======  ====  ==========================================================
Field    Bits  Meaning
=======  ====  ==========================================================
valid    1     the capture logic was locked and no write was dropped
               since the previous entry
outside  1     the current lock lies outside the stored alignment state,
               or that state is suspect (section 3.3)
marker   1     the word holds the first sample after the marker's rising
               edge
even     12    x[2n]
odd      12    x[2n+1]
=======  ====  ==========================================================

2.2 Bin stream and tag
^^^^^^^^^^^^^^^^^^^^^^

A frame is 2,048 samples, which take 1,024 dsp_clk cycles (8.192 us) at the
aligner output. The sequencer counts frames on dsp_clk from the end of a DSP
reset, the first frame starting in the third cycle after the reset is released,
and never stops while dsp_clk runs. It fixes the frame-level fields of the tag
at the first sample pair of each frame at the aligner output, and every FFT
carries them to the same frame at its output. All four FFTs run in lockstep
from one frame strobe. The tag carries the fields below.

=========  ====  =================================================================
Field      Bits  Meaning
=========  ====  =================================================================
bin        10    bin index
frame      8     low bits of the frame counter
sof        1     first cycle of the frame in this stream
eof        1     last cycle of the frame in this stream
first      1     the frame is the first of its integration
last       1     the frame is the last of its integration
in_valid   4     input i was valid for every sample pair of the frame
coef_bank  1     coefficient bank that combines this frame
acc_bank   1     science accumulator bank of the frame's integration (A = 0, B = 1)
cal_acc    1     the calibration correlators accumulate this frame
cal_first  1     first frame of a calibration accumulation, written and not added
=========  ====  =================================================================

Each FFT reports the AND of its own input valid bits over the input frame with
its output frame, and the top level writes these four bits into in_valid, so
the field is final at the FFT output. The FFT delivers the bins of every frame
in the same order, which the accumulators rely on because they have no
read-after-write bypass. The science accumulator bank is the low bit of the
integration's sequence number.

2.3 FFT
^^^^^^^

Each input has its own FFT. The 2,048 real samples of a frame are packed into
B = 1,024 complex words z[n] = x[2n] + j x[2n+1], each part sign-extended to
18 bits. A radix-2^2 single-path delay feedback pipeline computes their
1,024-point complex DFT at one word a cycle, and a real split stage turns it
into the 1,024 bins of the real 2,048-point DFT. Every step below is exact
integer arithmetic, and the bit-exact model in model/ssbmodel/fft.py computes
the same numbers.

The complex FFT is a decimation-in-frequency transform of S = log2(B) = 10
radix-2 stages s = 0 to 9, taken in pairs p = s/2. Stage 2p is a BF2I and stage
2p+1 a BF2II, applied to blocks of M = B/4^p words.

* BF2I: for i in [0, M/2), a = x[i], b = x[i+M/2], x[i] = a+b, x[i+M/2] = a-b.
* BF2II: for each half h in {0, 1} and i in [0, M/4), a = x[hM/2+i],
  b = x[hM/2+M/4+i], and b is first multiplied by -j (b = (b.im, -b.re)) when
  h = 1. Then x[hM/2+i] = a+b and x[hM/2+M/4+i] = a-b.
* After the pair, if M > 4, the word at position t(M/4)+i, with t in 0 to 3, is
  multiplied by W = exp(-j 2 pi i e / M) with e = [0, 2, 1, 3][t].
* Each quarter block of M/4 words is then transformed by the next pair.
* Output position q holds bin bitrev_10(q). The order at the FFT output is the
  pipeline's own, since the bin index travels in the tag.

The last six radix-2 stages (stages 4 to 9) are scaled. A scaled butterfly
gives (a+b+1)>>>1 and (a-b+1)>>>1 per component, an arithmetic shift that
rounds half up, and an unscaled one gives a+b and a-b. No saturation is needed
inside the FFT. The input modulus is at most 2^11.5, the modulus at most
doubles at an unscaled stage and does not grow at a scaled one, so after the
four unscaled stages it is at most 2^15.5, below 2^17 - 1, and every component
fits 18 bits signed. The RTL sizes each stage from this bound, at most 18 bits,
and drops no bit that the model keeps.

A twiddle W = exp(-j theta) is stored as w_re = round(2^16 cos theta) and
w_im = round(-2^16 sin theta), rounded half to even from the double-precision
value (ties occur only at 0 and 1). The multiply gives
y_re = (x_re w_re - x_im w_im + 2^15)>>>16 and
y_im = (x_re w_im + x_im w_re + 2^15)>>>16. W = 1 is stored as 65,536 + j0 and
applied like any other value. The twiddle ROM contents are generated from the
model's twiddle() function by scripts/gen_fft_rom.py.

The real split stage forms each bin k = 0 to B-1 from A = Z[k] and
Bc = conj(Z[(B-k) mod B]) as E = A + Bc, O = A - Bc and T = O W_2B^k, with
W_2B^k = exp(-j 2 pi k / 2B) quantized and multiplied as above. The bin is
X_re = (E_re + T_im + 1)>>>1 and X_im = (E_im - T_re + 1)>>>1, each saturated
to [-32,767, +32,767], a 16-bit signed output. This gives X = DFT_2048(x) /
2^6. Bin 0 holds Re Z[0] + Im Z[0] (DC), and the Nyquist value is not kept. A
bin-centred tone of full 12-bit amplitude (2,047) reaches 2,047 x 1,024 / 64 =
32,752, just inside the output range. The rounding of the six scaled stages,
the twiddles and the split stage keeps each bin within 17 LSB (modulus) of
the exact DFT_2048(x) / 64, a worst case that adds every error coherently. On
random full-scale and noise frames the model's unit tests measured at most
4.3 LSB and 1.1 to 1.2 LSB rms.

2.4 Sideband combiner
^^^^^^^^^^^^^^^^^^^^^

Each polarization has a combiner, which forms USB = (I + C_U Q) / 2 and
LSB = (I + C_L Q) / 2 per bin from the 16-bit FFT outputs I and Q of its two
inputs. The halving keeps a tone in the wanted sideband, whose amplitude
doubles, inside 16 bits. A coefficient C has 17-bit signed real and imaginary
parts at a scale of 2^15, a range of [-2, 2). Per component,

* P = C Q, the exact integer complex product,
* S = I 2^15 + P,
* OUT = (S + 2^15)>>>16, saturated to [-32,767, +32,767].

The ideal coefficients for a hybrid whose Q output lags I by 90 degrees for a
USB tone are C_U = +j and C_L = -j, stored as (0, +32,768) and (0, -32,768).
Each complex product uses three MULT18X18D with an 18-bit pre-added term on
the coefficient side, six per combiner. The combiner reads the bank named in
the bin's coef_bank field and reports the bank of the bin it is reading, with
a valid bit, to the bank arbiter (section 6.5).

The coefficient RAM is addressed from the tag at the combiner's input, a
cycle ahead of the data, and its read is registered twice, in the EBR's
output register and again in fabric before the pre-adders. The coefficient
RAMs and the multiplier rows lie apart on the die, and the second register
gives the route between them a cycle of its own. The combiner's latency is
8 cycles from input to output.

2.5 Correlators
^^^^^^^^^^^^^^^

The science correlator takes the combiner outputs A (pol A) and B (pol B) of
each sideband and forms, per bin,

* XX = Ar^2 + Ai^2,
* YY = Br^2 + Bi^2,
* XY_re = Ar Br + Ai Bi,
* XY_im = Ai Br - Ar Bi,

seven multipliers per sideband. The sums are 54-bit signed and are kept in two
banks (A and B) of eight 1,024-bin spectra, numbered as below. Port A of each
EBR reads and port B writes, and the bank of every write is taken from the
tag, so the last bins of one integration and the first bins of the next can
be in flight together. The first frame of an integration writes the product
instead of the sum, so no clearing pass is needed.

========  ==========
Spectrum  Contents
========  ==========
0         USB XX
1         USB YY
2         USB XY re
3         USB XY im
4         LSB XX
5         LSB YY
6         LSB XY re
7         LSB XY im
========  ==========

Each calibration correlator takes the FFT outputs I and Q of one polarization,
before the combiner, and forms II = Ir^2 + Ii^2, QQ = Qr^2 + Qi^2,
IQ_re = Ir Qr + Ii Qi and IQ_im = Ii Qr - Ir Qi (I Q*) into four 1,024-bin
54-bit spectra in a single bank. It accumulates only frames tagged cal_acc and
writes instead of adding on a frame tagged cal_first. Both EBR ports run on
dsp_clk, because read-add-write needs a read and a write every cycle. While it
does not accumulate, the solver requests a window of bins, which a dsp_clk read
engine returns through port A into a small FIFO on solver_clk.

2.6 Accumulator bound
^^^^^^^^^^^^^^^^^^^^^

Every FFT and combiner output component lies in [-32,767, +32,767], so each
product term is at most 2 x 32,767^2 = 2,147,352,578 in magnitude, below 2^31.
The longest integration is 1,220,703 frames, so a sum stays below
1,220,703 x 2^31 = 2.62 x 10^15, under 2^52 = 4.50 x 10^15. A 54-bit signed
sum therefore never overflows, with a factor of 1.7 to spare against 2^52 and
3.4 against the 2^53 limit of the format. The same bound holds for the
calibration sums, whose accumulations are at most 65,535 frames.

3 Alignment
-----------

3.1 Marker and word slot
^^^^^^^^^^^^^^^^^^^^^^^^

Each ADC port receives its own LVDS copy of a marker, the 10 MHz reference
divided by two on the board with the divider synchronized to the PPS. The
marker is a 5 MHz square wave of 50 samples, exactly 25 cap_clk cycles a
period, sampled by the same IDDRX2F gearing as the data. Its rising edge falls
in the same word slot every period, and the slot tells the CLKDIVF start phase.
A 10 MHz marker could not do this, because at 25 samples a period its edge
would alternate word slots whatever the start phase.

The capture logic sees four marker bits a cycle, two per sample. The bit in
which the rising edge appears gives the slot (bits 0 and 1 are the first sample
of the word, bits 2 and 3 the second) and the half of the sample. An edge in
the second sample's slot makes the capture logic slip the input by one sample,
so the marker sample is always the first sample (x[2n]) of a word.

3.2 Edge measurement and lock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The position of the marker edge within the sample is measured at every lock by
stepping the marker pair's DELAYF. The data lanes pass a DELAYG in
ECLK_CENTERED mode and are not stepped. The lock sequence of an input, in
cap_clk, is as follows.

1. Load the DELAYF to tap 0 and step it to the base tap (ADC register
   BASE_TAP). The base tap is taken here and held through the sequence and
   the lock, so a host write applies from the next sequence.
2. Wait until the edge has been seen at the same bit in two whole marker
   periods, 25 cycles apart.
3. Step the DELAYF one tap a period until the edge moves into the next bit.
   The number of taps stepped is the crossing count. Each step is confirmed by
   the next period.
4. Return to the base tap and check that the edge sits in its first bit again.
5. Compute the position, the distance in taps from the preceding sample
   boundary to the edge, as one bit time less the crossing count for an edge
   seen in the first bit of a sample and two bit times less the crossing count
   for an edge seen in the second bit.
6. Refuse the lock when the position lies within the guard band of a sample
   boundary, that is when position < guard or position + guard >= 2 bit times.
   Otherwise decide the label (section 3.3) and lock.

The decision of step 6 is made in ctrl_clk by one engine shared by the four
inputs, lowest input first. A refused lock waits 128 marker periods (25.6 us)
and starts again. A lock is also refused when the DELAYF reaches tap 127 or
raises CFLAG before the edge crosses. The host limits keep the base tap plus
one bit time at tap 127 or below (Interface Specification, section 5.8), so a
crossing within one bit time of the base tap always fits the DELAYF range.
During the measurement, an edge that is not where the current step
expects it, or no edge for 27 cycles, counts as a marker error and restarts
the sequence. While locked, an edge outside its slot, an edge less or more than
25 cycles after the previous one, or a missing edge ends the lock in the same
way. The bit time and the guard band are set in taps by the host, by default
80 taps and 19 taps. With a DELAYF step of about 25 ps (assumed) this is
2.0 ns and 0.475 ns. The guard must cover the marker budget of the Pin and
Bank Plan, section 7.2, which is 0.3 ns of drift, 0.1 ns of peak jitter and one
tap, 0.425 ns or 17 taps, and it leaves 2 taps (0.05 ns) of margin. A lock is
then accepted in 122 of the 160 taps of a sample.

3.3 Alignment state and relock rule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The alignment state of an input is its stored position (taps), its stored
label (-1, 0 or +1 samples) and a valid bit. The host reads it after
commissioning and stores it with each coefficient set, because the
coefficients are only valid for the sample offsets at which they were
measured, and it can write the state back at any time. Every completed lock
also replaces the stored state with its own position and label, so slow drift
is followed from lock to lock.

At a lock with a valid stored state, the drift is the new position less the
stored one. When the drift exceeds one bit time either way, the edge has
crossed the sample boundary since the stored lock, so the drift is unwrapped
by one sample (two bit times) and the label moves by one, keeping the marker
on the same sample. An edge that drifts later across the sample boundary
lowers the label by one, and one that drifts earlier raises it. The lock is
outside the stored alignment when the unwrapped movement plus the guard band
reaches one bit time, since a movement of a bit time or more could be an alias
of a smaller one the other way, or when the label would leave the range
-1 to +1. An outside lock takes label 0, sets the input's suspect bit and
marks every entry it writes as outside, which sets flag 8 in every integration
(section 4.4) until the host writes the alignment state again. Without a valid
stored state the label is 0 and the lock is never outside. The label and the
slot together decide the slip and whether the marker sample is taken from the
current word or the word before.

3.4 Placement in dsp_clk
^^^^^^^^^^^^^^^^^^^^^^^^

In dsp_clk a cycle counter runs modulo 25. After a DSP reset it waits for the
first PPS edge, which the top level passes through a two-stage synchronizer
and an edge detector, and the counter is at phase 0 in the cycle after the one
in which that edge is detected. Because dsp_clk is
locked to the reference and 125,000,000 is a multiple of 25, the counter then
keeps the same phase against every later PPS edge and against the marker,
whatever the reset timing. A later PPS edge that finds the counter at another
phase is shown in the ADC register PLACEMENT_STATUS until the next DSP reset
and does not move the counter. When no PPS edge arrives within 2^27 cycles
(1.07 s) the counter starts anyway, so the inputs still align with each other,
and PLACEMENT_STATUS shows that it runs free.

Each input is read from its FIFO with a per-input delay that places its marker
word at one common counter phase, the placement phase. The placement phase is
set half a period (12 cycles) from the arrival phase of the first marker to
lock after a DSP reset, or taken from the ADC register PLACEMENT_SETTING when
its bit 8 is set. Changing the register's phase while inputs are locked unlocks
them all, and they lock again at the new phase.

An input acquires by discarding FIFO entries until a valid entry with the
marker bit reaches the head of its FIFO. The marker is timed by the counter
phase at which it was written, the phase now less the FIFO level, because the
FIFO may hold a backlog. Its arrival offset is that phase measured from the
placement phase less 12, in the range -12 to +12, and the input stalls its
FIFO for 12 less the offset less the level, so the marker word leaves the
aligner exactly at the placement phase. This takes the marker instance nearest
the placement phase. A marker whose backlog leaves no room for the stall is
refused and the FIFO is emptied, since the next instance would be a whole
period late. A marker whose offset differs by more than 3 cycles from that of
any input already placed is refused and flagged, and the input tries again at
its next marker. At most one input, the lowest, is accepted in a cycle, and
no marker is taken in the cycle after an accept, so inputs taken together are
never compared only with each other. All four inputs therefore keep the
relative offset set by the board, whatever order they lock in, and since the
first lock sits half a period from the placement phase, no input is ever
placed across the wrap of the counter.

The FIFO level at the moment an input starts to run is its input delay in
cycles. It is reported in every packet header and enters the estimate from
which the time stamp is formed (section 4.3).

3.5 Continuous check and valid bits
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Once placed, an input reads one entry every cycle and is checked every cycle.
The input loses its placement, and must acquire again, in the first cycle in
which any of the following holds.

======================  ==========  ==============================================================
Condition               Loss cause  Reason
======================  ==========  ==============================================================
FIFO empty              1           the writing side stopped or fell behind
entry not valid         4           the capture logic lost its lock, or a write was dropped when
                                    the FIFO was full
marker bit differs      2           the marker is not at the placement phase, or appears at
from (phase ==                      another phase
placement)
FIFO level differs by   3           words were lost or gained without emptying or filling the
more than 1 from its                FIFO (checked from the first marker after the placement)
level at placement
placement phase         5           the host moved the placement phase
changed
======================  ==========  ==============================================================

This check runs in dsp_clk and does not wait for the ctrl_clk clock monitor.
A dropout of a few ADC clock periods, too short for the monitor, loses words
without emptying the FIFO. Reads and writes run at one rate, so the level only
moves by one as the clock phases wander across the pointer synchronizer. A
loss of two words or more is therefore caught by the level check within a few
cycles, and a single lost word by the marker check at the next placement
phase. Without this check the input would run on valid but shifted by the lost
samples. A lost input empties its FIFO, which is reset as a whole through its
read side, because with equal read and write rates a backlog would never drain.

A marker word that passes the check at cycle g is checked again at g + 25, so
a lost word, an empty FIFO or an entry that is not valid is seen at g + 25 at
the latest. The words read from g to the cycle before the loss may be shifted,
the marker word included, as a loss that starts at its second sample leaves
the marker sample in place. A loss at g + 25 leaves the words of g + 1 to
g + 24 in doubt, and an earlier one fewer, so at most 24 words are in doubt.
The aligner therefore holds every sample pair, its valid bit, outside bit and
counter phase for 24 cycles beyond the check, and a pair leaves the aligner
26 cycles after it was read. A loss of any cause except a change of the
placement phase clears the valid bits of the pairs in doubt that are still
held, so no shifted sample leaves the aligner valid. The alignment-lost flag
(10) is raised two cycles after the loss, before the first cleared pair
leaves. A loss of exactly 25 words, or a multiple, passes the marker check and
is caught only by the level check. That check sees the level step a few
cycles after the loss, while the pairs read since are still held, so these
leave with their valid bits cleared as for any other loss.

A sample pair at the aligner output is valid only when it was read from a
valid entry while the input was placed (or in the cycle in which a stalled
input releases its marker word) and no loss condition held in that cycle.
Samples that are not valid are zero. Valid bits combine as follows.

* A FIFO entry is valid only while the capture logic is locked and no write
  has been dropped since the previous entry.
* in_valid[i] of a frame is the AND of input i's valid bits over the frame's
  1,024 sample pairs (section 2.2).
* Integration flag i is set when some frame of the integration had in_valid[i]
  low (section 4.4).

A reset of one capture domain, or a lost and restored ADC clock, therefore
clears that input's valid bit until it is placed again at the same sample
offset as before, and a DSP reset places all four inputs again at the offsets
set by the board. Spectra in between are flagged.

4 Integrations and time
-----------------------

4.1 Integrations
^^^^^^^^^^^^^^^^

An integration is N whole frames, with N from 122 (999.4 us) to 1,220,703
(9.999999 s). N is set by the host (timing register INTEGRATION_FRAMES) and
sampled at each boundary, so a new value applies from the next integration
that starts after the write and the running integration keeps its length. A
value outside the range is refused. The frame counter never stops while
dsp_clk runs, and each frame is the first, a middle or the last frame of
exactly one integration, so every frame lands in exactly one integration. The
first frame after a DSP reset opens a new integration. A DSP reset ends the
open integration without closing it, and the readout closes it as aborted
(section 5.2).

Each integration has a 32-bit sequence number, which counts up by one per
integration and is kept in a register that only power-up clears, so the host
and the readout can see every integration that a DSP reset cut off. The first
integration after a reset therefore carries a higher number than any before
it. A number is used up when the opening record of its integration leaves the
sequencer (section 4.2), so a DSP reset between a boundary and the next
opening record uses up no number, and every number the readout sees belongs
to an integration that opened. At N = 122 the sequence number wraps after 2^32
integrations, 49.7 days.

4.2 Boundaries
^^^^^^^^^^^^^^

The boundary is the last cycle of the last frame of an integration at the
aligner output. At the boundary the sequencer

* samples N for the next integration,
* commits a pending coefficient bank swap (section 6.5), so the next frame is
  tagged with the new bank,
* closes the integration's flags and counts (section 4.5) and passes its
  sequence number, frame count, flags and counts to the readout,

and at the first sample of the next frame it takes the fields of the opening
record: the sequence number, the time (section 4.3), the active coefficient
set ID, the four input delays and the accumulator bank. The records of a
boundary leave the sequencer in the order below, each in a later cycle than
the one before.

1. The closing record (integration_close with the sequence number, the frame
   count and flag bits 0 to 10, bits 11 to 15 zero), one cycle after the last
   count pass of the closing frame has written its last field (section 4.5).
2. The opening record of the next integration (integration_open), which also
   waits until its time stamp has been formed eight cycles after the first
   sample pair.

The first opening record after a DSP reset follows no closing record. Every
record passes one register on its way to the readout, so the readout sees the
same order. The record fields carry no reset and only the strobes do, so a DSP
reset can withhold a record but never change one that the readout is taking.
The counts do not travel with the records: they stay in the sequencer's count
table, where the readout reads them (section 4.5).

4.3 Time stamps
^^^^^^^^^^^^^^^

Time is counted in dsp_clk cycles. Ticks count 0 to 124,999,999 and the
seconds count up by one at each wrap, exactly every 125,000,000 cycles,
because dsp_clk is locked to the reference. The first PPS edge after a DSP
reset sets the tick phase, so the cycle in which it is detected is tick 0.
This phasing edge sets the ticks only and is no wrap, so the seconds keep
their count and a written SECONDS value still waits for the next wrap. The
edge is detected after the top level's synchronizer and edge detector and a
second two-stage synchronizer in the time base, a fixed delay. The
synchronizers are outside the DSP reset, so an edge in the first cycle after
the reset ends is detected with this delay, and a PPS whose synchronized level
is already high when the reset ends is no edge. Every later PPS edge only
checks the count:

* an edge at tick 124,999,999, 0 or 1 is on time (one dsp_clk cycle either
  way),
* an edge at any other tick is early or late and sets flag 6,
* a second whose window (ticks 124,999,999 to 1) held no edge sets flag 5 at
  tick 2.

The first window after a reset is not checked. An edge that arrives outside the
window instead of in it also leaves its second without an edge in the window,
so a PPS that is early or late sets both flags. A PPS edge never steps the
time, so a missing or extra pulse costs no second.

The host sets the seconds by writing the SECONDS register. The value is taken
at the next wrap of the ticks, so it is the time of the next second, and a
write that reaches the time base in the wrap cycle itself is taken one second
later. A DSP reset clears the seconds. The time-unverified flag (9) is set from
a DSP reset until a written value has been taken while the tick phase is set by
a PPS edge, and it is shown in every header until then. A value taken before
the tick phase is set still sets the seconds and leaves the flag set.

The time stamp of an integration is the time at the ADC pins of the first
sample of its first frame, the even sample of the pair that opens the frame at
the aligner output. It rests on the marker, so it does not depend on the
capture latency, the input delays, the detection delay of the PPS edge or the
phase of dsp_clk against the ADC clocks. The marker's rising edge coincides
with the PPS edge at the pins and repeats every 25 cycles, and a second is a
whole number of marker periods, so marker edges lie at whole multiples of 25
cycles from every PPS edge. The aligner places every input's marker word at
the placement phase P (section 3.4), so a sample pair that leaves the aligner
at counter phase p was at the pins exactly (p - P) mod 25 cycles after a
marker sample, the first sample after a marker edge. The ticks of that cycle,
less a nominal capture latency of 30 cycles and the input delay, give the same
time only to within a few cycles. The stamp is the value with the exact
residue that lies nearest this estimate.

The stamp is formed from the values below, all taken in the cycle in which
the first sample pair of the integration's first frame leaves the aligner.

======  ====================================================================
Symbol  Value
======  ====================================================================
T       ticks
S       seconds
p       counter phase of the sample pair at the aligner output
P       placement phase in use (ADC register PLACEMENT_STATUS, bits 4:0)
D       input delay of the lowest-numbered input whose sample pair is valid,
        or 12 when none is valid
O       PPS_OFFSET, -12 to +12 cycles
======  ====================================================================

The estimate is E = T - 30 - D. With r the value of (p - P + O - E) mod 25
taken in -12 to +12, the stamp's ticks are E + r, and its seconds are S. The
offset enters the residue rather than the sum, so the snap is centred on the
estimate whatever the offset. When E + r is negative, 125,000,000 is added to
the ticks and the seconds are S - 1, and when it is 125,000,000 or more,
125,000,000 is subtracted and the seconds are the number the next second will
carry, which is S + 1 or a SECONDS value waiting for the next wrap. S is the
count in force in that cycle, so a stamp that falls back into the second
before a newly set value carries that value less one, and the seconds wrap
modulo 2^32, so a stamp before second 0 (the integration opened by the first
frame after a DSP reset, for instance) carries 4,294,967,295. The stamp is
complete eight cycles after the first sample pair, and the opening record
carries it (section 4.2).

PPS_OFFSET (timing block) is the board's delay from the PPS edge to the
nearest marker edge at the ADC pins, in dsp_clk cycles, positive when the
marker edge comes later. Its reset value, 0, is that of the board, whose
marker edge coincides with the PPS edge within a sample. The offset is added
to the stamp only. It moves neither the aligner's counter nor the PPS checks.

A checker uses the following rule. Let M be the marker sample of the marker
edge nearest a PPS edge whose second the time base counts as s, and let R = M
- 2 x PPS_OFFSET, in samples of an input. The first sample of the integration
is then sample R + 2 x (125,000,000 x (seconds - s) + ticks) of that input,
exactly. With PPS_OFFSET set to the board's delay, R is the sample at the PPS
edge, and the pin sample index of the integration's first sample counted from
that PPS edge is 2 x ticks. The rule holds while PPS_OFFSET less the board's
delay lies within 12 cycles of the error of E, which is E less the sample's
time counted from the PPS edge. Otherwise the stamp is off by 25 cycles, as
with a board delay of 9 and a PPS_OFFSET of -11. For an input valid in the
first sample pair, E misses by the variation of the capture latency, the
detection of the PPS edge within one cycle and the phase of dsp_clk against
the ADC clocks, a few cycles in all. The run record "Top-level testbench runs"
found the capture latency at 6 cycles, and at 7 after a PLL A relock, before
the aligner's output delay of 24 cycles (section 3.5) was added, so the
nominal figure is 30 cycles. With PPS_OFFSET set to the board's delay, the
rule therefore holds for every integration whose first sample pair has a valid
input, which every integration with one of flags 0 to 3 clear has. Two such
integrations with no DSP reset, no new tick phase, no change of placement and
no PPS_OFFSET write between their starts therefore have stamps that differ by
exactly their distance in frames times the frame length, 1,024 cycles at full
size.

The stamp is not pin-referred in the cases below, which are flagged.

* When no input is valid in the first sample pair, D = 12 is used. The stamp
  is still exact when the inputs' delays lie within a few cycles of 12, as
  they do with a placement derived from the first lock, but not in general,
  and the integration carries flags 0 to 3 for the inputs not valid.
* Before the placement phase is set (PLACEMENT_STATUS bit 8 clear), no input
  can be valid. P reads 0 and D is 12, so the stamp follows the same rule but
  refers to no marker, and the integration carries flags 0 to 3.
* While the tick phase has not been set by a PPS edge (TIMING_STATUS bit 1
  clear), the stamp follows the same rule but refers to no PPS edge, and the
  integration carries flag 9.

A change of PPS_OFFSET applies from the first integration whose first sample
pair leaves the aligner after the write has reached the timing block.

4.4 Flags
^^^^^^^^^

Each integration carries 16 flag bits in every packet header. Bits 0 to 10 are
collected over every cycle of every frame of the integration at the aligner
output and are final at the boundary. A flag set in any cycle stays set for
the integration. Bits 11 and 12 are set by the readout in the closing header
only. The host also reads the OR of bits 0 to 10 over all closed integrations
in the timing register STICKY_FLAGS. The number of frames in which each of bits
0 to 10 was raised is counted as well (section 4.5).

===  ======================  ==============================================================================
Bit  Name                    Set when, in some cycle of the integration
===  ======================  ==============================================================================
0-3  input i not valid       input i delivered a sample pair that was not valid (section 3.5)
4    reference unlocked      the lock output of PLL A, synchronized to dsp_clk, was low
5    PPS missing             a PPS window closed without an edge (section 4.3)
6    PPS early or late       a PPS edge arrived outside its window, after the tick phase was set
7    tone                    the tone flag was set (section 6.2): from the first word sent to the
                             synthesizer until the settling time after the tone-off word has passed
8    relock outside          an input delivered a valid sample marked outside (section 3.3)
9    time unverified         the time was unverified (section 4.3)
10   alignment lost          an input lost its placement (section 3.5)
11   aborted                 closing header of type aborted only (section 5.2)
12   overrun                 closing header of type overrun only (section 5.2)
13+  (zero)
===  ======================  ==============================================================================

A PLL A unlock asserts the DSP reset at once (section 7), before the
synchronized lock output can reach the flag logic. The integration in which
it happens is therefore cut off and closed as aborted, and flag 4 is not seen
in the headers of this release.

4.5 Saturation and flag counts
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every integration carries 15 counts in its closing header: the saturated
samples of each input, and for each of flags 0 to 10 the number of frames in
which that flag was raised. They are taken at the aligner output over exactly
the frames and cycles over which the integration's flags are collected
(section 4.4), so a frame is counted in the integration that holds it and in
no other. Cycles outside any integration, which
occur only after a DSP reset and before the first frame that opens an
integration, are counted nowhere, as they are flagged nowhere.

A sample is saturated when it is valid and at code +2047 (12'h7FF) or -2048
(12'h800). Both samples of a pair are counted, so an input delivers 2,048
samples a frame at full size. A sample of input i that is not valid is zero at
the aligner output and already raises flag i, so it is not counted.

The flag vector of a frame has bit i (0 to 3) set when input i delivered a
sample pair that was not valid in some cycle of the frame, and bits 4 to 10
set when the flag was raised in some cycle of the frame. The integration's
flag bits 0 to 10 are the OR of its frames' vectors, so a flag count is zero
exactly when its flag is clear. The counts and the flags of a closing header
always come from one closing record, or are zero together (Interface
Specification, section 3.3), so this identity holds in every closing header.

The count fields are listed below, with k the field's index in the closing
header (Interface Specification, section 3.3).

=======  ===============  ==============================================  =============
k        Field            Value                                           Largest value
=======  ===============  ==============================================  =============
0 to 3   saturated_i      saturated samples of input i = k                2,499,999,744
4 to 14  frames_flag_j    frames whose flag vector has bit j = k - 4 set  1,220,703
=======  ===============  ==============================================  =============

The largest values are those of the longest integration, 1,220,703 frames.
Every sample of an input saturated gives 1,220,703 x 2,048 = 2,499,999,744,
below 2^32 = 4,294,967,296, so every field is 32 bits unsigned and never
wraps. The bit-exact model computes the counts from the same samples and
flags (model/ssbmodel/counts.py), and refuses a count beyond 32 bits.

The sequencer keeps the totals of every open integration in a count table, a
512 x 32 block RAM on dsp_clk with a read and a write port, addressed by the
integration's slot (its sequence number modulo 32) and the field index k. The
saturations are counted in windows of 16 cycles, which tile every frame
because every frame length is a multiple of 16 cycles. A window counter per
input adds the saturated samples of each cycle, at most 32 in a window, so it
has 6 bits. At the end of every window a pass reads, adds and writes back
fields 0 to 3 of the slot, one field a cycle. At the end of a frame the same
pass goes on with fields 4 to 14 and adds each bit of the frame's flag vector
through the adder's carry-in. One 32-bit adder serves every field. The first
window of an integration and the flag fields of its first frame are written
instead of added: the read register of the table is cleared for those steps.
A pass reads at most 15 fields in a 16-cycle window, so the reads of one pass
end before those of the next begin, and its writes trail its reads by the
pipeline, two cycles. The RTL checks at elaboration that a frame has at least
64 cycles (LOG2_BINS 6 or more), so it is also a multiple of 16.

A pass runs in logic that only power-up clears. It takes its slot, its first
bits and the window totals at the window end (the frame's slot and flag vector
at its frame_end), starts in the next cycle, and once started it always
finishes. No pass starts while the DSP reset is asserted. A DSP reset therefore leaves every field either with or
without the whole of a window. The closing record of an integration leaves
only after the last write of its last frame's pass (section 4.2), so an
integration counts as closed only once its counts are final.

The count words reach sys_clk only through block RAM. When the readout of an
integration begins, the read engine reads the integration's 15 fields through
the table's read port, in the cycles that no pass uses, and pushes them as
words 6 to 20 of the descriptor into the readout FIFO. The packetizer keeps the
descriptor, counts included, in its header memory, a block RAM, until the
closing header has left. The engine takes an integration at most two
retirements after its close and gives it up when the integration four later
opens (section 5.2), long before the integration 32 later rewrites the slot.

Every write to the count table is also made to a mirror, a second block RAM
with its write port on dsp_clk and its read port on sys_clk. The packetizer
reads the counts of the two reset records (section 5.2, rule 5) from the
mirror. It reads only while the DSP reset is held for those records, after
the pass in flight has written its last word, so no write meets the read.

Every closing header takes its counts from the same place as its frame count
and flags: a complete or overrun header from the integration's descriptor, and
an aborted header by the table in the Interface Specification, section 3.3,
which gives zero counts wherever it gives zero frames.

No count is read while another integration adds to it or after another
integration has rewritten it, which rules out the failures below.

* A count read while the next integration adds to it. Each integration adds
  only to its own slot, and the readout reads a slot only after the
  integration's closing record, which follows its last write.
* Counts one frame out of step after a DSP reset. The counts are formed at the
  aligner output over the frames inside the integration, not from records
  queued behind the FFT, so a frame cut short by a reset is counted nowhere.
* A slot reused before its header is built (design review, case Q1). The
  count words are read into the descriptor when the readout of the
  integration begins and travel with it through block RAM, so an overrun
  backlog in the readout FIFO never reads the table.
* A pass that does not fit a frame (case Q2). A frame pass reads 15 fields in
  a 16-cycle window, checked at elaboration.
* A reset record read before its last word (case Q3). The closing record
  follows the last write, and the abort limit is taken only once no pass is in
  flight.
* Reset records replaced by a later DSP reset (case K10). The DSP reset is
  held until the packetizer has walked the limit of its records (section 5.2,
  rule 5), so later resets merge into it.

5 Readout
---------

5.1 Packets
^^^^^^^^^^^

When the last write of an integration has retired in the science correlator,
a dsp_clk read engine reads the finished bank in natural order, spectrum 0 to
7 and bin 0 to 1,023, at most one read every other cycle, and pushes each
54-bit sum, sign-extended to 64 bits, through an EBR FIFO to sys_clk. The
packetizer starts a packet only when the whole packet is in the FIFO and then
supplies a byte every cycle. A packet counts as sent only when the MAC reports
that the last byte of its frame check sequence has left, or that it discarded
the packet while the stream is disabled, and the packetizer starts the next
packet after that report. The sys_clk packetizer sends, per integration,
64 data packets in order of their index p, each carrying spectrum p/8 from bin
128 (p mod 8) on, 128 bins, and then one closing header. A data packet is a
32-byte header followed by 128 big-endian 64-bit words, 1,056 bytes of UDP
payload. The closing header is a 92-byte packet of type complete, aborted or
overrun, the 32-byte header followed by the 15 count fields (section 4.5),
whose index field gives the number of data packets sent for the
integration. The host therefore receives a closing header for every sequence
number, in sequence order, each after its own data packets. The byte layout is
in the Interface Specification, section 3.3.

5.2 Readout rules
^^^^^^^^^^^^^^^^^

The accumulator bank of an integration is the low bit of its sequence number,
so integration k shares its bank with k+2. Every accumulator write takes its
bank from its own tag, never from a bank register. The readout follows the
rules below, which the protocol models (section 10) check.

1. The readout of a bank starts in the cycle after the write of the last bin
   of the last frame of its integration. At most one finished integration waits
   for the read engine, and port A of a finished bank belongs to the readout
   until the bank's next first frame.
2. The read engine pushes whole data packets into the readout FIFO, so no reset
   truncates a packet on the link.
3. When integration k+2 starts to write its bank, a readout of k that is
   still running or waiting is ended as overrun. The science correlator
   announces the first write of k+2 five cycles before the cycle at whose end
   it writes the EBR, and the readout registers the announcement once on
   arrival, so a read presented at the correlator's read port in the cycle the
   read engine sees the announcement or earlier samples the EBR before that
   write. The readout issues no read of the bank from that cycle on, and it
   discards every read return that is not yet part of a committed packet, so
   the packet in progress is discarded and no data written by k+2 reaches a
   packet of k. The data packets already committed still go out. The closing
   header has type 3, flag 12 and the count of data packets sent, and the
   event is counted. The protocol model ends the readout earlier, when k+2
   opens.
4. The packetizer's closing state (the last closed sequence number, the data
   packets sent for the next, the abort limit and its records) is cleared only
   at power-up and changes only on registered inputs, never on the edge of a
   reset. Closing headers go out strictly in sequence order, once each, and a
   closing header is complete (type 1) only after all 64 data packets.
5. On a DSP reset or a PLL A unlock the packetizer closes as aborted (type 2,
   flag 11) every integration from the last closed one up to the last one
   opened before the reset, before it takes any new record. This range
   includes an integration whose last frame was still in the pipeline. The
   sequencer uses up no number without opening it (section 4.1). The limit of
   the range is the last number opened before the reset. It crosses to
   sys_clk in logic that only power-up clears, together with the records of
   the last integration opened before the reset and of the one opened before
   it, the latter only when its number is one less. Each record holds the
   opening fields and, when the integration closed before the reset, its
   frames and flags. The read engine takes the limit once the reset has been
   seen and no count pass is in flight, so a record counts as closed only
   with its counts final (section 4.5). The DSP reset is held (the read engine's
   records_hold at reset_control's synchronizer) from its assertion until the packetizer has walked the
   range and its acknowledgement has crossed back, so nothing opens while the
   limit waits, the records hold still without a copy, and a second DSP reset,
   or any number while sys_clk is stopped, merges into the first. An aborted
   closing header of either record takes its fields from the record and its
   counts from the count mirror (section 4.5), unless the packetizer holds
   the descriptor of that integration. A closing record of the next number
   to close that the packetizer has already taken, with that integration's
   descriptor, is sent before the range with its own type, so a closing
   header that a sys reset cuts off after the limit has arrived goes out
   again unchanged (rule 7).
   The reset waits on the read side of the FIFO until the packetizer has
   finished the record it has begun.
6. On a record of an integration later than the oldest open one, the
   packetizer first closes the older ones as aborted. A record older than the
   next number to close is stale and dropped.
7. On a sys reset the readout FIFO is reset as a whole. The read engine stops
   the integration it was sending, pushes its descriptor and an aborted
   closing record for it and goes on with the waiting one. It also pushes an
   aborted closing record for the last integration whose closing record it had
   pushed, which the packetizer drops as stale when it has already closed
   that integration. An integration whose closing record had not yet been
   taken is therefore closed as aborted even if all its data had left. A
   closing record that the packetizer has taken is kept through the reset, and
   its closing header is sent after the reset if the MAC had not reported the
   end of its frame, with the same type and fields. A data packet whose frame
   end was not reported is not counted as sent. The sys reset reaches the
   packetizer's packet sequence through a two-stage synchronizer.
8. The packetizer takes records at link pace and never waits on the MAC for
   more than one packet time, so a closing record waits about one packet time.

The readout of k can start only when k's last write has retired, one pipeline
latency after k's boundary, and must end when k+2 opens, N frames after that
boundary. The FFT alone takes 1,598 cycles (1.56 frames), so the readout has
about N - 1.6 frames. The fields of an aborted closing header, by the records
the packetizer holds, are listed in the Interface Specification, section 3.3. A closing record of type complete that arrives with
fewer than 64 data packets sent becomes aborted. The readout counts the data
packets sent, the overrun and aborted closing headers sent, and the packets cut
off by a sys reset, and the counts equal what the host receives.

5.3 Link budget
^^^^^^^^^^^^^^^

RGMII runs at 1 Gb/s, 8 ns per byte. The shortest integration sets the load.
The figures below count every byte on the wire for one integration at
N = 122.

==================================  ===========  ==============
Item                                Data packet  Closing header
==================================  ===========  ==============
Preamble and start delimiter        8            8
Ethernet header                     14           14
IPv4 header                         20           20
UDP header                          8            8
Packet header                       32           32
Count fields, 15 x 4 bytes          0            60
Sums, 128 x 8 bytes                 1,024        0
Frame check sequence                4            4
Inter-frame gap                     12           12
Bytes on the wire                   1,122        158
Packets per integration             64           1
Bytes per integration               71,808       158
==================================  ===========  ==============

One integration therefore takes 71,966 bytes, 576 us of link time, against an
integration of 122 x 8.192 us = 999 us, of which about 986 us remain after
the pipeline latency (section 5.2). The link is busy 58% of the time,
576.1 Mb/s on the wire for 524 Mb/s of sums, and the readout has about 410 us
to spare before it would overrun. The count fields cost 60 bytes (0.48 us) an
integration. The transmitter alternates between control frames and stream
packets when both wait, so even a register response of the largest size (334
bytes on the wire) after every stream packet adds at most 65 x 2.7 us =
174 us, and the readout still finishes within 750 us.

6 Calibration
-------------

6.1 Sweep
^^^^^^^^^

A sweep steps the tone over K points per sideband, USB tones first. K is set by
the host in the calibration register POINTS. For each point the sequencer sends
the point's synthesizer word through the SPI master, skips the settling time in
whole frames, counted from the first frame that starts after the word has been
sent, accumulates the next M frames in both calibration correlators (tag
cal_acc, with cal_first on the first), and hands the point to the solver four
frames after the last accumulated frame, when its bins have left both
correlators. The next point's word is sent at the end of the last accumulated
frame and settles while the solver works, but its accumulation waits until the
solver has released the previous point. The first point of a sweep accumulates
without a release, except that it waits for the release of the previous sweep's
last point, so the solver never reads a window that a new sweep is overwriting.
After the last LSB point the tone-off word is sent and the settling time is
waited again. The sweep then ends.

The tones are bin-centred, so all of a tone's power falls in one bin. The
tone table holds, for each sideband s and point index i, the low 16 bits of
the point's synthesizer word and the point's expected bin e(s, i), the bin at
which its tone appears in the spectrum of its own sideband. The sequencer
sends the word and hands the expected bin to the solver with the point
(section 6.6), so the solver's windows follow the table that drives the
synthesizer, and the tones need not be evenly spaced. The host loads the
table through the calibration register TABLE_DATA.

A start is checked against the table before the sweep begins. For each
sideband, USB first, and each i from 0 to K - 1 in order, e(s, i) must meet
both rules below.

* 2 <= e(s, i) <= B - 3, so that the solver's window of five bins (section
  6.3) is never clamped.
* e(s, i) >= e(s, i - 1) + 5 for i >= 1, so that the windows of one sideband
  never overlap and the peak bins rise strictly, as the interpolation needs.

The first entry in this order that breaks a rule refuses the start with
status 2, and no word is sent. SWEEP_CONTROL then shows the refusal, the
rules that entry breaks and its address (Interface Specification, section
5.6) until the next start. A table that was never written holds zeros, which
the check refuses. The check reads one entry a cycle, so a start is answered
about 2K dsp_clk cycles (at most 2.1 us) later than other register words.

At full size (B = 1,024) the expected bins lie in 2 to 1,021. K = 128, the
largest value of POINTS and the size of the solver's point store, needs a
span of 127 x 5 = 635 bins, so every K from 2 to 128 fits, for instance with
e(s, i) = 4 + 8 i. At 64 bins the bins lie in 2 to 61, which holds at most
12 points.

The model's full-size sweep uses K = 64 tones at e(s, i) = 8 + 16 i in both
sidebands, a settling time of 16 frames and M = 128 frames, 2 x 64 x
(16 + 128) = 18,432 frames or 151 ms of tone, with a tone of 600 counts
amplitude at the ADC. At about 35 dB of tone to noise per bin and frame,
M = 128 puts the noise term near -60 dB.

The synthesizer words are 24 bits, sent MSB first in SPI mode 0 with a clock
half period set by the host in dsp_clk cycles (6 by default, 10.4 MHz), and
the synthesizer is assumed to latch a word when chip select rises. A tone
point's word is the upper 8 bits of the POINT_PREFIX register, a register
address common to every point (assumed synthesizer format), followed by bits
15:0 of the point's tone table entry. The tone-off word is a register of its
own. The host sets the synthesizer up and turns its output on with raw words
before the sweep. The SPI master runs on dsp_clk and finishes any word it has
started, also through a DSP reset. syn_miso passes a two-flop synchronizer. It
is sampled at the dsp_clk edge that launches each rising syn_sclk edge, one
half period after the falling edge that shifted it out, and the bit reaches
the received word two cycles later, before the word ends, so SPI_WORD reads
the whole word once the SPI master is idle.

6.2 Tone flag
^^^^^^^^^^^^^

The tone flag sets flag 7 of every integration that overlaps it. It is held in
a register that no reset clears. It rises with any word sent to the
synthesizer other than the tone-off word (a point word or a raw word) and
falls at the end of the settling time's last whole frame after the tone-off
word has been sent. Aborts and resets lead to the tone-off word as follows.

* An abort written by the host during a sweep or a raw word, or a solver
  reset during a sweep, ends it after the SPI word in progress and sends the
  tone-off word.
* An abort written while idle sends the tone-off word, which is how the flag
  is cleared after the raw words that turned the synthesizer on.
* An abort written while the tone-off word is sent or settles has no effect,
  since that word is already on its way.
* After a DSP reset the sequencer starts in a recovery state and sends the
  tone-off word first whenever the flag is set.

The frames in which the synthesizer settles after the off word are therefore
always flagged, and a sweep cut off by a reset never leaves a tone in the data
unflagged.

6.3 Solver
^^^^^^^^^^

The solver runs on solver_clk and computes exactly what the model computes
(model/ssbmodel/solver.py), which the RTL must match bit for bit. Below,
rs(x, k) = (x + 2^(k-1))>>>k rounds half up (x << -k for k <= 0), sat17 clips
to [-65,536, +65,535], bitlen(x) is the bit length of a non-negative x and
ls(x) is bitlen(x) for x >= 0 and bitlen(-x-1) for x < 0. A tone in one
sideband measures the coefficient of the other sideband's output, so the USB
tones give C_L points and the LSB tones C_U points. For each point and
polarization the solver works on the four calibration sums II, QQ, IQ_re and
IQ_im as follows.

1. Window. Read bins start to start + 4, with start = max(0, min(e - 2,
   B - 5)) and e the point's expected bin.
2. Peak. Take the offset o (0 to 4) with the largest QQ, the lowest offset on
   a tie. The point's bin is start + o. II is not used.
3. Acceptance. The point is taken when QQ > 0, QQ>>>(2 log2 B - 4) is at
   least the minimum power per frame (MIN_POWER) times M, the frames
   accumulated for the point, and the point's bin start + o is e.
   Otherwise it is refused (section 6.7). A refused point is not divided
   and is stored with its valid bit low and a zero coefficient, and steps 4
   to 6 do not apply.
4. Normalization. sD = bitlen(QQ) - 17 and d = QQ shifted right by sD
   (left by -sD), truncating, so d lies in [2^16, 2^17). sN =
   max(ls(IQ_re), ls(IQ_im)) - 17 and n = IQ shifted the same way (floor), so
   n_re and n_im fit 18 bits signed.
5. Reciprocal, r about 2^33 / d. The seed is SEED[d[15:11]], with SEED[i] =
   rs(2^34 / (65,536 + 2,048 i + 1,024), 1), from 129,056 for i = 0 to 66,052
   for i = 31. Two iterations follow, each t = d r, e = rs(2^33 - t, 11) and
   r = min(r + rs(r e, 22), 131,071). The result is within 0.515 of
   min(2^33 / d, 131,071) for every d.
6. Coefficient. P = -(n r) per component and C = sat17(rs(P, 18 + sD - sN)),
   which is 0 when the shift is 35 or more. C is -IQ / QQ at the scale 2^15.
7. Store. The point is written at address {polarization (bit 8), coefficient
   sideband (bit 7), index (bits 6:0)} of a 512 x 72-bit store in two EBRs, as
   bit 44 valid, bits 43:34 bin, 33:17 C_re and 16:0 C_im, bits 71:45 zero.

After the last point the solver interpolates each polarization and sideband
over its points p_0 to p_K-1, whose bins rise strictly, into every bin b of
the idle bank.

* b <= bin(p_0) takes C(p_0) and b >= bin(p_K-1) takes C(p_K-1). The band edges
  are held, not extrapolated.
* Between points i and i+1, L = bin(p_i+1) - bin(p_i) and bits = bitlen(L).
  The step, about 2^26 / L, is r(L << (17 - bits)) << (10 - bits) from the
  same reciprocal unit. A running sum adds the step once per bin past p_i, the
  weight is w = rs(sum, 10), and C = sat17(C_i + rs((C_i+1 - C_i) w, 16)) for
  each component.

The solver then raises bank-ready with the new set ID. The order in which the
bins are written is free, since only the contents of the bank are defined.
The solver's sets carry the ID {1, count}, where count is 1 for the first set
after power-up and counts up by one per finished set. Only power-up clears the
count, so no ID is given out twice after a reset until the count wraps after
32,767 sets. Host-loaded sets use IDs with bit 15 clear, which nothing
checks.

Each point message carries the point's expected bin from the tone table and
M. The solver takes MIN_POWER and M when it takes the first point of a sweep
from its message register, and holds the threshold, MIN_POWER times M, for
the sweep. Points must come in order, USB 0 to K-1 and then LSB 0 to K-1,
with the sweep's parity. A point out of order ends the sweep and is still
released, an abort message ends the sweep of its parity, and only the last
point of a live, in-order sweep in which no point was refused and no window
was read during an accumulation starts the interpolation. In simulation one
point takes 358 solver_clk cycles (5.7 us) from its message to its release,
and writing a full bank takes 27,354 cycles (438 us). The first point of a
sweep waits up to 16 cycles more while the threshold is formed, one bit of M
a cycle.

6.4 Sideband rejection
^^^^^^^^^^^^^^^^^^^^^^

The bit-exact model must show at least 35 dB of sideband rejection in 95% of
the 1,024 bins after one sweep, on a receiver with gain and phase imbalance,
and the RTL must match the model bit for bit on the same inputs. The model's
receiver has Q-to-I gain errors of 0.3 to 1.2 dB and phase errors of 4.6 to
10.4 degrees across the band, which vary with sideband and frequency. The
rejection at bin k is the ratio of the wanted to the unwanted combiner output
for a noiseless bin-centred tone at bin k in the wanted sideband. The run
record "Model sideband rejection after one calibration sweep" (make rejection,
seed 2026, full size) gives the figures below.

===  ========  =================  ===============  ==========  ===============
Pol  Sideband  Worst, bins 1 to   5th percentile   Median      Bins at 35 dB
               1,023 (dB)         (dB)             (dB)        or more
===  ========  =================  ===============  ==========  ===============
A    USB       50.6               62.6             68.1        99.9%
A    LSB       51.8               62.7             68.0        99.9%
B    USB       49.5               60.0             66.2        99.9%
B    LSB       51.0               61.7             67.6        99.9%
===  ========  =================  ===============  ==========  ===============

Bin 0 carries DC, where the two sidebands cannot be told apart, and is the one
bin below 35 dB. The identity coefficients give 19.3 to 21.2 dB at the 5th
percentile and no bin at 35 dB.

6.5 Coefficient banks
^^^^^^^^^^^^^^^^^^^^^

Each combiner holds two banks, each of 1,024 bins x 2 sidebands x 34 bits
(four EBRs). Port A reads on dsp_clk and port B, on solver_clk, is shared by
the solver and the host load. The banks have one owner at a time:

* the combiner owns the active bank,
* the idle bank is owned by the solver, by the host, or by a pending swap.

The bank state register holds the active bank, the set ID of each bank and the
swap-pending bit. It sits in dsp_clk and only power-up clears it, so a DSP
reset keeps the coefficients in use and their ID. The rules below were
checked by the protocol models (section 10). In the models the set ID of a
bank being written reads as invalid, and the RTL keeps the old ID instead
(rules 3 and 7).

1. A take is granted only when no writer holds the idle bank, no swap is
   pending and no bin tagged with the idle bank lies between the aligner tag
   and the combiner's coefficient read, FFT included, all judged in the same
   dsp_clk cycle. Because the bin stream has no gaps, this is the same as
   requiring that the bank of the tag being issued and the banks that both
   combiners are reading differ from the idle bank. The bank manager on
   solver_clk judges it from one coherent snapshot of these fields, taken in a
   single dsp_clk cycle, and grants nothing before the first snapshot after a
   solver reset has arrived. The snapshot cannot go stale before the grant,
   because only a pending swap can change the tag bank and only the owner can
   make a swap pending. After its bank-ready the owner keeps the bank until a
   snapshot shows the swap pending or committed.
2. A writer asks for the idle bank and the grant names the bank, because the
   idle bank can change between the request and the grant. A refused take is
   answered at once. The solver retries, and the host's request is refused.
3. Taking the idle bank does not change its set ID. The ID keeps the value of
   the set that the bank last held until bank-ready writes the new ID, and
   the owner field of the bank state shows that the bank is being written.
4. Port B accepts a write or a bank-ready only from the current grant holder.
   One from a writer whose grant a reset withdrew is refused and changes
   nothing.
5. Bank-ready writes the idle bank's set ID and sets the pending bit in one
   dsp_clk cycle. A bank-ready that arrives while a swap is pending, or that
   names the active bank, breaks the ownership rule. It is dropped and sets
   STICKY_FLAGS bit 16. A bank-ready still in its crossing when a reset of
   rule 7 comes is lost, and the bank stays discarded with the pending bit
   clear.
6. At the next boundary the swap, the new active bank and its set ID commit
   together, the new integration latches the bank and the ID, and every frame
   of it carries the bank in coef_bank. The combiner reads the bank named in
   the tag, so a swap never splits a frame, even while the FFT still holds the
   previous integration's last frame.
7. A DSP reset, a PLL A unlock and a solver reset each withdraw any grant,
   discard the partly written idle bank and keep the active bank, both set IDs
   and the pending bit. The discarded bank keeps the set ID of the set it held
   before, although its contents are partly overwritten, and it is not
   combined until a later bank-ready makes it active again. A pending swap
   commits at the first boundary after the reset.
8. At power-up bank 0 is active and both set IDs are 0. Both banks hold the
   ideal set (C_U = +j, C_L = -j) from the bitstream, so the sidebands are
   separated, to the hybrid's own balance, before the first set is loaded.

An integration therefore uses one coefficient set, its header carries that
set's ID, and the combiner never reads a bin that is being written. A host
bank-ready write can set the pending bit and still be answered with status 2
when the solver domain resets before its acknowledge returns. The host then
reads the bank state (pending bit and idle set ID) to learn whether its set
was taken, which works when its set ID differs from the one the bank held
before.

6.6 Calibration hand-off
^^^^^^^^^^^^^^^^^^^^^^^^

The calibration correlators have one owner at a time, the sequencer while it
accumulates a point and the solver's read engine while it fetches windows.

1. The sequencer hands a point to the solver four frames after the point's
   last accumulated frame, when its bins have left both correlators, and does
   not start the next accumulation until the solver has released the point.
2. The read engine starts a window only while the correlators are not
   accumulating and no other window is in progress.
3. A solver or DSP reset aborts the sweep, the accumulation and the read engine
   and empties the solver's FIFO together, since the crossing is reset as a
   whole, so no bin of an aborted window reaches a later read. The bins of a
   window arrive in order, once each.

The point message is the sequencer's report that the correlators are free,
and the solver's release is its request to accumulate the next point, which
it sends only when its read engine is idle. The messages cross between
dsp_clk and solver_clk as whole words and carry the fields below.

=========  =====  ===================================================================
Message    Bits   Contents
=========  =====  ===================================================================
point      6:0    point index
           7      sideband of the tone, 0 USB, 1 LSB
           8      first point of the sweep
           9      last point of the sweep
           10     sweep parity, which toggles with every sweep
           11     abort. Every other bit is zero except the parity, and no release
                  follows.
           21:12  expected bin of the point, e(s, i) from the tone table
           37:22  M, the frames accumulated for the point (ACCUMULATE_FRAMES)
release    6:0    point index
           7      sideband of the tone
           8      sweep parity
=========  =====  ===================================================================

The solver answers every point message with one release of the same index,
sideband and parity, and the next accumulation waits for the release that
matches the point handed over last. An abort ends the sweep of its parity in
the solver, and the sequencer sends it only when the aborted sweep had started
and the solver is not itself in reset.

6.7 Refused points
^^^^^^^^^^^^^^^^^^

A point is measured from a tone that the sweep assumes is present at the
table's bin. When the synthesizer has lost lock, or its output is off, the
window holds noise only, and when a table entry names a bin other than the
one its word puts the tone in, the window holds the tone off its expected
bin or not at all. The solver refuses such a point by the rule of section
6.3, step 3, and a sweep with a refused point never becomes a coefficient
set.

* Below the minimum power. The peak's QQ is not positive, or
  QQ>>>(2 log2 B - 4) is below MIN_POWER times M. A missing tone leaves a
  noise peak, which fails this test and, four times in five, the bin test as
  well.
* Off its bin. The peak lies at start + o other than e. A table entry that
  is 1 or 2 bins from the tone's bin fails this test alone, and one further
  off leaves the tone outside the window, as for a missing tone.

A refused point is stored with its valid bit low and released like any
other, so the sequencer runs the sweep to its end, with every point measured,
the tone-off word sent, the tone flag held as in section 6.2 and the sweep
counted as completed in SWEEP_COUNTS. At the sweep's last point the solver
finds that a point was refused and ends the sweep there. It does not request
the idle bank, interpolate or raise bank-ready, and the set count does not
move, so the next set the solver finishes carries the next ID in sequence.
The bank state is left as it was: the active bank, both set IDs and the
pending bit keep their values, and the integrations go on with the active
set and carry its ID in their headers. The idle bank is never taken for a
refused sweep, so nothing of that sweep is written to either bank, and the
idle bank keeps its contents and set ID, for example the previous set or a
host-loaded set whose swap is still pending, which commits at its boundary as
usual. The next sweep in which every point is taken interpolates into the
idle bank and swaps at the first boundary after its bank-ready, as in section
6.5. No header flag marks a refused sweep, so the host learns of it from
SOLVER_STATUS and from SET_IDS, which still show the old set. The sequencer
does not watch syn_lock (SWEEP_CONTROL bit 5), so a lock lost in mid-sweep
shows only as refused points.

The minimum power is compared at the scale of a full-size FFT. A bin-centred
tone's power in its bin grows with B^2, so the shift, 16 at 1,024 bins, drops
by 2 for each halving of B, and one MIN_POWER value stands for the same tone
at the ADC at every FFT length. The noise in a bin grows only with B, so a
short FFT has less tone to noise. QQ is a sum over M frames, so both the tone
and the noise grow with M. The threshold is therefore MIN_POWER times M, and
one MIN_POWER value, a power per frame, serves every M.

The default of MIN_POWER follows from the model's levels, which the table
below gives as QQ>>>(2 log2 B - 4) and, per frame, in MIN_POWER units (make
solver-levels, scripts/solver_levels.py, seed 1000, with the receiver of
section 6.4 and the 600-count tone of section 6.1). The tone columns are the
peaks of the windows over both sidebands and polarizations, and the noise
peak is the largest QQ more than three bins from the tone.

=====  ====  =======  ========  =========  =====  ==========  ==========
B      M     Points   Weakest   Strongest  Noise  Weakest     Noise peak
                      tone      tone       peak   tone per    per frame
                                                  frame
=====  ====  =======  ========  =========  =====  ==========  ==========
1,024  128   40       72,517    214,815    12     566.5       0.094
1,024  16    88       9,049     28,456     2      565.6       0.125
1,024  1     88       564       1,788      0      564.0       0.000
64     16    48       9,403     28,511     37     587.7       2.312
64     8     48       4,916     14,135     22     614.5       2.750
64     1     48       555       1,729      7      555.0       7.000
=====  ====  =======  ========  =========  =====  ==========  ==========

Per frame at full size, the weakest tone lies 37.8 dB above the highest noise
peak at M = 128. MIN_POWER powers up at 8, close to the geometric mean of the
two (7.3), so the threshold at the model's M of 128 is 1,024. It is then 18.5
dB under the weakest tone and 19.3 dB over the highest noise peak. At full
size the power-up value passes the model's tone by 18.5 dB or more and refuses
its noise peak by 18.1 dB or more at every M in the table, M = 1 (the power-up
ACCUMULATE_FRAMES) included, and the host need not change it with M. At 64
bins the noise per frame is higher: the power-up value refuses the noise peak
by 4.6 to 5.4 dB at M of 8 and 16 but by only 0.6 dB at M = 1, so a short FFT
at M = 1 can let a missing tone through on another seed. The testbench sweeps
(M = 8 at 64 bins, M = 16 at full size) pass the power-up value by 18.9 dB and
18.5 dB.

The solver reports refusals in SOLVER_STATUS (Interface Specification,
section 5.5). The count and the first refused point belong to the sweep in
progress, or to the last sweep once it has ended, and are cleared when the
solver takes the first point of a sweep. The outcome field describes the last
sweep that ended, as listed below.

=======  ===============  ========================================================
Outcome  Name             Set when
=======  ===============  ========================================================
0        none             no sweep has ended since the last solver reset
1        written          the solver raised bank-ready for the sweep's set
2        refused          the sweep's last point was released with a refused
                          point in the sweep, or after a window read during an
                          accumulation, and no bank was requested
3        ended early      the sweep ended without its last point: an abort
                          message, a point out of order or a cancelled window
=======  ===============  ========================================================

A sweep's figures are final once SOLVER_STATUS shows neither a sweep in
progress (bit 24) nor a bank being written (bit 25) after the sweep's last
point has been released (SWEEP_CONTROL bit 6 clear with the sweep engine
idle). A refused sweep reaches that state at its last release, and a taken
sweep when its bank-ready has been raised. The solver first waits for the idle
bank to be free (section 6.5). A pending swap holds it until the next
integration boundary, at most one integration (10 s at the largest N) and the
pipeline latency, and a bank that the host owns holds it until the host
finishes or releases it, which has no bound. Writing the bank then takes
27,354 solver_clk cycles (438 us at full size). A solver reset, which a DSP
reset and a PLL A unlock also assert, clears SOLVER_STATUS. MIN_POWER keeps
its value through every reset but power-up.

A sweep in which a window was read while a calibration correlator
accumulated, which the hand-off of section 6.6 excludes, is refused in the
same way at its last point, even when every point was taken. SOLVER_STATUS
bit 21 shows it, with the outcome refused and possibly no refused point
counted.

The first refused point is the first in sweep order: USB tones before LSB
tones, indices rising, and polarization A before polarization B of the same
point. Both reasons of that point are reported, so bits 10 and 11 of
SOLVER_STATUS can both be set.

The refusal cannot be undone by the host. SOLVER_STATUS is read only, MIN_POWER
is taken once per sweep at its first point, and no register clears the
count of a sweep in progress, so a sweep with a refused point never swaps.
The bit-exact model applies the same rule (model/ssbmodel/solver.py, refusal),
bit for bit, and its sweep result carries SOLVER_STATUS and no set for a
refused sweep.

7 Resets and clock loss
-----------------------

Each clock domain has its own reset, asserted asynchronously and released
synchronously, and each can be reset alone. A crossing FIFO or handshake is
reset as a whole, so a reset on either side holds both sides until both have
seen it. No port accepts a transfer while the logic behind it is in reset. The
effect of each reset alone is given below.

==============  ===========================================  =============================================================
Domain          Reset by                                     Effect
==============  ===========================================  =============================================================
capture i       host command, loss of adc_dco[i] seen by     the gearing reset is pulsed for 7 ctrl_clk cycles, and the
                the ctrl_clk monitor                         capture is released once the clock has run 512 ctrl_clk
                                                             cycles (10.24 us) without a stop. A clock still absent
                                                             then gets another pulse. The crossing FIFO is reset as a
                                                             whole, input i loses its
                                                             placement and its valid bit clears, and it locks and is
                                                             placed again (section 3). The other inputs run on.
dsp             host command, PLL A unlocked                 every DSP unit and the solver are reset. Aborted headers
                                                             are sent (section 5.2). The bank state, the sequence
                                                             counter, the tone flag and the host's settings are kept.
                                                             The time base waits for a PPS edge again, the seconds
                                                             clear and the time is unverified. All inputs are placed
                                                             again.
solver          host command, dsp reset, PLL A unlocked      a running sweep is aborted and the tone-off word sent. The
                                                             idle bank is discarded (section 6.5).
sys             host command (1 ms after its acknowledge),   frames in flight are dropped and counted. The register
                PLL B unlocked                               service and the bus master take the reset only between
                                                             requests: a request that executes runs to its last word
                                                             and is kept, and its response is not sent. The service
                                                             keeps its sequence number and response. The readout
                                                             FIFO is reset, the integration being sent is closed as
                                                             aborted, and a closing header cut off is sent again.
                                                             The PHY is not reset, because only power-up and a
                                                             PHY_RESET write pulse phy_reset_n (section 11).
receive         host command, loss of rgmii_rxc seen by      frames in flight are dropped and counted.
                its monitor
control         host command (1 ms after its acknowledge),   the register bus and the flash updater restart, and the
                configuration                                ADC counters and the system block's SCRATCH clear. A
                                                             flash command in progress is cut off with chip select
                                                             raised at once, and a program or erase that the flash
                                                             has accepted completes inside the flash. The updater
                                                             then runs its start-up sequence (section 8.2), whose
                                                             status polls keep FLASH_STATUS bit 0 set until the
                                                             flash is idle. The ADC clock monitors, the ADC block
                                                             settings, the alignment state and lock decisions, the
                                                             watchdog, the keep-alive, the reboot, the delayed
                                                             resets, the PHY management block and the other
                                                             domains run on, so no input loses its lock or
                                                             placement.
==============  ===========================================  =============================================================

The clock monitor of an ADC divides cap_clk by 16 and samples the divided
clock in ctrl_clk, whose edges are 64 ns apart at 125 MHz. The clock is lost
when no edge is seen for 16 ctrl_clk cycles (320 ns). The gearing reset is
only ever pulsed, because holding it would stop cap_clk and the clock could
then never be seen to return.

The state below is cleared only at power-up, so that no domain reset changes
it: the coefficient bank state, the integration sequence counter, the host's
settings of the timing, calibration, network and ADC blocks, the stored
alignment state of every input with its lock decision, the ADC clock
monitors, the sticky flags, the tone flag, the packetizer's closing state,
the register service's kept sequence number and response, the link counters,
the watchdog, the confirm bit, the keep-alive and the delayed reboot and
resets of the system block, and the whole PHY management block with its
frames and reset pulse.

Every register request completes in ctrl_clk. A request to a block whose domain
is in reset, whose PLL is unlocked or whose clock is absent is answered with an
error at once when the bus sees that state. A request already in a crossing is
answered with an error when the domain enters reset, or when the target has
been silent for 256 ctrl_clk cycles (coefficient block), 1,024 ctrl_clk cycles
(timing and calibration blocks) or, at the bus, 4,096 ctrl_clk cycles (81.92
us). The time-out asserts the crossing's reset, asynchronously, no later than
the error answer, so a clock that returns later cannot execute a request that
was already answered, and a late acknowledge cannot be taken for a later
request. The register bus thereby never waits on a domain that cannot answer,
and status reads, flash update and reboot stay available with the reference
absent.

8 Configuration flash and boot
------------------------------

8.1 Images
^^^^^^^^^^

The configuration flash holds two images. The golden image is the same top
level built without the DSP units. It runs the host link, the register bus,
the system and network register blocks, the flash updater and the PHY
management block from the 50 MHz
oscillator alone, so it answers ARP, register requests and flash updates
whatever the state of the reference and the ADCs. The primary image is the
full spectrometer. The flash updater writes only the primary and user data
regions and refuses any erase or program inside the golden region or the
jump sector. The golden image is written once, at commissioning, through
JTAG.

8.2 Flash map
^^^^^^^^^^^^^

The flash map below assumes a 128 Mbit (16 MiB) SPI flash with 64 KiB erase
sectors, because the ECP5 boot address covers 24 bits and must be 64 KiB
aligned. Each image region is sized for the largest uncompressed image of the
device, so either image fits whether it is compressed or not.

========  ========  =========  =============================================================
Start     End       Size       Contents
========  ========  =========  =============================================================
0x000000  0x2FFFFF  3 MiB      golden image from 0x000000, read at power-up, the rest erased
0x300000  0x5EFFFF  2.94 MiB   primary image from 0x300000, the rest erased
0x5F0000  0x5FFFFF  64 KiB     update record of the primary image in its first 16 bytes,
                               the rest erased
0x600000  0xFEFFFF  9.94 MiB   user data (stored coefficient sets and alignment states,
                               written by the host)
0xFF0000  0xFFFEFF  63.75 KiB  reserved, erased
0xFFFF00  0xFFFFFF  256 B      jump to 0x000000 in its first 58 bytes, the rest erased
========  ========  =========  =============================================================

The reserved part of the top sector stays erased, because the flash updater
protects whole sectors and the jump sector is written with the golden image at
commissioning.

An uncompressed LFE5U-85F image holds the 13,294 configuration frames of the
device, each of 1,136 bits (142 bytes) followed by a 2-byte CRC and a dummy
byte, 145 bytes a frame, and 2,318 bytes of initialization for each EBR that
the design uses. The sizes below were measured by packing the routed
configurations of the I/O skeleton and of the golden image (run records "I/O
skeleton place and route" and "Golden image build") again without
--compress. The skeleton, which uses no EBR, is 99 bytes longer than its
frames (preamble, commands and trailer), and the golden image is longer than
the skeleton by exactly its two EBR initializations. The primary image was
packed compressed only (run record "Release 1.0 sign-off run"), so its
uncompressed size is derived from its 138 EBRs.

========================  ====  ==================  ===============  ================
Image                     EBR   Uncompressed        Compressed       Source
========================  ====  ==================  ===============  ================
I/O skeleton              0     1,927,729 bytes     not used         packed
Golden                    2     1,932,365 bytes     348,849 bytes    packed
Primary                   138   2,247,613 bytes     1,298,845 bytes  derived, packed
Largest image, all EBRs   208   2,409,873 bytes     not applicable   derived
========================  ====  ==================  ===============  ================

The image part of the primary region, 3,080,192 bytes, therefore holds the
largest uncompressed image with 670,319 bytes to spare, and the primary image
with 832,579 bytes.

The last sector of the primary region holds the update record, which gives
the length and the CRC of the image that was written. It takes the first 16
bytes of sector 0x5F0000 as four 32-bit words, most significant byte first.

======  ======  ===================================================================
Offset  Field   Value
======  ======  ===================================================================
0       magic   0x53534255 ("SSBU")
4       length  image length in bytes, 1 to 3,080,192
8       CRC     CRC-32 of the length bytes from 0x300000 (IEEE 802.3 polynomial,
                reflected, initial value and final XOR 0xFFFFFFFF, as in zlib)
12      seal    bitwise complement of length XOR CRC
======  ======  ===================================================================

The record is erased first when an update starts and programmed last, only
after the whole image has been programmed and read back and its CRC computed
by the host. A power cut at any point of an update therefore leaves the record
erased, or partly programmed, or describing bytes that are no longer in the
flash. The flash updater enforces the order. It refuses program and erase in
the image sectors (0x300000 to 0x5EFFFF) until the record sector has been
erased, since the updater's last reset, by an erase that ended without error,
and again from the next program in the record sector. An update is
thereby always preceded by a record erase, in either image.

A check of the primary image reads the 16 record bytes. It fails with "no
record" unless the magic and the seal hold, and with "length out of range"
unless the length is 1 to 3,080,192. It then reads the length bytes from
0x300000 in one read transfer, computes their CRC-32 and compares it with the
record's, which gives "valid" or "CRC mismatch". Each byte takes 35 ctrl_clk
cycles (0.7 us), so the compressed primary image of 1,298,845 bytes is
checked in 0.91 s and the largest length in 2.16 s. The golden image checks
at every start of its flash updater, after power-up and after each control
reset, and either image checks on host command. The result lasts until the
updater's next reset or the next program or erase accepted in the primary
region (0x300000 to 0x5FFFFF), which clears it. A REBOOT in the golden image
is accepted only while the result is "valid" (section 8.4). The CRC-32 misses
a changed image with a probability of 2^-32, and it does not prove that the
image configures: the bitstream's own checks still apply (section 8.4, step 6).

The flash updater reads the flash's JEDEC ID (opcode 0x9F) at every start,
before the check. Of its three bytes (manufacturer, memory type, capacity) the
manufacturer and the capacity byte are used. The flash is supported when the
manufacturer byte is neither 0x00 nor 0xFF, so that a device answers, and the
capacity byte is 0x18. The capacity byte is log2 of the size in bytes in the
usual serial NOR parts, so the rule accepts exactly the 16 MiB part of the
flash map. With any other ID every program and erase is refused and a check
ends as "flash not supported". A smaller part wraps its addresses at its size,
so a write to the primary region or the user data would land in the golden
image. A larger part cannot be reached above 16 MiB with 3-byte addresses, so
the jump written at 0xFF0000 would not lie in the top sector of the part,
where a failed configuration looks for it (section 8.4, step 6), and a
fallback would read erased flash. Larger parts stay refused until the jump
location on them is confirmed (section 8.5).

The capacity rule is decided once, from the ID read in the start-up sequence,
and holds until the updater's next reset. FLASH_COMMAND 4 reads the ID again
and shows it in FLASH_ID, but does not change the rule, so a read disturbed by
noise cannot refuse every program and erase until the next reset, nor open a
flash that the start-up read refused.

The flash updater starts in the same way after power-up and after each
control reset. It polls the flash status until the busy bit is clear, reads
the JEDEC ID and, in the golden image only, checks the primary image.
FLASH_STATUS bit 0 is set from the first cycle after the reset until this
start-up sequence ends, so a program or erase that a control reset cut off
inside the flash keeps the bit set until the flash has finished it. The bit
is kept by the status polls, not by state that survives the reset. A command
written during the sequence is refused as one written while busy.

8.3 Packing
^^^^^^^^^^^

Both images are packed by ecppack from the routed configuration. The options
below were read from the Project Trellis source of ecppack: --bootaddr takes a
64 KiB aligned address, writes its bits 23:16 into the image's BOOTADDR word
and sets the multi-boot bit of control register 0. --freq selects the master
SPI clock from 2.4, 4.8, 9.7, 19.4, 38.8 and 62.0 MHz, --spimode selects
fast-read, dual-spi or qspi reads, --compress compresses the frames and
--background sets the background reconfiguration bit. The boot address of an
image is the image that the next PROGRAMN pulse loads (section 8.4), so each
image points at the other.

=========  =========================================================  ===============
Content    Command                                                    Make target
=========  =========================================================  ===============
golden     ecppack --compress --spimode fast-read --freq 38.8         make golden
           --bootaddr 0x300000 golden.config golden.bit
primary    ecppack --compress --spimode fast-read --freq 38.8         make release-pack
           --bootaddr 0x000000 primary.config primary.bit
jump       written by Python, not by ecppack, as the 64 KiB sector    make golden-jump
           0xFF0000 with the jump at sector offset 0xFF00
=========  =========================================================  ===============

Every seed of the full-size place and route also writes its routed
configuration, and make release-pack packs the committed seed's once that
seed's own timing has passed. Fast-read at 38.8 MHz is chosen because the quad modes
need the flash's WP and HOLD pins, which the design drives as outputs and the
board pulls up, and because 38.8 MHz leaves margin on the flash's read timing
(assumed part). The largest image, 2,409,873 bytes, takes 0.50 s to read at
that clock, and the compressed golden image 0.07 s. --background is not used,
since the flash updater reaches the flash through USRMCLK and user pins, not
through the configuration port.

The jump is not produced by ecppack, and ecpmulti neither writes a jump nor
takes an address of zero. It is the jump bitstream that Project Trellis generates for a golden
image jump: 16 bytes of 0xFF, the preamble 0xFFFFBDB3, four bytes of 0xFF, a
control register write (0x22 and seven zero bytes), the JUMP command 0x7E with
three zero bytes, the SPI read opcode 0x03 and the 24-bit address 0x000000,
and 18 bytes of 0xFF, 58 bytes in all.

8.4 Boot sequence
^^^^^^^^^^^^^^^^^

ECP5 dual boot falls back to a golden image only when configuration fails, so
an update that configures but does not answer on Ethernet would never be left.
The device therefore powers up into the golden image, starts the primary image
only on host command, and the primary image returns to the golden image by
itself unless the host confirms it in time. An image loaded through PROGRAMN is
read from the boot address stored in the image that is running, so the golden
image always leads to the primary image and the primary image always leads
back to the golden image.

1. At power-up the device reads the golden image from address 0x000000. The
   golden image answers on Ethernet, reads the flash ID and checks the primary
   image against its update record (section 8.2), with FLASH_STATUS bit 0 set
   until the check ends. It never starts the primary image by itself.
2. To update, the host waits for FLASH_STATUS bit 0 to clear, erases the record
   sector, erases and programs the image sectors through the flash updater and
   reads the whole image back to compare it. Only then does it program the
   record and run a check, which must report the image valid.
3. The host writes the reboot command in the golden image. The command is
   refused unless the last check found the primary image valid. Otherwise the
   golden image drives programn_out low 1 ms after the acknowledge, and the
   device reconfigures from the golden image's boot address, 0x300000.
4. The primary image starts its watchdog from configuration. Unless the host
   writes the confirm key within 60 s (system register WATCHDOG), the watchdog
   expires, and from then on the system block refuses every request. It
   drives programn_out low 1 ms after the expiry, so that the refusal of a
   late confirm key reaches the host first, and the device reconfigures from
   the primary's boot address, 0x000000, the golden image. An image that
   configures but cannot answer on Ethernet is thereby left within 60 s. Only
   power-up clears the watchdog, so a control reset neither restarts nor
   stops it.
5. Once confirmed, the primary image runs until a reboot command or the
   expiry of its keep-alive, either of which returns to the golden image, or
   a power cycle, after which the host starts it again.
6. When the primary image fails to configure (CRC error, wrong ID), the ECP5
   dual boot fallback applies. The jump sector at the top of the flash points
   at 0x000000, so a fallback through it loads the golden image. If the device
   instead stays unconfigured, it stays so until the next power cycle, which
   boots the golden image from 0x000000. The check of step 3 keeps an erased
   or half-written region out of this case, so it is left to an image that
   was written whole and still does not configure.

The watchdog stops once the image is confirmed, so a host link that fails
later would leave the primary image running until a power cycle. The
keep-alive covers that case. It is off after power-up, and the host enables it
with a time T of 10 to 65,535 ms (system register KEEPALIVE). A shorter time
is refused, because it would expire in the 1.1 ms that the host waits after a
control reset. Every word that reaches the ctrl_clk register bus reloads it,
whatever its block, and requests to the network block alone, which is served
in sys_clk, do not. When T x 50,000 ctrl_clk cycles pass without such a word,
it expires and takes the watchdog's path: the system block refuses every
request from the expiry, and programn_out goes low 1 ms later, once the flash
updater is idle. The host therefore reads a register (IMAGE, for instance)
more often than T, with room for its own retries and for the 1.1 ms it waits
after a control reset. Only power-up clears the keep-alive, whether confirmed
or not.

The watchdog, the keep-alive and the reboot command run on ctrl_clk from the
oscillator, so they work with the reference absent. They run inside the
image they supervise, so a fault that stops ctrl_clk or a build that loses the
PROGRAMN pin stops them with the host link. Only a supervisor outside the
FPGA could return such an image to the golden image, and none is built. programn_out is only ever pulled low or
released, so the board pull-up holds PROGRAMN high while the device
reconfigures and its pins float.

PROGRAMN is never pulled while the flash updater runs a command, because a
device that reconfigures during a program or erase reads a busy flash, fails
to configure and reads the jump sector from the same busy flash. The reboot
command is refused while a command runs, and a reboot that falls due during
one, from the watchdog or from a reboot command accepted before the command
started, waits for its end, at most 10.74 s. The golden image refuses the
confirm key, and the register service's replay protection does not survive a
reconfiguration, so a host that got no answer reads which image runs before
it retries the reboot command or the confirm key. The cycle rules are given
in the Interface Specification, section 5.1.

8.5 Assumptions of the boot design
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The Lattice sysCONFIG usage guide and the dual boot technical note for the
ECP5 could not be read for this specification. The points below are taken from
the Project Trellis tools (ecppack and ecpmulti sources and their multi-boot
example) and from public descriptions of ECP5 multi-boot, and must be confirmed
on the board before the first field update.

* A PROGRAMN pulse makes the device read the image at the BOOTADDR of the
  running image, while power-up always reads address 0x000000.
* When an image fails to configure, the device follows a jump command at the
  top of the flash, or else stays unconfigured until a power cycle. Which of
  the two happens, and the exact jump location, are not confirmed.
* The flash is a 128 Mbit part with 64 KiB sectors that supports fast-read at
  38.8 MHz, and the configuration pins select master SPI boot. Its JEDEC ID
  gives the capacity as log2 of the size in bytes in its third byte, as the
  parts of the usual makers do. A part that codes its capacity otherwise, or
  a larger part, is refused by the rule of section 8.2, and the rule must be
  changed for it.
* The minimum low time of PROGRAMN is met by the 256 ctrl_clk cycles (5.12 us)
  for which the design drives programn_out low.

9 Sizes and margins
-------------------

9.1 Counter widths
^^^^^^^^^^^^^^^^^^

The counters below are sized from their largest value.

=========================  ===================  ======  ==================================================
Counter                    Largest value        Bits    Note
=========================  ===================  ======  ==================================================
seconds                    2^32 - 1             32      136 years
ticks                      124,999,999          27      2^27 = 134,217,728
frames of an integration   1,220,703            21      2^21 = 2,097,152
saturated samples          2,499,999,744        32      2^32 = 4,294,967,296 (section 4.5)
frames with a flag         1,220,703            32      the width of the header field
integration sequence       2^32 - 1             32      wraps after 49.7 days at N = 122
frame number in the tag    255                  8       low bits only, for checking
register request sequence  65,535               16      compared for equality only
coefficient set ID         65,535               16
calibration frames M       65,535               16      a point's sums stay below 2^47
mod-25 cycle counter       24                   5
=========================  ===================  ======  ==================================================

9.2 Crossing FIFO depths
^^^^^^^^^^^^^^^^^^^^^^^^

The capture crossing FIFO of each input holds 64 entries. Before an input is
placed, the aligner empties the FIFO as fast as it fills, so the level seen in
dsp_clk stays within the write pointer's synchronizer latency, two to three
entries. Placing the input then stalls the FIFO for up to 24 cycles. The
occupancy that the write side sees is higher still by the read pointer's
synchronizer latency of two to three cycles. The largest occupancy is
therefore about 24 + 3 + 3 = 30 entries, which nearly fills a 32-entry FIFO and
would leave the level check of section 3.5 (1 entry of tolerance) and the
drift of the capture clock's phase no room. With 64 entries the FIFO never
fills in normal operation, and a full FIFO means a fault (a missing read side
or a lost clock), which the valid bits and the loss causes report.

9.3 Memory and multipliers
^^^^^^^^^^^^^^^^^^^^^^^^^^

An EBR holds 18 Kbit, 1,024 x 18 or 512 x 36. The budgeted EBR and multiplier
counts below are derived from the memory sizes and products of each unit. The
counts of the built design are those of the synthesis report of the full-size
run.

==================================  =====  ==============  ===============  =============================================
Unit                                Count  EBR per unit    MULT18X18D       Derivation
==================================  =====  ==============  ===============  =============================================
ADC capture and lane alignment      4      0               0                FIFO in LUT RAM
Real 2048-point FFT                 4      12              16               delay lines above 64 words, twiddle ROMs and
                                                                            reorder buffer, with four multipliers for each
                                                                            of three twiddles and the split stage
Sideband combiner                   2      8               6                2 banks x 1,024 bins x 2 sidebands x 2 parts
                                                                            of 17 bits, one 1,024 x 18 EBR per part
Science correlator                  1      48              14               2 banks x 8 spectra x 3 EBRs of 1,024 x 18
                                                                            per 54-bit spectrum
Calibration correlator              2      12              7                4 spectra x 3 EBRs
Coefficient solver                  1      2               4                512 points x 72 bits, two 512 x 36 EBRs
Ethernet, UDP, register bus,        1      4               0                receive FIFO, readout FIFO, register
readout                                                                     service buffer
Timing, integration and tone        1      0               0
sequencer
Total                                      142 of 208      108 of 156
==================================  =====  ==============  ===============  =============================================

The device has 83,640 LUTs, 208 EBRs and 156 MULT18X18D. The budget is
46,500 LUTs (56%), 142 EBRs (68%) and 108 multipliers (69%).

Yosys maps every memory with the EBR output register off (REGMODE NOREG), so
the EBR's clock-to-output, 4.1 ns at speed grade 8, and the route to the
first fabric register share one cycle. The RTL registers each EBR read once
more in fabric wherever the read data travels. After synthesis,
scripts/ebr_outreg.py moves that register into the EBR: a port in true
dual-port mode whose every used output bit drives exactly one flip-flop, on
the port's clock, with the enable tied high, no set or reset and a reset
value of 0, is switched to REGMODE OUTREG and the flip-flops are removed.
The cycle behaviour is unchanged and the clock-to-output becomes 0.7 ns. Ports
in 36-bit pseudo dual-port mode, with a read reset or with an output-register
enable are left as mapped. The list of rewritten ports is written beside the
netlist; at full size the accumulators of the science and calibration
correlators, the combiners' coefficient RAMs, and in each FFT the split
stage's buffer and twiddle ROM and the twiddle ROM of one complex stage are
rewritten (112 ports); the FFTs' delay lines and other twiddle ROMs, the
readout FIFO, the register service's buffer and the solver's point store are
in 36-bit mode or feed logic and are left as mapped. Place and route, the netlist smoke test and the
block RAM model check all use the rewritten netlist; the golden image is
built without the rewrite.

10 Protocol models
------------------

The ownership, ordering and replay rules of the coefficient banks, the
calibration accumulators, the science accumulator banks with their readout
and the register service were model-checked in Murphi (Rumur) before their RTL
was written. The models are in formal/murphi and run with make model, outside
CI. The run record "Murphi protocol models" gives the commands, the state
counts and the planted faults. The models, their sizes and what each leaves
out are as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Model
     - Size
     - Left out
   * - messages
     - 2 banks of 2 bins, 2 frames an integration, 2 frames between the tag
       and the combiner read, one calibration point, a window of 2 bins and a
       solver FIFO of 2
     - the host read-back of a bank, the second combiner, the tone commands
       and settling time, K and M above one, and the bit-level handshakes
       (a 2-entry FIFO). Each reset is one atomic step, and a PLL A unlock is
       the same step as a DSP reset.
   * - messages_readout
     - 2 frames an integration, 2 frames in flight, 2 data packets, a readout
       FIFO of 2 records, sequence numbers modulo 16
     - time (two rules stand for the rates), header contents other than type,
       sequence number and data packet count, the packet bytes and the register
       traffic on the link. The counts are one token a slot (the integration and
       its frames added), read by the engine when it takes an integration and
       from the mirror for the reset records. Count slots are taken modulo 4
       (32 in the design). Resets apply while at most 4 integrations are open.
   * - messages_register
     - sequence numbers modulo 4, 2 packets held each way by a network that
       loses, duplicates and reorders them
     - read requests, malformed and multi-word requests, the loss of the kept
       response at power-up, and the race between the asynchronous crossing
       reset and a target clock that returns in the same cycle. The 4,096-cycle
       timer fires only with the request still in the crossing and the target
       without clock.
   * - pipeline
     - 3 bins a frame, a read-to-write depth of 2 cycles, 2 frames an
       integration, one FFT register between the tag and the combiner
     - resets, the calibration correlator (the same read-add-write structure),
       the second combiner, seven of the eight spectra and the solver_clk
       crossing of the coefficient writer

The runs found the faults below in the rules as first written, and the rules
of sections 5.2, 6.5, 6.6 and 7 and of the register service (Interface
Specification, section 3.2) are the ones that passed.

* A register service that executes every request whose sequence number
  differs from the kept one executes a write twice when the network delivers a
  late copy of request k after request k+1 has executed. Only the kept
  sequence number plus one is now executed, and other numbers are dropped.
* A register service that forgets its kept response at a sys reset executes a
  retried write twice. The kept state is now cleared only at power-up.
* A bus time-out that answers the error before the crossing is reset lets a
  returning clock execute the answered request.
* A packetizer that lags without bound overflows the one-entry queue of
  finished integrations. The packetizer now takes records at link pace.
* After a sys reset the read engine must close the integration it was sending,
  or that integration is only closed when a later record arrives.
* With no more bins in a frame than the accumulator's read-to-write depth, the
  accumulator reads a bin while its previous write is in flight. The design
  has no bypass, so every frame must hold more bins than that depth, which the
  RTL asserts at elaboration (64 and 1,024 bins are far above it).
* A combiner that reads the active bank register instead of the tag splits a
  frame at the swap, because the FFT still holds the previous frame's tail.
* A host write in flight when a reset withdraws the grant lands in the next
  owner's bank unless port B checks the grant.

Each counterexample is a case of the top-level testbench, listed below at the
short size (64 bins, N = 4 frames unless stated).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Sequence
     - Check
   * - TB-1
     - N = 200. The host loads set 7 into idle bank 1 and raises bank-ready.
       Before the boundary a one-point sweep ends and the solver asks for the
       idle bank.
     - The solver is refused until the boundary. The next header has set 7
       and matching spectra. The solver gets bank 0 only after the last bin
       tagged bank 0 has left the combiners.
   * - TB-2
     - Bank 1 active with set 12. A DSP reset (and separately a PLL A unlock)
       halfway through the solver's interpolation into bank 0, and the same
       with a host load holding the bank.
     - Bank 1 stays active with set 12 and pending 0, bank 0 has no owner
       and keeps its old ID, aborted headers follow, and a new sweep becomes
       active one boundary after its bank-ready.
   * - TB-3
     - Just after a swap to bank 1, with the old frame still in the FFT, the
       host asks for the idle bank.
     - Refused until both combiners have read the last bin tagged bank 0. The
       old frame is combined with its own set.
   * - TB-4
     - The host takes bank 1, a solver reset follows, a sweep's solver takes
       bank 1, and the host's first write arrives during the solver's writes.
     - The host write is answered with status 2 and changes nothing. The
       solver's set is intact at the next boundary.
   * - TB-5
     - The link is stalled so that k's readout is not done when k+2 opens.
     - Overrun header for k with the count of packets sent, no data of k+2 in
       k's packets, k+1 complete, overrun counted.
   * - TB-6
     - A sys reset after one data packet of k, and two sys resets in a row.
     - k closed as aborted with index 1, no further packet of k, k+1 complete.
   * - TB-7
     - A DSP reset a few cycles after the boundary from k to k+1.
     - Aborted headers for k and k+1 in order, the next integration is k+2,
       no sequence number twice or missing.
   * - TB-8
     - A write with seq 1 sent twice, then seq 2, then the second copy of
       seq 1.
     - The late copy is neither executed nor answered and is counted. The
       write with seq 1 ran once.
   * - TB-9
     - A flash write with seq 5 executes, its response is lost, a sys reset
       follows and the host retries seq 5.
     - The kept response is returned and the write ran once.
   * - TB-10
     - A write to a dsp_clk register, dsp_clk stopped before the target takes
       it, restarted after the error answer, then a write to another dsp_clk
       register.
     - The first write never takes effect, the second completes with its own
       data, and ctrl_clk registers answer meanwhile.
   * - TB-11
     - Back-to-back frames with a product in every bin and no gap between
       integrations.
     - The sums equal the model.
   * - TB-12
     - A product in a late bin of k's last frame, followed by k+1 with no gap.
     - k's readout equals the model, and k+1's first frame overwrites only its
       own bank.
   * - TB-13
     - Bank-ready shortly before a boundary, so the swap commits while the FFT
       holds the previous integration's last frame.
     - Every bin of that frame uses the old set and every bin of the new
       integration the new set, with matching IDs in the headers.
   * - TB-14
     - A solver reset (and a DSP reset) with part of a window in the solver
       FIFO, then a new sweep.
     - The new window receives its own bins in order, no bin of the aborted
       one, and the tone-off word is sent.

11 PHY management
-----------------

The host link works at 1000 Mb/s, full duplex only, and a PHY left to its
straps can negotiate a slower link or stop answering, which would leave a
remote instrument dark with no way to see why. The PHY management block
therefore drives the PHY's clause 22 management interface and its reset pin
in both images (Interface Specification, section 5.9).

After power-up and after every PHY reset pulse the block waits 50 ms and then
writes the PHY's advertisement (register 4) with no 10 or 100 Mb/s ability,
its 1000BASE-T control (register 9) with full duplex only, and its control
register (register 0) to enable and restart auto-negotiation. It then reads
registers 1, 5 and 10 every millisecond and resolves the link, the
negotiated speed and the duplex into PHY_STATUS, whose bit 5 tells the host
whether the link can carry the host link. The host can read and write any
PHY register between the block's own frames and pulse the PHY reset for
10 ms.

The block is cleared at power-up only, and it resets and stops nothing else.
A PHY reset and a link that is down or slower than 1000 Mb/s full duplex are
only reported in PHY_STATUS and counted in PHY_COUNTS. While the link is down
the readout goes on and its packets are lost on the wire, as with a cable
pulled out, and a host that sees link losses or PHY resets in PHY_COUNTS
knows that integrations sent meanwhile may be missing.
