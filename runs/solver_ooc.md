# Coefficient solver out-of-context timing

## 1 Run

The coefficient solver (rtl/solver/, top module `coefficient_solver`, LOG2_BINS = 10) was synthesized alone
with Yosys 0.69 (read_slang, synth_ecp5) and placed and routed by nextpnr-ecp5 0.11.1 out of context on the
LFE5U-85F, speed grade 8, CABGA554. The unit has one clock, solver_clk, which runs at 62.5 MHz in the design
and was timed at 84 MHz, a third faster. The flow is one make target, which runs four seeds side by side and
then checks each seed's cell counts against the budget:

    make -j4 solver-ooc

    nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
        --freq 84 --seed N --json build/solver/ooc/coefficient_solver.json ...

## 2 Utilization

The table below gives the resources of the final netlist from the nextpnr utilisation report (identical on
all four seeds) against the unit's budget.

| Resource                | Used  | Budget |
|-------------------------|-------|--------|
| LUT4 (TRELLIS_COMB)     | 2,414 | 3,500  |
| Flip-flops (TRELLIS_FF) | 1,345 |        |
| EBR (DP16KD)            | 2     | 2      |
| MULT18X18D              | 4     | 4      |

Yosys reports 1,338 LUT4, 434 CCU2C, 178 PFUMX and 12 L6MUX21 before packing. The two DP16KD hold the point
store (512 x 72 bits). Two multipliers serve the reciprocal iteration and the coefficient products, and two
the interpolation weights. Synthesized alone, the peak pick and normalization take 283 LUT4 and 56 CCU2C, the
divide unit 505 LUT4 and 158 CCU2C, and the interpolation 226 LUT4 and 172 CCU2C. The rest is message
handling, the sequence check and the control state.

## 3 Timing

Every seed meets 84 MHz. The following table gives each seed's result after routing.

| Seed | solver_clk fmax | Slack at 84 MHz | Limiting path                                             |
|------|-----------------|-----------------|-----------------------------------------------------------|
| 1    | 100.55 MHz      | 1.96 ns         | peak QQ register to the divisor register                  |
| 2    | 104.72 MHz      | 2.36 ns         | peak QQ register to the divisor register                  |
| 3    | 108.62 MHz      | 2.70 ns         | segment counter through the step start to the divisor     |
| 4    | 105.74 MHz      | 2.45 ns         | segment counter through the step start to the divisor     |

The seed 1 report ends as follows. Routing makes up three quarters of the path, between the window unit and
the divide unit.

    clk-to-q  0.40  0.40 Source u_window.power_TRELLIS_FF_Q_48.Q
    setup     0.00  9.94 Source u_divide.divisor_TRELLIS_FF_Q_12_DI_...
    2.50 ns logic, 7.44 ns routing
    Max frequency for clock 'solver_clk': 100.55 MHz (PASS at 84.00 MHz)

## 4 Runs that changed the design

The following table lists the runs that led to a change. The first was placed and routed on seed 1 only, the
second and third are Yosys figures of the divide unit synthesized alone, and the fourth ran all four seeds.

| State of the RTL | Result | Cause | Fix |
|---|---|---|---|
| first complete unit | 2,916 COMB, 109.49 MHz | the normalizing registers gave the shift priority over the load, and Yosys built each bit from four multiplexers (763 LUT4 and 340 PFUMX in the window unit) | loads take priority over shifts, 283 LUT4 |
| coefficient as -(n r) by negating both 36-bit products | divide unit 493 LUT4, 186 CCU2C | two 36-bit negations | the reciprocal enters the multipliers negated (-r fits 18 bits, -n does not for n = -2^17), 505 LUT4 and 158 CCU2C |
| saturation written as a sign-bit test | divide unit 696 LUT4, 103 CCU2C | Yosys maps it to wider logic than the compares | compares kept |
| seed table and held coefficients as flat vectors indexed by 17 i and 34 i, to suit Icarus | 5 MULT18X18D, 2,777 COMB, seed 2 failed at 82.82 MHz | Yosys maps the constant products of the indices to a multiplier and LUTs | seed table as a case statement, held coefficients as a packed array, 4 MULT18X18D, 2,414 COMB |

The intermediate netlist after the first two fixes reached 117.47, 109.19, 107.91 and 115.21 MHz on seeds 1
to 4 with 2,398 COMB. It used a computed seed table that Icarus Verilog does not elaborate, and the table was
rewritten as constants.

The budget check was seen to fail with a lowered limit (`SOLVER_LIMITS="TRELLIS_COMB=2000 DP16KD=2"` stops
with "TRELLIS_COMB 2414, budget 2000"), and it fails when a count line is missing from the log.

## 5 Not checked

The nextpnr logs hold no hold figures, so hold was not checked. The unit has no path between clocks, since
its crossings sit in the window reader, the sequencer and the bank manager. The figures are for the unit
alone, and the full design will place it differently.

## 6 Multiplier merge

