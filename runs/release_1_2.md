# Release 1.2 sign-off run

`make release` runs every full-size sign-off step from a clean checkout in five lanes side by side,
as for releases 1.0 and 1.1 (their run records stay as they were). The RTL of release 1.2 keeps the
counts in block RAM, adds the PHY management block and registers the combiner's coefficient read,
as listed in the README. The LPF is that of release 1.0: `git diff e33f56a --
constraints/spectrometer.lpf` is empty. Section 2 is the run of 352a87c and section 4 the run of
55d4061, after two more faults were mended.

## 1 Faults mended before the run

Two RTL faults were mended in 352a87c, on top of 6f056ad.

A PPS that was already high when a DSP reset ended was taken as the phasing edge. The PPS
synchronizer and the edge detector's last-level flop in ssb_top reset to 0, so a high level at the
release read as a rising edge about two cycles after it, some 30 cycles after the real edge. The
ticks then ran behind the PPS, every later edge counted as early or late, and every stamp was off
until the next DSP reset. Both flops now reset to 1, so the next rising edge phases the ticks, as
the time base's own synchronizer already did.

Every other place where an edge or a toggle is taken from a synchronized level was read for the
same pattern (sync_bit and hand-made two-flop chains in every RTL file). None other is cleared by a
domain reset while its input can be high:

| Place | Reset | Finding |
|---|---|---|
| time_base PPS edge | DSP | resets to 1 already |
| net_reg_master sys reset edge, readout_engine FIFO reset edge, net_rgmii_rx RX_DV edge | domain | previous level resets to 1 already |
| cdc_word, calibration window reader (X3, X4) | joint reset of both sides | both toggles start at 0 together |
| clock_monitor, clock_activity toggles | power-up only | the divided clock starts at 0 with the configuration |
| net_reset_drops, readout_engine and readout_packetizer reset edges | power-up only | nothing is in flight at power-up |
| pulse_sync | none | not instantiated |

INTEGRATION_FRAMES, POINTS, ACCUMULATE_FRAMES, SETTLE_FRAMES and SPI_HALF_PERIOD refused a write
whose unlisted bits were set, because the range checks in sequencer_registers compared the whole
word. They now compare the listed field alone (bits 20:0, 7:0, 15:0, 15:0 and 7:0). The other
blocks' refusals were read and look only at listed bits. The sequencer unit testbench had encoded
the old behaviour (0x80000004 refused) and now expects it taken.

The top-level scenarios pps_at_reset_release and unlisted_bits were written apart from the mend.
On the RTL of 6f056ad the first releases the DSP reset 387 ns after a PPS edge that arrived during
the reset and fails with

```
207.253 us: TIMING_STATUS 0000001b: tick phase set by the PPS that was high at the release
594.503 us: tick phase moved by -50 cycles across the DSP reset
627.853 us: PPS_COUNTS 04040001, expected 4 edges on time and none missing, early or late
FAIL time-stamp rule is not exact: the marker sample implied by the sums is [100] samples from the PPS edge, the testbench's marker gives 0
```

and the second with `INTEGRATION_FRAMES write 8000012c answered 2, expected 0` and the four like
it. Both pass on 352a87c (7 of 7 unflagged integrations bit for bit in the first).

## 2 Run of 352a87c

The run started at 15:03 UTC from a clean clone with an empty build folder and an empty HOME, on
a machine shared with four CI runs, a coverage run and test development (load average 5 to 30).
The summary reads `12 passed, 0 failed` after 17,501 s (4 h 52 min). The calibration sweep set the
wall time: its simulation took 16,329 s, against 7,293 s in the run record "Top-level testbench runs".

| Step | Result |
|---|---|
| synth | PASS, 5 min 44 s; 112 block RAM ports moved to the output register, 18,436 LUT4, 39,826 FF, 141 DP16KD, 108 MULT18X18D |
| pnr | PASS, 84 min 50 s; every clock met on seeds 1 to 4 |
| golden | PASS, 2 min 27 s; sys_clk 165.40, ctrl_clk 128.44, rgmii_rxc 210.17 MHz, every crossing in bound |
| release-rate | PASS, 109 min 9 s (below) |
| sim-top-cal-full | PASS, 291 min 41 s; 256 windows, 128 points and 4,096 coefficient writes equal the model, 51 of 51 unflagged integrations bit for bit, rejection from the science spectra at 35 dB or more in 99.9% of bins for every polarization and sideband (5th percentile 47.3 to 50.4 dB) |
| coverage | PASS under the gate of 352a87c, 89.3% of 2,789 lines hit and 96.9% hit or with a reason; below 90% hit, so it fails the gate of section 3 |
| netlist-models | PASS, 375,979 comparisons of the mapped block RAMs and multipliers equal the RTL |
| netlist-smoke | PASS, 14 min 10 s; basic scenario on the synthesized netlist, 24 of 24 unflagged integrations equal the model bit for bit |
| four-state | PASS, every control output known from 40 us to 240 us after power-up (181,819 samples), data outputs known while valid |
| netlist-smoke-fault, four-state-fault | PASS, each planted fault refused |
| release-pack | PASS, primary image from seed 1's routing and the golden image |

