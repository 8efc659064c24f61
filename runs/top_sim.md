# Top-level testbench runs

## 1 Bench

The testbench drives ssb_top only through its pins. Four ADC models send samples from stimulus files written by
tb/top/stimulus.py (the model's receiver noise with one tone in each sideband), indexed by the absolute sample
number, so every input shares one time base. Slot n starts at n x 4 ns plus the ADC clock phase, the DCO is
centred in each bit, and the marker is a 5 MHz square wave on the reference grid. Board skews of 0, 0, 1 and 1
samples are used throughout. The RGMII host model sends frames with preamble and FCS, checks every frame it
receives (preamble, FCS, length, addresses, IPv4 header and checksum, identification) and writes every UDP
payload with its arrival time to a capture file. scripts/top_check.py reads the capture and recomputes every
unflagged integration with the bit-exact model from the stimulus, at the pin slot that the time-stamp rule gives.
The calibration scenarios play tone segments that follow the synthesizer words instead (section 9).

CI builds the top at LOG2_BINS 6, N_MIN_FRAMES 4, TICKS_PER_SECOND 12,500 (100 us seconds) and POR_LOG2 10,
and runs integrations of 96 frames, the shortest whose readout (8 packets, 40 us on the wire) fits.

## 2 CI run

`make sim-top` on this machine (15 cores), from a clean build folder, took 5 min 42 s of wall time, of which
45 s was the Verilator build. A full-size check ran beside it. The scenarios run in parallel.

| Scenario    | Content                                                                    | Sim time  | Wall   | Result |
|-------------|----------------------------------------------------------------------------|-----------|--------|--------|
| basic       | host loads sets 257 and 258 into the idle bank, two swaps at boundaries     | 1,331 us  | 110 s  | fail (fault 1), pass after its fix |
| link        | ARP, bad FCS, runts, receive error, malformed, replay, late copy, busy, host stall, overrun at N = 4, flash write retried (TB-5, TB-8, TB-9) | 1,900 us | 91 s | pass |
| resets      | capture 0 and 3, solver, receive, sys, dsp and control resets in mid-stream, a request after each | 3,781 us | 276 s | fail (fault 2) |
| clock_loss  | ADC 2 clock absent 30 us, relock, offsets and flags                         | 700 us    | 44 s   | pass |
| dropout     | 10 DCO periods missing on ADC 1, one on ADC 3 (R17, D1)                     | 650 us    | 48 s   | pass |
| drift       | ADC phases drifting +/-300 ps, oscillator +80 ppm, PHY clock -60 ppm        | 1,650 us  | 140 s  | pass |
| r1          | six start-phase patterns of the four CLKDIVF, gearing reset each time       | 2,100 us  | 134 s  | pass |
| r2          | PPS_OFFSET 0, 7, 13, 24 with a DSP reset each, inputs returning in four orders | 2,200 us | 144 s | pass |
| r3          | ADC 1 marker stepped 800 ps at a time through a sample boundary, relock each | 1,900 us | 121 s  | pass |
| r8          | two PPS missing, one extra, one 24 ns late                                  | 1,500 us  | 108 s  | pass |
| ref_absent  | 10 MHz reference stopped with a timing write in flight (D4, TB-10)          | 950 us    | 65 s   | pass |
| tb6         | sys reset after the first data packet, then two in a row (TB-6)             | 880 us    | 71 s   | pass |
| tb7         | DSP reset 19 to 31 cycles after a boundary (TB-7, R12)                      | 960 us    | 81 s   | pass |
| banks       | DSP reset while the host holds the idle bank, then a new load (TB-2 host variant, TB-4 without solver) | 2,000 us | 141 s | pass |

The summary line was `14 passed, 2 failed` (the two scenarios above, plus the checker's self-test against
tests/cases/top_b6_* and its refusal of a corrupted capture, both passed). In every passing scenario each
unflagged integration equalled the model bit for bit, for example

    top_check r2: 20 of 20 unflagged integrations equal the model bit for bit (40 closed)
    top_check r2: time-stamp rule holds exactly: pin slot = stamp - 2 x (6 + delay_i) samples on every input and integration

The stamp-to-pin offset was 36 samples (capture latency 6 cycles plus the delay of 12) in every scenario. In
r2 the delays became 11 after two of the DSP resets and the data moved with them, as the rule says.

## 3 Faults found in the RTL

1. The coefficient RAMs (rtl/combiner/coef_bank_ram.sv) have no power-up contents, against the specification
   (section 6.5, rule 8: both banks hold the ideal set under ID 0). In basic, every integration before the
   first host load (seq 17 to 30, set 0, unflagged) matches no alignment, while every integration of the
   loaded sets matches. With the ideal set written into both banks by the testbench (+coef_power_up), all 24
   unflagged integrations match. Fix: initialize both banks to the ideal set, which Yosys carries into the EBR
   initialization. The RTL has since been fixed this way, and basic then passed without help (105.7 s
   simulation, every unflagged integration bit-exact). Until then the other scenarios ran with the ideal set
   written by the testbench, a workaround now removed.
2. A control reset (RESETS bit 8) drops the placement of all four inputs: STATUS reads 0x1115 (measuring, loss
   cause 1) and the next integrations carry flags 0x040F. The specification (section 7) says the other
   domains run on. Fix: the clock monitors must not hold or pulse the capture logic when they restart with the
   clock present, or the specification must list the relock. RESETS bit 8 itself is not in the interface table.
3. The status lamps differ from the interface (section 2.4): led[1] is image_confirmed (placed expected),
   led[2] is all inputs valid (time verified expected), led[3] is a heartbeat (golden image expected, 0 here).
   Found by reading ssb_top; no scenario checks the lamps yet.

## 4 Findings on the specification

* After PLL A relocks (ref_absent), the data sit one cycle earlier than the time-stamp rule with the same
  capture latency: the implied latency is 7 cycles instead of 6 on every input. The PLL model restarts its
  output on a reference edge, so dsp_clk can return half a cycle shifted against the ADC clocks, as a real
  PLL with CLKI_DIV 2 can. The inputs stay aligned with each other. The rule "does not depend on the reset
  timing" therefore holds for DSP resets (r2, resets, tb7) but not across a reference loss.
* In a capture-only bench with different CLKDIVF start phases the delays of inputs on one pin slot differed by
  one (12 and 11), which would make the per-input rule wrong by one cycle. At the top level (r1) the delays
  stayed equal, so this was not seen there.
* An aborted closing header for the integration that was open at a DSP reset carries zero fields (tb7, seq 24
  and 25), although the packetizer had its opening record.

## 5 Check of the checker

A passing capture with one sum changed by one is refused (`sums do not equal the model`). A copy of ssb_top
with input 3 delayed by one cycle before its FFT (build/sim_top/fault) fails the dropout scenario with
`they equal the model with input 3 moved by -2 samples and all inputs by 0`.

## 6 Not run

| Case                         | Reason |
|------------------------------|--------|
| TB-1, TB-2 (solver), TB-4 (solver part), TB-14, R13, D2 | not run in the runs of section 2, since the ADC models then played fixed files; run since in the calibration scenarios (sections 9 and 10) |
| Full-size sweep and rejection | still running at the time of writing (section 12) |
| TB-3                         | the window between a swap and the last old bin is under 1 us, shorter than the register path |
| TB-11, TB-12, TB-13          | no case of their own: every basic and banks integration is back to back with products in every bin, and each swap commits while the FFT holds the last old frame; the sums match on both sides |
| Access in the first cycle after a reset | requests follow each reset as fast as the host can send; the landing measured inside was 8 ns (receive), 398 ns (capture), 621 ns (solver), 3.5 us (dsp), 20 us (sys, control) after the release |
| Golden image watchdog (D3)   | not built into a scenario; `make sim-top-golden` runs the link cases on the golden top only |

## 7 Outputs after reset

`make sim-top-xcheck` fails because Icarus 13.0 cannot compile the design:

    rtl/net/net_rgmii_rx.sv:87: syntax error          ('{default: '0} assignment pattern)
    rtl/system/flash_updater.sv:90: sorry: "inside" expressions not supported yet.

