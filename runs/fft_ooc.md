# FFT out-of-context timing and utilization

## 1 Design and flow

The real 2048-point FFT (fft_real, LOG2_BINS = 10) was synthesized alone and placed and routed out of context
on the LFE5U-85F, speed grade 8, CABGA554, with a 167 MHz target, which is the 125 MHz dsp_clk with a third in
hand. The flow is `make fft-ooc -j4`, which runs Yosys (read_slang, synth_ecp5) once and then these commands,
one seed each, four side by side:

    nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
        --freq 167 --seed N --json build/fft/ooc/fft_real.json --report ... --log ...

## 2 Utilization

The table below gives the resources of the final run (seed 1, from the nextpnr device utilisation report) against
the budget of one FFT.

| Resource            | Used  | Budget |
|---------------------|-------|--------|
| LUT4 (TRELLIS_COMB) | 4,241 | 5,200  |
| LUT RAM write ports (TRELLIS_RAMW) | 63 | |
| Flip-flops (TRELLIS_FF) | 4,679 | |
| EBR (DP16KD)        | 11    | 12     |
| MULT18X18D          | 16    | 16     |

    Info:               DP16KD:      11/    208     5%
    Info:           MULT18X18D:      16/    156    10%
    Info:           TRELLIS_FF:    4679/  83640     5%
    Info:         TRELLIS_COMB:    4241/  83640     5%
    Info:         TRELLIS_RAMW:      63/  10455     0%

The eleven EBRs hold the delay lines of 512, 256 and 128 words (one each), the reorder buffer (two), the twiddle
tables of the 1024-point block (two), the 256- and 64-point blocks (one each) and the real split stage (two). The
delay lines of 64, 32 and 16 words are LUT RAM and the shorter ones flip-flops. Yosys reports 1,239 LUT4, 1,075
CCU2C and 63 TRELLIS_DPR16X4 before packing. By unit the largest LUT users are the ten butterflies (about 1,300),
the W16 constant multipliers (about 930), the real split with its reorder addressing (about 550) and the
64-word LUT RAM delay line (about 300).

## 3 Runs

The first full run inferred the multipliers. Yosys maps each product to a MULT18X18D with none of its registers
used, so the flip-flops around it sit in the fabric, and every product path crosses the multiplier array and two
DSP routes. That run (seed 1 only) reached 170.01 MHz with such a path as its limit. The same build was repeated
on four seeds with the final RTL read with `--no-synthesis-define`, which synthesizes the behavioural multiplier
model, and failed on all of them. Seed 2 shows the worst case:

    clk-to-q  0.40  0.40 Source ...u_multiply_ir.held_b_TRELLIS_FF_Q_17.Q
    routing   1.55  1.95 Net ...u_multiply_ir.held_b[17] (49,45) -> (49,58)
    logic     3.07  5.01 Source ...u_multiply_ir.held_a_MULT18X18D_B9_1.P18
    routing   1.92  6.93 Net ...u_multiply_ir.held_a_MULT18X18D_B9_1_P9[18] (49,58) -> (48,39)
    Max frequency for clock 'clk': 144.36 MHz (FAIL at 167.00 MHz)

The fix instantiates MULT18X18D with its input and output registers (fft_multiply.sv, under SYNTHESIS, with a
behavioural model of the same two-cycle latency for simulation). The multiplier array then lies between the DSP's
own registers and drops out of the fabric paths. The slowest path of every seed is now an EBR read into the
flip-flop behind it, limited by the EBR clock-to-out without its output register (4.26 ns), which Yosys does not
use:

    clk-to-q  4.26  4.26 Source ...u_butterfly.u_delay.g_block_ram.memory.0.0.DOB9
    routing   1.06  5.33 Net ...u_delay.g_block_ram.read_data[27] (69,70) -> (69,61)
    Max frequency for clock 'clk': 187.76 MHz (PASS at 167.00 MHz)

The table below compares the two four-seed runs.

