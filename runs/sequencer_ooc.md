# Sequencer out-of-context timing

## 1 Run

The timing, integration and tone sequencer (rtl/sequencer/, top module `sequencer`, full-size
parameters) was synthesized alone with Yosys 0.69 (read_slang, synth_ecp5) and placed and routed
by nextpnr-ecp5 0.11.1 out of context with `--85k --package CABGA554 --speed 8 --placer static
--seed 1 --freq 167`. The option `--freq 167` puts every clock at 167 MHz, which is the dsp_clk aim
(125 MHz and a third) and stricter than the targets of solver_clk (62.5 MHz) and ctrl_clk (50 MHz).
Both placements of the tone table were run:

    make sequencer-ooc                            # table in LUT RAM (default)
    make sequencer-ooc SEQUENCER_TABLE_IN_EBR=1   # table in one DP16KD

## 2 Results

The following table gives the figures of the final RTL, from the nextpnr utilisation and timing
report of each run. The unit's budget is 1,500 LUTs, no EBR and no multipliers.

| table in | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D | dsp_clk | solver_clk | ctrl_clk |
|---|---|---|---|---|---|---|---|---|
| LUT RAM, seed 1 | 1,915 | 1,464 | 64 | 0 | 0 | 177.12 MHz | 409.84 MHz | 276.55 MHz |
| DP16KD, seed 1 | 1,377 | 1,486 | 0 | 1 | 0 | 183.49 MHz | 387.30 MHz | 258.20 MHz |

Seeds 2, 3 and 4 were also run on the LUT RAM netlist by calling nextpnr with `--seed N` on the
same JSON, and gave 175.59, 173.70 and 177.90 MHz for dsp_clk after routing, all passing. The
seed 1 LUT RAM report ends as follows.

    Info: Max frequency for clock    'dsp_clk': 177.12 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'solver_clk': 409.84 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock   'ctrl_clk': 276.55 MHz (PASS at 167.00 MHz)
    Info: Max delay posedge ctrl_clk   -> posedge dsp_clk   : 1.86 ns
    Info: Max delay posedge dsp_clk    -> posedge ctrl_clk  : 1.44 ns
    Info: Max delay posedge dsp_clk    -> posedge solver_clk: 1.39 ns
    Info: Max delay posedge solver_clk -> posedge dsp_clk   : 1.38 ns

Neither placement of the table meets the whole budget. The table holds 2 x 128 points of 16 bits.
In LUT RAM that is 64 TRELLIS_DPR16X4, each taking 6 LUT sites (4 as RAM and 2 in the slice that
holds the write port), so 384 LUTs, and with the write decode and the 16-to-1 bank select the LUT RAM
run uses 538 LUTs more than the DP16KD run. The DP16KD run meets the LUT budget but uses one block
RAM, and the LUT RAM run misses the LUT budget by 415. Which of the two budget lines gives way is not
decided here. The default keeps the unit free of block RAM.

## 3 Runs that changed the design

The following table lists the runs that led to a change, all on seed 1, two of them failing.

| state of the RTL | result | cause | fix |
|---|---|---|---|
| first complete unit, 24-bit table read asynchronously | dsp_clk 105.40 MHz, 2,674 COMB | sweep state, table address select, LUT RAM read, 16-to-1 select and register read select in one cycle | table address and data registered, point word ready two cycles after its address |
| table in DP16KD read by the register select | dsp_clk 142.13 MHz | DP16KD clock-to-output of 4.26 ns ahead of the read select | block RAM output taken straight into a register |
| LUT RAM table, SPI start decoded from the state | dsp_clk 168.04 MHz | state decode to SPI start to the load enable of 24 shift flops | start and word registered into the SPI master |
| register read written as a case statement | about 430 LUT4 in the register block | ABC maps the wide select to LUT6 groups of four LUT4s | registered one-hot decode and an AND-OR select |

Area was also taken out by narrowing the table to 16 bits with a common 8-bit prefix, by serving
both register blocks through one port, and by replacing carry-chain range compares with bitwise
constant compares. Yosys results moved by up to about 100 LUTs between runs after small RTL changes.

## 4 Rerun on 146ec0e

The unit was run again with `make sequencer-ooc` (LUT RAM table, seed 1) on the RTL of 146ec0e, which
adds the marker-anchored stamp pipeline of cd50f81 and registers each input's latency in front of
the first-sample choice. The stamp pipeline has roughly doubled the unit's logic since the table
above, and dsp_clk still clears 167 MHz.