With those two lines rewritten in a copy, elaboration aborts at rtl/combiner/sideband_combiner.sv:94
(`tag[1].coef_bank`, `assert: elab_expr.cc:2677`), and the same construct appears about 27 more times in the
aligner, register master and science correlator. As a two-state stand-in the target runs the same bench in
Verilator under two random initial states; the output traces from 40 us to 44 us after power-up were equal.

## 8 Full size

`make sim-top-full` builds the top at LOG2_BINS 10, N_MIN_FRAMES 122 and TICKS_PER_SECOND 125,000 (1 ms
seconds) and runs the basic scenario with N = 122 over a stimulus of 2^21 samples an ADC. This run had the
ideal power-up set written by the testbench (fault 1, since fixed). The host loads set 257 and then set 258, 8,192 words each in
256 requests of 32 words, while the stream runs. The run took 30 min 24 s of wall time for 19.6 ms of device
time (about 16 us a second) and a 58 s check, on a prebuilt binary (the build takes about 4 min):

    PASS  basic       simulation 1218.6 s (exit 0), check  58.1 s (exit 0)
    top_check basic: stamp-to-pin offset found on seq 1: 34 samples (17 cycles), unique within +/-16 samples, board skews [0, 0, 1, 1]
    top_check basic: 18 of 18 unflagged integrations equal the model bit for bit (19 closed)
    top_check basic: time-stamp rule holds exactly: pin slot = stamp - 2 x (6 + delay_i) samples on every input and integration
    PASS  checker rejects a corrupted capture: bin 5 of one data packet changed by one, checker exit 1