Place and route, figures in MHz (scripts/check_timing.py, no error on any seed):

| Seed | dsp_clk | sys_clk | solver_clk | ctrl_clk | rgmii_rxc | cap_clk | Hold | Crossings, largest | Multipliers |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 142.61 | 130.50 | 83.19 | 81.25 | 157.73 | 164.3 to 193.5 | no violation | 5.43 ns of 8.0 | every register on CLK0's clock |
| 2 | 134.19 | 138.62 | 86.19 | 84.76 | 177.97 | 161.5 to 214.9 | no violation | 5.21 ns of 8.0 | every register on CLK0's clock |
| 3 | 132.96 | 131.25 | 85.36 | 81.19 | 169.41 | 166.9 to 225.1 | no violation | 5.41 ns of 8.0 | every register on CLK0's clock |
| 4 | 144.74 | 133.92 | 84.27 | 80.22 | 171.97 | 162.9 to 211.4 | no violation | 5.39 ns of 8.0 | every register on CLK0's clock |

Utilization on seed 1: 39,414 TRELLIS_COMB, 37,970 FF, 491 LUT RAM, 141 EBR and 108 MULT18X18D,
against 39,441, 37,992, 531, 139 and 108 at release 1.1. The placement of seed 1 is in
release_1_2_seed1.png, with the colours of run 14 of the run record "Full-size place and route".
sys_clk has the least margin, 4.4% on seed 1. Its limit is the count mirror's block RAM read
(REGMODE NOREG, 4.10 ns clock-to-output) through five LUTs into the packetizer's header write
data, 7.66 ns with 2.66 ns of route, as in run 19 of that record. dsp_clk on seed 1 is limited by
the read engine's issue flop into its state register, 7.02 ns with 5.18 ns of route.

The rate run played scenario counts_saturated at LOG2_BINS 10:

```
release-rate: PASS 16 back-to-back integrations of 122 frames (seq 3 to 18), 19 closed, 0 overruns,
              readout 578.5 us mean, 582.9 us max; input 2 saturated throughout seq [4]
  top_check counts_saturated: counts: 19 closing headers with 92 bytes and counts agreeing with their
              flags, 19 equal to the frame probe, 18 with saturation equal to the model's samples
```

and each of its six planted faults was refused.

## 3 Coverage

The release run's coverage lane ran the gate of 352a87c, which failed only when the lines hit plus
the lines with a reason fell below 90%. It found 89.3% of 2,789 RTL lines hit by the 32 scenarios of
that commit, with 87 lines not hit and without a reason, 33 of them in phy_management (no top-level
scenario had a PHY that answers) and 42 in flash_updater (no top-level scenario ran the update
record check).

The gate now fails below 90% of lines hit, and the reasons in tb/coverage/waivers.txt are reported
beside the figure. Three top-level scenarios were added, each written apart from the RTL and each
seen to fail on a planted error: phy (a clause 22 PHY model on the pins, start-up writes, polls,
host access, PHY reset and counts), flash_check (the update record check in each of its outcomes,
the refused flash commands and the keep-alive registers) and flash_unsupported (an 8 MiB part). The
RTL is that of 352a87c. `make coverage` from a clean clone of 8a38dbf with an empty HOME, 6 jobs,
73 min 37 s on a shared machine:

```
all production RTL                             2789   2582    197    10   92.6%          99.6%
coverage: PASS 92.6% of 2789 RTL lines hit (needs 90.0%), 99.6% hit or with a reason, 10 lines without a reason
  scenarios run: 35, failing their own checks: none
  lines not hit by reason: 112 not exercised, 20 not exercised at the top level, 32 not recorded, 33 unreachable
  waivers matching no line not hit: 10, waivers that also name lines hit: 20
```

The 10 lines without a reason are the four rarer speed results of phy_management, the read
engine's state default and the packetizer's branch that closes its own record after a limit. Of the
waivers, 10 match no missed line and 20 also name lines that are hit. They were left in the file,
and the report lists them.

## 4 Run of 55d4061

Two more RTL faults were mended in 55d4061, on top of da743a8.

