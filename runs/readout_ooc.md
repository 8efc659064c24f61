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
