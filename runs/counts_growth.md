# Cost of the saturation and flag counts, units alone

## 1 Change measured

The saturation and flag counts of release 1.1 add logic in three places. The sequencer keeps the 15 count
totals in LUT RAM with one serial 32-bit adder (integration_counts, integration_control). The readout holds
the count words in one block RAM, in its header memories and in the reset records (readout_engine,
readout_packetizer, readout_pkg, readout_unit). The top level registers a saturation detect for each of the
eight samples a cycle (sample_saturated in ssb_top). The correlators are unchanged. The project
requirements expect release 1.1 to grow the correlator by under a tenth. Because the counts were kept out
of the correlator, the whole change is measured here against a tenth of the science correlator alone.

Every figure below was taken on commit 5da4f3df7698dcc9bc5da7a738aa7d2b1ddd33dd for the RTL with the
counts and on 5a6ce0d for the RTL before them, with Yosys 0.69 and nextpnr-ecp5 0.11.1 on a shared
machine.

## 2 Runs

Each tree ran the make targets of the units with their own settings (sequencer at `--freq 167` on every
clock, readout at 167 MHz on both clocks, `--placer static`, output-register rewrite before nextpnr):

    make -k BUILD=build/out-base READOUT_SEEDS="1 2" sequencer-ooc readout-ooc     # checkout of 5a6ce0d
    make -k BUILD=build/out-head READOUT_SEEDS="1 2" sequencer-ooc readout-ooc     # 5da4f3d
    make BUILD=build/out-head build/out-head/dspback/ooc/science_correlator.summary

`make sequencer-ooc` places seed 1 only, so seed 2 was placed by calling nextpnr on the same netlist
with the options of the target and `--seed 2`. Between 5a6ce0d and the counts, the sequencer also took
the per-frame tone threshold of 8b6d83f, which widens the tone point message by 16 bits. To keep that
change out of the sums, the sequencer of 8b6d83f was synthesized and placed the same way, and the
sequencer's share of the counts is taken from 8b6d83f to 5da4f3d. The readout files changed only for
the counts.

The saturation detect of ssb_top cannot be placed alone through a make target. Its `always_ff` block was
copied into a wrapper module with the aligner outputs as ports, synthesized with synth_ecp5 and placed
out of context with seed 1. The wrapper is not part of the repository.

## 3 Utilization per unit

The following table gives the Yosys cells and the nextpnr utilization of every run. TRELLIS_COMB holds
every LUT4, two LUTs for each CCU2C, six LUT sites for each TRELLIS_DPR16X4 (four as RAM and two for the
write port) and the LUTs that the packer adds, so it is the figure compared with the science correlator.
Placement does not change the counts, and both seeds give the same figures.

| Unit, commit                | LUT4  | CCU2C | TRELLIS_DPR16X4 | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|-----------------------------|-------|-------|-----------------|--------------|------------|--------------|--------|
| sequencer, 5a6ce0d          | 1,524 | 335   | 112             | 3,086        | 1,973      | 112          | 0      |
| sequencer, 8b6d83f          | 1,545 | 335   | 112             | 3,107        | 2,021      | 112          | 0      |
| sequencer, 5da4f3d          | 1,616 | 375   | 120             | 3,326        | 2,220      | 120          | 0      |
| readout_unit, 5a6ce0d       | 1,472 | 125   | 24              | 1,944        | 2,428      | 24           | 1      |
| readout_unit, 5da4f3d       | 1,850 | 140   | 48              | 2,516        | 2,317      | 48           | 2      |
| saturation detect, 5da4f3d  | 93    | 0     | 0               | 94           | 8          | 0            | 0      |
| science_correlator, 5da4f3d | 1,160 | 406   | 0               | 2,062        | 3,264      | 0            | 48     |

The science correlator reproduces the figures of the output-register rewrite in the combiner and
correlator run record (section 7) to the digit, 2,062 TRELLIS_COMB, 3,264 TRELLIS_FF, 48 DP16KD and
217.58 MHz on dsp_clk, because its RTL has not changed since. The readout at 5a6ce0d also repeats the
figures of the readout run record (section 9). The readout's flip-flops fall with the counts because the
packetizer's record copies (324 bits) were replaced by reads of the limit crossing.

## 4 Sum against the science correlator

The table below adds the change of each unit and sets the sum against the science correlator alone.

