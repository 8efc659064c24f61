# Sideband-separating spectrometer for the LFE5U-85F

Production image of a four-input calibrating sideband-separating spectrometer on a Lattice
LFE5U-85F, speed grade 8, CABGA554, in SystemVerilog. Four 12-bit 250 MS/s LVDS ADCs (the I and Q
outputs of two polarizations) feed four real 2048-point FFTs. Two sideband combiners with
double-banked coefficients form the upper and lower sidebands, and a science correlator accumulates
XX, YY and complex XY for each sideband into 54-bit A/B sums. Two calibration correlators, a tone
sequencer and a coefficient solver measure the receiver's I/Q imbalance and write new coefficients
into the idle bank. Finished integrations leave over UDP on RGMII, each closed by a header that
also counts the saturated samples of every input and the frames that raised each flag, and a
golden image answers on Ethernet when an update fails.

The design is described in these documents:

| Document | Contents |
|---|---|
| doc/specification.rst | data path, number formats, alignment, integrations, time stamps, flags, calibration, resets, flash map and boot flow |
| doc/interface.rst | ports, registers, UDP formats, lamps, outcomes of colliding requests |
| doc/pin_plan.rst | pin and bank plan, pair arithmetic, interface timing budgets |
| doc/clock_plan.rst | clocks and PLL settings, clock crossings with their bounds, resets per domain |
| doc/floorplan.rst | placement regions and why |
| doc/design_review.rst | review findings, their fixes and the test or run that covers each |
| doc/host_guide.rst | host software (python -m host): network settings, first start, integrations and their file format, calibration, image update, PHY management |
| doc/virtual_devices.rst | simulated spectrometer and update devices on local UDP sockets, and the host tools' tests against them |
| runs/ | run records of every run that decided something |

## Building and testing

The test command is `make test`. It runs every CI check and ends with a line `N passed, M failed`.
`.ci/run` installs what the checks need and calls it. The simulation checks run beside synthesis,
packing and the boot testbench, and the planted faults run last. A check listed in
tests/known_misses.txt still runs, and is reported as a known miss only when its log shows every
failure line of its entry and no other failure line. A time-out, a crash or any other failure
fails it, and a listed check that passes is reported as passing.

| Target | What it runs |
|---|---|
| make lint | Verilator -Wall lint of the production top at LOG2_BINS 6 and 10 and of the golden top |
| make model-test | unit tests of the bit-exact Python model |
| make pin-check | pin file against the Trellis package database, the bank rules and the clock frequencies |
| make known-misses-selftest | the known-miss match on crafted logs and exit statuses, each of which must give its verdict |
| make coverage-selftest | the coverage gate on crafted coverage data, which must fail at 89% of lines hit with 99% hit or with a reason and pass at 90% |
| make sim-units | FFT, combiner, science and calibration correlator testbenches, bit for bit against the model, and the solver's point checks |
| make sim-units2 | system, PHY management, sequencer, host link, readout, capture and reset-port testbenches |
| make sim-counts | count testbenches: integration control and its totals table against the model at 64- and 1,024-cycle frames, every table write and engine read checked; readout with a model of the table, passes and mirror, a DSP reset at every cycle around the records and passes, and the table's slots reused |
| make sim-counts-outages | readout count testbench with sys_clk stopped or the sys reset held across a DSP reset, and a complete closing header cut off after a DSP reset's limit (part of sim-counts) |
| make sim-counts-second-reset | the same with a second DSP reset while the first is held or before its records have crossed |
| make sim-counts-first-frame | integration counts with first frames of random length after a DSP reset, the RTL's assertions counted so that the run reaches its table-write checks, a known miss (known issue 26) |
| make sim-top | top-level self-checking testbench at LOG2_BINS 6, 37 scenarios including calibration sweeps (cal_lock_loss runs apart as make sim-top-cal_lock_loss, a known miss), counts checked in every closing header |
| make synth | full-size synthesis with Yosys (read_slang, synth_ecp5) |
| make pack | packing of the synthesized design by nextpnr-ecp5, with the pin check on the real top |
| make sim-boot | golden and primary images on one flash, switched on PROGRAMN, seen from the host |
| make vdev-test | host tools, unchanged, against the virtual spectrometer and update devices, and unit tests of the host's packet and file formats against the model |
| make faults | planted faults of tests/faults.csv, each of which must be caught |

Full-size and long runs are outside CI. `make release` runs every full-size sign-off step in five
lanes side by side (place and route with packing, the golden image, the rate run, the calibration
sweep, and the coverage, netlist and four-state checks) and writes build/release/summary.txt. The
calibration sweep sets its wall time: run by itself on a nearly idle machine, it took 5 h 2 min
on the RTL of 55d4061 (run record "Release 1.2 sign-off run", section 4).

| Target | What it runs |
|---|---|
| make pnr | nextpnr-ecp5 --placer static with the floorplan on seeds 1 to 4 side by side (SEEDS= to change); make release checks the timing and crossings of each seed with scripts/check_timing.py |
| make golden | golden image synthesis, place and route and packing |
| make release-rate | 1 ms integrations back to back at LOG2_BINS 10, readout on the link, full-scale codes on every input and input 2 saturated for a whole integration, every count against the model |
| make sim-top-cal-full | full calibration sweep at LOG2_BINS 10 and the rejection of the RTL's own spectra |
| make coverage | line coverage of the RTL from every sim-top scenario, at least 90% of lines hit, with the reasons of tb/coverage/waivers.txt for the lines not hit reported beside it |
| make netlist-smoke | basic top-level scenario on the synthesized netlist |
| make four-state | Icarus run of Yosys-written Verilog, no unknown on a control output after reset |
| make release-pack | production bitstream from the committed seed's routing, and the golden bitstream |
| make skeleton | I/O skeleton place and route of the pin plan |
| make vdev-spectrometer, vdev-update | one virtual device on 127.0.0.1 port 21330 until interrupted, for the host tools |
| make model | Murphi protocol models (Debian package rumur) |
| make rejection | calibration sweep and per-bin sideband rejection of the model at full size |
| make sim-top-full, sim-fft-full, sim-units-full | testbenches at LOG2_BINS 10 |
| make sim-counts-long | count testbench over the longest integration, 1,220,703 frames with one input saturated throughout (about 26 minutes) |
| make sim-counts-plants | the count testbenches on the planted faults of tests/cases/counts_plants.csv (design review Q1 to Q3 and the mirror read check), each of which must be caught |
| make fft-ooc, dspback-ooc, capture-ooc, net-ooc, readout-ooc, sequencer-ooc, solver-ooc | units alone, nextpnr --out-of-context |