The solver's four multipliers now use the shared registered wrapper, rtl/common/pipelined_multiplier.sv, in
place of solver_multiply.sv. The latency is two cycles as before, but the operand and product registers now sit
inside each MULT18X18D instead of in the fabric around an inferred one, and the synthesis reads the vendor cell
library so that the primitive elaborates. In simulation the wrapper is the same two-register model as
solver_multiply.sv was.

The figures were made from the working tree after the multiplier merge (on ae6a91e, with coefficient_solver.sv
as committed) by `make -j3 BUILD=build/dedupe solver-ooc`. The column for ae6a91e is the netlist synthesized
from that commit, placed and routed again by hand with the options of the target, and repeats section 3.

| Resource or seed         | ae6a91e    | After the merge |
|--------------------------|------------|-----------------|
| TRELLIS_COMB             | 2,414      | 2,452           |
| TRELLIS_FF               | 1,345      | 1,123           |
| DP16KD                   | 2          | 2               |
| MULT18X18D               | 4          | 4               |
| seed 1, solver_clk       | 100.55 MHz | 96.59 MHz       |
| seed 2, solver_clk       | 104.72 MHz | 101.55 MHz      |
| seed 3, solver_clk       | 108.62 MHz | 93.41 MHz       |
| seed 4, solver_clk       | 105.74 MHz | 91.74 MHz       |

Every seed still meets 84 MHz, with 7.7 to 17.5 MHz in hand, and the budget check passes on every seed. The
fabric loses 222 flip-flops, the operand and product registers that Yosys kept around the inferred multipliers,
and Yosys maps the operand selection with 38 more LUT4 (1,376 against 1,338, with 200 PFUMX and 21 L6MUX21 against 178 and 12). Every seed is now
limited by the same path, from the interpolation's segment counter through the point store's read address into
the register behind the store's read port, with two thirds of it routing:

    clk-to-q  0.40  0.40 Source u_interpolate.segment_TRELLIS_FF_Q_2.Q
    setup     0.00 10.90 Source u_store.memory.0.1_DOA0_TRELLIS_FF_Q.DI
    3.54 ns logic, 7.36 ns routing
    Max frequency for clock 'solver_clk': 91.74 MHz (PASS at 84.00 MHz)

The likely cause is that the operand selection now feeds the MULT18X18D sites directly, which draws the divide
and interpolation units away from the point store. That was not examined further. The loss is 3 to 15 MHz and
stays inside the margin. There is no solver unit testbench and `make sim-top` runs no sweep, so the solver's
results were not simulated after the merge, and the primitive branch of the wrapper is checked only by the stand-in model described in the combiner
and correlator record.

## 7 Rerun with the output-register rewrite

`make solver-ooc` now passes the synthesized netlist (coefficient_solver.mapped.json) through
scripts/ebr_outreg.py before nextpnr, as the full-size flow does. The figures below were made on the RTL of
f8044c0 with the rewrite script of ee64f77, by `make -k -j3 solver-ooc BUILD=build/ooc_outreg`, seeds 1 to 4
at --freq 84. The rewrite moved no port:

    total: 0 block RAM ports moved to the output register, 0 flip-flops removed

The two point store EBRs are mapped in 36-bit mode (512 x 72 bits in all), which the rewrite leaves, and
their read data feeds LUTs. The placed netlist holds the same content as the synthesized one. The solver RTL
has changed since the run of section 6 (8c10361), so the differences below come from the RTL, not from the
rewrite.

| Seed or resource   | After the merge (section 6) | f8044c0   | Limiting path on f8044c0                     |
|--------------------|-----------------------------|-----------|----------------------------------------------|
| seed 1, solver_clk | 96.59 MHz                   | 95.21 MHz | segment counter to the store's read register |
| seed 2, solver_clk | 101.55 MHz                  | 98.49 MHz | segment counter to the divisor register      |
| seed 3, solver_clk | 93.41 MHz                   | 94.71 MHz | segment counter to the store's read register |
| seed 4, solver_clk | 91.74 MHz                   | 98.41 MHz | segment counter to the divisor register      |
| TRELLIS_COMB       | 2,452                       | 2,351     |                                              |
| TRELLIS_FF         | 1,123                       | 1,115     |                                              |
| DP16KD             | 2                           | 2         |                                              |
| MULT18X18D         | 4                           | 4         |                                              |

Every seed meets 84 MHz, with 10.7 to 14.5 MHz in hand, and the budget check passes on every seed
(TRELLIS_COMB 2,351 of 3,500, DP16KD 2 of 2, MULT18X18D 4 of 4). On seeds 1 and 3 the limit runs from the
interpolation's segment counter through the point store's read address into the register behind the
store's read port (10.50 and 10.56 ns, about two thirds routing), and on seeds 2 and 4 from the same counter
into the divide unit's divisor register (10.15 and 10.16 ns). Hold was not checked.

## 8 Refused points