The 18 integrations cover set 0 (10), set 257 (7) and set 258 (1), 64 data packets and a closing header
each. Here the delays were 11 and the offset 34 samples, with the same capture latency of 6 cycles as at 64
bins. An earlier full-size run stopped on a time limit of the bench that did not scale with N, and had played
only the first 2^18 samples of each file. Both are fixed.

## 9 Calibration path at the top level

The calibration scenarios play what the synthesizer is told to produce. tb/top/tone_segments.py writes, for a
named tone plan, the tone table (TABLE_DATA words with the expected bin in bits 25:16 and the synthesizer word
in bits 15:0) and one looping ADC segment per table entry: the model's receiver (model/ssbmodel/receiver.py,
with its gain and phase imbalance, sky and amplifier noise) with a bin-centred tone of 600 counts at the
entry's frequency, quantized to 12 bits and a whole number of frames long. Segment 0 holds the receiver's
noise without tone. The synthesizer model (tb/top/synthesizer_model.sv) takes register 0x01 as
the tone's offset from the LO (two's complement, 250 MHz / 65,536 a step, negative for the lower sideband)
and register 0x02 bit 0 as the output enable. After every latched word it keeps its old output for its
settling time and then takes the new one, with syn_lock low in between, so the tone-off word leaves the tone
in the data for the whole settling time. All four ADC models switch segment at one stimulus sample index a
few samples ahead of the switch, each sample index taken modulo the segment length, and every switch is
written to the capture. The checker replays exactly those segments through the model.

The plans are listed below. The synthesizer settles in 350 ns at 64 bins and 100 us at 1,024 bins, inside
the settling frames less the pin-to-aligner latency.

| Plan  | Bins  | K  | Expected bins           | M   | Settling frames | Tone segment | Used by |
|-------|-------|----|-------------------------|-----|-----------------|--------------|---------|
| short | 64    | 4  | 8, 24, 40, 56           | 8   | 2               | 8 frames     | cal, cal_abort, cal_banks (K = 2) |
| max   | 64    | 12 | 2 + 5 i, 2 to 57        | 8   | 2               | 8 frames     | cal_max |
| full  | 1,024 | 64 | 8 + 16 i, 8 to 1,016    | 128 | 16              | 16 frames    | cal_full (make sim-top-cal-full) |

Every scenario starts from the host: POINTS, ACCUMULATE_FRAMES, SETTLE_FRAMES, TONE_OFF_WORD, POINT_PREFIX and
the table are written and the table read back, raw words set the frequency and turn the output on, and
SWEEP_CONTROL starts the sweep. The host then waits for a solver set (ID bit 15) to become active with no swap
pending. Probes (tb/top/probes.svh) write every frame at the aligner output with its tag and the tone flag of
any of its cycles, the solver's point messages and releases, every window word at the solver's input, every
write at its coefficient port, its grants and bank-ready, and the bank that each combiner reads.
scripts/top_calibration.py, called by scripts/top_check.py, checks the following.

* Each accumulation is M whole frames and is handed to the solver 4 frames after its last frame. It holds at
  the pins only the settled segment of its point, and it starts no earlier than the settling frames after the
  frame in which its word was sent.
* Each point message carries the table's bin, the window starts at the model's window start for that bin,
  and all 20 words of both windows equal the model's calibration sums of the frames the probes name, placed at
  the pins by the time-stamp rule.
* The model's solver, fed with those windows, gives every point, and its interpolation gives every
  coefficient that the solver writes, each bin of the bank at least once. The set ID counts 0x8001 upward.
