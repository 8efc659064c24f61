# Release 1.1 sign-off run

`make release` runs every full-size sign-off step from a clean checkout in five lanes side by side,
as for release 1.0 (run record "Release 1.0 sign-off run", which stays as it was). Release 1.1 adds
the saturation and flag counts to the closing header and holds the fixes of the silent failures.
The LPF is that of release 1.0: `git diff e33f56a -- constraints/spectrometer.lpf` is empty, so
every LOCATE, IOBUF and FREQUENCY line is unchanged. The floorplan script's capture region is wider
(run 17 of the run record "Full-size place and route").

## 1 Run of a942fb1

The run started at 23:56 UTC from a clean clone with an empty build folder and an empty HOME, on a
machine shared with CI runs and out-of-context jobs (load average 10 to 30). It was stopped at
02:22 UTC, after every step but the calibration sweep had ended, because two steps had failed and
a second release run was due on the fixed commit.

| Step | Result |
|---|---|
| synth | PASS, 12 min 26 s; 112 block RAM ports moved to the output register, 18,211 LUT4, 39,440 FF, 139 DP16KD, 108 MULT18X18D |
| pnr | PASS, 81 min 52 s; every clock met on seeds 1 to 4 |
| golden | PASS, 4 min 3 s; sys_clk 172.41, ctrl_clk 134.12 MHz, every crossing in bound |
| release-rate | FAIL (below) |
| sim-top-cal-full | not finished, stopped |
| coverage | FAIL, no coverage file from the resets scenario |
| netlist-models | PASS, 359,980 comparisons of the mapped block RAMs and multipliers equal the RTL |
| netlist-smoke | PASS, 24 of 24 unflagged integrations equal the model, 35 closing headers of 92 bytes whose counts agree with their flags |
| four-state | not run before the stop |
| release-pack | PASS, primary image from seed 1's routing and the golden image |

Place and route, figures in MHz (scripts/check_timing.py, no error on any seed):

| Seed | dsp_clk | sys_clk | solver_clk | ctrl_clk | rgmii_rxc | cap_clk | Hold | Crossings, largest | Multipliers |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 135.67 | 135.54 | 83.10 | 71.40 | 187.83 | 163.9 to 210.4 | no violation | 5.39 ns of 8.0 | every register on CLK0's clock |
| 2 | 130.43 | 149.41 | 88.29 | 66.32 | 210.97 | 179.8 to 194.2 | no violation | 5.10 ns of 8.0 | every register on CLK0's clock |
| 3 | 130.19 | 145.07 | 84.23 | 71.99 | 205.68 | 160.2 to 207.5 | no violation | 5.16 ns of 8.0 | every register on CLK0's clock |
| 4 | 142.39 | 150.60 | 87.40 | 76.59 | 214.36 | 175.2 to 203.2 | no violation | 4.60 ns of 8.0 | every register on CLK0's clock |

The placement of seed 1 is in release_1_1_seed1.png, with the colours of run 14 of the run record
"Full-size place and route". Utilization on seed 1: 39,276 TRELLIS_COMB, 37,584 FF, 531 LUT RAM, 139 EBR and 108 MULT18X18D,
against 37,095, 36,547, 451, 138 and 108 at release 1.0. dsp_clk has 5 to 11 MHz less margin than
at release 1.0 (141.0 to 143.4 MHz). Seed 1 routed in about 75 minutes, three times as long as the
other seeds on the same netlist.

The rate run failed in its checker, while its own rules passed:

```
release-rate: FAIL 16 back-to-back integrations of 122 frames (seq 4 to 19), 20 closed, 0 overruns,
              readout 578.5 us mean, 582.9 us max, wall 90 min 25 s
  planted release 1.0 closing header: refused (closing header seq 10 of 32 bytes, expected 92)
  seq 0 left out: type 2, flags 0x0800; 0 frames; 0 data packets (closing header counts 0)
top_check basic: counts: 20 closing headers with 92 bytes and counts agreeing with their flags,
                 20 equal to the frame probe
top_check basic: FAIL seq 0: aborted with no reset in the scenario
```

Before the DSP domain's first reset its strobes hold their configuration value, which the
simulation starts at random. A stray opening record in the first dsp_clk cycle consumed sequence
number 0 and entered the readout's reset records, so the first reset closed number 0 as aborted.
1e36800 counts opening records only after the first reset, in the sequencer and in the readout's
reset records (design review, case K8). In the LOG2_BINS 6 scenarios the same stray record had made
sequence 1 the first integration unnoticed, because the host model had not yet enabled the stream.

