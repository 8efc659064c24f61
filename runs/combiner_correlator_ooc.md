# Combiner and correlator out-of-context timing

## 1 Runs

Each unit of the combiner and correlator group was synthesized alone (Yosys read_slang,
synth_ecp5) and placed and routed out of context on the LFE5U-85F, speed grade 8, CABGA554, at a
third above its clock: dsp_clk 167 MHz, solver_clk 83.3 MHz and ctrl_clk 66.7 MHz. The runs were
made by `make -j4 dspback-ooc` (nextpnr-ecp5 0.11.1, `--out-of-context --placer static --seed 1`,
clocks set by a pre-pack script, no allow-fail option). Paths between two clocks are not
constrained by nextpnr and are not covered here. All units were built at full size
(LOG2_BINS = 10).

## 2 Results

The figures below are from the seed 1 run of `make -j4 dspback-ooc`. LUTs are nextpnr's
TRELLIS_COMB cells, which include the two LUT4s of every CCU2C carry cell. The budget is the
specification's per-unit figure.

| Unit | dsp_clk | solver_clk | ctrl_clk | LUTs (budget) | FFs | EBRs (budget) | Mults (budget) |
|---|---|---|---|---|---|---|---|
| sideband_combiner (one of two) | 180.93 MHz | 182.85 MHz | | 735 (1,500) | 869 | 8 (8) | 6 (6) |
| science_correlator | 181.69 MHz | | | 2,062 (5,600) | 2,985 | 48 (48) | 14 (14) |
| calibration_correlator (one of two) | 194.93 MHz | | | 682 (2,400) | 1,163 | 12 (12) | 7 (7) |
| calibration_window_reader (shared) | 268.17 MHz | 292.40 MHz | | 588, 17 RAMW | 390 | 0 | 0 |
| coef_bank_manager (shared) | 496.77 MHz | 200.04 MHz | 267.67 MHz | 510 | 577 | 0 | 0 |

Against the combined budgets, the two combiners and the bank manager take 1,980 of 3,000 LUTs,
and the two calibration correlators and their window reader take 1,952 of 4,800 LUTs.

The same netlists were placed again with seeds 2 and 3 (nextpnr run by hand with the options of
the make target, and `--timing-allow-fail` only to read the figure). Every run met its target.

| Unit | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| science_correlator, dsp_clk | 181.69 MHz | 177.15 MHz | 186.36 MHz |
| sideband_combiner, dsp_clk | 180.93 MHz | 174.09 MHz | 186.53 MHz |

## 3 Limiting paths

In the science and calibration correlators the limiting path runs from an accumulator EBR to the
fabric register that holds its read data. The EBR is read without its output register, and its
clock-to-output time is 4.26 ns of the 5.99 ns period, so the margin depends on the placer
putting the register beside the EBR.

| Unit | Path | Logic | Routing | Total |
|---|---|---|---|---|
| science_correlator | spectrum 5, bank 1 EBR DOB0 to held register | 4.26 ns | 1.24 ns | 5.50 ns |
| calibration_correlator | spectrum 2 EBR DOB9 to held register | 4.26 ns | 0.87 ns | 5.13 ns |
| sideband_combiner | total_im_7 through the saturation compare to result_im | 2.59 ns | 2.94 ns | 5.53 ns |

## 4 Multipliers

The first runs used multipliers inferred by Yosys, which maps them to MULT18X18D with the block's
registers off. The 3.07 ns combinational multiplier then sat between two fabric registers, and the
placer left 1.8 to 2.1 ns of routing on the input side, so the combiner and the calibration
correlator missed the target. Those runs used `--freq 167` on every clock with the same seed and
placer. Every multiplier is now a MULT18X18D with its input and output registers on
(pipelined_multiplier.sv), with the pre-adds feeding the input registers directly, so the
pipeline depth did not change.

| Unit | Inferred multipliers | Registered MULT18X18D |
|---|---|---|
| sideband_combiner, dsp_clk | 151.95 MHz | 180.93 MHz |
| calibration_correlator, dsp_clk | 154.58 MHz | 194.93 MHz |
| science_correlator, dsp_clk | 171.09 MHz | 181.69 MHz |

## 5 Not covered

These runs place each unit alone on an empty die. In the full design the 48 accumulator EBRs, the
combiners' coefficient RAMs and the FFTs compete for the middle of the die, and the EBR to
register hop in section 3 is expected to be the first to fail there. Setting the accumulator EBRs'
output register (REGMODE OUTREG) would remove most of that 4.26 ns, but needs the DP16KD placed by
hand and one more cycle in the read-add-write loop. That change was not made or run.

## 6 Multiplier merge

The correlator's pipelined_multiplier.sv moved to rtl/common/ and now serves the FFT and the solver as well,
in place of their own copies. Its MULT18X18D settings are those of section 4, with the pipeline register now
named explicitly as off (its default), and no instantiation in the combiner or the correlators changed. The
figures below were made by `make -j3 BUILD=build/dedupe dspback-ooc` (seed 1) from the working tree after the
multiplier merge, on commit ae6a91e. The column for ae6a91e is the netlist synthesized from that commit, placed
and routed again by hand with the options of the target.

| Unit, seed 1 | ae6a91e | After the merge | Mults |
|---|---|---|---|
| sideband_combiner, dsp_clk | 186.39 MHz | 186.39 MHz | 6 |
| sideband_combiner, solver_clk | 183.52 MHz | 183.52 MHz | |
| science_correlator, dsp_clk | 187.37 MHz | 187.37 MHz | 14 |
| calibration_correlator, dsp_clk | not run | 194.93 MHz | 7 |

