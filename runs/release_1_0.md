# Release 1.0 sign-off run

`make release` runs every full-size sign-off step from a clean checkout in five lanes side by side.
It was run three times from clean clones, with an empty build folder and an empty HOME, on the
15-core machine: on 798c3d8, on f8044c0 and on e33f56a. The run of e33f56a passes every step and is
the sign-off run of release 1.0; the two earlier runs met every step but place and route and the
packing that depends on it.

## 1 Run of e33f56a, release 1.0

e33f56a adds, to the RTL of f8044c0, the readout engine's read index stepped on the open packet
without the cancel (2b5ad5b), and to the floorplan the DSP blocks of each multiplier clock and the
capture region (runs 13 and 14 of "Full-size place and route"). The run started at 03:59 UTC, beside
the last seed of run 14 and, from its 21st to its 40th minute, a CI run, and took 6,321 s, set by
the full calibration sweep.

### Summary

build/release/summary.txt of the run reads as follows (long lines wrapped, detail lines other than
those of place and route left out).

```
synth: PASS exit 0, wall 4 min 13 s
  total: 112 block RAM ports moved to the output register, 1856 flip-flops removed
pnr: PASS exit 0, wall 41 min 34 s
  clock dsp_clk        143.43 MHz  (needs 125.0 MHz)
  clock sys_clk        146.84 MHz  (needs 125.0 MHz)
  every clock met on seeds: 1 2 3 4; missed on seeds: none; the release rule needs seed 1 and one other
golden: PASS exit 0, wall 1 min 22 s
release-rate: PASS 16 back-to-back integrations of 122 frames (seq 3 to 18), 19 closed, 0 overruns,
              readout 577.9 us mean, 581.7 us max, wall 41 min 46 s
sim-top-cal-full: PASS exit 0, wall 105 min 20 s
coverage: PASS 91.0% of 2490 RTL lines hit, 100.0% hit or with a reason (needs 90.0%), 0 lines
          without a reason, 2612 lines of tables and constant functions not counted
netlist-models: PASS exit 0
netlist-smoke: PASS basic scenario: 3 passed, 0 failed, 24 of 24 unflagged integrations equal the
               model bit for bit, wall 3 min 58 s
netlist-smoke-fault: PASS planted fault refused by the checker
four-state: PASS every control output known from 40 us to 240 us after power-up (181819 samples),
            data outputs known while valid
four-state-fault: PASS planted missing reset caught
release-pack: PASS exit 0
12 passed, 0 failed
```

### Place and route

The synthesized netlist is byte for byte the one of run 14 (112 block RAM ports moved into their
output registers; 37,095 TRELLIS_COMB, 36,547 TRELLIS_FF, 451 TRELLIS_RAMW, 138 DP16KD and 108
MULT18X18D placed), and nextpnr placed and routed it as in run 14 on every seed: the router logs of
both runs agree row by row, and the timing reports are the same. Figures in MHz:

| Seed | dsp_clk | sys_clk | solver_clk | ctrl_clk | rgmii_rxc | cap_clk | Hold | Crossings, largest | Multipliers |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 143.43 | 146.84 | 81.77 | 78.15 | 180.67 | 172.8 to 197.9 | no violation | 4.97 ns of 8.0 | every register on CLK0's clock |
| 2 | 140.96 | 142.07 | 84.11 | 77.46 | 190.77 | 159.0 to 188.7 | no violation | 5.16 ns of 8.0 | every register on CLK0's clock |
| 3 | 141.60 | 146.99 | 83.20 | 78.96 | 172.68 | 169.2 to 184.5 | no violation | 5.17 ns of 8.0 | every register on CLK0's clock |
| 4 | 142.07 | 139.86 | 86.29 | 74.95 | 184.64 | 163.6 to 199.6 | no violation | 5.23 ns of 8.0 | every register on CLK0's clock |

The targets are 125 MHz for dsp_clk, sys_clk, rgmii_rxc and cap_clk, 62.5 MHz for solver_clk and
50 MHz for ctrl_clk. Every seed passes scripts/check_timing.py with no error, so the release rule
(every clock on the committed seed and on one of three others) is met on all four. The largest
crossing on each seed is ctrl_clk into a capture clock. Seed 1 reports, in part:

