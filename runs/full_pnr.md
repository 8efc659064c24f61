# Full-size place and route

The production top level (`ssb_top`, LOG2_BINS 10) was synthesized with Yosys and placed and routed
with nextpnr-ecp5 on four seeds side by side. Each run below names the commit whose RTL it used.

## Run 1

Commit ca20c38 (RTL), `make -j4 pnr`, which runs for each seed:

```
yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes -I rtl/fft <rtl> --top ssb_top;
          synth_ecp5 -top ssb_top -nowidelut -json build/synth/ssb_top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed N --json build/synth/ssb_top.json \
    --lpf constraints/spectrometer.lpf --report build/pnr/seedN/report.json --write build/pnr/seedN/routed.json
python3 scripts/check_timing.py build/pnr/seedN/nextpnr.log
```

Synthesis took about 4 minutes, placement about 12 minutes and routing 18 to 30 minutes a seed.

### Utilization

nextpnr reported the following use of the device, the same on every seed.

| Resource | Used | Device | Share | Estimate of the requirements |
|---|---|---|---|---|
| TRELLIS_COMB (LUT4) | 35,650 | 83,640 | 42% | 46,500 |
| TRELLIS_FF | 34,473 | 83,640 | 41% | |
| TRELLIS_RAMW (LUT RAM) | 451 | 10,455 | 4% | |
| DP16KD (EBR) | 138 | 208 | 66% | 142 |
| MULT18X18D | 108 | 156 | 69% | 108 |

Synthesis flattens the design, so the per-unit figures come from the units placed alone, in the
run records of each unit. The placed cells per unit of seed 1 are these (instance, cells):
g_fft[0..3] 8,240 to 8,408 each, u_capture 7,063, u_science 5,049, u_net 4,884, u_solver 2,959,
u_readout 2,505, u_sequencer 2,278, g_calibration[0..1] 1,759 and 1,790, g_combiner[0..1] 1,125 and
1,301, u_window_reader 1,152, u_bank_manager 814, u_flash 808, and 3,746 cells whose names Yosys
did not keep under a unit.

### Clocks

The table gives the routed maximum frequency of every clock, in MHz, from `check_timing.py`.

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| dsp_clk | 125 | 125.94 | 120.77 (fail) | 120.35 (fail) |
| sys_clk | 125 | 129.17 | 114.73 (fail) | 129.60 |
| rgmii_rxc | 125 | 134.07 | 174.40 | 145.07 |
| solver_clk | 62.5 | 74.81 | 74.88 | 72.90 |
| ctrl_clk | 50 | 75.26 | 77.02 | 76.53 |
| cap_clk[0..3] | 125 | 162.13 to 202.63 | 156.94 to 208.29 | 169.61 to 190.99 |

Seed 4 had not finished routing when run 2 was started and is not reported. No hold/min violation
was reported on seeds 1 to 3. Every clock crossing was within its bound on seeds 1 to 3 (largest
4.79 ns dsp_clk to ctrl_clk against 20 ns, 4.72 ns solver_clk to dsp_clk against 8 ns). tx_clk_90
clocks only the ODDRX1F of rgmii_txc and has no path for nextpnr to time.

Seed 1, the committed seed, met every clock. Seeds 2 and 3 did not, so the release condition (the
committed seed and one of three others) was not met by this run.

### Limiting paths

The slowest paths of the failing seeds, from the nextpnr critical path reports:

```
seed 3, dsp_clk, 8.31 ns
  clk-to-q  4.26  4.26 Source u_science.u_accumulator.spectrum[2].bank_memory[1].memory.0.0.DOB7
  routing   4.05  8.31 Net ...bank_memory[1].output_3[7] (19,22) -> (70,21)

seed 2, dsp_clk, 8.28 ns, 13 LUT levels
  clk-to-q  0.40  0.40 Source u_sequencer.u_frame.next_first...
  ...       u_sequencer.u_registers.refused ... strobe ... write_now ...
  setup     0.00  8.28 Source u_sequencer.u_registers.sticky_TRELLIS_FF_Q_16.DI

seed 2, sys_clk, 8.72 ns
  clk-to-q  0.40  0.40 Source u_net.u_tx.frame_done...
  routing   1.83  3.72 Net u_net.u_tx.slot_byte... (78,7) -> (85,33)
  routing   2.10  5.99 Net u_net.u_tx.stream_transfer (85,33) -> (123,36)
  setup     0.00  8.72 Source u_readout.u_fifo.rd_pointer_gray_TRELLIS_FF_Q_7.CE
```

The first is the accumulator EBR's clock-to-out without its output register, followed by a route
across the die to the adder. The second is the sequencer's register decode feeding every setting in
one cycle. The third is the stream handshake from the MAC's transmit state back into the readout
FIFO's read pointer, routed from the MAC beside its pins to the readout beside the accumulators.

### Fixes

Each path was cut where it crosses the die or where the logic is deepest:

| Path | Change |
|---|---|
| accumulator EBR to adder | two fabric registers after the EBR read, the write one cycle later |
| sequencer register decode | the access decision registered before it acts |
| MAC to readout handshake | a full-rate register slice (stream_slice) between readout and MAC |

The placement of seed 1 is in full_pnr_run1_seed1.png (one colour per unit: FFTs red, green, yellow
and blue, capture orange, science correlator purple, host link cyan, solver lime, readout pink,
sequencer teal, calibration correlators lavender and brown, combiners maroon and olive, window
reader mint, bank manager apricot, flash navy, cells without a unit name magenta, the rest grey).

## Run 2

Commit 5ef1999 (RTL), with the three fixes of run 1. The netlist was synthesized while the
register service's SYNC operation was being written in the working tree, so it may hold part of
that change (committed later as 6179f6f). Same commands, seeds 1 to 4.

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | 139.14 | 116.14 (fail) | 117.16 (fail) | 126.53 |
| sys_clk | 125 | 118.19 (fail) | 127.71 | 125.94 | 117.05 (fail) |
| rgmii_rxc | 125 | 170.56 | 164.66 | 151.26 | 170.97 |
| solver_clk | 62.5 | 77.29 | 76.52 | 75.41 | 71.69 |
| ctrl_clk | 50 | 80.97 | 76.60 | 78.09 | 79.06 |
| cap_clk[0..3] | 125 | 167.62 to 195.77 | 181.19 to 193.35 | 165.29 to 185.08 | 174.70 to 192.38 |