For the three units the synthesized netlists after the merge have the same cells and the same connections as
at ae6a91e, so placement and timing repeat to the digit, and the LUT, flip-flop, EBR and multiplier counts are
unchanged. The science correlator figure after the merge was taken with science_correlator.sv as committed. In
the working tree, which also holds a concurrent change to the source stage of bank_write_start, the same run
gives 182.05 MHz and 4,133 flip-flops. The combiner and science figures of section 2 came from earlier RTL,
and ae6a91e already gives the values in the first column.

`make sim-combiner`, `make sim-science` (including the integration of 1,220,703 frames) and
`make sim-calibration` pass bit for bit at LOG2_BINS 6 and 8 after the merge, with the combiner latency of 8
cycles and the science read latency of 8 cycles as before. The science run used the working tree and so
included the bank_write_start change. The testbenches simulate the wrapper's two-register model. Its MULT18X18D
branch was simulated once with Icarus against a stand-in for the primitive written from its port list (not the
vendor's model, and not kept in the repository). For each width pair in use (18x18, 16x16, 16x17, 17x17 and
18x16), 20,000 random operand pairs, with the most negative 18- and 16-bit operands every 97th cycle, all equal
the product of the operands two cycles earlier, and a copy of the wrapper with one A bit miswired fails 29,782
of the comparisons. The stand-in embodies the reading of the primitive that the wrapper is built on, so it
checks the wiring and the sign extension, not the silicon.

## 7 Output-register rewrite

`make dspback-ooc` now passes each synthesized netlist (X.mapped.json) through scripts/ebr_outreg.py before
nextpnr, as the full-size flow does, and requires at least one port to move in the combiner and the two
correlators. The figures below were made on the RTL of f8044c0 with the rewrite script of ee64f77, by
`make -k -j3 dspback-ooc BUILD=build/ooc_outreg`, seed 1. The rewrite moved the following ports.

| Unit                      | Ports moved                                      | Flip-flops removed |
|---------------------------|--------------------------------------------------|--------------------|
| sideband_combiner         | 8, port B (dsp_clk read) of each coefficient RAM | 68                 |
| science_correlator        | 48, port B of each accumulator RAM               | 864                |
| calibration_correlator    | 12, port B of each accumulator RAM               | 216                |
| coef_bank_manager         | 0, no block RAM                                  | 0                  |
| calibration_window_reader | 0, no block RAM                                  | 0                  |

To separate the rewrite from the RTL changes, the synthesized netlists of the same run were also placed and
routed by hand with the options of the target (seed 1, the same clock script). For the bank manager and the
window reader the rewritten netlist holds the same content as the synthesized one. The table below gives
the results after routing.

| Unit, clock                           | ae6a91e or earlier     | f8044c0, no rewrite | f8044c0, rewrite |
|---------------------------------------|------------------------|---------------------|------------------|
| sideband_combiner, dsp_clk            | 186.39 MHz (section 6) | 186.39 MHz          | 185.39 MHz       |
| sideband_combiner, solver_clk         | 183.52 MHz (section 6) | 183.52 MHz          | 182.98 MHz       |
| science_correlator, dsp_clk           | 187.37 MHz (section 6) | 186.25 MHz          | 217.58 MHz       |
| calibration_correlator, dsp_clk       | 194.93 MHz (section 6) | 194.93 MHz          | 233.43 MHz       |
| coef_bank_manager, dsp_clk            | 496.77 MHz (section 2) | same netlist        | 517.60 MHz       |
| coef_bank_manager, solver_clk         | 200.04 MHz (section 2) | same netlist        | 200.48 MHz       |
| coef_bank_manager, ctrl_clk           | 267.67 MHz (section 2) | same netlist        | 239.12 MHz       |
| calibration_window_reader, dsp_clk    | 268.17 MHz (section 2) | same netlist        | 258.20 MHz       |
| calibration_window_reader, solver_clk | 292.40 MHz (section 2) | same netlist        | 312.11 MHz       |

Every unit meets its targets. In both correlators the accumulator read of section 3 no longer limits. The
science correlator is now limited by the accumulator add, from the bank flag through the operand select and
the 54-bit carry chain into the sum register, and the calibration correlator by the same add from its
first-frame flag:

    clk-to-q  0.40  0.40 Source u_accumulator.spectrum[2].bank_5_TRELLIS_FF_Q.Q
    setup     0.00  4.60 Source u_accumulator.spectrum[2].sum_6_TRELLIS_FF_Q.DI
    2.57 ns logic, 2.03 ns routing
    Max frequency for clock 'dsp_clk': 217.58 MHz (PASS at 167.00 MHz)

Without the rewrite the same science netlist is limited by the read of spectrum 2, bank 0 into its held
register (4.26 ns clock-to-output and 1.11 ns routing, 186.25 MHz).

The combiner loses 1.0 MHz on dsp_clk and 0.5 MHz on solver_clk with the rewrite. Its dsp_clk limit is the
saturation compare of section 3 in both placements (5.39 ns against 5.37 ns, 0.02 ns more routing), which
the rewrite does not touch. Its solver_clk limit is the coefficient read-back on port A, from the block RAM
through the sideband select LUT into coef_rd_data (5.46 ns, 4.28 ns of it cell delay). Port A stays as
mapped because its data passes through that LUT, and the path has more than 6 ns in hand against 83.3 MHz.

The LUT counts do not change with the rewrite (735, 2,062 and 682 TRELLIS_COMB). The flip-flops fall from
869 to 801 in the combiner, from 4,128 to 3,264 in the science correlator and from 1,526 to 1,310 in the
calibration correlator. The bank manager takes 584 TRELLIS_COMB and 605 TRELLIS_FF, and the window reader
589 TRELLIS_COMB, 390 TRELLIS_FF and 17 TRELLIS_RAMW. Only seed 1 was run, and hold was not checked.
