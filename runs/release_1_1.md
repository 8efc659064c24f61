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

## 3 Not met or not checked

- No release run has yet passed every step on one commit, so release 1.1 is not signed off.
- sim-top-full was not run with the counts. The rate run plays no full-scale codes, so at full size
  the saturation counts are checked only at zero.
- Hold and the crossings are as nextpnr and scripts/check_timing.py report them; the edge clocks in
  the I/O cells remain untimed (README, known issue 4).
