# Readout out-of-context timing and utilization

## 1 Design and flow

The readout (readout_unit at full size, LOG2_BINS = 10) holds the dsp_clk read engine, the record FIFO from
dsp_clk to sys_clk in one EBR (512 entries of 36 bits), the word crossing of the abort limit and the sys_clk
packetizer. It was synthesized alone and placed and routed out of context on the LFE5U-85F, speed grade 8,
CABGA554, with 167 MHz on both dsp_clk and sys_clk, which is their 125 MHz with a third in hand. The flow is
`make readout-ooc -j4`, which runs Yosys (read_slang, synth_ecp5) once and then, one seed each:

    nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
        --freq 167 --seed N --json build/readout/ooc/readout_unit.json --detailed-timing-report \
        --report ... --log ...

## 2 Utilization

The table below gives the resources of the final run (seed 1, nextpnr utilisation report) against what the
budget of the Ethernet, UDP, register bus and readout unit leaves after the host link. The host link figure is
the out-of-context build of net_link from `make net-ooc`, read from its log.

| Resource                       | Readout | Host link | Together | Budget |
|--------------------------------|---------|-----------|----------|--------|
| LUT4 (TRELLIS_COMB)            | 1,448   | 2,938     | 4,386    | 4,500  |
| LUT RAM write ports (TRELLIS_RAMW) | 24  | 16        | 40       |        |
| Flip-flops (TRELLIS_FF)        | 857     | 1,973     | 2,830    |        |
| EBR (DP16KD)                   | 1       | 2         | 3        | 4      |

    Info:               DP16KD:       1/    208     0%
    Info:           TRELLIS_FF:     857/  83640     1%
    Info:         TRELLIS_COMB:    1448/  83640     1%
    Info:         TRELLIS_RAMW:      24/  10455     0%

Yosys reports 1,012 LUT4, 109 CCU2C, 24 TRELLIS_DPR16X4 and one DP16KD before packing. The 16 DPR16X4 of the
engine hold the descriptor table (four integrations of six 32-bit words), and the 8 of the packetizer hold the
header words of the integration being sent. The 114 LUTs left in the budget must also take the four readout
counters in the network register block.

## 3 Results

The table below gives the maximum frequency after routing on each seed. Every seed meets 167 MHz on both clocks.

| Seed | sys_clk    | dsp_clk    |
|------|------------|------------|
| 1    | 178.70 MHz | 190.91 MHz |
| 2    | 174.31 MHz | 197.71 MHz |
| 3    | 177.90 MHz | 196.81 MHz |
| 4    | 184.67 MHz | 203.25 MHz |

The slowest sys_clk path of seed 1 runs from the stream_ready input through the read decision of the
packetizer into the EBR clock enable. In the full design stream_ready comes from the MAC's phase registers, so
this path then starts one LUT level earlier. The slowest dsp_clk path reads the descriptor table (LUT RAM) into
the FIFO's write data register.

    Info: Max frequency for clock 'sys_clk': 178.70 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'dsp_clk': 190.91 MHz (PASS at 167.00 MHz)

## 4 Crossings

The routed delays of every net from one clock domain into the other were read from the detailed timing report
of each seed. The table below gives the largest arrival time of each group over the four seeds. Each group
passes through a two-flop synchronizer, or through a register that is loaded only after such a synchronizer
(the abort limit word), so the bound to check is well under one 8 ns cycle.

| Crossing                                       | Direction       | Endpoints | Largest arrival |
|------------------------------------------------|-----------------|-----------|-----------------|
| Published write pointer, gray (FIFO)           | dsp to sys      | 10        | 1.33 ns         |
| Read pointer, gray (FIFO)                      | sys to dsp      | 10        | 1.19 ns         |
| Write reset pending (FIFO joint reset)         | dsp to sys      | 1         | 1.21 ns         |
| Read side in reset (FIFO joint reset)          | sys to dsp      | 3         | 1.15 ns         |
| Abort limit word, 33 bits (cdc_word)           | dsp to sys      | 33        | 1.39 ns         |
| Abort limit request and acknowledge (cdc_word) | both            | 2         | 0.96 ns         |
| Power-up resets into cdc_word's joint reset    | both            | 6         | 2.08 ns         |

## 5 Runs

The first full run (seed 1) failed on both clocks and used 1,561 LUTs. Its limits were the free-room
subtraction of the FIFO feeding the engine's decisions in dsp_clk, and in sys_clk the FIFO level subtraction,
the 32-bit sequence comparison and the 32-to-1 header byte multiplexer in one cycle:

    ERROR: Max frequency for clock 'sys_clk': 124.92 MHz (FAIL at 167.00 MHz)
    ERROR: Max frequency for clock 'dsp_clk': 129.67 MHz (FAIL at 167.00 MHz)