No seed met every clock. No hold/min violation was reported, and every crossing was within its
bound on all four seeds. The accumulator path of run 1 is gone: dsp_clk on seed 1 rose from 125.9
to 139.1 MHz. The new limiting paths are these:

```
seed 2, dsp_clk, 8.61 ns
  clk-to-q  0.40  0.40 Source dsp_rst_TRELLIS_FF_Q.Q
  routing   4.43  4.83 Net dsp_rst (58,74) -> (98,19)
  routing   1.36  6.36 Net u_readout.fifo_wr_in_reset (98,19) -> (80,21)
  setup     0.00  8.61 Source u_readout.u_fifo.rd_gray_sync...DI

seed 3, dsp_clk, 8.53 ns
  clk-to-q  0.40  0.40 Source u_capture.u_aligner.g_head[0].entry...
  routing   2.80  5.74 Net u_capture.u_aligner.deliver... (64,68) -> (29,53)
  routing   2.32  8.24 Net u_capture.u_aligner.want[0] (29,53) -> (60,66)
  setup     0.00  8.53 Source u_capture.g_channel[0].u_channel.u_fifo.read...DI

seed 1, sys_clk, 8.46 ns, 12 levels
  clk-to-q  0.40  0.40 Source u_net.u_parse.request_seq_TRELLIS_FF_Q_4.Q
  ...       sequence comparisons, acceptance, stale count
  setup     0.00  8.46 Source u_net.u_service.exec_addr_TRELLIS_FF_Q_28.CE
```

The readout FIFO used the global DSP reset net as data in its write logic; its own asynchronously
set pending flag already covers the reset, so the net was taken out (commit dfb9141).
The register service's sequence comparisons were registered ahead of the accept (commit
47c2f26). The aligner's read-enable path from a FIFO head through the marker decision back to the
FIFO read pointer was not changed. The placement of seed 1 is in full_pnr_run2_seed1.png.

## Run 3

Commit 6179f6f (RTL): the readout FIFO fix, the three capture fixes found by the capture unit
testbench and the register service's SYNC operation. Same commands, seeds 1 to 3 reported; seed 4
was still routing when this record was written.

| Clock | Needed | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| dsp_clk | 125 | 111.40 (fail) | 117.90 (fail) | 106.92 (fail) |
| sys_clk | 125 | 124.97 (fail) | 128.19 | 124.94 (fail) |
| rgmii_rxc | 125 | 135.35 | 164.15 | 137.04 |
| solver_clk | 62.5 | 72.99 | 76.68 | 76.74 |
| ctrl_clk | 50 | 83.18 | 86.17 | 83.22 |
| cap_clk[0..3] | 125 | 180.05 to 204.92 | 164.61 to 194.86 | 178.28 to 201.13 |

No hold/min violation was reported and every crossing was within its bound. dsp_clk fell on every
seed. The capture fix for the first placement (at_placement now taken from the next placement)
put the first-placement arithmetic, two carry chains of the mod-25 sum, in front of the
placement compare and the FIFO head logic:

```
seed 1, dsp_clk, 8.98 ns, 3.20 ns logic
  clk-to-q  0.40  0.40 Source u_capture.u_aligner.waited...
  logic     ...         u_capture.u_aligner.placement_next ... CCU2C ... (two carry chains)
  logic     ...         u_capture.u_aligner.placement_set_next ...
  setup     0.00  8.98 Source u_capture.u_aligner.g_head[0].entry...DI

seed 1, sys_clk, 8.00 ns
  clk-to-q  0.40  0.40 Source u_net.u_parse.request_op_TRELLIS_FF_Q_3.Q
  setup     0.00  8.00 Source u_net.u_parse.data_words_TRELLIS_FF_Q_4.CE
```

The placement of seed 1 is in full_pnr_run3_seed1.png.

## Runs 4 and 5

Run 4 (commit 47c2f26, the register service's comparisons registered) and run 5 (commit 539c63f,
the first-placement sum formed a cycle ahead from the next phase) were started side by side with
run 3's last seed; the results below are those finished when this record was written.

| Run, seed | dsp_clk | sys_clk | Other clocks |
|---|---|---|---|
| 3, seed 4 | 111.23 (fail) | 128.30 | met |
| 4, seed 2 | 116.02 (fail) | 127.03 | met |
| 4, seed 4 | 113.16 (fail) | 127.29 | met |
| 5, seed 1 | 102.43 (fail) | 114.04 (fail) | met |

The registered comparisons lifted sys_clk to 127 MHz on both finished seeds of run 4. Forming the
first-placement sum a cycle ahead made dsp_clk worse: the next phase carries the PPS phase checks,
and the path ran from them through the sum into the new register (9.76 ns, 4.05 ns of logic). That
change was taken out again. dsp_clk remains limited by the aligner's first-placement logic.

## Run 6

RTL of ae6a91e with two changes of 85ba904: the aligner's first placement registered in the accept
cycle with phase + 1 kept in a counter, and a registered local reset copy per unit (not yet the
fft_real change of that commit). Seeds 1 and 2 were run as they are and again with the placement
regions of constraints/floorplan.py (`--pre-place`).

| Seed | dsp_clk | sys_clk | Other clocks | Result |
|---|---|---|---|---|
| 1 | not finished | | | still routing after 95 minutes (621 arcs overused), stopped |
| 2 | 117.67 (fail) | 136.78 | met | no hold violation, every crossing within its bound |
| 1, regions | not placed | | | in strict legalisation for over an hour, stopped |
| 2, regions | not placed | | | the same |

The local reset copies removed the DSP reset from the critical paths. The first placement moved
from the placement match to the register that now holds it:

