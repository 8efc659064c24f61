# Full-length rate run

## 1 Run

`make release-rate` builds tb_top at LOG2_BINS 10, N_MIN_FRAMES 122 and TICKS_PER_SECOND 125,000 (a second of
1 ms) in build/release/rate, and runs the basic scenario of run_scenarios.py with `--full` over a stimulus of 2^21
samples an ADC. The host configures the stream, sets the time, and loads coefficient sets 257 and 258 into the idle
bank while the stream runs, so the readout shares the link with 512 register requests of 32 words. The run passes
only if the scenario passes (the simulation, scripts/top_check.py against the bit-exact model, the checker's
self-test and its refusal of a corrupted capture) and scripts/rate_check.py finds the following in the capture.

| Fact | Rule of rate_check.py |
|---|---|
| 1 ms integrations | every integration of the run closes complete with 122 frames |
| back to back, each frame in one integration | the start (seconds x TPS + ticks) of each integration is exactly 122 x 1,024 cycles after the previous one |
| readout keeps up | no overrun closing header or flag anywhere, the host ignored no packet, 64 data packets (indices 0 to 63 once) and the closing header for each integration, its readout shorter than one integration, and closing headers one integration apart within 5 % |
| length | at least 10 consecutive integrations that meet all of the above |

The closing headers drift by up to 14 us from one integration period around a coefficient load, because the
register answers share the transmit link, hence the 5 % allowance.

## 2 Result

The run on the working tree of commit 8c10361 (build 14:23 UTC) passed. The machine was shared with other
simulations and place and route, and the simulation took 2,394 s for 19.6 ms of device time:

    PASS  basic       simulation 2393.5 s (exit 0), check  51.5 s (exit 0)
    top_check basic: 18 of 18 unflagged integrations equal the model bit for bit (19 closed)
    release-rate: PASS 16 back-to-back integrations of 122 frames (seq 3 to 18), 19 closed, 0 overruns, readout 577.2 us mean, 581.1 us max, wall 45 min 13 s

The figures are collected in the table below.

| Figure | Value |
|---|---|
| Integrations closed | 19 |
| Consecutive integrations back to back at N = 122 | 16 (seq 3 to 18) |
| Overrun headers or flags | 0 |
| Data packets per integration | 64 of 64 in each of the 16 |
| Readout of one integration, first data packet to closing header | 577.2 us mean, 581.1 us max, of 999.4 us |
| Wall time of the target | 45 min 13 s (simulation 40 min, model check 52 s) |

Seq 0 to 2 are left out of the run because the time is set between them (the SECONDS write moves the stamp by a
second), not because a frame is missing. An earlier run of the same target on the RTL of 12:50 UTC found the same 16
integrations and rates in 27 min of wall time, but failed in top_check.py, which was changed to a new time-stamp
rule while the run was in progress.

## 3 Check of the check

rate_check.py plants four faults in a copy of each passing capture and requires each to be refused. In this run:

    planted lost data packet: refused (longest run of back-to-back complete integrations of 122 frames is 9, at least 10 required)
    planted frame gap: refused (longest run of back-to-back complete integrations of 122 frames is 9, at least 10 required)
    planted overrun header: refused (overrun closing headers or flags on seq [9])
    planted readout late: refused (longest run of back-to-back complete integrations of 122 frames is 9, at least 10 required)

## 4 Not checked

The rate is shown for the basic scenario only, at one link speed and with one host that never stalls. The device's
readout overrun counter (READOUT_OVERRUNS) is not read; the absence of overrun headers stands for it. The run covers
16 ms of continuous integration, not a long observation.

## Rerun on the final RTL

`make release-rate` was run again on the RTL of 6ef2225, which holds the host link, readout and system
changes made after the run above, in 43 min 50 s on the shared machine:

    release-rate: PASS 16 back-to-back integrations of 122 frames (seq 3 to 18), 19 closed, 0 overruns, readout 577.9 us mean, 581.7 us max, wall 43 min 50 s
      planted lost data packet: refused (longest run of back-to-back complete integrations of 122 frames is 9, at least 10 required)
      planted frame gap: refused (longest run of back-to-back complete integrations of 122 frames is 9, at least 10 required)
      planted overrun header: refused (overrun closing headers or flags on seq [9])
      planted readout late: refused (longest run of back-to-back complete integrations of 122 frames is 9, at least 10 required)

## 5 Full-scale codes in the rate run

Until this run the full-size saturation counts were checked only at zero, because the stimulus holds no
full-scale code. `make release-rate` now runs scenario counts_saturated instead of basic. It is the basic
flow (bring-up, the time set, host sets 257 and 258 loaded and swapped in) with full-scale codes laid over
the stimulus by the ADC models, and the same codes laid over the model's samples from the scenario's events.
The codes were put into the rate run rather than into sim-top-full, because the rate run is already a
step of `make release` and its 20 ms of device time cost no extra simulation, while sim-top-full is not
part of the release and would add a simulation of the same length.