The fixes, each checked with the testbench before the next run, were these. The FIFO registers its write
requests and its room, with the room reduced by the writes that can be in flight, and the engine registers its
room comparisons. The packetizer registers the sequence comparison and the level comparisons and waits one
cycle in its idle state after anything they depend on has changed. Closing headers are at least 32 cycles apart,
so the next sequence number is incremented one cycle ahead. The EBR output (4.26 ns clock-to-out) is
registered once more in the fabric. The header is built from 32-bit words, the descriptor words of the header
are kept in LUT RAM at their word address, and the next header word is prepared a cycle ahead. The descriptor
table of the engine shares one word between the set ID and the flags and supplies the sequence numbers of the
closing records, which removed two 32-bit registers and a multiplexer input. The abort limit is sent as the last
opened sequence number with a valid bit, which removed a 32-bit incrementer.

The table below gives the seed 1 figures of the first run, of the second (registered FIFO room and sequence
comparison, shared descriptor word) and of the final run.

| Run                     | sys_clk    | dsp_clk    | LUT4  | FF  | EBR |
|-------------------------|------------|------------|-------|-----|-----|
| First                   | 124.92 MHz | 129.67 MHz | 1,561 | 900 | 1   |
| Second                  | 133.64 MHz | 169.12 MHz | 1,492 | 851 | 1   |
| Final                   | 178.70 MHz | 190.91 MHz | 1,448 | 857 | 1   |

## 6 Rerun on 146ec0e

`make readout-ooc` was run again on the RTL of 146ec0e, in which the engine registers the science
correlator's bank events on arrival. Every seed still meets 167 MHz on both clocks.

| Seed | sys_clk    | dsp_clk    |
|------|------------|------------|
| 1    | 185.87 MHz | 178.86 MHz |
| 2    | 181.19 MHz | 196.39 MHz |
| 3    | 179.12 MHz | 193.01 MHz |
| 4    | 184.64 MHz | 196.43 MHz |

On the RTL of 798c3d8, where the engine also registers the records and forms the slot-reuse match
from the record as it arrives, `make -k readout-ooc` gave the following. Two seeds miss the 167 MHz aim
on dsp_clk, by up to 1.5%, on paths from the record register through the read-return multiplexer into
the engine's state register.

| Seed | sys_clk    | dsp_clk    |
|------|------------|------------|
| 1    | 184.06 MHz | 171.76 MHz |
| 2    | 171.64 MHz | 170.07 MHz |
| 3    | 180.31 MHz | 164.47 MHz |
| 4    | 184.26 MHz | 165.70 MHz |

## 7 Not checked

Hold time is not reported separately by nextpnr 0.11 and was not checked. The input and output ports are
unconstrained in an out-of-context run, so the paths to the MAC, the sequencer and the correlator are only
bounded by the registers on this side, and must be checked again in the full design.

## 8 Rerun with the output-register rewrite

`make readout-ooc` now passes the synthesized netlist (readout_unit.mapped.json) through
scripts/ebr_outreg.py before nextpnr, as the full-size flow does. The figures below were made on the RTL of
f8044c0 (the abort limit's crossing loads its held word in every ready cycle) with the rewrite script of
ee64f77, by `make -k -j3 readout-ooc BUILD=build/ooc_outreg`, seeds 1 to 4 at --freq 167. The rewrite moved
no port:

    total: 0 block RAM ports moved to the output register, 0 flip-flops removed

Every output bit of the FIFO's block RAM feeds a plain flip-flop, but the RAM is mapped in 36-bit mode (512
x 36), which the rewrite leaves as mapped. The rewritten netlist holds the same content as the synthesized
one, so the differences from 798c3d8 come from the crossing change and the placement that follows from it.

The table below compares the 798c3d8 run of section 6 with this run. Every seed now meets 167 MHz on both
clocks, with 3.2 to 7.3 MHz in hand on dsp_clk.

| Seed | sys_clk, 798c3d8 | sys_clk, f8044c0 | dsp_clk, 798c3d8  | dsp_clk, f8044c0 |
|------|------------------|------------------|-------------------|------------------|
| 1    | 184.06 MHz       | 175.28 MHz       | 171.76 MHz        | 174.28 MHz       |
| 2    | 171.64 MHz       | 182.55 MHz       | 170.07 MHz        | 171.17 MHz       |
| 3    | 180.31 MHz       | 182.38 MHz       | 164.47 MHz (fail) | 170.24 MHz       |
| 4    | 184.26 MHz       | 179.57 MHz       | 165.70 MHz (fail) | 172.71 MHz       |

    seed 3: Max frequency for clock 'sys_clk': 182.38 MHz (PASS at 167.00 MHz)
    seed 3: Max frequency for clock 'dsp_clk': 170.24 MHz (PASS at 167.00 MHz)