A counter clear by ADC COMMAND bit 2 set the input's clearing flag, and the counter sweep dropped it
at the input's last slot of whatever pass it was in. A clear that reached the capture unit with the
sweep at offsets 0 to 6 of the input's eight slots therefore ended in that pass, and the slots
already passed kept their counts. The flag now ends only at the last slot of a pass that entered
the input's first slot with the clear pending. The other sweeps that carry a clear were read: the
host link's counter RAM is cleared only by its reset, which starts the visit at slot 0, and the
count passes of integration_counts always start at field 0.

A PPS edge in the first dsp_clk cycle after a DSP reset was missed, because the synchronizer's
reset value of 1 stood for the pin in that cycle. The PPS synchronizers of ssb_top and the time
base are now outside the DSP reset, and only the edge detectors' last level resets to 1. Every
sync_bit and hand-made chain was read again for a synchronizer cleared by a domain reset that
feeds an edge or toggle detector whose input can change in the first cycle after the release. Two
more were found and mended the same way, the ctrl_clk copy of the sys reset level in
net_reg_master and the dsp_clk copy of the readout FIFO reset in readout_engine. The others feed
levels only, are cleared at power-up only, or carry toggles whose reset value equals the source's
level at a joint reset.

Each mend has a test written apart from it, seen to fail on the RTL of da743a8:

| Test | RTL of da743a8 | RTL of 55d4061 |
|---|---|---|
| scenario counter_clear, 64 clears at all 32 sweep slots | FAIL, 28 clears at offsets 0 to 6 keep COUNT_LOCKS (and COUNT_FULL in the first round) | PASS, 26 integrations checked |
| scenario pps_after_reset_release, edges 1, 4 and 7 ns after the release, 12 ns as a control | FAIL, 22 errors, each first-cycle edge missed and phasing one second late | PASS, 23 of 23 unflagged integrations bit for bit |
| tb_sequencer, PPS pulse -2 to 2 cycles from the release | FAIL, 8 errors | PASS |
| tb_net_link and tb_readout monitors | net_link monitor FAIL (2 errors), readout unchanged at the ports | PASS |

The run record "Events at the release of a domain reset" explains why no port of net_link or
readout_unit shows the two extra detectors' old miss.

`make release` ran from a clean clone of 55d4061 with an empty build folder and an empty HOME,
started at 22:31 UTC beside a CI run and test development (load average 5 to 36).

| Step | Result |
|---|---|
| synth | PASS, 17 min 32 s; 18,433 LUT4, 39,830 FF, 141 DP16KD, 108 MULT18X18D |
| pnr | PASS, 84 min 53 s; every clock met on seeds 1 to 4 |
| golden | PASS, 6 min 13 s; sys_clk 165.48, ctrl_clk 137.42, rgmii_rxc 192.20 MHz, every crossing in bound |
| release-rate | FAIL at the scenario's 7,200 s wall limit (below) |
| sim-top-cal-full | stopped unfinished at 48.6 of about 52 ms of device time; run again to its end and passed (below) |
| coverage | PASS, 92.6% of 2,790 RTL lines hit, 99.6% hit or with a reason, 35 scenarios, none failing its own checks |
| netlist-models | PASS, 375,979 comparisons of the mapped block RAMs and multipliers equal the RTL |
| netlist-smoke | PASS, 13 min 43 s; basic scenario on the synthesized netlist, 24 of 24 unflagged integrations equal the model bit for bit |
| four-state | PASS, every control output known from 40 us to 240 us after power-up (181,819 samples), data outputs known while valid |
| netlist-smoke-fault, four-state-fault | PASS, each planted fault refused |
| release-pack | PASS, primary image from seed 1's routing and the golden image |

Place and route, figures in MHz (scripts/check_timing.py, no error on any seed):

| Seed | dsp_clk | sys_clk | solver_clk | ctrl_clk | rgmii_rxc | cap_clk | Hold | Crossings, largest | Multipliers |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 130.09 | 138.41 | 82.40 | 75.27 | 170.04 | 141.6 to 210.4 | no violation | 5.52 ns of 8.0 | every register on CLK0's clock |
| 2 | 137.17 | 135.28 | 78.26 | 73.10 | 200.48 | 146.8 to 209.2 | no violation | 5.29 ns of 8.0 | every register on CLK0's clock |
| 3 | 136.65 | 143.99 | 84.50 | 71.83 | 190.77 | 148.7 to 199.0 | no violation | 4.95 ns of 8.0 | every register on CLK0's clock |
| 4 | 132.49 | 135.50 | 84.64 | 72.79 | 189.65 | 164.3 to 201.4 | no violation | 5.39 ns of 8.0 | every register on CLK0's clock |