The build folder is `build/`. Stages rerun when the content of their inputs changes, so results
kept there survive a fresh checkout.

## Status

Figures name the run record under runs/ that holds them and the commit of the RTL they were made
from. This text was brought up to date at the commit that last changed it.

### Release 1.0

Release 1.0 is commit e33f56a. `make release` ran from a clean clone of it with an empty HOME and
passed all 12 of its steps in 6,321 s (run record "Release 1.0 sign-off run", section 1):
synthesis with the block RAM output-register rewrite; place and route on four seeds, each passing
scripts/check_timing.py with no error (every clock of the specification, hold, every crossing of
the clock plan and every multiplier register on its own clock; dsp_clk 141.0 to 143.4 MHz, sys_clk
139.9 to 147.0 MHz); the golden image; the full-length rate run and the full calibration sweep at
LOG2_BINS 10; line coverage; the netlist model check and smoke test; the four-state run; their
planted faults; and packing of the primary image from the committed seed's routing and of the
golden image. The later commits change documents and run records, and restructure the floorplan
script's multiplier bookkeeping (969fd25), which makes the same constraint calls. The sign-off runs of 798c3d8
and f8044c0 met every step but place and route and the packing that depends on it.

### Met

- Pin and bank plan: every port has its pin and I/O standard from the Trellis database; both ADCs of a
  polarization share bank 6 or bank 3 on the bank's two PCLK pairs, 16 of 24 pairs each (24 data, 4
  clock and 4 marker pairs in all); the I/O skeleton with both PLLs and every ADC and RGMII I/O cell
  places, routes and packs (run record "I/O skeleton place and route"). `make pin-check` and
  `make pack` enforce the bank rules.
- Bit-exact model: after one sweep on a receiver with 0.3 to 1.2 dB and 4.6 to 10.4 degree
  imbalance, at least 35 dB sideband rejection in 99.9% of bins for every sideband and polarization,
  with M = 128 frames a point (5th percentile 60.0 to 62.7 dB) and with M = 16 (51.9 to 55.6 dB)
  (run record "Calibration sweep and sideband rejection").
- Calibration at the top level: the ADC models follow the synthesizer words the design sends over
  SPI. Scenarios cal, cal_max, cal_abort and cal_banks (`make sim-top`, LOG2_BINS 6) run sweeps from
  the host, with every solver window and coefficient write equal to the model bit for bit, the swap
  at a boundary under the new set ID, flag 7 exactly on the sweep and settling frames, the largest
  sweep the interface accepts at 64 bins (K = 12), and solver and DSP resets in mid-sweep with
  tone-off first (run record "Top-level testbench runs"). At full size (`make sim-top-cal-full`,
  LOG2_BINS 10, K = 64, M = 16, working tree of cd50f81) all 256 windows, 128 points and 4,096
  coefficient writes equal the model, 51 of 51 unflagged integrations are bit-exact, and the
  rejection computed from the RTL's own spectra after the sweep is at least 35 dB in 99.9% of bins
  for every polarization and sideband (5th percentile 47.3 to 52.4 dB).
- Top-level testbench: 18 scenarios and 5 checks of the checker, `23 passed, 0 failed` in the CI
  run of 6a64adc from a clean clone. Every unflagged integration
  equals the model bit for bit at the pin slot the marker-anchored time-stamp rule gives, also
  across a reference loss, and the status lamps agree with the interface in basic, clock_loss and
  ref_absent.
- CI: `make test` from a clean clone of 6a64adc with an empty HOME, `10 passed, 0 failed` in 18.5
  minutes while a release run shared the machine.
- Resets: every domain reset alone and in mid-traffic at the top level, and a transfer at every
  crossing and register port during each reset and in the first cycle after it in unit testbenches
  (run record "Reset ports at the domain reset edges"). A control reset leaves capture alignment and
  the other domains running.
- Boot flow: `make sim-boot` powers up into golden, updates the primary, reboots into it, returns to
  golden by the watchdog without CONFIRM, keeps the primary with it, refuses bad-CRC and truncated
  images and a REBOOT during a flash erase, each seen from the host (run record "Boot testbench").
  Since release 1.0 it also cuts power in the middle of an update, returns a confirmed primary to
  golden by the keep-alive, refuses an update on an 8 MiB flash and keeps FLASH_STATUS bit 0 set
  through a control reset while the flash erases (same run record, section 8).
- Protocol models: four Murphi models of bank ownership, readout and closing headers, register
  replay with host restarts, and the accumulator pipelines pass, and thirteen planted protocol bugs
  are caught (run record "Murphi protocol models").
- Units alone, nextpnr --out-of-context, against 125 MHz plus a third (167 MHz), on the RTL of
  f8044c0 with the block RAM output-register rewrite that the full flow uses (run records of each
  unit): FFT 192.4 to 194.9 MHz over four seeds; combiner 185.4 (dsp_clk) and 183.0 (solver_clk);
  science correlator 217.6; calibration correlator 233.4; readout 170.2 to 174.3 on dsp_clk and
  175.3 to 182.6 on sys_clk over four seeds; capture with four inputs 167.5 on dsp_clk, with one
  input 180.5; sequencer 172.4; solver 94.7 to 98.5 against 84 MHz. The host link misses the aim
  alone, see the known issues.
- Release checks of e33f56a (run record "Release 1.0 sign-off run"): line coverage 91.0% of 2,490
  lines with every line not hit given its reason; 24 of 24 unflagged integrations bit for bit on
  the synthesized netlist; the four-state run clean with its planted fault caught; 16 back-to-back 1 ms
  integrations with the readout at 578 us mean of the 999 us; the full calibration sweep with 256
  windows, 128 points and 4,096 coefficient writes equal to the model and at least 35 dB rejection
  in 99.9% of bins (5th percentile 47.3 to 52.4 dB).
- Full-size timing (run 14 of the run record "Full-size place and route", e33f56a): all four seeds
  of `make -j4 pnr` pass scripts/check_timing.py with no error, every clock of the specification
  (dsp_clk 141.0 to 143.4, sys_clk 139.9 to 147.0 MHz), hold, every crossing of the clock plan within
  its bound and every multiplier register timed on its own clock.