```
clock dsp_clk        143.43 MHz  (needs 125.0 MHz)
clock sys_clk        146.84 MHz  (needs 125.0 MHz)
hold: no violation reported (nextpnr lists hold/min violations only when there are some)
multipliers: 108 MULT18X18D, 0 registers on a clock other than CLK0's
crossing     ctrl_clk -> cap_clk[0]     4.97 ns  bound 8.0 ns  ok
0 errors
```

The slowest paths left are register-to-register paths with one long route (run 14 gives them). The
placement of seed 1 is in full_pnr_run14_seed1.png (the release lane draws the same picture).

### Other steps

- Golden image: every clock met, sys_clk 153.75, ctrl_clk 140.43, rgmii_rxc 145.69 MHz, hold clean
  and every crossing in bound, in 1 min 22 s.
- Rate run: 16 back-to-back integrations of 1 ms (seq 3 to 18), 19 closed, no overrun, readout
  577.9 us mean and 581.7 us at most of the 999 us, its four planted faults refused, in 41 min 46 s.
- Full calibration sweep (K = 64, M = 16): 5,342 s of simulation and a 98 s check; all 256 windows, 128
  points and 4,096 coefficient writes equal to the model, 51 of 51 unflagged integrations bit for
  bit, and rejection from the RTL's own spectra at a 5th percentile of 52.4, 50.2, 47.7 and 47.3 dB
  (pol A USB, LSB, pol B USB, LSB) with 99.9% of bins at 35 dB or more; its four checker self-tests
  refuse their corrupted inputs; 105 min 20 s.
- Line coverage: 91.0% of 2,490 counted lines (the readout engine's change adds four), every line
  not hit with its reason; rtl/net 774 lines, 92.8%, the other units as in the run of 798c3d8.
- Netlist: the rewrite's report check passes (5 ports of the model memories rewritten as expected,
  16 DP16KD checked) and the block RAM and multiplier models agree with the RTL in 359,980
  comparisons; the basic scenario on the rewritten synthesized netlist at LOG2_BINS 6 passes with 24
  of 24 unflagged integrations bit for bit, in 3 min 58 s, and the planted ROM fault is refused.
- Four-state: every control output known from 40 us to 240 us after power-up (181,819 samples);
  the planted missing reset is caught (led[3] unknown from 40.0 us).
- Packing: the committed seed's own timing passes, and the step packed the primary image from seed
  1's routing (1,278,355 bytes) and the golden image (348,075 bytes), which fit the flash map of
  the specification. The bitstreams are not committed and were not loaded into a device.

### Not met or not checked

- The I/O cell timing of the 250 MHz edge clocks and the forwarded RGMII transmit clock is not timed
  by nextpnr; the pin plan gives their budgets with assumed figures.