* Every integration after the bank-ready equals the model with the solver's set under its ID, and no combiner
  reads the bank that the solver holds between its grant and its release.
* Flag 7 of an integration is the OR of the tone flag over its frames. The tone flag is set in the frame in
  which the first word after idle starts and in every frame from there to the end of the settling frames
  after the tone-off word, it falls exactly at that end, and it is set in no other frame except the one
  before the first word's frame, which the check allows because the flag rises a few cycles before chip
  select falls. No frame with a tone at the pins is without it.
* After every reset that cuts a sweep the next word started is the tone-off word.

The scenarios that exercise the path are listed below.

| Scenario  | Content |
|-----------|---------|
| cal       | the host takes the idle bank and a solver reset withdraws it, a sweep of plan short, the host's DATA write and take refused while the solver writes (TB-4), the swap to 0x8001 |
| cal_max   | starts refused for an empty table, for K = 13 with bin 62 and for two bins 4 apart (status 2, no SPI word, SWEEP_CONTROL bits 8 to 10 and 31:24 as the interface gives), then the largest sweep the table rules allow at 64 bins, K = 12 |
| cal_abort | a solver reset and a DSP reset in mid-sweep (D2), then each again inside a window read (TB-14: the solver reset timed from the latency measured on the first, the reference stopped 300 ns after a window request), then a sweep that completes |
| cal_banks | N = 200. The host's set 257 waits for its boundary while a sweep of K = 2 ends, and the solver is granted only after the swap (TB-1). A DSP reset by command and a PLL A unlock in the middle of the solver's interpolation (TB-2), then a sweep whose set is active one boundary after its bank-ready |
| cal_full  | plan full at 1,024 bins, the swap, then a comb of noiseless tones in every bin of one sideband, for each sideband, played through the new set (section 12) |

## 10 Run with the calibration scenarios

This run is of commit 8c10361 (the solver taking its expected bins from the tone table, the time stamp
referred to the marker, the control reset without relock) with the testbench as described here, built at
LOG2_BINS 6 in build/topcal/c8c_b6 and run two scenarios at a time beside the full-size run on a loaded machine
(load average 10 to 23), so the wall times are about 1.5 to 2 times those of section 2. In `make sim-top` the
four new scenarios run beside the others on 12 jobs, and the longest, cal_banks, needs about as long as
resets, so the target should stay near 7 minutes. That was not measured on a quiet machine.

| Scenario    | Sim time  | Wall   | Result |
|-------------|-----------|--------|--------|
| basic       | 1,330 us  | 228 s  | pass |
| link        | 1,162 us  | 208 s  | pass |
| resets      | 3,781 us  | 597 s  | pass, every input placed after the control reset |
| clock_loss  | 539 us    | 82 s   | pass |
| dropout     | 638 us    | 92 s   | pass |
| drift       | 589 us    | 306 s  | pass |
| r1          | 1,523 us  | 243 s  | pass |
| r2          | 1,926 us  | 287 s  | pass, PPS_OFFSET 0, 7, -5 and 12 |
| r3          | 1,473 us  | 217 s  | pass |
| r8          | 1,424 us  | 200 s  | pass |
| ref_absent  | 848 us    | 111 s  | pass, stamp rule exact across the reference loss |
| tb6         | 883 us    | 100 s  | pass |
| tb7         | 866 us    | 100 s  | pass |
| banks       | 1,783 us  | 240 s  | pass |
| cal         | 883 us    | 99 s   | pass |
| cal_max     | 1,277 us  | 182 s  | pass |
| cal_abort   | 1,710 us  | 211 s  | pass |
| cal_banks   | 2,574 us  | 313 s  | pass |

The summary line was `23 passed, 0 failed`: the 18 scenarios, the checker's self-test, its refusal of a
corrupted data packet and of the three corrupted calibration captures below. Every unflagged integration of
every scenario equals the model bit for bit at the slot the time-stamp rule gives.