On seeds 1, 2 and 4 the dsp_clk limit runs from the engine's registered integration_open through the
descriptor table's write-data select into the LUT RAM write port (5.74 to 5.84 ns, 4.4 to 4.5 ns of it
routing). On seed 3 it runs from the engine state through the descriptor table read into the FIFO's write
data register (5.87 ns). The path of the 798c3d8 misses, from the record register through the read-return
multiplexer into the engine state, is no longer the slowest on any seed. The sys_clk limit is the
packetizer's 32-bit sequence difference into its target compare registers on seeds 1 to 3 (5.48 to 5.71 ns)
and the FIFO's read accept into the block RAM read enable on seed 4 (5.57 ns).

The utilization is 1,988 TRELLIS_COMB (1,986 at 798c3d8), 2,428 TRELLIS_FF, 24 TRELLIS_RAMW and 1 DP16KD.
Yosys reports 1,516 LUT4, 125 CCU2C and 24 TRELLIS_DPR16X4. The crossing delays and hold were not read in
this run.

## 9 Saturation and flag counts

The closing header grows by the 15 count fields of release 1.1. The engine writes the count words of the
closing record into one block RAM (four integrations of 16 words of 32 bits, by sequence number modulo 4),
straight from the sequencer, and pushes them as descriptor words 6 to 20. After each DSP reset it reads the
count words of the two reset records from their slots and sends them one at a time through a second word
crossing (cdc_word, dsp_clk to sys_clk), with a final word that names the limit. The packetizer keeps the
descriptor's counts in its header memory (now 32 words of LUT RAM) and the reset records' counts in a
32-word LUT RAM, and loads a reset record only once the copy for its own limit is whole. It now reads the
reset records' other fields where the limit crossing holds them, instead of keeping two copies of its own.

`make readout-ooc READOUT_SEEDS="1 2"` was run on 5a6ce0d and on the RTL of this change, with the settings
of section 8. The table below gives the utilization of seed 1 from the nextpnr report.

| Resource                | 5a6ce0d | Counts | Change |
|-------------------------|---------|--------|--------|
| TRELLIS_COMB            | 1,944   | 2,523  | +579   |
| TRELLIS_FF              | 2,428   | 2,317  | -111   |
| TRELLIS_RAMW            | 24      | 48     | +24    |
| DP16KD                  | 1       | 2      | +1     |

Yosys reports 1,857 LUT4, 140 CCU2C, 48 TRELLIS_DPR16X4 and 2 DP16KD (1,472, 125, 24 and 1 on 5a6ce0d).
The 24 new LUT RAM blocks are the packetizer's second header memory block (8) and the reset records' counts
(16). The flip-flops fall because the 324 bits of the packetizer's record copies are gone. The four readout
EBRs of the budget are now all used, two by the host link, one by the record FIFO and one by the counts.

The table below gives the maximum frequency after routing. Both seeds meet 167 MHz on both clocks.

| Seed | sys_clk, 5a6ce0d | sys_clk, counts | dsp_clk, 5a6ce0d | dsp_clk, counts |
|------|------------------|-----------------|------------------|-----------------|
| 1    | 176.74 MHz       | 180.44 MHz      | 180.02 MHz       | 171.67 MHz      |
| 2    | 183.45 MHz       | 170.47 MHz      | 177.59 MHz       | 174.31 MHz      |

    seed 2: Max frequency for clock 'sys_clk': 170.47 MHz (PASS at 167.00 MHz)
    seed 2: Max frequency for clock 'dsp_clk': 174.31 MHz (PASS at 167.00 MHz)

The largest routed delay between the clocks is 2.30 ns from dsp_clk to sys_clk and 1.70 ns back on seed 1,
2.70 and 1.65 ns on seed 2, against the 8.0 ns bound. Both are reset nets of the new crossing's joint reset.

The first build kept the count table in LUT RAM (64 words, read by both the engine and the copy) and used
2,757 TRELLIS_COMB and 2,629 TRELLIS_FF. It missed sys_clk at 155.8 and 157.4 MHz, on the header word index
adder in front of the larger header memory, and dsp_clk at 163.3 MHz on seed 1, on the shared read address of
the count table. The later builds missed sys_clk on the record word multiplexer, the header memory write
address and the packetizer's decision. The fixes, each run through the readout testbench first, were these. The count table moved into a block RAM with its output registered
once more in the fabric, and the engine and the copy wait two cycles after each address. The header word
index became a register that steps as each word starts. A count is read from the record memory a cycle ahead
and selected by a flag of its own, the header memory is written from one registered port, and the packetizer
takes its decisions from the records' valid bits registered with the limit. Seeds 3 and 4, hold and the
full-size design were not run on this change.

