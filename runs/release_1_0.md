# Release 1.0 sign-off run

Release 1.0 is commit 798c3d8. Its sign-off run is `make release` from a clean clone of that commit,
with an empty build folder and an empty HOME, started at 20:51 UTC on the 15-core machine. The
five lanes of the target ran side by side, beside a second release run on 146ec0e (run 10 of the
run record "Full-size place and route"), a CI run and three units alone, so the wall times are those
of a shared machine (load average 7 to 23).

## 1 Summary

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

## 2 Place and route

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
(7.80 and 7.95 ns of 8.0).

The placement of seed 1 is in release_1_0_seed1.png (FFTs 0 to 3 red, blue, green and yellow,
capture orange, science correlator purple, host link cyan, readout magenta, sequencer lime, cells at
the top level pink, solver teal, calibration correlators brown and lavender).

## 3 Golden image

The golden image met every clock (sys_clk 162.00, ctrl_clk 144.86, rgmii_rxc 146.16 MHz), with hold
clean and every one of its crossings in bound, in 2 min 29 s.

## 4 Full-length simulations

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

## 5 Coverage, netlist and four-state runs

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

## 6 Bitstreams

The pack step checks the committed seed's own timing first and stopped there, so the run packed
no image. The routed configurations of seeds 1, 3 and 4 and the golden configuration were then packed
by hand with the commands of the pack step (ecppack --compress --spimode fast-read --freq 38.8, boot
addresses 0x000000 and 0x300000): primary images of 1,298,845 (seed 1), 1,297,287 (seed 3) and
1,300,933 bytes (seed 4) and a golden image of 348,475 bytes, which fit the flash map of the
specification. The bitstreams are not committed.

## 7 Not met or not checked

- The release rule for timing, as above.
- The I/O cell timing of the 250 MHz edge clocks and the forwarded RGMII transmit clock is not timed
  by nextpnr; the pin plan gives their budgets with assumed figures.
- The bitstreams were not loaded into a device.