| Seed | Fabric registers around MULT18X18D | MULT18X18D registers | Limiting path after the fix |
|------|------------------------------------|----------------------|-----------------------------|
| 1    | 164.93 MHz (fail)                  | 188.93 MHz           | delay line EBR (128 words) to flip-flop |
| 2    | 144.36 MHz (fail)                  | 187.76 MHz           | delay line EBR (256 words) to flip-flop |
| 3    | 152.49 MHz (fail)                  | 192.60 MHz           | twiddle ROM EBR (256-point block) to flip-flop |
| 4    | 157.48 MHz (fail)                  | 189.93 MHz           | twiddle ROM EBR (64-point block) to flip-flop |

After the fix the worst routed slack on seed 2 is 0.66 ns at 167 MHz.

## 4 Not covered

These runs time the FFT alone. Routing inside the full design at about 56 % of the device was not run, nor was
hold. nextpnr times the registered MULT18X18D from its own cell model and reports no path through the multiplier
array between its registers. The EBR output register would remove the remaining 4.26 ns clock-to-out, but it
needs the EBRs instantiated by hand, with the ROM contents as INITVAL parameters, and was not tried.

## 5 Multiplier merge

The FFT, the combiners, the correlators and the solver now share one registered multiplier wrapper,
rtl/common/pipelined_multiplier.sv, in place of fft_multiply.sv and the correlator and solver copies. The eight
FFT instances changed only their module and port names. The wrapper sets the same MULT18X18D registers as
fft_multiply.sv did (inputs A and B and the output on CLK0, no pipeline register, GSR off), so the products
still appear two cycles after the operands, and `make sim-fft` passes bit for bit at LOG2_BINS 6 and 8 with the
FFT latency unchanged (138 and 436 cycles). Yosys reports the same cells as at commit ae6a91e (1,239 LUT4, 1,075
CCU2C, 4,679 TRELLIS_FF, 11 DP16KD, 16 MULT18X18D), and nextpnr the same utilization as in section 2. The
netlists differ in cell names, which is enough for the placer to take the design differently.

The new figures were made from the working tree after the multiplier merge (on ae6a91e) by
`make -j3 BUILD=build/dedupe fft-ooc`, seeds 1 to 4, and `FFT_SEEDS="5 6"` for two more. The column for ae6a91e
is the netlist synthesized from that commit, placed and routed again by hand with the options of the target. It
repeats the figures of section 3 to the digit.

| Seed | ae6a91e    | After the merge     | Limiting path after the merge                          |
|------|------------|---------------------|--------------------------------------------------------|
| 1    | 188.93 MHz | 194.06 MHz          | real split reorder buffer EBR to flip-flop             |
| 2    | 187.76 MHz | 164.66 MHz (fail)   | restart decode to the leaving_tag enables, in fft_real |
| 3    | 192.60 MHz | 190.37 MHz          | twiddle ROM EBR (unit 8) to flip-flop                  |
| 4    | 189.93 MHz | 189.79 MHz          | twiddle ROM EBR (unit 2) to flip-flop                  |
| 5    | not run    | 187.55 MHz          | twiddle ROM EBR (unit 5) to flip-flop                  |
| 6    | not run    | 194.82 MHz          | delay line EBR (unit 3) to flip-flop                   |

Seed 2 now misses 167 MHz on a path that does not touch a multiplier. The output control of fft_real decodes
the restart through four LUT levels into the clock enables of the leaving tag registers, and this placement
put the stages up to 19 rows apart:

    clk-to-q  0.40  0.40 Source restart_..._TRELLIS_FF_Q_1.Q
    routing   1.51  3.52 Net restart_LUT4_Z_D[2] (92,25) -> (86,44)
    routing   1.60  5.30 Net out_valid_..._Q[4] (86,44) -> (95,27)
    setup     0.00  6.07 Source leaving_tag_LUT4_Z_8_C_TRELLIS_FF_Q.CE
    1.13 ns logic, 4.95 ns routing
    ERROR: Max frequency for clock 'clk': 164.66 MHz (FAIL at 167.00 MHz)

