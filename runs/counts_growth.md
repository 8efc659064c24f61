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

## 7 Release 1.2 budget

The release 1.2 count path keeps the totals of every open integration in a 512 x 32 block RAM of the
sequencer, adds each 16-cycle saturation window and each frame's flag vector into it with one 32-bit
adder, and copies every write into a count mirror that the packetizer reads for the reset records.
The readout takes its count words from the table through a read port of the engine, the closing
header memory moves to block RAM, and the readout holds the DSP reset until the packetizer has
walked a reset's limit. The budget below was written part by part before the RTL was committed, from
each part synthesized alone with Yosys 0.69 and the unit targets' `synth_ecp5` (no `-nowidelut`).

Every figure counts TRELLIS_COMB as LUT4 plus two for each CCU2C plus six for each TRELLIS_DPR16X4.
`nextpnr-ecp5 --pack-only --out-of-context` on the pieces shows one more cost that the Yosys
counts do not: the packer adds two CCU2C to every carry chain. A 32-bit adder of 16 CCU2C packs to
36 TRELLIS_COMB and a 6-bit counter of 3 CCU2C to 10 (the two constant cells of each run left
out). The parts with carry chains below include it.

### 7.1 Sequencer and saturation detect

The following table gives the parts on the dsp_clk side.

| Part                                   | Form                                                              | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|----------------------------------------|-------------------------------------------------------------------|--------------|------------|--------|
| Saturation detect, 8 samples           | four kept groups of four inputs and their AND, 5 LUT4 a sample   | 40           | 8          | 0      |
| Window counters, 4 x 6 bits            | 4 chains of 3 CCU2C, cleared by the flip-flops' synchronous reset | 40           | 24         | 0      |
| Operand select and frame flags         | held totals shifting one place a field (20 LUT4, 30 FF), flag vector shifting into the carry (13, 12), frame flag OR of flags 4 to 10 (7, 7) | 40 | 49 | 0 |
| Adder                                  | 32-bit total plus 6-bit operand and carry-in, 16 CCU2C            | 36           | 0          | 0      |
| Pass control, table and read port      | window phase, pass registers, read register and read port strobe, write pipeline, address select, records after the pass | 31 | 79 | 1 |
| Sequencer and detect                   |                                                                   | 187          | 160        | 1      |

The saturation detect written as one compare per sample, as in release 1.1, maps to 93 LUT4 with 27
PFUMX and 10 L6MUX21. Without the kept groups the four-group form maps to 64 LUT4, because the wide
LUT mapping of the unit flow joins the groups into LUT5 and LUT6 (two and four LUT4 each). The same
mapping makes a 6-bit 4:1 select of the held totals 24 LUT4 against 12 for LUT4 and PFUMX pairs,
so the totals shift through their own flip-flops (three inputs a bit) and the operand and carry
registers give zero outside their fields through their synchronous resets. Holding the totals at the
common window end is cheaper than delaying input i by i cycles: the delayed form saves 9
flip-flops but its select from the running totals costs 37 LUT4 against 20. The pass control line
is the rest of the sequencer measured whole: `synth_ecp5` of the drafted sequencer against that
of 8b6d83f, packed, gives +147 TRELLIS_COMB, +152 TRELLIS_FF and one DP16KD, of which the four
lines above take 116 and 73.

### 7.2 Readout

The following table gives the parts on the readout side, each the change of the module synthesized
alone against release 1.0 (5a6ce0d), packed.

| Part                                   | Contents                                                          | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|----------------------------------------|-------------------------------------------------------------------|--------------|------------|--------|
| readout_engine                         | engine read port and count words, limit after the pass, records_hold, walk acknowledgement | +48 | +53 | 0 |
| readout_packetizer                     | header memory from LUT RAM (8 TRELLIS_DPR16X4, -48) to block RAM, 92-byte header, 20-word record load with mirror counts, held closing record before the walk, walk toggle | +53 | -226 | +1 |
| readout_unit, rest                     | count mirror (arrival registers, block RAM), joins between the modules | +20 | +40 | +1 |
| Readout                                |                                                                   | +121         | -133       | +2     |

The engine's count words cost no select in front of the readout FIFO: the arrival register is
cleared unless a count word is taken, and the count steps read descriptor table words 6 and 7,
which are never written and stay zero, so the word joins by an OR inside the existing LUT. The
packetizer reads the mirror at the slot of next_sequence, which is always the record being loaded,
so no subtractor forms the slot, and its header word counters are written as logic, as a 5-bit
carry chain packs to 10 TRELLIS_COMB. The packetizer's flip-flops fall because it reads the reset
records where the limit crossing holds them, as release 1.1 does, instead of copying them. Most of
its LUTs beyond 1.0 come with the closing header of 92 bytes and the rules of release 1.1 that
stay (the held closing record before the walk alone measures 16 LUT4). A variant that only moves the
engine's descriptor table (16 TRELLIS_DPR16X4) to a fourth block RAM packs to 91 TRELLIS_COMB
fewer, without the wait that its synchronous read would need.

### 7.3 Sum against the bars

The following table sets the sum against the tenth of the science correlator.

| Sum                         | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|-----------------------------|--------------|------------|--------|
| Sequencer and detect        | +187         | +160       | +1     |
| Readout                     | +121         | -133       | +2     |
| Release 1.2 budget          | +308         | +27        | +3     |
| Bar                         | under 206    | under 326  | 4      |

The budget meets the flip-flop and block RAM bars and misses the LUT bar by 103 TRELLIS_COMB. The
carry chains of the new datapath alone (window counters and adder) take 76 and the saturation
detect 40, which leaves 90 for the pass control and every readout change. The readout's share,
+121, is the largest single miss. Moving the descriptor table to block RAM (about -91 before its
read wait) and the four window counters into one chain (-4) are the changes that would bring the
sum nearest the bar; they fall outside the design fixed for this release and are left for a later
attempt. The figures were taken on a shared machine from the drafts of the RTL committed after this
section, and the RTL figures of section 8 replace them.