| Part                                  | TRELLIS_COMB | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---------------------------------------|--------------|------------|-----------------|--------|
| sequencer, 8b6d83f to 5da4f3d         | +219         | +199       | +8              | 0      |
| readout_unit, 5a6ce0d to 5da4f3d      | +572         | -111       | +24             | +1     |
| saturation detect in ssb_top          | +94          | +8         | 0               | 0      |
| Change of the counts                  | +885         | +96        | +32             | +1     |
| science_correlator alone              | 2,062        | 3,264      | 0               | 48     |
| One tenth of the science correlator   | 206          | 326        | 0               | 4.8    |
| Change against the science correlator | 42.9 %       | 2.9 %      |                 | 2.1 %  |

The change is under a tenth of the science correlator in flip-flops (96 of 326) and in block RAM (1 of
4.8). It is not under a tenth in LUTs: 885 TRELLIS_COMB is 4.3 times the tenth of 206. Without the 32
LUT RAM blocks (192 LUT sites) the change is still 693 LUTs, 33.6 % of the correlator, and Yosys's LUT4
alone give 542 against the correlator's 1,160 (46.7 %). The science correlator itself does not grow,
since its RTL is unchanged.

Most of the LUTs are in the readout (572), where the count words enter the 92-byte closing header and
the reset records, with 24 new LUT RAM blocks (the second header memory block and the reset records'
counts). In the sequencer the 40 new CCU2C (the 32-bit adder and the four per-frame saturation counters)
take 80 LUTs and the eight LUT RAM blocks of the totals 48 LUT sites.
The eight saturation compares are mapped to 93 LUT4, 27 PFUMX and 10 L6MUX21 by Yosys.

In the whole design, run 18 of the full-size place and route record (9395821) takes 39,300
TRELLIS_COMB, 37,584 FF, 531 LUT RAM and 139 EBR, against 37,095, 36,547, 451 and 138 at release
1.0 and 38,357, 37,253, 499 and 138 in run 17 (5a6ce0d, before the counts). Between runs 17 and 18
the capture heads, the transmitter change and review findings S1 to S11 changed as well, so the
943 TRELLIS_COMB between them are not the counts alone.

## 5 Timing

The following table gives the maximum frequency after routing, against 167 MHz on every clock.

| Unit, clock           | 5a6ce0d seed 1 | 5a6ce0d seed 2 | 8b6d83f seed 1 | 8b6d83f seed 2 | 5da4f3d seed 1 | 5da4f3d seed 2 |
|-----------------------|----------------|----------------|----------------|----------------|----------------|----------------|
| sequencer, dsp_clk    | 171.91 MHz     | 179.50 MHz     | 169.12 MHz     | 178.35 MHz     | 174.13 MHz     | 169.38 MHz     |
| sequencer, solver_clk | 487.80 MHz     | 501.76 MHz     | 473.04 MHz     | 481.23 MHz     | 507.87 MHz     | 462.53 MHz     |
| sequencer, ctrl_clk   | 244.44 MHz     | 230.41 MHz     | 260.89 MHz     | 232.18 MHz     | 234.85 MHz     | 235.13 MHz     |
| readout_unit, dsp_clk | 180.02 MHz     | 177.59 MHz     | not run        | not run        | 164.64 MHz     | 170.27 MHz     |
| readout_unit, sys_clk | 176.74 MHz     | 183.45 MHz     | not run        | not run        | 170.82 MHz     | 177.24 MHz     |

The readout with the counts misses 167 MHz on dsp_clk with seed 1, so `make readout-ooc` fails on
5da4f3d:

    Info: Max frequency for clock 'sys_clk': 170.82 MHz (PASS at 167.00 MHz)
    ERROR: Max frequency for clock 'dsp_clk': 164.64 MHz (FAIL at 167.00 MHz)

The path runs from the engine's descriptor table control through the table's write-data select into the
LUT RAM write port of table_low (6.07 ns, 1.31 ns logic and 4.77 ns routing). The same select already
limited seed 1 at 5a6ce0d (5.55 ns, 4.44 ns routing) and limits seed 2 at 5da4f3d (5.87 ns). The counts
did not change that select, so the loss is routing in a larger unit. Against the 125 MHz clock the path has
1.93 ns of slack. The largest routed delays between the readout's clocks are 2.61 and 2.24 ns on seed
1 and 1.78 and 1.68 ns on seed 2, against the 8.0 ns bound.

## 6 Not run

Seeds 3 and 4, hold and the full-size design were not run here. The readout of 8b6d83f was not run, since
the readout files are the same as at 5a6ce0d. The saturation detect was placed only as an extract whose
inputs are ports, so it has no register-to-register path and no frequency figure, and the full design can
map those compares with the aligner's output logic differently. The machine was shared with other jobs.