## 10 Reset store, reset-edge snapshot and staged descriptor writes

The change of this section fixes design review cases K2, K4 and K9 (design review, section 7). The engine
files count words under a slot register that follows every opening record, and the limit crosses from a
snapshot of the limit and both reset records taken at the reset edge. At the same edge the engine copies both
records' count words into a reset store in the upper half of the count table's block RAM, and the count-word
crossing is sent from there. Count words are now registered once on arrival, because the block RAM's write
port is shared with the store fill. The packetizer sends a held closing record of the next number before the
abort walk, and picks the reset records' field words with one-hot selects. The engine's descriptor table
writes are staged in flip-flops one cycle before the LUT RAM.

`make readout-ooc` was run with the settings of section 8 on the RTL of 65e59f6 and on this change, seeds 1
and 2 each, then seeds 3 and 4 on the change:

    make -j2 BUILD=<build folder> READOUT_SEEDS="1 2" readout-ooc
    make -j2 BUILD=<build folder> READOUT_SEEDS="3 4" readout-ooc

The table below gives the utilization of seed 1 from the nextpnr report, and the Yosys cell counts.

| Resource                | 65e59f6 | Change | Difference |
|-------------------------|---------|--------|------------|
| TRELLIS_COMB            | 2,457   | 2,465  | +8         |
| TRELLIS_FF              | 2,318   | 2,744  | +426       |
| TRELLIS_RAMW            | 48      | 48     | 0          |
| DP16KD                  | 2       | 2      | 0          |
| Yosys LUT4              | 1,791   | 1,789  | -2         |
| Yosys PFUMX, L6MUX21    | 191, 28 | 155, 16 | -36, -12  |

The snapshot holds 357 bits (two records of 162 bits, the limit and its valid bit) in place of the 33 bits of
the former limit register, which is most of the flip-flops added. The count word register (37), the staged descriptor write (39) and the store fill make
the rest. The store needs no block RAM of its own, because the count table used 64 of the 512 words of its
DP16KD. The one-hot field selects of the packetizer offset the LUTs of the store's address and write
multiplexers.

The table below gives the maximum frequency after routing. Every seed meets 167 MHz on both clocks.

| Seed | sys_clk, 65e59f6 | sys_clk, change | dsp_clk, 65e59f6 | dsp_clk, change |
|------|------------------|-----------------|------------------|-----------------|
| 1    | 168.07 MHz       | 183.76 MHz      | 174.73 MHz       | 194.33 MHz      |
| 2    | 172.38 MHz       | 184.77 MHz      | 176.21 MHz       | 193.69 MHz      |
| 3    | not run          | 180.47 MHz      | not run          | 184.50 MHz      |
| 4    | not run          | 178.54 MHz      | not run          | 187.76 MHz      |

    seed 1: Max frequency for clock 'sys_clk': 183.76 MHz (PASS at 167.00 MHz)
    seed 1: Max frequency for clock 'dsp_clk': 194.33 MHz (PASS at 167.00 MHz)

The first build of the change, with the store and the snapshot but neither timing change, missed sys_clk at
159.74 and 165.15 MHz on seeds 1 and 2 (dsp_clk 170.97 and 170.10 MHz). Its limit was the packetizer's
record field multiplexer from load_index into the header memory's write data register (6.26 ns, 4.94 ns of
it routing), a path the change had not touched but which the larger placement stretched. With the one-hot
selects the second build reached 185.19 and 167.56 MHz on sys_clk and 174.89 and 168.29 MHz on dsp_clk, where
the limit was again the descriptor table's write-data select into its LUT RAM (5.72 and 5.94 ns, 4.41 and 4.63
ns routing). Staging that write gave the figures of the table. The dsp_clk limit is now engine control logic
at 5.15 to 5.16 ns with 3.5 to 3.7 ns of routing, and the sys_clk limit the packetizer's read decision into
the FIFO's block RAM clock enable (seed 1) and the FIFO's read data register (seed 2).

The largest routed delay between the clocks is 2.32 ns from dsp_clk to sys_clk and 1.92 ns back on seed 1,
2.58 and 1.53 ns on seed 2 (1.66, 1.51, 2.83 and 1.71 ns on 65e59f6), against the 8.0 ns bound. Hold was
not read, and the full-size design was not placed with this change.