The calibration checks gave, for example,

    top_check cal_max: calibration: 48 windows and 24 points of 24 handed over equal the model bit for bit, 256 coefficient writes equal the model's interpolation, solver sets ['0x8001']
    top_check cal_max: tone flag: 567 frames carried a tone at the pins, every one flagged; 0 frames without a pin slot (not checked)
    top_check cal_max: tone flag: set in every frame from the first word to the end of the settling frames after the tone-off word and in no other, over 1 episodes
    top_check cal_abort: window at 989438 ns cut by a solver reset after 6 words
    top_check cal_abort: window at 1044734 ns cut by a dsp reset after 5 words
    top_check cal_abort: calibration: 34 windows and 17 points of 19 handed over equal the model bit for bit, 256 coefficient writes equal the model's interpolation, solver sets ['0x8001']
    top_check cal_abort: sweep cut by the solver reset at 560771 ns: the next word was the tone-off word, 2.4 us later
    top_check cal_abort: sweep cut by the dsp reset at 1045151 ns: the next word was the tone-off word, 34.0 us later
    top_check cal_banks: set solved from the sweep ending at 1430638 ns cut by a dsp reset after 17 coefficient writes
    top_check cal_banks: set solved from the sweep ending at 1779822 ns cut by a dsp reset after 29 coefficient writes
    top_check cal_banks: bank ownership: no combiner read the solver's bank during any of its 4 grants

After the reference stop the tone-off word comes 34 us after the reset, because the DSP domain stays in reset
while the reference is absent and the sequencer sends the word from its recovery state. The synthesizer keeps
its tone meanwhile, and the flag stays set over it. In cal_banks the TB-1 order was seen as the case asks: the
host's bank-ready at 1,022 us, the sweep's last release at 1,102 us, the swap at 1,111.2 us and the solver's
grant 0.16 us after it.

resets passes unchanged: the control reset leaves every input placed, and 66 of 66 unflagged integrations
equal the model, so the known miss of tests/known_misses.txt no longer applies.

An earlier run of all 18 scenarios on a copy of the working tree taken before that commit (with the aligner
as committed before it, because the working copy then stopped every scenario 1.75 us after power-up on its own
assertion "phase_ahead out of step with phase") passed 17 of them. ref_absent failed on integration 25 (flags
0x0200), whose sums sat 10 samples from the rule's slot: the PPS_OFFSET write of 5 that the reference stop
interrupts had been answered with status 0 and applied from the next integration, but the testbench wrote its
event only after the read-back 180 us later, so the checker took the offset as 0. The event now carries the
time of the write, and the checker tries every PPS_OFFSET value that a write could have put in force at the
integration's start. The rerun passed, with the rule exact across the reference loss and with PPS_OFFSET 5 and
then 0:

    top_check ref_absent: 10 of 10 unflagged integrations equal the model bit for bit (25 closed)
    top_check ref_absent: time-stamp rule holds exactly: first sample = M - 2 x PPS_OFFSET + 2 x (TPS x (seconds - s) + ticks), M = PPS sample + 0, on every matched integration

The checker refused one corrupted copy of a passing calibration capture of each kind below. run_scenarios.py
makes them after every run that includes a calibration scenario.

| Corruption                                         | Checker's first failure |
|----------------------------------------------------|-------------------------|
| one window word changed by one                     | `point 0/0 pol 0: window bin 6 reads (1063, 2489, 288, -425), the model's sums are (1062, 2489, 288, -425)` |
| one coefficient write changed by one               | `coefficient write at 620254 ns, pol 0 sideband 0 bin 0: (-4652, 29997), the model gives (-4652, 29996)` |
| the tone flag cleared in one accumulated frame     | `frame 989 at 526418 ns (seq 25) has the tone of segments [1] at the pins and no tone flag` |

## 11 Time stamp referred to the marker

Section 4.3 of the Spectrometer Specification now gives the time stamp at the ADC pins, from the marker: the
first sample of an integration is sample R + 2 x (TPS x (seconds - s) + ticks) of an input, with
R = M - 2 x PPS_OFFSET and M the marker sample of the marker edge nearest the PPS edge of second s.
scripts/top_check.py checks exactly that. In the testbench the PPS edge lies 3 ns after the reference grid and
the marker edge 1 ns after it, inside the window of the sample that starts on the grid (from the DCO falling
edge 1 ns before the slot to the next one), so M is the PPS sample itself. The checker takes M from the sums of
the first matched integration and fails unless every matched integration gives the same M and that M is the
one the testbench's marker gives. In every scenario above the offset found was 0 samples and the rule held
exactly, for example

    top_check r2: time-stamp rule holds exactly: first sample = M - 2 x PPS_OFFSET + 2 x (TPS x (seconds - s) + ticks), M = PPS sample + 0, on every matched integration

The stamp is pin-referred only when an input is valid in the first sample pair, so the spacing check of
consecutive stamps now skips integrations with flags 0 to 3 all set: before the first placement their stamps
step by 250 or 275 cycles instead of 256, as the rule with D = 12 gives. The earlier findings of section 4 on
the capture latency after a PLL A relock (7 cycles instead of 6) no longer reach the stamp. r2 now writes
PPS_OFFSET values inside -12 to +12 (0, 7, -5, 12), since 13 and 24 are refused.