The same logic passes on seed 2 at ae6a91e only because it was placed closer, so the FFT's margin on this
control path depends on the seed. It was not changed here. A register between the restart decode and the tag
enables would take it out of the seed's hands.

The first invocation stopped at this failure, and a second `make fft-ooc` then listed seed 2 among the finished
seeds, because nextpnr had written its report before it failed. The target now writes the report under a
temporary name and renames it only when nextpnr succeeds, as the other out-of-context targets do, so a failed
seed is run again and fails the target again (`make -n` lists seed 2 again after the change).

## 6 Output-register rewrite

`make fft-ooc` now passes the synthesized netlist (fft_real.mapped.json) through scripts/ebr_outreg.py before
nextpnr, as the full-size flow does, and fails unless at least one port moves. The figures below were made
on the RTL of f8044c0 with the rewrite script of ee64f77, by `make -k -j3 fft-ooc BUILD=build/ooc_outreg`,
seeds 1 to 4. The rewrite moved 6 of the 11 block RAMs' read ports:

    fft_real: u_complex.g_unit[2].g_twiddle.u_twiddle.rom_word_DP16KD_DOA9 port A: 18 output bits, output register
    fft_real: u_split.buffer.0.0 port B: 18 output bits, output register
    total: 6 block RAM ports moved to the output register, 106 flip-flops removed

These are the twiddle table of the 1024-point block (two EBRs), the reorder buffer (two) and the real split
stage's table (two). The delay lines of 512, 256 and 128 words and the twiddle tables of the 256- and
64-point blocks (units 5 and 8) are left as mapped. Every output bit of these five feeds a plain flip-flop,
but Yosys maps them in 36-bit mode, which the rewrite does not handle.

The synthesized netlist of the same run was also placed and routed by hand with the options of the target,
to separate the rewrite from the RTL changes since section 5. The table below gives the results.

| Seed | After the merge (section 5) | f8044c0, no rewrite | f8044c0, rewrite | Limiting path with the rewrite        |
|------|-----------------------------|---------------------|------------------|---------------------------------------|
| 1    | 194.06 MHz                  | 189.75 MHz          | 192.42 MHz       | twiddle ROM EBR (unit 5) to flip-flop |
| 2    | 164.66 MHz (fail)           | 190.48 MHz          | 194.93 MHz       | twiddle ROM EBR (unit 8) to flip-flop |
| 3    | 190.37 MHz                  | 191.28 MHz          | 194.36 MHz       | twiddle ROM EBR (unit 8) to flip-flop |
| 4    | 189.79 MHz                  | 195.50 MHz          | 192.53 MHz       | twiddle ROM EBR (unit 5) to flip-flop |

Every seed meets 167 MHz. With and without the rewrite, the slowest path of every seed is a block RAM read
without the output register into the flip-flop beside it:

    clk-to-q  4.26  4.26 Source u_complex.g_unit[5].g_twiddle.u_twiddle.rom_word_DP16KD_DOB9.DOB17
    routing   0.93  5.20 Net u_complex.g_unit[5].g_twiddle.u_twiddle.rom_word[35] (73,46) -> (73,47)
    Max frequency for clock 'clk': 192.42 MHz (PASS at 167.00 MHz)

With the rewrite only the 36-bit tables and delay lines keep this 4.26 ns, and the placer put their
registers 0.87 to 0.93 ns away, so the unit sits at 192 to 195 MHz. Seed 4 loses 3.0 MHz with the rewrite.
Its limit without the rewrite was a reorder buffer read (0.85 ns of routing), which the rewrite moves, and
the twiddle table read that limits it now was placed with 0.93 ns. The 4.26 ns floor goes only when the
36-bit ports use the output register as well.

The utilization is 4,238 TRELLIS_COMB, 4,575 TRELLIS_FF (4,681 without the rewrite), 63 TRELLIS_RAMW, 11
DP16KD and 16 MULT18X18D, the same on every seed. Hold was not checked.