| RTL | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | dsp_clk | solver_clk | ctrl_clk |
|---|---|---|---|---|---|---|---|
| 146ec0e | 1,524 | 335 | 112 | 1,973 | 174.52 MHz | 449.64 MHz | 239.58 MHz |

## 5 Not checked

The nextpnr logs of these runs hold no hold figures, so hold was not checked. Paths between clocks
are not constrained by nextpnr, and the routed maxima above are reported only. The figures are for
the unit alone, and the full design will place it differently.

## 6 Rerun with the output-register rewrite

`make sequencer-ooc` now passes the synthesized netlist (sequencer.mapped.json) through scripts/ebr_outreg.py
before nextpnr, as the full-size flow does. The figures below were made on the RTL of f8044c0, where the
crossings load their held word in every ready cycle, with the rewrite script of ee64f77, by
`make sequencer-ooc BUILD=build/ooc_outreg` (LUT RAM table, seed 1, --freq 167). The unit holds no block
RAM, so the rewrite moved no port and the placed netlist holds the same content as the synthesized one:

    total: 0 block RAM ports moved to the output register, 0 flip-flops removed

The table below compares the run of section 4 with this one.

| RTL     | LUT4  | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | dsp_clk    | solver_clk | ctrl_clk   |
|---------|-------|-------|-----------------|------------|------------|------------|------------|
| 146ec0e | 1,524 | 335   | 112             | 1,973      | 174.52 MHz | 449.64 MHz | 239.58 MHz |
| f8044c0 | 1,522 | 335   | 112             | 1,973      | 172.35 MHz | 429.18 MHz | 261.51 MHz |

    Info: Max frequency for clock   'ctrl_clk': 261.51 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'solver_clk': 429.18 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock    'dsp_clk': 172.35 MHz (PASS at 167.00 MHz)

Every clock meets 167 MHz, dsp_clk with 5.35 MHz in hand. The dsp_clk limit lies in the integration
control's time-stamp pipeline, through a modulo-25 phase step (two carry chains and a select) between two of
its registers (5.80 ns, 2.32 ns logic and 3.48 ns routing). The ctrl_clk limit runs from the register
bridge's request flag into its error answer register (3.82 ns), and the solver_clk limit from the tone
point crossing's reset through the release crossing's ready into its request enable (2.33 ns). nextpnr
reports 3,084 TRELLIS_COMB, 1,973 TRELLIS_FF and 112 TRELLIS_RAMW.

The DP16KD placement of the table (`SEQUENCER_TABLE_IN_EBR=1`) was synthesized and rewritten but not placed.
Its one block RAM is in 36-bit mode with its read data into LUTs, so no port moved there either. Hold was
not checked.

## 7 Rerun with the saturation and frame flag counts

The count logic of release 1.1 (integration_counts in integration_control, with the closing record moved
behind the 15 count words and the opening record behind the closing record) was run with
`make sequencer-ooc` (LUT RAM table, seed 1, --freq 167) on the working tree of 5a6ce0d with the change,
and on 5a6ce0d itself as the reference. Seeds 2 and 3 were run on the same two netlists by calling
nextpnr with `--seed N`. The table below gives the Yosys cell counts and the nextpnr figures after routing.

| RTL             | LUT4  | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | TRELLIS_COMB | TRELLIS_RAMW | DP16KD | dsp_clk seeds 1, 2, 3        |
|-----------------|-------|-------|-----------------|------------|--------------|--------------|--------|------------------------------|
| 5a6ce0d         | 1,524 | 335   | 112             | 1,973      | 3,086        | 112          | 0      | 171.91, 179.50, 176.03 MHz   |
| with the counts | 1,608 | 375   | 120             | 2,172      | 3,318        | 120          | 0      | 173.79, 174.86, 175.47 MHz   |

    Info: Max frequency for clock   'ctrl_clk': 227.95 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'solver_clk': 493.83 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock    'dsp_clk': 173.79 MHz (PASS at 167.00 MHz)

The counts add 84 LUT4, 40 CCU2C, 8 TRELLIS_DPR16X4 (the 15 totals of 32 bits) and 199 flip-flops. Most
of the flip-flops are the four per-frame saturation counters, the three held while the pass reads them,
and the registered read and sum of the 32-bit adder. Every operand of that adder comes from a flip-flop
and the sum is written back to the totals from its output register, so no path of the counts has
more logic than the LUT RAM read or one 32-bit carry chain. The dsp_clk limit of seed 1 stays in the
time-stamp pipeline (5.75 ns, 2.25 ns logic), as in section 6. The figures were taken on a shared
machine, and hold was not checked.