## 12 Full-size sweep

`make sim-top-cal-full` builds the top at LOG2_BINS 10 and runs cal_full with plan full: the specification's
sweep of K = 64 tones a sideband at bins 8 + 16 i and 16 settling frames, with M = 128 in the plan as first
written (18,432 frames of tone, 151 ms) and M = 16 since (4,096 frames, 33.6 ms), the swap to the solver's set, two clean integrations with it, and then for each sideband a comb of
noiseless tones in bins 1 to 1,023 of that sideband (Schroeder phases, 1,900 counts peak at the ADC, one frame
long) for four integrations. The checker computes the rejection of each bin from the science spectra of the
first integration that lies wholly in a comb, as the ratio of the wanted sideband's XX (pol A) or YY (pol B)
to the other sideband's, each at least 0.25 counts squared a frame, and prints it beside the model's
single-tone rejection with the same set. It fails when fewer than 95% of the 1,024 bins reach 35 dB. The comb
gives a median of 640 counts a bin at the FFT output of input 0 (160 at the lowest bins, behind the DC
block), so the measurement ends near 60 dB, well above the 35 dB it is held to.

The measurement was tried at 64 bins with plan short (K = 4, build/topcal/hyb/full_short, working-tree copy
of section 10). There the comb and the model's single tones agree to a few percent of bins, and neither meets
95% with only four points across 64 bins, which is not the specification's sweep:

| Pol | Sideband | From the spectra, 5th percentile | Bins at 35 dB | Model, 5th percentile | Bins at 35 dB |
|-----|----------|----------------------------------|---------------|-----------------------|---------------|
| A   | USB      | 31.2 dB                          | 65.6%         | 31.7 dB               | 70.3%         |
| A   | LSB      | 31.3 dB                          | 67.2%         | 32.1 dB               | 71.9%         |
| B   | USB      | 34.5 dB                          | 84.4%         | 35.2 dB               | 96.9%         |
| B   | LSB      | 31.2 dB                          | 71.9%         | 32.8 dB               | 71.9%         |

The run with M = 128 on commit 8c10361 runs at 6 to 8 us of device time a second on the loaded machine, so its
170 ms take about 6 to 7 hours; it was stopped with its engineer's session, after 18.6 ms, when a check of a
copy of its capture had found the 22 windows of the first 11 points and 16 of 16 unflagged integrations
bit-exact. To finish within a working session the plan's M was set to 16. The model shows the same bar at
M = 16 (run record "Calibration sweep and sideband rejection": 99.9% of bins at 35 dB, 5th percentile 51.9
to 55.6 dB).

The run with M = 16 was built at 15:12 UTC from the working tree that became commit cd50f81, whose RTL it
holds; the final RTL adds the REBOOT and watchdog changes of cfb5216 and the second readout stream slice of
df1dfc0, outside the calibration path. It ran 52.1 ms of device time in 7,293 s, with a 122 s check:

    PASS  cal_full    simulation 7293.0 s (exit 0), check 122.5 s (exit 0)
    top_check cal_full: calibration: 256 windows and 128 points of 128 handed over equal the model bit for bit, 4096 coefficient writes equal the model's interpolation, solver sets ['0x8001']
    top_check cal_full: 51 of 51 unflagged integrations equal the model bit for bit (52 closed)
    top_check cal_full: time-stamp rule holds exactly: first sample = M - 2 x PPS_OFFSET + 2 x (TPS x (seconds - s) + ticks), M = PPS sample + 0, on every matched integration
    top_check cal_full: tone flag: 36 integrations overlap the tone flag and carry flag 7, the others do not

The sideband rejection computed from the RTL's own science spectra after the sweep, with set 0x8001 that the
solver wrote, is given below beside the model's single-tone rejection with the same set. Bin 0 (DC) gives 0 dB
in both and is counted among the 1,024 bins.

| Pol | Sideband | RTL spectra, 5th percentile | Median | Bins at 35 dB | Model, 5th percentile | Bins at 35 dB |
|-----|----------|-----------------------------|--------|---------------|-----------------------|---------------|
| A   | USB      | 52.4 dB                     | 56.3 dB | 99.9%        | 55.1 dB               | 99.9%         |
| A   | LSB      | 50.2 dB                     | 55.9 dB | 99.9%        | 55.4 dB               | 99.9%         |
| B   | USB      | 47.7 dB                     | 54.1 dB | 99.9%        | 54.7 dB               | 99.9%         |
| B   | LSB      | 47.3 dB                     | 53.8 dB | 99.9%        | 53.0 dB               | 99.9%         |