```
seed 2, dsp_clk, 8.50 ns, 2.84 ns logic
  clk-to-q  0.40  0.40 Source u_capture.u_aligner ... (accepted input flags)
  logic     ...         accepted_level: a priority chain over the four inputs, three LUTs
  logic     ...         first_sum: phase + 11 - level, two carry chains and the mod-25 correction
  setup     0.00  8.50 Source u_capture.u_aligner.first_placement ... DI
```

The capture unit alone (make capture-ooc, four inputs) gave dsp_clk 117.76 MHz against its aim of
167 MHz. Its slowest path ran from a FIFO head through the aligner's read decision into the
crossing FIFO's read pointer, with eight LUT levels of pointer increment, gray code and empty
compare behind the read enable.

Fixes that followed (commit cd50f81): the accepted input's level is taken from a register filled
for each slot in turn, since an input is accepted only in its slot, and phase + 11 is a counter,
so the first placement is one subtraction; the FIFO forms both outcomes of its empty and full
compares from registers, with the next gray pointer registered, and keeps them out of the
enable's logic cone. The capture unit alone then reached dsp_clk 172.35 MHz with four inputs and
166.47 MHz with one (cap_clk 180.6 to 218.8 MHz).

The regions hung because a carry chain or a LUT RAM cluster whose cells fell under two regions can
never be legalised. The floorplan script now joins cells tied by their dedicated ports and gives
each group one region.

## Run 7

RTL of cd50f81 (the fixes of run 6 and the host link, readout, sequencer and system changes
before it), seeds 1 to 4, no placement regions. 37,047 TRELLIS_COMB, 38,171 TRELLIS_FF, 451
TRELLIS_RAMW, 138 DP16KD and 108 MULT18X18D. Routing took 40 to 80 minutes a seed, with 600 to 800
arcs overused for most of it.

| Seed | dsp_clk | sys_clk | Other clocks |
|---|---|---|---|
| 1 | 118.76 (fail) | 123.17 (fail) | met |
| 2 | 122.22 (fail) | 123.99 (fail) | met |
| 3 | 105.97 (fail) | 113.46 (fail) | met |
| 4 | see below | | |

The aligner and the FIFO paths of runs 2 to 6 are gone from every report. Every failing path now
runs through the readout, whose record handling and packet decisions grew with the aborted-header
and exactly-once changes:

```
seed 1, dsp_clk, 8.42 ns, 12 LUT levels
  clk-to-q  0.40  0.40 Source u_sequencer.u_integration.open_sequence ... Q
  routing   1.09  1.48 Net open_sequence[1] (71,19) -> (74,18)
  logic     ...         u_readout.u_engine: slot reuse, table read, FIFO write decision
  setup     0.00  8.42 Source u_readout.u_fifo ... (write request register)

seed 3, sys_clk, 8.81 ns
  routing   3.64        Net u_readout.u_fifo.rd_accept (73,3) -> (10,22)
  setup     0.00  8.81 Source u_readout.u_fifo.memory.0.0.CEB

seed 2, sys_clk, 8.06 ns
  routing   1.59        stream slice (86,67) -> (86,41), packetizer decision, back to (86,71)
  setup     0.00  8.06 Source u_readout.u_fifo.memory.0.0.CEB
```

The placement of seed 1 is in full_pnr_run7_seed1.png (FFTs 0 to 3 red, blue, green and yellow, capture
orange, science correlator purple, host link cyan, sequencer magenta, readout pink, solver teal, calibration
correlators lavender and brown, combiners maroon and olive, cells without a unit name lime, the rest grey).

Fixes that followed: the stream passes a second register slice so that one can sit by each end, and
the host link, the packetizer, the MAC-side slice and the readout FIFO's block RAM are held in one
region by the RGMII pins (commit df1dfc0). Seed 4 was still routing when run 8 started and was
stopped.

## Run 8, stopped

RTL of df1dfc0, which also registered the records once between the sequencer and the readout
(commit 7946fdf), seeds 1 to 4 with the host-link region and seeds 1 and 2 without. With the region
the static placer legalised and refined in the same time as without it. The runs were stopped after
nine minutes, because the top-level scenario tb7 failed on that RTL: a reference stop meant to come
19 to 31 cycles after a boundary left one aborted closing header where two are required. The
record register was taken out again (commit 5b665e1) and run 9 was started without it. tb7 then
failed the same way without the register. The cause was the scenario, which still placed the
boundary by the stamp of the old rule, at the aligner output; with the pin-referred stamp the
boundary at the aligner comes 6 cycles plus the input delay later, so the reference stop fell
before it. With the scenario corrected, tb7 passes. The record register was not tried again.

## Run 9

RTL of 6ef2225 (the RTL of run 7 with the second readout stream slice and the reboot and watchdog
changes of cfb5216), seeds 1 to 4 with the host-link region of constraints/floorplan.py, as
`make pnr` runs them, and seed 1 without it. 37,046 TRELLIS_COMB, 38,196 TRELLIS_FF, 138 DP16KD and
108 MULT18X18D. The machine also ran the full-size calibration sweep, the coverage run, the netlist
smoke test and a CI run, and routing went slowly on every seed.

| Run | dsp_clk | sys_clk | Other clocks | Hold | Crossings |
|---|---|---|---|---|---|
| seed 1, no region | 117.10 (fail) | 139.82 | met (rgmii_rxc 174.06, solver_clk 74.86, ctrl_clk 79.55, cap_clk 169.4 to 188.1) | no violation | all within bound, largest solver_clk to dsp_clk 7.39 ns of 8.0 |
| seed 3, region | 122.43 (fail) | 128.06 | met (rgmii_rxc 174.89, solver_clk 81.73, ctrl_clk 84.04, cap_clk 161.8 to 188.2) | no violation | all within bound, largest solver_clk to dsp_clk 4.33 ns of 8.0 |
| seeds 1, 2 and 4, region | not finished | | | | still routing (9,000 to 42,000 arcs overused) when this record was written |