| Input | Codes                                                            | Expected an integration of 122 frames |
|-------|------------------------------------------------------------------|---------------------------------------|
| 0     | +2047 and -2048 once each in every 61 samples                    | 8,192                                 |
| 1     | the same in every 509 samples                                    | 981 or 982                            |
| 2     | the same in every 4,093 samples, and every sample at full scale  | 122, and 249,856 clipped              |
|       | from stimulus sample 907,470 to 1,411,277 (246 frames)           |                                       |
| 3     | the same in every 32,749 samples                                 | 15 or 16                              |

In the clipped window each sample of input 2 is +2047 where its stimulus is zero or positive and -2048
where it is negative. The window starts two frames after the integration that follows the first closing
header after the time is set and lasts two integrations and two frames, so one integration lies wholly
inside wherever the boundaries fall.

The scenario's checker (scripts/top_check.py) compares the 15 counts of every closing header with the frame
probe's sums and the saturation counts of every bit-exact integration with the model's own samples, and
fails when no bit-exact integration lies wholly in the clipped window. An unflagged integration has every
flag count zero by the identity with its flags, so its 15 counts are checked against the model without the
probe. scripts/rate_check.py adds a rule that one integration of the back-to-back run has all 249,856
samples of input 2 saturated, and a sixth planted fault that takes one from that count. Its record copies
the checker's count notes and the runner's refusals of corrupted captures, and fails unless the runner
refused a count changed by one.

The run was made on commit fe377bd (RTL of 1aed3fc), with `make RELEASE_JOBS=2 release-rate` from an empty
build folder on the shared machine (load about 6 of 15 cores). The target took 4,451 s: 3.7 minutes of
Verilator build and stimulus, 3,910 s of simulation for 19.6 ms of device time and a 41 s model check.

    PASS  counts_saturated simulation 3909.9 s (exit 0), check  40.6 s (exit 0)
    PASS  checker rejects a corrupted capture: bin 5 of one data packet changed by one, checker exit 1
    PASS  checker rejects a count changed by one: saturated_0 of seq 0, checker exit 1
    top_check counts_saturated: 18 of 18 unflagged integrations equal the model bit for bit (19 closed)
    top_check counts_saturated: counts: input 2 at full scale for the whole of seq [4], 2048 samples a frame, equal to the model
    top_check counts_saturated: counts: saturated samples of all closing headers by input: 0: 147614, 1: 17690, 2: 505762, 3: 275
    top_check counts_saturated: counts: 19 closing headers with 92 bytes and counts agreeing with their flags, 19 equal to the frame probe (frames; 0 frames outside any integration), 18 with saturation equal to the model's samples
    release-rate: PASS 16 back-to-back integrations of 122 frames (seq 3 to 18), 19 closed, 0 overruns, readout 578.5 us mean, 582.9 us max; saturated samples by input, total (least to most an integration): 0: 131,072 (8,192 to 8,192), 1: 15,708 (981 to 982), 2: 505,516 (122 to 249,856), 3: 244 (15 to 16); input 2 saturated throughout seq [4], wall 70 min 26 s
      planted whole integration short of one saturated sample: refused (no integration of the run has all 249856 samples of input 2 saturated)

The figures of the run are collected below. The back-to-back and link-load rules hold as in section 2.

| Figure                                               | Value                                       |
|------------------------------------------------------|---------------------------------------------|
| Integrations closed, bit-exact                       | 19, 18 (seq 0 is flagged, time unverified)  |
| Back to back at N = 122                              | 16 (seq 3 to 18), no overrun                |
| Readout, first data packet to closing header         | 578.5 us mean, 582.9 us max, of 999.4 us    |
| Closing headers whose 15 counts equal the probe      | 19 of 19                                    |
| Saturation counts equal to the model's samples       | 18 of 18 bit-exact integrations             |
| Saturated samples, all 19 headers, inputs 0 to 3     | 147,614, 17,690, 505,762, 275               |
| Input 2 saturated in every sample                    | seq 4, 249,856 samples                      |
| Planted faults refused by rate_check.py              | 6 of 6                                      |
| Wall time (simulation and check, build excluded)     | 70 min 26 s                                 |

By hand, a copy of the capture with saturated_1 of seq 10 raised from 982 to 983 was refused twice by
top_check.py: `seq 10: counts of the complete closing header differ from the reference of 122 probed
frames: saturated_1 983 (expected 982)` and `seq 10: saturation counts [8192, 983, 122, 16], the model's
samples of the integration hold [8192, 982, 122, 16] full-scale codes`.

Not checked: the flag counts at full size are non-zero only in the flagged seq 0 (flag 9) and are checked
there against the probe alone. The codes enter at the ADC pins, so the count path is exercised from the
capture on, but the ADC's own clipping behaviour is not modelled beyond the sign rule above. The frame
probe reads the sequencer's frame strobes, sequence number and per-cycle flags by name; a rework of the
count path must keep those names or move the probe with it.