Utilization on seed 1: 39,375 TRELLIS_COMB, 37,974 FF, 491 LUT RAM, 141 EBR and 108 MULT18X18D.
The placement is in release_1_2_run2_seed1.png. dsp_clk has the least margin, 4.1% on seed 1,
against 14.1% on seed 1 of 352a87c. Its path runs from the read engine's issue flop through the
science correlator's read valid into the readout FIFO's write enable, 7.68 ns with 5.49 ns of
route. The RTL change touched none of these blocks, so the drop is placement. sys_clk on seed 1 is
limited by the count mirror's read into the packetizer's header write, 7.23 ns, as before.

The rate run stopped at its wall limit of 7,200 s, with 14 integrations closed:

```
FAIL  counts_saturated simulation 7200.0 s (exit time-out), check  83.2 s (exit 1)
      top_check counts_saturated: 13 of 13 unflagged integrations equal the model bit for bit (14 closed)
      top_check counts_saturated: counts: 14 closing headers with 92 bytes and counts agreeing with their flags, 14 equal to the frame probe
release-rate: FAIL 11 back-to-back integrations of 122 frames (seq 3 to 13), 14 closed, 0 overruns
```

Every check up to the time-out held. The release of 352a87c took 109 minutes for the same
scenario. The limit only ends a hung run, so c6ceaf7 raised it to 14,400 s, and `make release-rate`
ran again from a clean clone of c6ceaf7 (RTL of 55d4061) with an empty HOME:

```
PASS  counts_saturated simulation 7174.2 s (exit 0), check  44.6 s (exit 0)
  top_check counts_saturated: 18 of 18 unflagged integrations equal the model bit for bit (19 closed)
  top_check counts_saturated: counts: 19 closing headers with 92 bytes and counts agreeing with their flags, 19 equal to the frame probe
release-rate: PASS 16 back-to-back integrations of 122 frames (seq 3 to 18), 19 closed, 0 overruns,
              readout 578.5 us mean, 582.9 us max; input 2 saturated throughout seq [4], wall 126 min 35 s
```

Each of the six planted faults was refused. The simulation took 7,174 s at a load of 3 to 28, so
the old limit would have stopped this run as well.

The calibration sweep of this run was stopped after 5 h 6 min, with all 256 windows captured and
48.6 of about 52 ms of device time simulated, and gave no result. `make sim-top-cal-full` then ran
to its end from a clean clone of d8790be (RTL of 55d4061, which no later commit changes) with an
empty build folder and an empty HOME, at a load of about 1, from 05:46 to 10:48 UTC. Its result
line and summary, with the checker's lines from the scenario's check.log between them:

```
PASS  cal_full    simulation 16990.5 s (exit 0), check  99.4 s (exit 0)
  top_check cal_full: calibration: 256 windows and 128 points of 128 handed over equal the model bit for bit, 4096 coefficient writes equal the model's interpolation, solver sets ['0x8001']
  top_check cal_full: 51 of 51 unflagged integrations equal the model bit for bit (52 closed)
  top_check cal_full: rejection pol A USB from the science spectra (seq 44, set 0x8001): worst 0.0 dB at bin 0, 5th percentile 50.4 dB, median 56.2 dB, 99.9% of bins at 35 dB or more
  top_check cal_full: rejection pol A LSB from the science spectra (seq 48, set 0x8001): worst 0.0 dB at bin 0, 5th percentile 50.4 dB, median 55.9 dB, 99.9% of bins at 35 dB or more
  top_check cal_full: rejection pol B USB from the science spectra (seq 44, set 0x8001): worst 0.0 dB at bin 0, 5th percentile 47.7 dB, median 54.2 dB, 99.9% of bins at 35 dB or more
  top_check cal_full: rejection pol B LSB from the science spectra (seq 48, set 0x8001): worst 0.0 dB at bin 0, 5th percentile 47.3 dB, median 53.7 dB, 99.9% of bins at 35 dB or more
  top_check cal_full: 52 integrations, 0 failures
6 passed, 0 failed
```

The 52 closing headers' counts equal the frame probe, the tone flag is set on exactly the sweep and
settling frames (36 integrations carry flag 7), and no combiner read the solver's bank during its
grant. The four planted faults of the checker (a spectrum bin, a window word and a coefficient
write each changed by one, and a tone flag cleared) were each refused. The worst bin of each
spectrum is bin 0, at 0.0 dB. The 5th percentiles, 47.3 to 50.4 dB, span the same range as the
sweep on 352a87c in section 2. The wall time was 18,116 s (5 h 2 min), of which the simulation
took 16,990 s, more than twice the 7,293 s of the run record "Top-level testbench runs" although
the machine was nearly idle. The cause of the difference was not looked into.