sys_clk passed with 12% margin where run 7 failed on every seed: the packetizer's paths to its stream
slice and FIFO block RAM are gone from the report, and the worst sys_clk path is now inside the host
link (register service accept to the parser's malformed flag, 7.15 ns). dsp_clk is limited by a new
path, from the aligner's input delays across the die into the stamp pipeline's choice of the delay
of the lowest valid input:

```
seed 1, no region, dsp_clk, 8.54 ns, 2.45 ns logic
  clk-to-q  0.40  0.40 Source u_capture.u_aligner.input_delay ... Q
  routing   1.42        Net input_delay[1] (81,72) -> (81,57)
  routing   1.27        u_sequencer.u_integration.delay_now ... (81,57) -> (81,45)
  routing   1.23        u_sequencer.u_integration.delay_now ... (81,45) -> (86,40)
  setup     0.00  8.54 Source u_sequencer.u_integration ... stamp latency register DI
```

The next fix, not yet made: register the four input delays once at the sequencer's input. A delay is
set when its input is placed, at least two cycles before that input's samples turn valid, so the
registered copy is current whenever the stamp takes it. The readout engine's record handling, the
dsp_clk limit of run 7, did not appear on this seed. On seed 3 with the region, dsp_clk missed by 2%
on a path from the readout FIFO's write side into the engine's FIFO reset flag, with a 1.70 ns route
from a bank event of the science correlator (84,24) to (54,20); sys_clk passed, limited by the same
host-link path as seed 1.

The placement of seed 1 without the region is in full_pnr_run9_seed1.png (FFTs 0 to 3 red, yellow, green
and blue, capture orange, science correlator purple, host link cyan, readout magenta, sequencer lime, cells
without a unit name pink, solver teal, calibration correlators 0 and 1 brown and lavender, window reader
maroon, combiners mint and olive, the rest grey).

## Run 10

RTL of 146ec0e, which registers each input's latency at the stamp pipeline, registers the science
correlator's bank events at the readout engine and passes the records through one register between
sequencer and readout. `make release` ran from a clean clone of that commit, so the four seeds
below are the committed flow with the host-link region, and the same netlist was also run by hand
from a working tree (seeds 1 and 4 gave identical figures there). 37,121 TRELLIS_COMB, 38,399
TRELLIS_FF, 451 TRELLIS_RAMW, 138 DP16KD and 108 MULT18X18D. Routing took about 75 minutes a seed
with eight runs and three long simulations on the machine.

| Seed | dsp_clk | sys_clk | Other clocks | Hold | Crossings |
|---|---|---|---|---|---|
| 1 | 107.49 (fail) | 118.34 (fail) | met (rgmii_rxc 150.47, solver_clk 76.62, ctrl_clk 84.70, cap_clk 162.7 to 182.0) | no violation | all within bound, largest ctrl_clk to dsp_clk 5.32 ns of 8.0 |
| 2 | 124.72 (fail) | 119.22 (fail) | met (rgmii_rxc 155.57, solver_clk 83.73, ctrl_clk 82.74, cap_clk 167.5 to 175.7) | no violation | all within bound |
| 3 | 118.46 (fail) | 129.97 | met (rgmii_rxc 169.98, solver_clk 80.32, ctrl_clk 84.91, cap_clk 155.6 to 167.0) | no violation | all within bound, largest solver_clk to dsp_clk 6.62 ns of 8.0 |
| 4 | 119.65 (fail) | 121.36 (fail) | met (rgmii_rxc 170.62, solver_clk 74.45, ctrl_clk 82.05, cap_clk 160.3 to 163.6) | no violation | all within bound |

Seeds 1 and 4 routed in about 75 minutes, seeds 2 and 3 in 150 minutes, with a few thousand arcs
overused for most of the second hour.

The stamp path and the bank-event path of run 9 are gone from the reports. dsp_clk is now limited on
both seeds by one path inside the readout engine, which starts at the registered opening record:

```
seed 4, dsp_clk, 8.36 ns, 1.98 ns logic, 10 LUT levels
  clk-to-q  0.40  0.40 Source record_open_sequence ... Q
  routing   1.27        Net record_open_sequence[0] (39,16) -> (46,16)
  logic     0.18        u_readout.u_engine.current_slot ... (slot reuse compare)
  ...                   table read, FIFO write decision, engine next state
  setup     0.00  8.36
```

The engine compares the arriving sequence number with the slots it holds, and the outcome gates every
FIFO write and the next state in the same cycle. The same path limits seed 3. Seed 2 misses by 0.2% on
a block RAM output of the science accumulator, 4.26 ns clock-to-output and 3.76 ns of route from
(19,22) to its output register at (71,21), a route from the accumulator EBRs across the die as in
runs 2 to 5. sys_clk is limited by the register service's payload
byte: the byte position drives a 13-way multiplexer over all nine position bits straight into the
transmitter's byte register (nine LUT levels, 8.24 to 8.45 ns). Both were fixed for run 11: the engine
forms the reuse match from the record as it arrives, against the slots of the next cycle, and
registers it, and the register service picks the header byte by four position bits under a flag that
is set exactly when the position passes 11, with the last-byte flag registered. Simulation
assertions check each registered form against its original expression; copies of the RTL with a
wrong registered form (the reuse match without its slot compare, the last-byte flag one byte late)
fail them in the readout and host-link testbenches.

The placement of seed 1 is in full_pnr_run10_seed1.png (FFTs 0 to 3 red, blue, green and yellow,
capture orange, science correlator purple, host link cyan, sequencer magenta, readout pink, solver
teal, cells at the top level lime, calibration correlators brown and lavender, the rest as listed by
scripts/placement_png.py --legend).

## Run 11, release 1.0

RTL of 798c3d8, in which the readout engine registers the records itself and forms the slot-reuse
match from the arriving record, and the register service chooses its header byte by four position
bits and registers its last-byte flag. The seeds are those of the release run (`make release` from a
clean clone, run record "Release 1.0 sign-off run"). 37,096 TRELLIS_COMB, 38,402 TRELLIS_FF, 451
TRELLIS_RAMW, 138 DP16KD and 108 MULT18X18D. Routing took 55 to 87 minutes on seeds 1, 3 and 4.

| Seed | dsp_clk | sys_clk | Other clocks | Hold | Crossings |
|---|---|---|---|---|---|
| 1 | 126.25 | 118.19 (fail) | met (rgmii_rxc 158.28, solver_clk 89.78, ctrl_clk 67.47, cap_clk 148.7 to 180.5) | no violation | all within bound, largest dsp_clk to solver_clk 5.13 ns of 16.0 |
| 2 | not finished | | | | stopped after 3 h of run time, about 20,800 arcs still to route |
| 3 | 128.16 | 136.86 | met (rgmii_rxc 145.48, solver_clk 86.10, ctrl_clk 69.20, cap_clk 165.7 to 181.3) | no violation | all within bound, largest dsp_clk to solver_clk 5.57 ns of 16.0 |
| 4 | 125.85 | 132.10 | met (rgmii_rxc 160.31, solver_clk 88.94, ctrl_clk 69.08, cap_clk 160.6 to 196.0) | no violation | all within bound, largest dsp_clk to solver_clk 8.82 ns of 16.0 |

Seeds 3 and 4 meet every clock with hold clean and every crossing in bound, the first seeds of the
committed flow to do so. The readout engine's path is gone from every report. dsp_clk is now limited
by block RAM outputs (4.26 ns clock-to-output) routed to their output registers: a coefficient bank
of combiner 1 on seed 3 (7.80 ns) and an accumulator bank of the science correlator on seed 4
(7.95 ns). The release rule is not met, because the committed seed 1 misses sys_clk by 5.4% on a path
inside the register master:

```
seed 1, sys_clk, 8.46 ns, 1.26 ns logic, 7 LUT levels
  clk-to-q  0.40  0.40 Source u_net.u_master.u_ctrl_reset_level ... Q        (59,25)
  ...
  logic     0.18  4.27 Source u_net.u_master.u_request.u_ack_sync ... F      (55,25)
  routing   1.87  6.13 Net ... (55,25) -> (89,27)
  logic     0.18  6.31 Source u_net.u_master.u_request.request ... F         (89,27)
  routing   1.85  8.16 Net ... (89,27) -> (58,24)
  setup     0.00  8.46
```

The register master's request load combines the synchronized control-reset level, the crossing's
acknowledge, the guard and the access state, and enables the crossing's held word of every request
bit, so the enable fans out across the region; one of its LUTs was placed 34 columns away, at the far
side of the host-link region, where the transmitter and the packetizer sit. The next fix is to load
the held word in every cycle in which the crossing is ready (nothing is in flight then, and the far
side samples the word only after a request toggles), so that its enable comes from two flip-flops;
it has not been made or run. The placement of seed 1 is in
release_1_0_seed1.png (FFTs 0 to 3 red, blue, green and yellow, capture orange, science correlator
purple, host link cyan, readout magenta, sequencer lime, cells at the top level pink, solver teal,
calibration correlators brown and lavender).

## Run 12, release run of f8044c0

RTL of f8044c0: the crossing's held word is loaded in every ready cycle, the register master's guard
expiry is registered, and synthesis is followed by scripts/ebr_outreg.py, which moves 112 block RAM
ports into their output registers and removes 1,856 flip-flops (Spectrometer Specification, section
9.3). The seeds are those of the release run (`make release` from a clean clone, run record "Release
1.0 sign-off run"). 37,095 TRELLIS_COMB, 36,547 TRELLIS_FF, 451 TRELLIS_RAMW, 138 DP16KD and 108
MULT18X18D. Routing took 55, 94 and 120 minutes on seeds 4, 3 and 1, with a CI run, units alone
and the release's simulations on the machine for the first hour.

| Seed | dsp_clk | sys_clk | Other clocks | Hold | Crossings |
|---|---|---|---|---|---|
| 1 | 122.61 (fail) | 128.97 | met (rgmii_rxc 177.97, solver_clk 82.13, ctrl_clk 71.23, cap_clk 160.3 to 201.9) | no violation | all within bound, largest solver_clk to dsp_clk 6.57 ns of 8.0 |
| 2 | not finished | | | | stopped after 3 h of run time, about 8,600 arcs still to route |
| 3 | 132.52 | 132.89 | met (rgmii_rxc 177.24, solver_clk 89.81, ctrl_clk 68.32, cap_clk 177.6 to 187.4) | no violation | all within bound, largest solver_clk to dsp_clk 7.34 ns of 8.0 |
| 4 | 120.24 (fail) | 133.33 | met (rgmii_rxc 169.58, solver_clk 89.43, ctrl_clk 67.59, cap_clk 160.7 to 202.1) | no violation | all within bound, largest solver_clk to dsp_clk 6.68 ns of 8.0 |

The register master's path is gone: sys_clk passes on every seed that finished, 129.0 to 133.3 MHz,
where seed 1 gave 118.2 in run 11. No block RAM output limits any clock. dsp_clk is now limited by
two other paths. On seed 1 it is the readout engine's issue decision: the science correlator's
bank-write event decides the cancel, the cancel gates the issue, and the issue enables the read
index, whose register sat 45 columns away beside the accumulator address registers.

```
seed 1, dsp_clk, 8.16 ns, 1.26 ns logic
  clk-to-q  0.40  0.40 Source u_science.bank_write_start ... Q                 (49,19)
  ...                   u_readout.u_engine current bank, cancel, issue          (46,17) to (47,20)
  routing   2.93  7.86 Net u_readout.u_engine.issue ... (47,20) -> (92,23)
  logic     0.18  8.04 u_readout.u_engine read index enable                    (92,23)
  setup     0.00  8.16 u_readout.u_engine.read_index
```

On seeds 3 and 4 it is the capture aligner's head of input 2: the head's marker bits decide the
read request of that input's FIFO, and the request decides the FIFO's registered empty flag. The
aligner sits in the middle of the die and the FIFO of input 2 on the right, by its pins, and the path
crosses between them twice (seed 4, 8.32 ns, 1.30 ns logic, 1.68, 2.39 and 1.32 ns of route between
(71,48), (45,45), (76,63) and (74,48)). Captured alone this unit cleared 167 MHz by 0.5 MHz.

The timing of both release runs has a gap, found while reading this run. nextpnr times every
register of a MULT18X18D on the clock of its CLK0, and the four multipliers of a DSP block share
their four clock lines. The placer put the four solver_clk multipliers into blocks with dsp_clk
multipliers on every seed, so some multiplier registers were timed on the other clock: on seed 3 the
split-stage multipliers of FFTs 1 and 3 and the k2 multiplier of calibration correlator 1 (dsp_clk
registers timed on solver_clk), and on every seed the solver's multipliers (solver_clk registers
timed on dsp_clk). A dsp_clk path into such a multiplier was checked against the 16 ns crossing bound
instead of the 8 ns period, and a solver path into it was treated as a crossing, with no hold check.
The worst paths the logs list for these pairs are the solver's own (8.83 ns from a solver multiplier
to the interpolator's output on seed 1), so the reports do not show whether a dsp_clk path into one
of the other multipliers exceeds 8 ns. The same holds for seeds 1, 3 and 4 of run 11 (6 to 18
registers a seed). scripts/check_timing.py now reads the routed netlist and fails for every such
register; on this run it fails seeds 1, 3 and 4 with 12, 18 and 9 registers. So no seed of run 11 or
run 12 is signed off, seed 3 of this run included, although nextpnr reports every clock met on it.

The fixes, made after this run: the read index steps on the open packet without the cancel, the
cancel ending the readout of that integration (2b5ad5b, with an assertion), and the floorplan gives
the solver's four multipliers the DSP block at X 87, Y 34 and every dsp_clk multiplier the other 152
sites (constraints/floorplan.py). The aligner's path is not yet fixed. The placement of seed 1 is in
full_pnr_run12_seed1.png (FFTs 0 to 3 red, yellow, green and blue, capture orange, science correlator
purple, host link cyan, readout magenta, sequencer lime, cells at the top level pink, solver teal,
calibration correlators brown and lavender).

## Run 13

Commit 19b9d5c: the RTL of 2b5ad5b, in which the readout engine's read index steps on the open
packet without the cancel, and the floorplan's multiplier blocks: the solver's four
multipliers in the DSP block at X 87, Y 34 and every dsp_clk multiplier on the other 152 sites.
`make -j4 pnr` from the working tree, with nothing else on the machine but seed 2 of the release run
(load about 5). The same synthesized netlist as run 12 but for the readout engine: 112 block RAM
ports moved into their output registers. Placement took about 10 minutes and routing 11 to 15
minutes a seed.

| Seed | dsp_clk | sys_clk | Other clocks | Hold | Crossings | Multipliers |
|---|---|---|---|---|---|---|
| 1 | 94.38 (fail) | 145.07 | met (rgmii_rxc 164.93, solver_clk 88.75, ctrl_clk 78.02, cap_clk 149.1 to 174.0) | no violation | all within bound, largest ctrl_clk to cap_clk[0] 5.33 ns of 8.0 | every register on CLK0's clock |
| 2 | 123.69 (fail) | 138.87 | met (rgmii_rxc 154.01, solver_clk 84.95, ctrl_clk 75.99, cap_clk 168.3 to 191.0) | no violation | all within bound, largest 5.66 ns of 8.0 | every register on CLK0's clock |
| 3 | 136.72 | 144.11 | met (rgmii_rxc 161.42, solver_clk 85.90, ctrl_clk 76.73, cap_clk 151.3 to 211.1) | no violation | all within bound, largest 5.40 ns of 8.0 | every register on CLK0's clock |
| 4 | 97.67 (fail) | 142.96 | met (rgmii_rxc 160.95, solver_clk 84.38, ctrl_clk 75.29, cap_clk 153.2 to 192.6) | no violation | all within bound, largest 5.29 ns of 8.0 | every register on CLK0's clock |

scripts/check_timing.py passes seed 3 with no error: every clock, hold, every crossing and every
multiplier register on the clock of its CLK0. It is the first seed of the committed flow to pass
the full check. The multiplier blocks hold on every seed, and the solver_clk to dsp_clk crossing, which
the solver's own multipliers had filled in runs 11 and 12 (up to 7.34 ns), is gone from the largest
crossings. sys_clk passes on every seed with 11% to 16% to spare. The readout engine's path is gone.

dsp_clk misses on seeds 1, 2 and 4, all on one loop of the capture aligner: the head register of an
input (its marker bits) decides that input's read request, which drives the enables of the head
register's 27 bits and the read of the input's crossing FIFO, whose registered empty flag it sets.
1.08 ns of the path is logic; the rest is three routes across the die, because the aligner's
registers, the request's LUT (at the middle of the head register's enables) and the FIFO sit in
three places:

```
seed 1, dsp_clk, 10.60 ns, 1.08 ns logic
  clk-to-q  0.40        u_capture.u_aligner.g_head[0] ... Q                    (19,49)
  routing   2.98        -> aligner, input 0 request terms                        (88,48)
  routing   3.02        -> u_capture.u_aligner.want[0]                           (25,44)
  routing   2.12        -> u_capture.g_channel[0] ... u_fifo read, empty flag    (53,52)
```

The aligner reads all four FIFOs, two by each side's pins, and its cells were spread from X 13 to
X 116. Run 14 gives the aligner and the four FIFOs one region in the middle of the die. The placement
of seed 1 is in full_pnr_run13_seed1.png (FFTs 0 to 3 red, blue, green and yellow, capture orange,
science correlator purple, host link cyan, readout magenta, sequencer lime, cells at the top level
pink, solver teal, calibration correlators brown and lavender).

## Run 14

Commit e33f56a: the RTL and netlist of run 13, and the floorplan's region capture_core (X 44 to 84,
Y 47 to 60) for the capture aligner and the four crossing FIFOs of the capture inputs (doc
floorplan.rst, section 2). `make -j4 pnr` from the working tree, with seed 2 of the release run
and then the release run of e33f56a on the machine. Routing took 13 to 16 minutes on seeds 1, 3 and
4 and 25 minutes on seed 2.