The solver now refuses a point whose peak is below MIN_POWER or off its table bin, and a sweep with a refused
point ends without a bank request. The held coefficients of invalid points, the ideal stand-ins and the old
status fields are gone, and a refusal count, the first refused point and the sweep's outcome take their place.
The figures below were made from the working tree on 0627fab with these changes by `make solver-ooc`, seeds 1
to 4 at --freq 84, one seed after the other. The rewrite again moved no block RAM port.

| Seed or resource   | f8044c0 (section 7) | Refused points | Limiting path with refused points                 |
|--------------------|---------------------|----------------|---------------------------------------------------|
| seed 1, solver_clk | 95.21 MHz           | 97.30 MHz      | peak QQ register to the reciprocal register       |
| seed 2, solver_clk | 98.49 MHz           | 98.28 MHz      | the same                                          |
| seed 3, solver_clk | 94.71 MHz           | 103.46 MHz     | the same                                          |
| seed 4, solver_clk | 98.41 MHz           | 101.72 MHz     | the same                                          |
| TRELLIS_COMB       | 2,351               | 2,453          |                                                   |
| TRELLIS_FF         | 1,115               | 972            |                                                   |
| DP16KD             | 2                   | 2              |                                                   |
| MULT18X18D         | 4                   | 4              |                                                   |

Every seed meets 84 MHz, with 13.3 to 19.5 MHz in hand, and the budget check passes on every seed
(TRELLIS_COMB 2,453 of 3,500). Most of the 143 flip-flops saved are the four held coefficients (136 bits).
The 102 extra LUT4 were not broken down. The limit on every seed now runs from the window unit's peak QQ
register through a 54-bit carry chain into the divide unit's reciprocal register, 9.7 to 10.3 ns with 55 to
57% routing:

    clk-to-q  0.40  0.40 Source u_window.power_TRELLIS_FF_Q_3.Q
    setup     0.00 10.28 Source u_divide.reciprocal_TRELLIS_FF_Q_7_DI_LUT4_Z_C_CCU2C_S0_COUT_CCU2C_CIN_S0
    4.46 ns logic, 5.82 ns routing
    Max frequency for clock 'solver_clk': 97.30 MHz (PASS at 84.00 MHz)

The solver now has a unit testbench (make sim-solver), which runs seven model sweeps through the RTL, three of
them refused, and checks every point store word, SOLVER_STATUS, the bank requests and every coefficient
written. Hold was not checked.

## 9 Threshold per frame and window overlap

The point message now carries M, and the solver forms the threshold MIN_POWER times M at the first point of
each sweep with a shift-and-add over the 16 bits of M, one bit a cycle, into a 48-bit register. The window
unit compares QQ>>>16 with that register in place of MIN_POWER, so its comparator grows from 38 to 48 bits. A
sweep with a window read during an accumulation ends as refused. The figures below were made by
`make -j2 solver-ooc`, seeds 1 to 4 at --freq 84, two seeds side by side, on the working tree of 5a6ce0d with
these changes. The column before them is the same target on 5a6ce0d itself, which gave the figures of
section 8 again to the hundredth of a MHz.

| Seed or resource   | 5a6ce0d (section 8) | Threshold per frame | Limiting path with the change                 |
|--------------------|---------------------|---------------------|-----------------------------------------------|
| seed 1, solver_clk | 97.30 MHz           | 97.13 MHz           | peak QQ register to the divisor register      |
| seed 2, solver_clk | 98.28 MHz           | 106.17 MHz          | the same                                      |
| seed 3, solver_clk | 103.46 MHz          | 99.31 MHz           | the same                                      |
| seed 4, solver_clk | 101.72 MHz          | 103.58 MHz          | the same                                      |
| TRELLIS_COMB       | 2,453               | 2,664               |                                               |
| TRELLIS_FF         | 972                 | 1,057               |                                               |
| DP16KD             | 2                   | 2                   |                                               |
| MULT18X18D         | 4                   | 4                   |                                               |

Every seed meets 84 MHz, with 13.1 to 22.2 MHz in hand, and the budget check passes on every seed
(TRELLIS_COMB 2,664 of 3,500). The slowest seed lost 0.17 MHz, within the spread between seeds, and the
limit still runs from the window unit's peak QQ register through its carry chain, now into the divide unit's
divisor register, 9.4 to 10.3 ns with more than half of it routing. The threshold logic is not on it:

    clk-to-q  0.40  0.40 Source u_window.power_TRELLIS_FF_Q_1.Q
    setup     0.00 10.30 Source u_divide.divisor_TRELLIS_FF_Q_13_DI_LUT4_D_Z_PFUMX_ALUT_Z_L6MUX21_D0_Z_...
    Max frequency for clock 'solver_clk': 97.13 MHz (PASS at 84.00 MHz)

The 85 extra flip-flops are the 48-bit threshold, M in the message register and in the working point (16
bits each) and the 5-bit step count. The 211 extra TRELLIS_COMB cells were not broken down. The solver unit testbench now runs ten sweeps, five of them refused,
among them one at M = 5 with the threshold between the peaks and one with a window read during an
accumulation. Hold was not checked.