The coverage step failed because the resets scenario, slowed by the coverage build on the loaded
machine, was stopped at the scenario runner's 900 s limit, a guard against a hung simulation.
ae594ee raises that guard to 1,800 s; a time-out still fails.

## 2 Run of 1e36800

Started at 02:00 UTC from a clean clone with an empty build folder and an empty HOME, beside the
CI run of the same commit. Its calibration sweep alone takes about 105 minutes, so it could not end
before the work had to land, and it was stopped at 02:40 UTC: synthesis and the golden image had
passed (sys_clk 172.41, ctrl_clk 134.12 MHz), seeds 3 and 4 were routing and seeds 1 and 2 were
early in routing, and the rate run, the calibration sweep and the coverage run were under way. The
netlist of 1e36800 differs from that of a942fb1 by the two gates of the first-reset fix, so its
place and route has not been seen.

## 3 Run of 65e59f6

The RTL of 65e59f6 is that of 1e36800. Every step passed, in 227 min 46 s. The run started at 03:20 UTC from a clean clone with an empty
build folder and an empty HOME, beside unit builds, a second release run from 04:18 and two CI
runs (load average 6 to 40).

| Step | Result |
|---|---|
| synth | PASS, 6 min 13 s; 112 block RAM ports moved to the output register, 18,247 LUT4, 39,442 FF, 139 DP16KD, 108 MULT18X18D |
| pnr | PASS, 105 min 0 s; every clock met on seeds 1, 2 and 3, dsp_clk missed on seed 4 |
| golden | PASS, 2 min 0 s; sys_clk 172.41, ctrl_clk 134.12 MHz, every crossing in bound |
| release-rate | PASS, 16 back-to-back integrations of 122 frames (seq 3 to 18), 19 closed, 0 overruns, readout 578.5 us mean and 582.9 us max, five planted faults refused, 98 min 54 s |
| sim-top-cal-full | PASS, 227 min 46 s (12,392 s of simulation, a 93 s check); 256 windows and 128 points equal the model bit for bit, 4,096 coefficient writes equal the model's interpolation, 51 of 51 unflagged integrations equal the model, 52 closing headers whose counts equal the frame probe, rejection from the science spectra at 35 dB or more in 99.8 to 99.9% of bins (5th percentile 47.3 to 50.4 dB), four planted faults refused |
| coverage | PASS, 90.3% of 2,666 RTL lines hit, 98.2% hit or with a reason (needs 90.0%), 28 scenarios passing their own checks |
| netlist-models | PASS, 359,980 comparisons of the mapped block RAMs and multipliers equal the RTL |
| netlist-smoke | PASS, 24 of 24 unflagged integrations equal the model, 35 closing headers of 92 bytes, 8 min 45 s; planted fault refused |
| four-state | PASS, every control output known from 40 us to 240 us after power-up (181,819 samples), data outputs known while valid; planted missing reset caught |
| release-pack | PASS, primary image from seed 1's routing and the golden image |

Place and route, figures in MHz (scripts/check_timing.py):

| Seed | dsp_clk | sys_clk | solver_clk | ctrl_clk | rgmii_rxc | cap_clk | Hold | Crossings, largest | Multipliers |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 130.75 | 147.02 | 82.16 | 70.17 | 195.96 | 172.4 to 214.7 | no violation | 5.22 ns of 8.0 | every register on CLK0's clock |
| 2 | 125.03 | 144.22 | 85.55 | 72.04 | 186.08 | 160.6 to 217.6 | no violation | 5.32 ns of 8.0 | every register on CLK0's clock |
| 3 | 128.50 | 143.27 | 82.72 | 67.52 | 171.03 | 135.0 to 226.6 | no violation | 5.78 ns of 8.0 | every register on CLK0's clock |
| 4 | **118.26** | 141.80 | 78.54 | 69.78 | 200.20 | 161.1 to 206.3 | no violation | 5.32 ns of 8.0 | every register on CLK0's clock |

Seed 4 misses dsp_clk by 0.46 ns. Its critical path, 8.46 ns with 5.90 ns of routing through
twelve LUTs, runs from the sequencer's opening strobe through the readout engine's descriptor
write logic and the readout FIFO's write accept into the science correlator's bank logic. The same
netlist less the two gates of the first-reset fix (a942fb1) met 142.39 MHz on seed 4, so the margin
of this path depends on placement. The release rule (seed 1 and one other) holds. Placement picture: release_1_1_run3_seed1.png.

## 4 Run of 433450b