| Seed | dsp_clk | sys_clk | Other clocks | Hold | Crossings | Multipliers |
|---|---|---|---|---|---|---|
| 1 | 143.43 | 146.84 | met (rgmii_rxc 180.67, solver_clk 81.77, ctrl_clk 78.15, cap_clk 172.8 to 197.9) | no violation | all within bound, largest ctrl_clk to cap_clk[0] 4.97 ns of 8.0 | every register on CLK0's clock |
| 2 | 140.96 | 142.07 | met (rgmii_rxc 190.77, solver_clk 84.11, ctrl_clk 77.46, cap_clk 159.0 to 188.7) | no violation | all within bound, largest 5.16 ns of 8.0 | every register on CLK0's clock |
| 3 | 141.60 | 146.99 | met (rgmii_rxc 172.68, solver_clk 83.20, ctrl_clk 78.96, cap_clk 169.2 to 184.5) | no violation | all within bound, largest 5.17 ns of 8.0 | every register on CLK0's clock |
| 4 | 142.07 | 139.86 | met (rgmii_rxc 184.64, solver_clk 86.29, ctrl_clk 74.95, cap_clk 163.6 to 199.6) | no violation | all within bound, largest 5.23 ns of 8.0 | every register on CLK0's clock |

scripts/check_timing.py passes all four seeds with no error: every clock of the specification, hold,
every crossing of the clock plan and every multiplier register. The committed seed 1 and the three
others meet the release rule. dsp_clk reaches 141.0 to 143.4 MHz and sys_clk 139.9 to 147.0 MHz. The aligner's
loop is gone from every report. The slowest paths left are ordinary register-to-register paths:

```
seed 1, dsp_clk, 6.97 ns: calibration correlator 1, Q register (97,50) to its k3 multiplier (45,10),
                          4.61 ns of route
seed 3, dsp_clk, 7.06 ns: sequencer's integration_open to the science correlator's bank-write start
seed 4, dsp_clk, 7.04 ns: tone sequencer's point count to its sideband register
seeds 1, 3, 4, sys_clk, 6.80 to 7.15 ns: host link's request parser into its malformed flag
```

The placement of seed 1 is in full_pnr_run14_seed1.png (FFTs 0 to 3 red, blue, green and yellow,
capture orange, science correlator purple, host link cyan, readout magenta, sequencer lime, cells at
the top level pink, solver teal, calibration correlators brown and lavender).

## Run 15

Commit 2fb2d2b: release 1.0 with the host link's receive drop counting and register buffer change,
the solver's point checks, the timing-setting refusals and the lamp hold. `make pnr SEEDS=1` on a
machine shared with testbench runs. Routing took about 30 minutes.

| Seed | dsp_clk | sys_clk | Other clocks |
|---|---|---|---|
| 1 | 144.59 | 124.46 (FAIL) | rgmii_rxc 173.94, solver_clk 81.18, ctrl_clk 72.47 |

sys_clk missed by 0.3 ns through the receive parser's malformed-request decision, eight LUT levels
from the request fields to request_answer, 6.0 ns of it route:

```
sys_clk, 8.03 ns: u_net.u_parse ip_match register -> 8 x LUT4 (malformed) -> request_answer
                  2.02 ns logic, 6.02 ns routing
```

The fields of that decision settle at least six bytes before a frame's end, so 4ec964c registers
the decision every cycle and takes the registered value in FINISH, with an assertion that it equals
the live one. check_timing.py was not run on this seed, since its routed netlist was replaced by
run 16 before the check.

## Run 16

Commit 4ec964c: run 15 with the registered malformed decision. `make -j2 pnr SEEDS="1 2"`.
Utilization: 34,010 LUT4 (40%), 36,584 FF, 451 LUT RAM, 138 EBR, 108 MULT18X18D.

| Seed | dsp_clk | sys_clk | Other clocks | Hold | Crossings | Multipliers |
|---|---|---|---|---|---|---|
| 1 | 137.55 | 132.05 | met (rgmii_rxc 182.65, solver_clk 82.22, ctrl_clk 81.73, cap_clk 160.2 to 204.2) | no violation | all within bound, largest ctrl_clk to cap_clk[1] 5.59 ns of 8.0 | every register on CLK0's clock |
| 2 | 141.10 | 130.41 | met (rgmii_rxc 176.90, solver_clk 84.05, ctrl_clk 81.18, cap_clk 151.8 to 202.4) | no violation | all within bound, largest ctrl_clk to cap_clk[1] 6.14 ns of 8.0 | every register on CLK0's clock |

scripts/check_timing.py passes both seeds with no error. sys_clk has lost 8 to 15 MHz of the
margin of run 14 (139.9 to 147.0 MHz). Seeds 3 and 4 were not run. The capture lost-word change,
the boot safety change and the release 1.1 counts are not in this run. The placement of seed 1 is
in full_pnr_run16_seed1.png, with the colours of run 14.

## Run 17

Commit 5a6ce0d: run 16 with the capture lost-word change (capture latency 30, purge of words in
doubt), the guard band of 19 taps and the boot safety change. `make -j4 pnr SEEDS="1 2 3 4"` on a
machine shared with eight testbench and out-of-context jobs. Utilization: 38,357 TRELLIS_COMB
(45%), 37,253 FF, 499 LUT RAM, 138 EBR, 108 MULT18X18D.