- Golden image: every clock met, sys_clk 153.8, ctrl_clk 140.4 MHz, hold clean and every crossing
  in bound on e33f56a (run record "Release 1.0 sign-off run").
- Bitstreams: the release run packed the primary image from the committed seed's routing (1,278,355
  bytes) and the golden image (348,075 bytes); they fit the flash map of the specification and are
  not committed.
- Planted faults: six faults drawn from a fixed operator list, one of them in the pin file and one
  in the flow's output-register rewrite, each caught by its check (tests/faults.csv, `make faults`).

### Release 1.1

Release 1.1 is commit 433450b. `make release` ran from a clean clone of it with an empty HOME and
passed all 12 of its steps in 218 min 23 s (run record "Release 1.1 sign-off run", section 4):
place and route on four seeds, each passing scripts/check_timing.py with no error (dsp_clk 132.0 to
139.0 MHz, sys_clk 148.0 to 154.4 MHz, hold clean, the largest crossing 5.40 ns of 8.0, every
multiplier register on its own clock); the golden image (sys_clk 172.41, ctrl_clk 134.12 MHz); the
full-length rate run with 16 back-to-back integrations of 122 frames and their 92-byte closing
headers; the full calibration sweep (rejection from the science spectra at 35 dB or more in 99.8 to
99.9% of bins); line coverage (90.2%); the netlist model check and smoke test; the four-state run;
their planted faults; and the packing. The LPF is that of release 1.0 (`git diff e33f56a --
constraints/spectrometer.lpf` is empty). Seed 1 uses 39,441 TRELLIS_COMB, 37,992 FF, 531 LUT RAM,
139 EBR and 108 MULT18X18D, against 37,095, 36,547, 451, 138 and 108 at release 1.0. Later commits
add testbench cases, a top-level scenario with a stricter loss check in the top-level checker, and
documents, and change neither RTL nor constraints.

Against 65e59f6, whose release run also passed all 12 steps (same run record, section 3, dsp_clk
met on seeds 1 to 3 and missed on seed 4 at 118.26 MHz), 433450b adds the reset store and
reset-edge snapshot of the readout, the held closing record before the abort walk (design review,
cases K2, K4 and K9), the staged write of the readout's descriptor table, and the BASE_TAP limit
with the base tap held through each lock sequence (S12).

For a host, release 1.1 changes only the closing header:

- It is 92 bytes, the 32-byte header of release 1.0 with every field at its offset, followed by 15
  counts, 32-bit big-endian: the saturated samples of each input (valid samples at +2047 or -2048)
  and, for each of flags 0 to 10, the frames of the integration that raised it (Interface
  Specification, section 3.3; Spectrometer Specification, section 4.5). A host tells the layouts
  apart by the closing header's length, 92 bytes against 32. Data packets are unchanged. The link
  load grows by 60 bytes an integration, 576 us of each 999 us at N = 122.
- A closing header that a sys reset cuts off after a DSP reset is sent again with its own type, as
  the interface has always said.

Since release 1.0:

- The counts are kept in the sequencer beside the flags and leave ahead of the closing record. The
  readout holds them in a count table by sequence number and copies those of the
  reset records at each DSP reset into a store that later count words cannot reach. `make
  sim-counts` checks them against the model, with DSP resets at every cycle around the records,
  overruns, sys_clk stopped across a DSP reset, a sys reset held for whole integrations and a
  closing header cut off after a limit; `make sim-counts-long` runs the longest integration with
  one input saturated throughout (2,499,999,744); scenarios counts, counts_cal, counts_clock_loss,
  counts_p3 and counts_p4 compare every closing header's counts with a probe of the aligner
  output, and every scenario's checker does the same; planted fault 7 lies in the count path. At
  full size `make release-rate` runs scenario counts_saturated, with full-scale codes at 8,192, 981 to
  982, 122 and 15 to 16 an integration on inputs 0 to 3 and input 2 saturated in all 249,856 samples of one
  integration: on fe377bd all 19 closing headers' counts equal the probe, the saturation counts of
  all 18 bit-exact integrations equal the model's samples, and the rate rules hold (16 back to back,
  readout 578.5 us mean) in 70 min 26 s (run record "Full-length rate run", section 5).
- Silent failures fixed: the lost-word hold in the aligner (capture latency 30), a 19-tap guard band,
  the solver's point checks with MIN_POWER per frame and SOLVER_STATUS (no swap after a refused
  point), the update record checked before REBOOT, the keep-alive, the JEDEC capacity check (16 MiB
  only, decided at start-up), busy kept across a control reset, receive frames counted across every
  reset, the limits of every host-set timing field with BASE_TAP among them, the base tap held
  through each lock sequence, the lamp hold, a sequence number consumed only by an opening record,
  and record fields without reset so that a DSP reset cannot tear them. Review findings S1 to S12
  and K1 to K9 are fixed (design review, sections 5 and 7). New scenarios: word_loss, word_loss_25,
  lamps (with one-cycle faults), limits, cal_wrong_bin and cal_lock_loss; new boot runs: power_cut,
  keepalive, small_flash and control_reset_busy. Testbenches written apart from the RTL cover S3,
  S6, S7, S12 and the readout's outage cases.
- Units alone: the host link meets 167 MHz on every clock on seeds 1 to 4 (run record "Host link
  out-of-context timing and utilization", section 8), the readout on seeds 1 to 4 (run record
  "Readout out-of-context timing and utilization", section 10) and capture with four inputs on
  seeds 1 to 4 (run record "Capture and aligner out-of-context timing", section 9). The cost of the
  counts is in the run record "Cost of the saturation and flag counts".
- CI: `.ci/run` from a clean clone of e94ab24 with an empty HOME, `12 passed, 0 failed` in 29.0
  minutes beside two release runs, with make sim-counts-second-reset run and failing as its known
  miss lists. The same from a clean clone of 433450b gave `12 passed, 0 failed` in 36.3 minutes.
- The release run of a942fb1 failed the rate run and coverage, and that of 1e36800 was stopped
  unfinished (run record "Release 1.1 sign-off run", sections 1 and 2).

### Since release 1.1 (not yet a release)