Every polarization and sideband meets 35 dB in 95% of bins. At the 5th percentile the spectra lie 1 to 7 dB
below the model's single-tone figures with the same set, while the share of bins at 35 dB is the same; the
cause of that difference was not analysed.

## 13 Whole marker periods lost

A gap of 50 DCO periods drops 25 capture words, exactly one marker period, so every later marker still sits at
the placement phase and only the aligner's level check can find the loss (Spectrometer Specification, section
3.5). Scenario word_loss_25 drops 25 and 50 words with the ADC model's dropout, two inputs in each round, at
three places of an integration of 96 frames: centred in its middle frame, across its first sample, and from
its first sample. Each input loses words at least once.

| Round | Input, words, place                      | Both placed, seen by the host's poll |
|-------|------------------------------------------|--------------------------------------|
| 1     | 2, 25, first sample; 3, 50, middle frame | 74 us after the first gap            |
| 2     | 1, 50, first sample; 0, 25, middle frame | 52 us after the first gap            |
| 3     | 0, 50, across; 1, 25, across             | 48 us after the gaps                 |

For every loss the checker (scripts/top_check.py) requires the following.

* Every integration and every frame that holds a slot from the start of the gap to the first marker after it
  has the input's flag, and in_valid low in the frame record at the aligner output. No sample in that range
  can be right, since the lost slots never arrived and the input can only be placed again at a marker.
* The alignment-lost flag is set within the three integrations that follow the loss.
* The first integration that starts after every input lost so far is placed again carries no flag and
  equals the model bit for bit, as does every other unflagged integration.

The testbench also requires STATUS bits 14:12 to read 3 (FIFO level step) and COUNT_MARKER to move for every
loss. A gap of 50 words (400 ns) outlasts the clock monitor's window, so COUNT_CLOCK also counts it and that
input locks again from the edge measurement.

`make sim-top-word_loss_25` ran on the working tree of 48c36d4 (RTL unchanged) on the shared machine at a
load of about 10, 1,130 us of device time in 223 s of simulation and a 3.6 s check:

    PASS  word_loss_25 simulation  222.9 s (exit 0), check   3.6 s (exit 0)
    top_check word_loss_25: 13 of 13 unflagged integrations equal the model bit for bit (31 closed)
    top_check word_loss_25: loss on input 2 at slot 123832 (25 words, first, +0 samples from the boundary): slots 123832 to 123881 lost, slots to 123899 in doubt, seq [25] flags ['0x40c'], 1 of 1 frames with in_valid[2] low from seq 25 frame 0, seq 27 after the relock clean and equal to the model
    top_check word_loss_25: loss on input 0 at slot 234374 (50 words, across, -50 samples from the boundary): slots 234374 to 234473 lost, slots to 234499 in doubt, seq [33, 34] flags ['0x403', '0x3'], 2 of 2 frames with in_valid[0] low from seq 33 frame 95, seq 35 after the relock clean and equal to the model
    E 586220.000 loss_seen 2 cause 3 count_marker 0 to 1 count_clock 0
    E 595970.000 loss_seen 3 cause 3 count_marker 0 to 1 count_clock 1

Every loss was found by the level check, and every frame in doubt, 9 in all, had its valid bit low. The
frame before each gap was flagged as well, with the alignment-lost flag, because the aligner withdraws the
pairs read since the last marker check. No frame passed unflagged with shifted samples.

The runner refuses three corrupted copies of the passing capture, each naming the check that caught it:

| Corruption                                                     | First failure naming it |
|----------------------------------------------------------------|-------------------------|
| bin 5 of one data packet changed by one                         | `seq 36: sums do not equal the model within 4 samples of the slot the time-stamp rule gives` |
| the frame record of seq 25 frame 0 with input 2's bit cleared    | `in_valid[2] high in 1 of 1 frames that hold slots 123832 to 123899: seq 25 frame 0` |
| the closing header of seq 25 with flag 2 cleared                 | `seq [25] hold slots 123832 to 123899 without flag 2 (flags ['0x408'])` |