| Seed | dsp_clk | sys_clk | Other clocks | Hold | Crossings | Multipliers |
|---|---|---|---|---|---|---|
| 1 | not placed | | | | | |
| 2 | 132.73 | 128.80 | met (rgmii_rxc 168.24, solver_clk 78.51, ctrl_clk 67.19, cap_clk 153.1 to 184.6) | no violation | all within bound, largest ctrl_clk to cap_clk[0] 5.59 ns of 8.0 | every register on CLK0's clock |
| 3 | not placed | | | | | |
| 4 | 134.66 | 134.30 | met (rgmii_rxc 179.15, solver_clk 74.80, ctrl_clk 71.44, cap_clk 165.4 to 194.1) | no violation | all within bound, largest ctrl_clk to cap_clk[1] 5.54 ns of 8.0 | every register on CLK0's clock |

scripts/check_timing.py passes seeds 2 and 4 with no error. Seeds 1 and 3 never left the static
placer's strict legalisation: their logs end at "Strict legalising 40621 cells..." after iteration
573 of the analytic placer, and both were stopped after 30 minutes there with no further output.
The same two seeds stalled again at the same step on the netlist of the next capture change. With
the capture region widened from columns 44 to 84 and rows 47 to 60 to columns 40 to 88 and rows
44 to 63, seed 1 of that netlist passed legalisation within the usual time, so the stall is tied to
the region's shape and not to the netlist. The region holds 1,918 of its 4,264 LUT sites and 160 of
its 533 LUT RAM write sites, so it is not short of sites by count. The placer has no exit from this
loop, so a stalled seed runs until PNR_TIME_LIMIT.

dsp_clk is 132.7 to 134.7 MHz, down from 137.6 to 141.1 MHz in run 16, and sys_clk 128.8 to 134.3
MHz. The slowest dsp_clk path of seed 4 runs from the sequencer's opening record through the
science correlator's bank-write start into the readout FIFO's write accept, 7.43 ns of which 5.41
ns is route. The placement of seed 4 is in full_pnr_run17_seed4.png, with the colours of run 14.

## Run 18

Commit 9395821: run 17 with the capture heads beside their FIFOs, the marker period test without
adder, the transmitter's two-step bytes, review findings S1 to S11, the saturation and flag counts,
and the capture region widened to columns 40 to 88 and rows 44 to 63. `make -j4 pnr` on a machine
shared with CI and the release run; seeds 3 and 4 were stopped during placement and seed 2 during
routing to give the release run the cores, so only seed 1 finished. Utilization: 39,300
TRELLIS_COMB (47%), 37,584 FF, 531 LUT RAM, 139 EBR, 108 MULT18X18D, against 37,095 TRELLIS_COMB,
36,547 FF, 451 LUT RAM and 138 EBR at release 1.0.

| Seed | dsp_clk | sys_clk | Other clocks | Hold | Crossings | Multipliers |
|---|---|---|---|---|---|---|
| 1 | 135.01 | 145.45 | met (rgmii_rxc 206.14, solver_clk 81.14, ctrl_clk 70.77, cap_clk 165.9 to 192.6) | no violation | all within bound, largest ctrl_clk to cap_clk[0] 4.35 ns of 8.0 | every register on CLK0's clock |

scripts/check_timing.py passes seed 1 with no error, and the widened region legalised it. The
slowest dsp_clk path runs from the science correlator's bank-write start through the readout's
descriptor table into its ready-bank register, 7.41 ns of which 5.21 ns is route; sys_clk is
limited in the host link's ARP take, 6.87 ns with 4.77 ns of route. The readout's count table was
addressed by the closing record's number in this commit and by the last opening record's number
from c036b11 on, a change of two address bits that this run does not cover. The placement of seed
1 is in full_pnr_run18_seed1.png, with the colours of run 14.

## Run 19

Commit 6527394: release 1.1 with the count path in block RAM, the PHY management block, the
combiner's coefficient read registered in fabric and the receive MAC's reset synchronizer.
`make -j4 pnr` on a machine shared with CI and seven other jobs (load about 25), all four seeds to
the end. Utilization of seed 1: 39,403 TRELLIS_COMB (47%), 37,971 FF, 491 LUT RAM, 141 EBR, 108
MULT18X18D, against 39,441, 37,992, 531, 139 and 108 at release 1.1.

| Seed | dsp_clk | sys_clk | Other clocks | Hold | Largest crossing | Multipliers |
|---|---|---|---|---|---|---|
| 1 | 134.34 | 139.49 | met (rgmii_rxc 186.36, solver_clk 82.37, ctrl_clk 76.33, cap_clk 149.0 to 211.4) | no violation | 4.93 ns of 8.0 | every register on CLK0's clock |
| 2 | 129.58 | 132.19 | met (rgmii_rxc 173.52, solver_clk 87.94, ctrl_clk 73.71, cap_clk 169.7 to 212.8) | no violation | 4.88 ns of 8.0 | every register on CLK0's clock |
| 3 | 127.02 | 130.96 | met (rgmii_rxc 157.46, solver_clk 83.62, ctrl_clk 76.05, cap_clk 167.1 to 207.4) | no violation | 4.88 ns of 8.0 | every register on CLK0's clock |
| 4 | 139.96 | 129.75 | met (rgmii_rxc 196.54, solver_clk 83.51, ctrl_clk 70.59, cap_clk 157.4 to 214.2) | no violation | 5.29 ns of 8.0 | every register on CLK0's clock |

scripts/check_timing.py passes every seed with no error. The combiner's coefficient route no
longer limits dsp_clk. On seeds 1 and 3 dsp_clk is limited by the sequencer's opening-record strobe
into the readout engine's slot-reuse and descriptor-table logic, 7.45 ns with 5.07 ns of route on
seed 1, and on seed 4 sys_clk by the count mirror's read (4.10 ns clock-to-output, REGMODE NOREG)
into the packetizer's record load, 7.71 ns with 2.71 ns of route. Both are paths of the new count
path and leave less margin than release 1.1 (dsp_clk 132.0 to 139.0, sys_clk 148.0 to 154.4 MHz).
The placement of seed 1 is in full_pnr_run19_seed1.png, with the colours of run 14. The golden
image, coverage, the netlist checks and the release steps were not run on this commit.