433450b adds to 65e59f6 the reset store and the reset-edge snapshot of the readout, the held
closing record before the abort walk (design review, cases K2, K4 and K9), the staged write of the
readout's descriptor table, and the BASE_TAP limit with the base tap held through each lock
sequence (case S12). Every step passed, in 218 min 23 s, so 433450b is release 1.1. It started at 04:18 UTC from a clean clone with an empty build folder and an
empty HOME, beside the run of section 3 and two CI runs.

| Step | Result |
|---|---|
| synth | PASS, 14 min 5 s; 112 block RAM ports moved to the output register, 18,326 LUT4, 39,848 FF, 139 DP16KD, 108 MULT18X18D |
| pnr | PASS, 58 min 15 s; every clock met on seeds 1 to 4 |
| golden | PASS, 4 min 17 s; sys_clk 172.41, ctrl_clk 134.12 MHz, every crossing in bound |
| release-rate | PASS, 16 back-to-back integrations of 122 frames (seq 3 to 18), 19 closed, 0 overruns, readout 578.5 us mean and 582.9 us max, five planted faults refused, 85 min 39 s |
| sim-top-cal-full | PASS, 218 min 23 s (11,506 s of simulation, a 90 s check); 256 windows and 128 points equal the model bit for bit, 4,096 coefficient writes equal the model's interpolation, 51 of 51 unflagged integrations equal the model, 52 closing headers whose counts equal the frame probe, rejection from the science spectra at 35 dB or more in 99.8 to 99.9% of bins (5th percentile 47.3 to 50.4 dB), four planted faults refused |
| coverage | PASS, 90.2% of 2,696 RTL lines hit, 98.1% hit or with a reason (needs 90.0%), 28 scenarios passing their own checks |
| netlist-models | PASS, 359,980 comparisons of the mapped block RAMs and multipliers equal the RTL |
| netlist-smoke | PASS, 24 of 24 unflagged integrations equal the model, 35 closing headers of 92 bytes, 9 min 40 s; planted fault refused |
| four-state | PASS, every control output known from 40 us to 240 us after power-up (181,819 samples), data outputs known while valid; planted missing reset caught |
| release-pack | PASS, primary image from seed 1's routing and the golden image |

Place and route, figures in MHz (scripts/check_timing.py, no error on any seed):

| Seed | dsp_clk | sys_clk | solver_clk | ctrl_clk | rgmii_rxc | cap_clk | Hold | Crossings, largest | Multipliers |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 133.94 | 151.29 | 74.12 | 69.85 | 202.27 | 145.9 to 209.9 | no violation | 4.95 ns of 8.0 | every register on CLK0's clock |
| 2 | 138.97 | 154.42 | 79.38 | 69.71 | 199.32 | 172.5 to 217.6 | no violation | 4.19 ns of 8.0 | every register on CLK0's clock |
| 3 | 133.48 | 147.97 | 84.51 | 70.66 | 195.89 | 167.9 to 204.3 | no violation | 5.40 ns of 8.0 | every register on CLK0's clock |
| 4 | 132.00 | 152.04 | 82.67 | 68.46 | 195.16 | 156.7 to 210.7 | no violation | 4.35 ns of 8.0 | every register on CLK0's clock |

Utilization on seed 1: 39,441 TRELLIS_COMB, 37,992 FF, 531 LUT RAM, 139 EBR and 108 MULT18X18D,
against 37,095, 36,547, 451, 138 and 108 at release 1.0. The readout no longer limits dsp_clk. On
seed 1 the critical path runs from a sideband combiner's coefficient block RAM output to the
pre-adder of its multiplier, 7.47 ns with 5.69 ns of routing across 34 columns:

```
Info:   clk-to-q  0.72  0.72 Source g_combiner[1].u_combiner.u_ram.lsb_memory.0.1.DOB8
Info:    routing  2.66  3.38 Net g_combiner[1].u_combiner.side[1].coef_3[17] (64,46) -> (98,56)
Info: 1.78 ns logic, 5.69 ns routing
```

dsp_clk ranges from 132.0 to 139.0 MHz, against 141.0 to 143.4 MHz at release 1.0 and 130.2 to
142.4 MHz for a942fb1. Placement picture: release_1_1_run4_seed1.png.

## 5 Not met or not checked

- sim-top-full runs the basic scenario at full size, as the rate run does, and was not run apart
  from it. The rate run plays no full-scale codes, so at full size the saturation counts are
  checked only at zero. The calibration sweep compares every closing header's flag counts with a
  probe of the frames and its saturation counts with the model's samples.
- Hold and the crossings are as nextpnr and scripts/check_timing.py report them; the edge clocks in
  the I/O cells remain untimed (README, known issue 4).