The commits after 1aed3fc change the RTL as listed below, and the figures below name their runs. A
host sees no change in the stream packets or the 92-byte closing header. The RTL was last changed in
55d4061, which `make release` ran from a clean clone with an empty HOME (run record "Release 1.2
sign-off run", section 4): synthesis, place and route on four seeds with every clock met (dsp_clk
130.09 to 137.17 MHz, sys_clk 135.28 to 143.99 MHz, hold clean, the largest crossing 5.52 ns of 8.0,
every multiplier register on its own clock), the golden image (sys_clk 165.48, ctrl_clk 137.42 MHz),
line coverage (92.6% of 2,790 lines hit by the 35 scenarios of that commit), the netlist model check
and smoke test (24 of 24 integrations bit for bit), the four-state run, their planted faults and
the packing pass, 10 of its 12 steps. The full calibration sweep of that run was stopped
unfinished; `make sim-top-cal-full` then ran to its end on the same RTL from a clean clone of
d8790be with an empty HOME and passed: all 256 windows, 128 points and 4,096 coefficient writes
equal the model bit for bit, 51 of 51 unflagged integrations are bit-exact, and the rejection from
the science spectra after the sweep is 35 dB or more in 99.9% of bins for every polarization and
sideband (5th percentile 47.3 to 50.4 dB). The rate run of that release run stopped at its
7,200 s wall limit with every check holding up to there. With the limit raised in c6ceaf7,
`make release-rate` from a clean clone of that commit (same RTL) passed: 16 back-to-back
integrations of 122 frames, 18 of 18 unflagged integrations bit for bit and 19 closing headers'
counts equal to the probe, in 7,174 s of simulation. Release 1.2 is not declared while the counts miss their LUT bar after
two attempts (known issue 3).

- Two faults mended in 55d4061 (run record "Release 1.2 sign-off run", section 4, and known issues
  32 and 34). A counter clear by ADC COMMAND bit 2 now clears all six counters whatever the cycle in
  which it arrives, and a PPS edge in the first dsp_clk cycle after a DSP reset sets the tick phase
  with the fixed delay. Two more synchronizers that fed an edge detector from another reset domain
  were taken out of their domain's reset in the same way. Scenarios counter_clear and
  pps_after_reset_release and three unit cases, written apart from the mend, fail on the RTL
  before it and pass after.
- Two faults mended in 352a87c (run record "Release 1.2 sign-off run", section 1, and known issues
  32 and 33). A PPS already high when a DSP reset ends is no longer taken as the phasing edge, and
  a setting written with bits outside its table is taken with its listed field instead of being
  refused. Scenarios pps_at_reset_release and unlisted_bits, written apart from the mend, fail on
  the RTL before it and pass after.

- Counts in block RAM (Spectrometer Specification, section 4.5). The sequencer keeps the 15 totals
  of every open integration in a 512 x 32 block RAM and adds each 16-cycle saturation window and
  each frame's flag vector into it with one adder. The read engine reads a closed integration's
  fields into its descriptor, the packetizer's header memory is a block RAM, and the reset
  records' counts come from a block RAM mirror of the table. The DSP reset is held until the
  packetizer has walked the records of that reset, which closes K10: a second DSP reset, or any
  number while sys_clk is stopped, merges into the first (design review, section 8).
  make sim-counts-second-reset (20 cases) now passes. The counts still miss the tenth of the
  science correlator in LUTs (known issue 3).
- PHY management in both images (Interface Specification, section 5.9): a clause 22 MDIO master at
  2.083 MHz with the start-up writes for 1000BASE-T full duplex only, a 1 ms poll, host access to
  any PHY register, a host PHY reset and counts of link losses and resets. Units alone: 482
  TRELLIS_COMB, 265 FF, 234.19 MHz against the 66.7 MHz aim (run record "PHY management block").