By hand, on a copy of an earlier capture with one case a round, flag 3 set in the integration after a relock
gave `seq 26, the first integration after input 2 was placed again, has flags 0x0008`, a missing placement
event gave `no placement of input 2, or of an input lost before it, was seen after it`, and a middle-frame
gap moved across a frame boundary gave `is not placed 'middle'`.

The frame check applies to the one-word losses of word_loss as well, from the lost slot to the marker check
that finds the loss. word_loss passed with it on the same tree (1,867 us of device time in 357 s): 12 of 12
unflagged integrations bit-exact, and every frame in doubt of its 12 losses had its valid bit low. Its cases
follow one another within an integration, so the clean integration after a relock is checked only where the
next case leaves a whole one (3 of 12); the scenario's final clean integration covers the rest.

## 14 Full-scale codes and a window read during an accumulation

Two scenarios were added to `make sim-top`. counts_saturated is the basic flow with full-scale codes on every
input: +2047 and -2048 once each in every period of 61, 509, 4,093 and 32,749 stimulus samples on inputs 0
to 3, and input 2 clipped (every sample at +2047 or -2048 with the sign of its stimulus) for 2N + 2 frames
from two frames after the integration that follows the first closing header after the time is set, so that
one whole integration lies inside wherever the boundaries fall. The checker's model plays the same codes
from the scenario's events, compares every closing header's counts with the frame probe and the saturation
counts of every bit-exact integration with the model's own samples, and fails when no bit-exact
integration lies wholly inside the clipped window. `make release-rate` runs the same scenario at full size
(run record "Full-length rate run", section 5).

cal_window_overlap runs the short sweep of scenario cal, and once the read engine has read the first bin of
the first window of USB point 1, the bench forces the calibration correlators' accumulating net high for four
dsp_clk cycles. The hand-off never starts an accumulation while a window is read, so only a forced net can
make the case. The window sums are unchanged, so the overlap alone must refuse the sweep. The scenario
requires SOLVER_STATUS to read outcome 2 with bit 21 and no other of bits 21 to 0, BANK_STATE and SET_IDS
unchanged, three more integrations under the set in use, and then a good sweep that swaps to solver set
0x8001. The calibration checker treats a sweep with a forced overlap as refused, so any coefficient write or
solver bank-ready before the next sweep fails, and it requires the SOLVER_STATUS read after the overlap to
show bit 21 and outcome 2.

Both ran on the working tree of fe377bd (RTL of 1aed3fc) with the runner's --jobs 2 on the shared machine:

    PASS  counts_saturated simulation  298.6 s (exit 0), check   2.8 s (exit 0)
    PASS  cal_window_overlap simulation  270.9 s (exit 0), check   2.4 s (exit 0)
    top_check counts_saturated: 24 of 24 unflagged integrations equal the model bit for bit (35 closed)
    top_check counts_saturated: counts: input 2 at full scale for the whole of seq [22], 128 samples a frame, equal to the model
    top_check counts_saturated: counts: saturated samples of all closing headers by input: 0: 9684, 1: 1161, 2: 24964, 3: 18
    top_check counts_saturated: counts: 35 closing headers with 92 bytes and counts agreeing with their flags, 35 equal to the frame probe (frames; 0 frames outside any integration), 24 with saturation equal to the model's samples
    top_check cal_window_overlap: sweep ending at 604270 ns refused: 0 points, a window read during an accumulation at 528686 ns
    top_check cal_window_overlap: calibration: 32 windows and 16 points of 16 handed over equal the model bit for bit, 256 coefficient writes equal the model's interpolation, solver sets ['0x8001']
    top_check cal_window_overlap: window overlaps: 1 sweeps with a window read during an accumulation, each refused with SOLVER_STATUS bit 21

The SOLVER_STATUS read after the overlap was 0x20200000. The runner refused a corrupted copy of each capture:

| Corruption                                                       | First failure naming it |
|------------------------------------------------------------------|-------------------------|
| saturated_0 of the closing header of seq 6 changed by one         | `seq 6: counts of the overrun closing header differ from the reference of 4 probed frames: saturated_0 1 (expected 0)` |
| the SOLVER_STATUS event after the overlap without bit 21          | `window read during an accumulation at 528686 ns: SOLVER_STATUS 20000000 (answer 0), expected bit 21 and outcome 2` |

basic, whose body was split into its bring-up and a task of the two coefficient loads that
counts_saturated shares, was run again alone on the same binary and passed (256 s of simulation, 24 of 24
unflagged integrations bit-exact, the corrupted copy refused). The whole set of 31 scenarios was not run.