- The host link alone misses the 167 MHz aim of a unit placed by itself (run record "Host link
  out-of-context timing and utilization"); in the full design its clocks are met.
- No image was loaded into a device.

## 2 Run of f8044c0

f8044c0 adds, to the RTL of 798c3d8, the crossing's held word loaded in every ready cycle and the
register master's registered guard expiry, and to the flow the block RAM output-register rewrite
after synthesis (Spectrometer Specification, section 9.3). The run started at 00:31 UTC, beside a CI
run and units alone for its first hour (load average up to 28), and took 11,131 s, set by place and
route: seed 2 was stopped at the three-hour limit with about 8,600 arcs still to route.

### Summary

build/release/summary.txt of the run reads as follows (long lines wrapped, detail lines other than
those of place and route left out).

```
synth: PASS exit 0, wall 5 min 22 s
  total: 112 block RAM ports moved to the output register, 1856 flip-flops removed
pnr: FAIL exit 1, wall 180 min 1 s
  ERROR clock dsp_clk: 122.61 MHz, below 125.0 MHz
  every clock met on seeds: 3; missed on seeds: 1 2 4; the release rule needs seed 1 and one other
golden: PASS exit 0, wall 1 min 38 s
release-rate: PASS 16 back-to-back integrations of 122 frames (seq 3 to 18), 19 closed, 0 overruns,
              readout 577.9 us mean, 581.7 us max, wall 42 min 51 s
sim-top-cal-full: PASS exit 0, wall 107 min 12 s
coverage: PASS 91.0% of 2486 RTL lines hit, 100.0% hit or with a reason (needs 90.0%), 0 lines
          without a reason, 2612 lines of tables and constant functions not counted
netlist-models: PASS exit 0
netlist-smoke: PASS basic scenario: 3 passed, 0 failed, 24 of 24 unflagged integrations equal the
               model bit for bit, wall 4 min 27 s
netlist-smoke-fault: PASS planted fault refused by the checker
four-state: PASS every control output known from 40 us to 240 us after power-up (181819 samples),
            data outputs known while valid
four-state-fault: PASS planted missing reset caught
release-pack: FAIL exit 2
10 passed, 2 failed
```

### Place and route

Four seeds of the committed flow on one synthesized netlist: 37,095 TRELLIS_COMB, 36,547 TRELLIS_FF,
451 TRELLIS_RAMW, 138 of 208 DP16KD and 108 of 156 MULT18X18D; the rewrite moved 112 block RAM ports
into their output registers. Figures in MHz:

| Seed | dsp_clk | sys_clk | solver_clk | ctrl_clk | rgmii_rxc | cap_clk | Hold | Crossings |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 122.61 (fail) | 128.97 | 82.13 | 71.23 | 177.97 | 160.3 to 201.9 | no violation | all in bound |
| 2 | not finished | | | | | | | stopped after 3 h |
| 3 | 132.52 | 132.89 | 89.81 | 68.32 | 177.24 | 177.6 to 187.4 | no violation | all in bound |
| 4 | 120.24 (fail) | 133.33 | 89.43 | 67.59 | 169.58 | 160.7 to 202.1 | no violation | all in bound |

sys_clk now passes on every finished seed. dsp_clk misses on seed 1 on the readout engine's issue
decision into its read index, and on seed 4 on the capture aligner's read request of input 2, whose
FIFO sits across the die from the aligner (run 12 of "Full-size place and route" gives both paths).
nextpnr reports every clock met on seed 3, but that seed is not signed off either: reading this run
showed that nextpnr times every register of a MULT18X18D on the clock of its CLK0, and on every seed
the placer had put solver_clk and dsp_clk multipliers into shared DSP blocks. scripts/check_timing.py
now checks the multipliers' clock lines in the routed netlist and fails seeds 1, 3 and 4 of this run
(12, 18 and 9 registers) and of the run of 798c3d8 (6, 12 and 18). The readout engine and the
multiplier blocks were fixed after this run (2b5ad5b and the next commit; run 13 of "Full-size place
and route").

The placement of seed 1 is in full_pnr_run12_seed1.png.

### Other steps

- Golden image: every clock met, sys_clk 153.75, ctrl_clk 140.43, rgmii_rxc 145.69 MHz, hold clean
  and every crossing in bound, in 1 min 38 s (it is built without the output-register rewrite and
  has no multipliers).
- Rate run: 16 back-to-back integrations of 1 ms (seq 3 to 18), 19 closed, no overrun, readout
  577.9 us mean and 581.7 us at most of the 999 us, its four planted faults refused, in 42 min 51 s.
- Full calibration sweep (K = 64, M = 16), 5,437 s of simulation: all 256 windows, 128 points and
  4,096 coefficient writes equal to the model, 51 of 51 unflagged integrations bit for bit, rejection
  5th percentile 52.4, 50.2, 47.7 and 47.3 dB (pol A USB, LSB, pol B USB, LSB) with 99.9% of bins at
  35 dB or more, in 107 min 12 s.
- Line coverage: 91.0% of 2,486 counted lines, every line not hit with its reason (rtl/net 770 lines,
  92.7%; the other units as in the table of the earlier run below).
- Netlist: the block RAM and multiplier models agree with the RTL in 91,995 comparisons; the basic
  scenario on the rewritten synthesized netlist at LOG2_BINS 6 passes with 24 of 24 unflagged
  integrations bit for bit, and the planted ROM fault is refused. The model check of the rewrite's
  thirteen memories was added after this run (ee64f77).
- Four-state: every control output known from 40 us to 240 us after power-up; the planted missing
  reset is caught (led[3] unknown from 40.0 us).
- Packing: refused, as the committed seed's own timing fails.

## 3 Run of 798c3d8

The first sign-off run was `make release` from a clean clone of that commit,
with an empty build folder and an empty HOME, started at 20:51 UTC on the 15-core machine. The
five lanes of the target ran side by side, beside a second release run on 146ec0e (run 10 of the
run record "Full-size place and route"), a CI run and three units alone, so the wall times are those
of a shared machine (load average 7 to 23).

### Summary

build/release/summary.txt of the run reads as follows (long lines wrapped, detail lines other than
those of place and route left out). The run took 11,176 s, set by place and route.

```
synth: PASS exit 0, wall 6 min 2 s
pnr: FAIL exit 1, wall 180 min 6 s
  ERROR clock sys_clk: 118.19 MHz, below 125.0 MHz
  every clock met on seeds: 3 4; missed on seeds: 1 2; the release rule needs seed 1 and one other
golden: PASS exit 0, wall 2 min 29 s
release-rate: PASS 16 back-to-back integrations of 122 frames (seq 3 to 18), 19 closed, 0 overruns,
              readout 577.9 us mean, 581.7 us max, wall 43 min 48 s
sim-top-cal-full: PASS exit 0, wall 108 min 59 s
coverage: PASS 91.0% of 2482 RTL lines hit, 100.0% hit or with a reason (needs 90.0%), 0 lines
          without a reason, 2612 lines of tables and constant functions not counted
netlist-models: PASS exit 0
netlist-smoke: PASS basic scenario: 3 passed, 0 failed, 24 of 24 unflagged integrations equal the
               model bit for bit, wall 6 min 29 s
netlist-smoke-fault: PASS planted fault refused by the checker
four-state: PASS every control output known from 40 us to 240 us after power-up (181819 samples),
            data outputs known while valid
four-state-fault: PASS planted missing reset caught
release-pack: FAIL exit 2
10 passed, 2 failed
```

Every step passes but place and route, where seeds 3 and 4 meet every clock and the committed seed 1
misses sys_clk, and the packing step, which refuses to pack a primary image whose own timing fails.
Seed 2 was stopped after 3 hours with about 20,800 arcs still to route, the time limit that `make
pnr` now applies to every seed (PNR_TIME_LIMIT); the run itself was started before the limit was
added to the flow, and the seed was stopped by hand at 3 hours 0 minutes of its run time.

### Place and route

Four seeds of `make pnr` (nextpnr-ecp5 0.11.1, --placer static, the host-link region of
constraints/floorplan.py) on one synthesized netlist: 37,096 TRELLIS_COMB, 38,402 TRELLIS_FF, 451
TRELLIS_RAMW, 138 of 208 DP16KD and 108 of 156 MULT18X18D. scripts/check_timing.py reads every clock,
the hold report and every crossing of the clock plan against its bound.

The following table gives the figures of each seed in MHz.

| Seed | dsp_clk | sys_clk | solver_clk | ctrl_clk | rgmii_rxc | cap_clk | Hold | Crossings |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 126.25 | 118.19 (fail) | 89.78 | 67.47 | 158.28 | 148.7 to 180.5 | no violation | all in bound |
| 2 | not finished | | | | | | | stopped after 3 h |
| 3 | 128.16 | 136.86 | 86.10 | 69.20 | 145.48 | 165.7 to 181.3 | no violation | all in bound |
| 4 | 125.85 | 132.10 | 88.94 | 69.08 | 160.31 | 160.6 to 196.0 | no violation | all in bound |

The targets are 125 MHz for dsp_clk, sys_clk, rgmii_rxc and cap_clk, 62.5 MHz for solver_clk and
50 MHz for ctrl_clk. The largest crossing delay on any seed is 8.82 ns of the 16.0 ns bound (dsp_clk
to solver_clk, seed 4); every other is below 6 ns. Seed 3 reports, in part:

```
clock dsp_clk        128.16 MHz  (needs 125.0 MHz)
clock sys_clk        136.86 MHz  (needs 125.0 MHz)
hold: no violation reported (nextpnr lists hold/min violations only when there are some)
crossing      dsp_clk -> solver_clk     5.57 ns  bound 16.0 ns  ok
crossing   solver_clk -> dsp_clk        5.13 ns  bound 8.0 ns  ok
0 errors
```

The release rule (every clock on the committed seed and on one other) is not met. Seed 1 misses
sys_clk by 5.4% on the register master's request load, which enables the held word of its crossing
and fans out across the host-link region (run 11 of "Full-size place and route" gives the path and
the next fix). On seeds 3 and 4 dsp_clk is limited by block RAM outputs routed to their registers
(7.80 and 7.95 ns of 8.0). Read again with the multiplier clock check that was added after the run of
f8044c0, seeds 1, 3 and 4 of this run fail it too (6, 12 and 18 multiplier registers timed on the
other clock), so seeds 3 and 4 are not signed off either.

The placement of seed 1 is in release_1_0_seed1.png (FFTs 0 to 3 red, blue, green and yellow,
capture orange, science correlator purple, host link cyan, readout magenta, sequencer lime, cells at
the top level pink, solver teal, calibration correlators brown and lavender).

### Golden image

The golden image met every clock (sys_clk 162.00, ctrl_clk 144.86, rgmii_rxc 146.16 MHz), with hold
clean and every one of its crossings in bound, in 2 min 29 s.

### Full-length simulations

The rate run (basic scenario at LOG2_BINS 10, N = 122, 19 to 20 ms of device time) gave 16
back-to-back integrations of 1 ms, 19 closed, no overrun, the readout 577.9 us mean and 581.7 us
at most of the 999 us, and its four planted faults refused, in 43 min 48 s.

The full calibration sweep (K = 64, M = 16) ran 5,396 s of simulation and a 102 s check:

```
calibration: 256 windows and 128 points of 128 handed over equal the model bit for bit,
             4096 coefficient writes equal the model's interpolation, solver sets ['0x8001']
51 of 51 unflagged integrations equal the model bit for bit (52 closed)
rejection pol A USB ... 5th percentile 52.4 dB, median 56.3 dB, 99.9% of bins at 35 dB or more
rejection pol A LSB ... 5th percentile 50.2 dB, median 55.9 dB, 99.9% of bins at 35 dB or more
rejection pol B USB ... 5th percentile 47.7 dB, median 54.1 dB, 99.9% of bins at 35 dB or more
rejection pol B LSB ... 5th percentile 47.3 dB, median 53.8 dB, 99.9% of bins at 35 dB or more
```

### Coverage, netlist and four-state runs

Line coverage from the 18 top-level scenarios is 91.0% of 2,482 counted lines, with every line not
hit given its reason in tb/coverage/waivers.txt. The following table gives the share per unit.

| Unit | Lines | Hit | Hit % |
|---|---|---|---|
| rtl/capture | 413 | 391 | 94.7% |
| rtl/combiner | 147 | 117 | 79.6% |
| rtl/common | 28 | 28 | 100.0% |
| rtl/correlator | 98 | 97 | 99.0% |
| rtl/fft | 355 | 353 | 99.4% |
| rtl/net | 763 | 707 | 92.7% |
| rtl/sequencer | 284 | 273 | 96.1% |
| rtl/solver | 228 | 171 | 75.0% |
| rtl/system | 161 | 117 | 72.7% |
| rtl/top | 5 | 5 | 100.0% |
| all | 2,482 | 2,259 | 91.0% |

The block RAM and multiplier models of the netlist run agreed with the RTL in 91,995 comparisons.
The basic scenario on the synthesized netlist at LOG2_BINS 6 passed with 24 of 24 unflagged
integrations bit for bit, and a complemented INITVAL word in an FFT ROM was refused. The four-state
run found every control output known from 40 us to 240 us after power-up, and a planted missing
reset was caught (led[3] unknown from 40.0 us).

### Bitstreams

The pack step checks the committed seed's own timing first and stopped there, so the run packed
no image. The routed configurations of seeds 1, 3 and 4 and the golden configuration were then packed
by hand with the commands of the pack step (ecppack --compress --spimode fast-read --freq 38.8, boot
addresses 0x000000 and 0x300000): primary images of 1,298,845 (seed 1), 1,297,287 (seed 3) and
1,300,933 bytes (seed 4) and a golden image of 348,475 bytes, which fit the flash map of the
specification. The bitstreams are not committed.

### Not met or not checked

- The release rule for timing, as above.
- The I/O cell timing of the 250 MHz edge clocks and the forwarded RGMII transmit clock is not timed
  by nextpnr; the pin plan gives their budgets with assumed figures.
- The bitstreams were not loaded into a device.