- The combiner's coefficient read is addressed from the input tag and registered again in fabric,
  the path that limited dsp_clk at release 1.1 (run record "Combiner and correlator out-of-context
  timing").
- The receive MAC takes the receive reset through a synchronizer (known issue 17).
- Host software in host/ (register client, stream receiver and file writer, calibration, update and
  PHY tools, user guide doc/host_guide.rst), tested against two virtual devices built on the
  top-level and boot testbenches (doc/virtual_devices.rst, make vdev-test, in CI).
- CI: `.ci/run` from a clean clone of c6ceaf7 with an empty HOME, `16 passed, 0 failed` in 56.8
  minutes, sim-top-cal_lock_loss and sim-counts-first-frame failing exactly as their known-miss
  entries list.
- Checks made stricter: a known miss passes CI only when its log shows exactly the failure lines
  that tests/known_misses.txt lists for it, and a time-out or crash always fails; the coverage gate
  fails below 90% of lines hit. Each has a self-test in CI that fails on a bad input. New top-level
  scenarios phy, flash_check and flash_unsupported, written apart from the RTL, run the PHY
  management block against a clause 22 PHY model and the flash update record check in each of its
  outcomes.
- New tests: the full-length rate run plays full-scale codes on every input with input 2 saturated
  for a whole integration, and all 19 closing headers' counts equal the probe and the model's
  samples (run record "Full-length rate run", on fe377bd, before the count path change); top-level
  scenarios counts_saturated and cal_window_overlap; the receive reset swept around a frame's close
  (make sim-net-reset-at-close); count testbenches for the new path with planted faults for design
  review cases Q1 to Q3 (make sim-counts-plants, outside CI); the Murphi readout model with count
  slots, the pass and the held DSP reset, and three more planted protocol bugs caught.

### Open

- Release 1.2 is not declared: the counts miss the LUT bar of a tenth of the science correlator
  after two attempts (known issue 3).
- Full-size timing on 55d4061: every check passes on seeds 1 to 4. dsp_clk has 4.1% margin on
  seed 1 (130.09 MHz, a path from the read engine's issue flop into the readout FIFO's write enable
  with 5.49 ns of its 7.68 ns in route), and sys_clk 135.3 to 144.0 MHz is less than at release 1.1
  (148.0 to 154.4 MHz), limited by the count mirror's unregistered block RAM read into the
  packetizer's header write.
- The lock-loss sweep scenario fails with the new count path (known issue 28).
- Units alone: capture with four inputs meets 167 MHz on seeds 1 to 4 at 433450b with a small
  margin that depends on placement (known issue 8).
- At full size the flag counts are non-zero only in the flagged first integration of the rate run,
  where they are checked against the frame probe alone.
- The PHY management block has met no real PHY (known issue 6).

## Known issues

1. Full-size timing closure took fourteen runs. In run 14 (e33f56a, run record "Full-size place and
   route") all four seeds pass every check, dsp_clk at 141.0 to 143.4 MHz and sys_clk at 139.9 to
   147.0 MHz. The margin rests on the floorplan's capture region, without which the capture
   aligner's read-request loop crossed the die and missed dsp_clk by up to 25% (run 13). Each input's
   head register and read request now sit beside its FIFO in the capture channel, and the aligner
   sends them only registers, but synthesis can still share the head's request terms with the
   aligner's logic, so the region is kept. With the capture change of run 17 the static placer's
   strict legalisation never ended on seeds 1 and 3 with the region of columns 44 to 84 and rows 47
   to 60; the placer has no exit from that loop. The region now spans columns 40 to 88 and rows 44
   to 63 (floorplan, section 2). Seeds routed in 11 to 25
   minutes on a quiet machine in runs 13 and 14 and in 55 to 180 minutes beside the release
   simulations; `make pnr` stops a seed after three hours (PNR_TIME_LIMIT), which stopped seed 2 in
   runs 11 and 12. In the release run of 65e59f6 seed 4 missed dsp_clk at 118.26 MHz on a readout
   path of twelve LUTs (run record "Release 1.1 sign-off run", section 3), while the netlist of
   a942fb1, two gates larger, met 142.39 MHz on the same seed; 433450b meets 132.0 to 139.0 MHz on
   every seed, its limit on seed 1 a route of 2.66 ns from a combiner's coefficient block RAM to its
   multiplier.
2. Units alone below the 167 MHz aim (125 MHz is met alone): the host link reached 155.3 to 158.6
   MHz on sys_clk alone at release 1.0. Its register service buffer now has no read-during-write
   logic (a simulation assertion holds that its read and write never meet on one address; there is
   no proof) and is read through a fabric register, and the frame check compare is registered. With
   the transmitter's header and destination bytes registered in two steps, the link alone reaches
   171.0, 171.6, 167.2 and 172.2 MHz on sys_clk on seeds 1 to 4, every clock met (run record "Host
   link out-of-context timing and utilization", section 8); seed 3 clears the aim by 0.2 MHz. The
   readout alone
   at 0627fab reaches 165.1 and 165.8 MHz on dsp_clk on seeds 3 and 4, below the aim, since the
   read index change of 2b5ad5b (176.7 to 183.5 on sys_clk, 177.6 and 180.0 on dsp_clk on seeds 1
   and 2). With the counts the readout alone reaches 164.64 and 170.27 MHz on dsp_clk on seeds 1
   and 2 at 5da4f3d, limited by the descriptor table's write-data select into its LUT RAM, 4.77 ns
   of 6.07 ns route (run record "Cost of the saturation and flag counts, units alone", section 5).
   With that write staged in flip-flops and the reset store of known issue 25, the readout alone
   reaches 183.76, 184.77, 180.47 and 178.54 MHz on sys_clk and 194.33, 193.69, 184.50 and 187.76
   MHz on dsp_clk on seeds 1 to 4 (run record "Readout out-of-context timing and utilization",
   section 10). Capture with four inputs misses the aim on dsp_clk, see known issue 8.
3. Resource estimates exceeded: capture 4,153 LUT4 for four inputs against 2,800; the sequencer
   2,079 LUT4 against 1,500, mostly the stamp pipeline, and one EBR for the tone table; host link
   and readout about 4,990 LUT4 against 4,500. The saturation and flag counts of release 1.1 cost 885
   TRELLIS_COMB and, with the reset-edge snapshot, 522 flip-flops units alone, against a tenth of
   the science correlator alone (206 TRELLIS_COMB, 326 FF, 4.8 EBR). The count path in block RAM is
   the second attempt. Its budget, written part by part from pieces synthesized alone before the
   RTL, comes to +308 TRELLIS_COMB, +27 FF and +3 EBR against release 1.0's units, so it meets the
   flip-flop and block RAM bars and misses the LUT bar by 103 (run record "Cost of the saturation
   and flag counts, units alone", section 7). The carry chains of the window counters and the adder
   take 76, the saturation detect 40 (five LUT4 a sample, kept groups), and the readout +121, of
   which the engine's count words and hold logic take 48 and the packetizer's 92-byte header and
   record load 53. A third attempt would move the engine's descriptor table (16 TRELLIS_DPR16X4)
   into a fourth block RAM, about -91 TRELLIS_COMB before the wait its synchronous read needs, and
   join the four window counters into one carry chain. The measured figures of the built RTL are
   not yet recorded.
4. nextpnr does not time the 250 MHz edge clocks inside the I/O cells or the forwarded RGMII transmit
   clock, which clocks only an ODDRX1F. Their budgets are in the pin plan, with assumed figures, and
   every ECP5 figure there is assumed until checked against the data sheet.
5. The update record, keep-alive, JEDEC capacity check and busy across a control reset are built
   (Spectrometer Specification, section 8) and run in the system and boot testbenches (boot runs
   power_cut, keepalive, small_flash and control_reset_busy). The capacity rule accepts only a 16 MiB
   part and is decided at start-up only, and the keep-alive refuses a time below 10 ms (review
   findings S1, S10 and S11), each with system testbench cases. The watchdog and keep-alive run
   inside the image they supervise (C6), so a primary that hangs its own fabric is not returned by
   them. The boot path is unproven on a device: if a primary fails to configure after PROGRAMN, the
   fallback relies on the device following the jump sector. The boot bench models a power cut by
   erasing the rest of the page being programmed; partly programmed bits are not modelled, and the
   keep-alive runs only at a scaled unit of 10 us.
6. The PHY management block (Interface Specification, section 5.9) is checked by its designer's own
   unit testbench (make sim-phy-management) at PHY output delays of 0 and 300 ns, and by the top-level
   scenario phy, written apart from it, with the same clause 22 PHY model on the pins: start-up writes,
   poll period, PHY_STATUS for link up and down and an absent PHY, host reads and writes with busy
   and outcome, the PHY reset pulse and the counts, and 44 of 44 unflagged integrations bit for bit
   meanwhile. The model sets its registers from the bench and does not negotiate, the four rarer
   speed results (1000 half, 100BASE-T4, 100 half, 10 full duplex) are not exercised at the top
   level, and a PHY at a non-zero address is not tested. It has not met a real PHY. The PHY's reset pulse and the wait after it rest on assumed PHY figures (10 ms and
   50 ms) with no margin (Pin and Bank Plan, section 7.9). A clause 22 write has no answer, so PHY_STATUS
   bit 8 reports only the poll's reads, and a PHY missing at start-up shows at the first poll. The block
   resolves the speed from registers 5 and 10 only while auto-negotiation is complete, and a PHY forced
   to a speed by the host reads as speed 3.
7. The DELAYF tap size is an assumption (25 ps). The default guard band is now 19 taps (0.475 ns),
   which covers drift, jitter and one tap with 0.05 ns margin at that tap size (capture bench case
   "marker drift from the guard band"); r3 runs with 12 taps by a MEASURE write. Before, the guard of 12 taps is 0.125 ns
   short of the drift, jitter and one tap it must cover, so an input can lose lock as its edge
   drifts and stay refused inside the guard band.
8. Fixed at the cause (lost words withdraw the valid bits of every word in doubt, capture latency
   30, scenario word_loss). A loss of a multiple of 25 words leaves every marker at the placement
   phase and is caught only by the level check. Scenario word_loss_25 drops 25 or 50 words on every
   input, centred in a frame, across an integration boundary and from an integration's first sample,
   and every frame that holds a slot from the gap to the next marker has its valid bit low, the loss
   is counted with cause 3, and the next integration is clean and bit-exact (run record "Top-level
   testbench runs", section 13). A gap of 50 words (400 ns) also trips the clock monitor, so the input
   locks again from the edge measurement, about 50 us later. Capture alone with four inputs fell to
   156.7 MHz on dsp_clk against the 167 MHz aim; with the marker period tests decoded from the count and the heads beside the FIFOs it reached 163.1
   and 160.2 MHz on seeds 1 and 2 (run record "Capture and aligner out-of-context timing", section
   8). At 433450b it meets every clock on seeds 1 to 4, dsp_clk at 170.27, 175.10, 174.70 and
   183.76 MHz (same run record, section 9), but 65e59f6 gave 161.50 MHz on seed 1 with the same
   dsp_clk logic, so the margin depends on placement. The limits are the aligner's accept decision
   and the request logic that synthesis shares between aligner and head.
   Before the fix, a single lost capture word was caught only by the marker check, so up to 24 wrong samples can pass
   as valid before the flag rises.
9. Header flag 4 (reference PLL unlocked) cannot appear in a complete header, because the unlock
   resets the DSP domain first; the affected integrations close as aborted.
10. A host that restarts must wait the network's longest packet hold before SYNC; the device cannot
    enforce it.
11. Without any PPS the aligner's counter starts free after 2^27 cycles; with a host placement phase
    in that state an input whose marker has no room for its stall is refused every period (C8). A PPS
    that arrives after such a free start is checked against the free-running phase, so it sets
    PLACEMENT_STATUS bit 11 unless it lands within a cycle of it.
12. The solver refuses a point below MIN_POWER times M (power-up 8 per frame) or off its table
    bin, and a sweep with a refused point, or with a window read during an accumulation, keeps the
    set in use (SOLVER_STATUS says which point and why). At 64 bins and M = 1 the default lies only
    0.6 dB above the model's noise peak (Spectrometer Specification, section 6.7). The per-frame
    threshold and the refusal on a window overlap have model tests, solver unit testbench cases
    written together with the RTL change, and the solver point testbench written apart from it
    from the specifications (make sim-solver-points). That bench drives the point messages and the
    correlator sums itself, without the tone table, sequencer or SPI. At the top level, scenario
    cal_window_overlap (make sim-top) forces the calibration correlators' accumulating net high for
    four dsp_clk cycles during a window read, since the hand-off never starts an accumulation there,
    and finds the sweep refused with SOLVER_STATUS 0x20200000, the bank state and set IDs unchanged
    and the next sweep swapped in as set 0x8001 (run record "Top-level testbench runs", section 14).
13. SPI_HALF_PERIOD accepts 4 to 255 and refuses smaller values, which break the synthesizer MISO
    budget with the assumed figures (2 ns margin at 4); PLACEMENT_SETTING above 24 and an
    ALIGN_STATE position outside the sample are refused. Every host-set timing field is listed with
    its limit in the Interface Specification, section 5.8. MEASURE refuses a guard band of 0 or not
    below the bit time, a bit time that leaves a valid stored position outside the sample and one
    that with any input's BASE_TAP passes tap 127. BASE_TAP refuses a base tap that with the bit
    time in force passes tap 127, the last tap the edge measurement can reach, and the capture
    logic takes the base tap only when a lock sequence starts, so a write during a measurement
    cannot move the tap it returns to. The limits scenario covers SPI_HALF_PERIOD,
    PLACEMENT_SETTING and ALIGN_STATE. The capture testbench has cases written apart from the RTL
    for each MEASURE refusal, for MEASURE written in every cycle of a relock (exactly the 3 cycles
    of the lock decision refused) and for the BASE_TAP limits on every input. Three more cases of
    the capture testbench, written apart from the RTL, cover a BASE_TAP write during a lock
    sequence ("BASE_TAP raised during a measurement", "BASE_TAP lowered while stepping to the old
    base" and "BASE_TAP written while locked", where a relock command and then a marker error take
    the new value). The first two fail on capture logic that compares its tap count with the
    register instead of the held base tap, which locks at the new tap and, with the lowered value,
    asks for steps past tap 127 and refuses a lock. The third fails on capture logic that applies
    the write at once or takes the base tap only at a relock command.
14. Fixed at the cause: a sequence number is consumed only when its opening record leaves, and the
    record fields carry no reset, so a DSP reset can withhold a record but not tear it (count
    testbenches, resets at every cycle around the records). Two DSP resets less than about 2 us
    apart, or any two while sys_clk is stopped, can leave the integration closed just before the
    first with an aborted header of zero fields (known issue 25).
15. The reference and data lamps are held dark for 100 ms after a fault, counted on ctrl_clk and
    dsp_clk (LAMP_HOLD_CYCLES, 16 in the top-level testbench). A PLL A unlock shorter than one
    ctrl_clk period can be missed by the reference lamp. The lamps scenario forces a one-cycle fault
    onto each input's valid bit and onto PLL A lock and finds each lamp dark for exactly its hold
    time; the valid bits are forced inside the design, as neither fault can be made at the pins.
16. The Murphi models do not include the frame-end confirmation of sent packets or the deferred
    sys reset of the register service. The readout model holds the count slots (modulo 4, 32 in the
    design), the pass run through a DSP reset, the reset records counted from the mirror and the
    DSP reset held until the walk, each with a planted bug caught (make model-selftest); it models
    a count as one token a slot, not its value.
17. Fixed at the cause. Every frame that begins on the receive pins after power-up is counted
    once in RX_FRAMES, RX_CRC_ERRORS or RX_DROPPED across receive and sys resets (Interface
    Specification, section 5.2). Before, the receive reset cleared the MAC's frame state between
    two rgmii_rxc edges while the event registers, which only power-up clears, sampled that state,
    so a reset asserted in the cycle in which a frame closed could count the frame twice or not at
    all. The frame state now takes the receive reset through a two-stage synchronizer, the line is
    delayed by the same two cycles, and a closing frame's outcome is registered once before it is
    counted (Clock and Reset Plan, section 5.2). make sim-net-reset-at-close (part of sim-units2),
    written apart from the fix, asserts a 20-cycle receive reset at each rgmii_rxc edge from 4
    before to 6 after the edge at which the MAC closes a request frame, in that edge's time step
    and 1.1 ns after it, and checks that each frame is counted as the rule says. A zero-delay
    simulation cannot show a register sampling an input that changes at its own edge, so the case
    checks the counts around the close but not the race itself, which the synchronizer removes by
    construction.
18. The stamp is exact only while the estimate lies within 12 cycles of the true time; with no valid
    input it uses a delay of 12, which holds for a placement from the first lock only; PPS_OFFSET
    steps by two samples, so an odd-sample board offset leaves one sample.
19. The watchdog counts from the end of the power-on reset, so the host has 60.021 s.
20. Testbench limits: the calibration probes reach into the design by name; at full size each tone
    segment is 16 frames, so the noise repeats within a point; crossings are tested as bare modules
    in the reset-port benches, and their release-latency bounds are the benches' own. The
    accumulation during a window read of scenario cal_window_overlap is forced on a net inside the
    design, and the count checks of every scenario use a frame probe that reads the sequencer's frame
    strobes, sequence number and per-cycle flags by name.
21. Not mended: the unit testbenches repeat their clock and reset scaffolding, tb_readout_counts
    that of tb_readout and tb_solver_points that of tb_solver_ports and the solver's instance
    connections of ssb_top among them (duplicates lists about
    a hundred such pairs since ae6a91e; a shared clock module was tried, passed every bench and
    removed no pair, and was left out), the netlist shell repeats the top-level port list on
    purpose (it stands in for ssb_top), and six RTL files (input_aligner, fft_real,
    integration_control, readout_engine, net_reg_service, net_reg_master) repeat the same few lines
    that hold their simulation assertions back until a reset has been seen; one shared check module
    would serve them all, at the cost of adding it to every testbench's source list. The memories of
    the block RAM model check (tb/netlist/model_check.sv) repeat one shape on purpose, each breaking
    one condition of the output-register rewrite. The coverage gate's self-test repeats the report loop of the timing checker's self-test.
22. Coverage gaps: at 8a38dbf the 35 top-level scenarios hit 92.6% of 2,789 RTL lines; 112 are not
    exercised by any top-level scenario and 20 only by unit or boot testbenches, among them
    watchdog confirm and expiry, reboot, flash read, bridge and bus time-outs, solver cancels and a
    host-set placement, and 10 have no reason (run record "Release 1.2 sign-off run", section 3).
    Of the waivers, 10 match no missed line and 20 also name lines that are hit. Branch coverage is not
    measured. The block RAM and multiplier models of the netlist run are the project's own,
    checked against RTL only.
23. CI time depends on the load of the machine: 56.8 minutes for c6ceaf7 from a clean clone with an empty HOME beside a release run at a load of 4 to 28, sim-top taking 2,811 s of its 3,600 s limit; 46.6 minutes for f48b0b3 from a clean clone with an empty HOME, `16 passed, 0 failed` with the two known misses, beside coverage and release runs at a load of 15 to 30 (the resets scenario passed 1,800 s twice in earlier runs at that load, so the scenario limit is 2,700 s); 29.0 minutes for e94ab24 and 36.3 minutes for
    433450b beside two release runs, 15.3 minutes for 5a6ce0d beside eight other jobs,
    32.5 minutes for 087fb09 beside two release runs, where the resets scenario alone takes 700 to
    900 s; 18.5 minutes from a clean clone of 6a64adc beside a
    release run (the planted faults, now six, took 2.1 minutes of it), 19.7 minutes for f8044c0, 17.7
    minutes for 798c3d8 beside two release runs, 32 minutes for 1cff609 beside five place-and-route
    runs; the aim is 20 minutes.
24. nextpnr times every register of a MULT18X18D on the clock of its CLK0, and the four multipliers
    of a DSP block share their clock lines. The floorplan keeps the solver's four multipliers in one
    DSP block of their own and scripts/check_timing.py fails any multiplier register on a clock line
    other than CLK0's; the timing figures of runs 1 to 12 did not have that check, and those of runs
    11 and 12 fail it.
25. Fixed at the cause (design review, cases K2, K4, K9 and K10). The reset records' counts are
    read from a block RAM mirror of the sequencer's totals table, the limit is taken only after the
    pass in flight has written its last word, and the readout holds the DSP reset until the
    packetizer has walked the limit, so a second DSP reset, or any number while sys_clk is stopped,
    merges into the first. The readout count testbench models the sequencer's table and passes and
    drives its DSP reset through reset_control. Its outage groups (make sim-counts-outages) and the
    second-reset group (make sim-counts-second-reset, 20 cases, a known miss before) pass on
    f9cd92f. A DSP reset now lasts for as long as the walk takes, and for as long as sys_clk is
    stopped, the sys reset held or the link stalled. In those runs records_hold lasted up to
    15,313 dsp_clk cycles with sys_clk stopped for five integrations, and 363 cycles at most in
    the closing-header cut group, where sys_clk runs.
26. After a DSP reset the sequencer starts a window pass 15 cycles after the release whatever the
    frame position, also in the uncounted first frame. frame_timing ends that frame two cycles
    after the release, so no window end falls in it. When the first frame is longer and not whole
    windows, its frame_start pass starts while that window pass still reads, the assertion on
    overlapping passes fires, and the engine port waits 19 cycles against 17. No write is wrong,
    because uncounted passes write nothing. make sim-counts-first-frame (first frames of random
    length, kept from the release 1.1 bench) fails on it and is a known miss. It runs with the
    error limit of the other count groups, so it reaches its table-write checks, and its log shows
    four overlapping-pass assertions and two engine reads of 19 cycles and no wrong table write;
    CI takes it as its known miss only when the log shows exactly that (tests/known_misses.txt).
27. The virtual devices run 5 to 11 us (spectrometer) and about 70 us (update device) of device time
    a wall-clock second on the shared build machine, so make vdev-test sets every time-out of the
    host tools in seconds and takes about 4 minutes (236 s, 240 s and 242 s in three runs) after
    building the two devices; from a clean clone of cc79239 with an empty HOME, make vdev-test took
    19.5 minutes, 15 of them building at two jobs, which is most of the CI aim of 20 minutes. The
    bridge delivers the stream only to 127.0.0.1 and 02:00:00:00:00:01, does not follow a DEVICE_IP
    change and follows a DEVICE_MAC change only after an unanswered request (Virtual Devices,
    section 5). The stream case starts two integrations after the last input is placed, since the integration open at placement is flagged. The spectra after a sweep are checked for their set ID only, and the PHY tool has no
    case: the virtual device's top has no PHY model on its MDIO pins. The bridge and the idle host model beside it
    are instantiated under TB_BRIDGE in both the top-level and the boot testbench, and duplicates
    lists the two blocks as a pair.
28. With the count path in block RAM the scenario cal_lock_loss fails: the synthesizer loses its lock
    across points 1 and 2 of a sweep, no point is refused (SOLVER_STATUS 0x10000000, outcome 1) and
    the sweep's set is swapped in. On 1aed3fc with the PHY block added it passes, refusing two
    points. The lock loss starts about 500 ns later against the sweep than before, because the
    DSP reset at power-up now lasts until the readout's walk is acknowledged, and the points
    release 5 ns and 617 ns from the lock's edges instead of 393 and 45 ns. The cause of the
    missing refusal was not found, so an RTL fault is not ruled out. The scenario runs as its own
    check, make sim-top-cal_lock_loss (about 4 minutes), listed as a known miss whose log must show
    exactly its eight checker failures. The eighth, SOLVER_STATUS bit 25 read while the next sweep
    still writes its bank, is a consequence in the testbench: the swap of the first sweep's set
    satisfies the bench's wait for the next sweep's set at once, so its check of that first set
    tests nothing while the fault lasts. The scenario tb7 placed its DSP reset
    19 to 31 cycles after a boundary, which is now before the next integration's opening record
    (the closing record waits for the last count pass); its reset now comes one reference period
    later, as the intent of design review case R12 needs both integrations open.
29. The count pass samples the slot and first bits from flip-flops that the DSP reset clears
    asynchronously. A DSP reset that asserts within the setup window of a window end could start a
    pass with a mixed slot and add its window into another slot, possibly a reset record's (design
    review, section 8, remark of the second reading; not built or simulated). A fix takes the
    operands into power-up flip-flops at the window end and starts the pass only after the
    synchronized reset has been seen clear.
30. A DSP reset now lasts until the readout has walked its aborted headers: microseconds while the
    link runs (up to 15,313 dsp_clk cycles in the count testbench with sys_clk stopped for five
    integrations), and without limit while sys_clk is stopped, the sys reset is held or the link is
    stalled. Meanwhile the timing and calibration blocks answer with status 2 and the solver is
    held (Interface Specification, section 5.1).
31. Host software limits: the stream receiver, in Python, lost 7 to 13% of the data packets of 1 ms
    integrations replayed on the loopback of the loaded build machine and none at 2 and 5 ms (run
    record "Host receiver rate"); it reports every loss. None of the host tools has run against a
    device, the PHY tool only against a stand-in for the register service, and the tools do not
    store coefficient sets or alignment states.
32. A PPS whose synchronized level is already high when a DSP reset ends is no edge, so a PPS
    edge during the reset, up to one dsp_clk cycle before it ends, leaves the tick phase and the
    aligner's counter waiting for the next second, with inputs unplaced and integrations flagged
    until then. An edge in any cycle after the release is taken with the fixed detection delay
    (Spectrometer Specification, section 4.3). The PPS synchronizers are outside the DSP reset and
    the edge detectors' last level resets to high, and the sys reset level in net_reg_master and the
    readout FIFO reset level in readout_engine are taken the same way. Scenarios
    pps_at_reset_release and pps_after_reset_release cover a PPS edge during the reset and in the
    first dsp_clk cycle after it. The unit cases of run record "Events at the release of a domain
    reset" cover the other two, where no port can show a missed edge and bench monitors watch the
    detectors.
33. Fixed at the cause in 352a87c. The range checks of INTEGRATION_FRAMES, POINTS,
    ACCUMULATE_FRAMES, SETTLE_FRAMES and SPI_HALF_PERIOD compared the whole word, so a write with
    bits outside the register's table was refused. They compare the listed field alone. Scenario
    unlisted_bits writes every writable register with unlisted bits set, in every block.
34. A counter clear by ADC COMMAND bit 2 ends once the counter sweep has passed the input's eight
    slots in order, at most 40 ctrl_clk cycles plus one for every counter read meanwhile (Interface
    Specification, section 5.4), and all six counters then read zero whatever the cycle of the
    write. Scenario counter_clear clears every input at 16 offsets from its first slot, all 32
    slots between them. After the first round only COUNT_LOCKS holds a count before each clear, so
    for the other five counters the later clears show no write of zero.
35. When a CI check passes its time limit, scripts/check_all.py stops make, but a simulator that
    make started can keep running until it ends. Known misses: a failure line that is not one of
    the listed kinds (scripts/known_misses.py) fails the check only through the counts and exit
    codes that the signature fixes.
36. The gearing reset pulse lasts 7 ctrl_clk cycles (140 ns) with PULSE_CYCLES at 8 in
    clock_monitor; the Clock and Reset Plan and the Spectrometer Specification give the 7 cycles.
