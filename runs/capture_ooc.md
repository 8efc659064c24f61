# Capture and aligner out-of-context timing

## 1 Runs

The capture unit (`capture_unit`: capture logic, clock monitors, crossing FIFOs, aligner and register block)
was synthesized alone (Yosys read_slang, `synth_ecp5 -nowidelut`, as in the full synthesis) and placed and
routed out of context on the LFE5U-85F, speed grade 8, CABGA554, by `make -k capture-ooc` (nextpnr-ecp5 0.11.1,
`--out-of-context --placer static --seed 1`, no allow-fail option). The clocks are set by a pre-pack script,
written by the make target, a third above their rates: every cap_clk and dsp_clk at 167 MHz and ctrl_clk at
66.7 MHz. The unit was built with
one input, for the timing of one capture plus the aligner, and with four inputs, for the utilization against
the budget. Paths between two clocks are not constrained by nextpnr and are not covered here. Only seed 1 was
run.

## 2 Results

The figures below are the post-route values of the run above. LUTs are nextpnr's LUT4 count, which includes the
two LUT4s of every CCU2C carry cell and the RAM and RAMW positions of the crossing FIFOs' LUT RAM.

| Build | cap_clk | dsp_clk | ctrl_clk | LUT4 (logic, carry, RAM, RAMW) | FFs | EBRs |
|---|---|---|---|---|---|---|
| one input | 124.69 MHz | 115.30 MHz | 82.43 MHz | 1,363 (825, 346, 128, 64) | 871 | 0 |
| four inputs | 122.43 to 139.55 MHz | 123.37 MHz | 80.93 MHz | 4,153 (2,667, 766, 480, 240) | 2,738 | 0 |

The target fails: every cap_clk and dsp_clk misses 167 MHz, and dsp_clk also misses its 125 MHz rate. The
four-input build takes 4,153 LUTs against the specification's 2,800 for four capture units, or 3,433 without
its LUT RAM (120 TRELLIS_DPR16X4 cells, 112 of them for the four 64-entry FIFOs). The budget is not met.

The split by module below is from Yosys with the hierarchy kept (LUT4 plus two per CCU2C, FIFO RAM not
included), so it adds to more than the flat figure above.

| Module | Count | LUTs each | Share |
|---|---|---|---|
| async_fifo (64 x 27 bits) | 4 | 150, plus 168 RAM and RAMW | 1,272 |
| adc_capture | 4 | 164 | 656 |
| clock_monitor | 4 | 54 | 216 |
| capture_channel (ctrl_clk side, crossings) | 4 | 189 | 756 |
| input_aligner | 1 | 689 | 689 |
| lock_decide | 1 | 184 | 184 |
| capture_unit (register slave, counter RAM, decision engine) | 1 | 431 | 431 |

## 3 Limiting paths

Both failing clocks are limited inside `rtl/common/async_fifo.sv`, on its own paths. On the write side the path
runs from the synchronized read pointer through the gray decode and the level subtraction to the full flag and
the LUT RAM write enable (8.02 ns with one input, 2.90 ns of logic). On the read side it runs from the
synchronized write pointer through the gray decode and the subtraction to the empty flag and the read pointer
enable (8.67 ns, 2.84 ns of logic). The capture and aligner logic only adds the read request, which no longer
waits for the empty flag.

To see what the capture logic reaches, the same flow was run by hand with a scratch FIFO of the same ports whose
empty and full flags are registered from the next gray pointer (not committed). The results are below.

| Build, scratch FIFO | cap_clk | dsp_clk | ctrl_clk | LUT4 |
|---|---|---|---|---|
| one input | 203.25 MHz | 159.18 MHz | 81.47 MHz | 1,369 |
| four inputs | 200.40 to 218.44 MHz | 124.88 MHz | 82.71 MHz | 4,178 |

With four inputs dsp_clk is then limited by the aligner's read request into the FIFO flag logic. Synthesized
without `-nowidelut`, the four-input build with the scratch FIFO reached 149.86 MHz on dsp_clk and 183.52 MHz or
more on every cap_clk.

## 4 Changes made on the way

The first one-input run (before the changes below, without `-nowidelut`) gave cap_clk 140.35 MHz, dsp_clk
85.02 MHz and ctrl_clk 66.29 MHz, with 1,258 LUT4s. The aligner decided on the FIFO's combinational level and
LUT RAM output, and the lock decision ran in one cycle. The aligner now reads one entry ahead into a register,
registers the level, computes the marker's distance from the placement in registered stages, and takes at
most one marker a cycle by a rotating slot instead of a priority chain. The capture registers its marker edge
tests, and the lock decision takes two cycles.

A register that takes the FIFO read data directly is folded by Yosys into the read port, which maps the FIFO to
an EBR. The head register's valid bit is gated so that the FIFO stays in LUT RAM. The specification's budget
has no EBR for this unit.

An area pass moved the per-input counters into one LUT RAM with a sweep, moved the lock decision into one
engine on ctrl_clk shared by the four inputs, moved counters and timers to synchronous resets, and reworked the
aligner's mod-25 arithmetic. The four-input flat synthesis (default `synth_ecp5` options) fell from 3,901 LUT4s
and 813 CCU2C cells to 2,676 LUT4s and 384 CCU2C cells, with the same 112 FIFO RAM cells plus 8 for the
counters.

## 5 Not covered

Seeds other than 1 were not run. The routed delays of the crossings are not checked here. The
`--allow-use-before-declare` option of read_slang is needed for `rtl/common/async_fifo.sv`.

## 6 Rerun after the FIFO and aligner changes

`make -k capture-ooc` was run again, seed 1, on the working tree of cd50f81 before it was committed
(the crossing FIFO's empty and full outcomes formed from registers with the next gray pointer
registered, the aligner's first placement from the slot level register and the phase + 11
counter, the control-reset changes of the capture block). Before these changes the same target gave
dsp_clk 117.76 MHz with four inputs; its slowest path ran from a FIFO head through the read
decision into eight LUT levels of the FIFO's pointer logic.

| Build | dsp_clk | cap_clk | ctrl_clk | Aim |
|---|---|---|---|---|
| one input | 166.47 MHz (fail) | 179.73 MHz | 76.77 MHz | 167 / 167 / 66.7 MHz |
| four inputs | 172.35 MHz | 180.57 to 218.82 MHz | 83.31 MHz | 167 / 167 / 66.7 MHz |

With four inputs the slowest dsp_clk path now runs from an aligner head register through the read
decision to the FIFO's registered empty outcome, 1.48 ns of logic and 4.33 ns of routing. The
one-input build misses its aim by 0.5 MHz; the production top has four.

## 7 Rerun with the output-register rewrite

`make capture-ooc` now passes each synthesized netlist (capture.mapped.json) through scripts/ebr_outreg.py
before nextpnr, as the full-size flow does. The unit holds no block RAM, so the rewrite moved no port and
the placed netlist holds the same content as the synthesized one:

    total: 0 block RAM ports moved to the output register, 0 flip-flops removed

The figures below were made on the RTL of f8044c0 with the rewrite script of ee64f77, by
`make -k -j3 capture-ooc BUILD=build/ooc_outreg`, seed 1. Since the run of section 6 the aligner and the
crossing word (cdc_word, held word loaded in every ready cycle) have changed. The table below compares the
two runs.

| Build, clock          | cd50f81 working tree | f8044c0              | Aim      |
|-----------------------|----------------------|----------------------|----------|
| one input, dsp_clk    | 166.47 MHz (fail)    | 180.51 MHz           | 167 MHz  |
| one input, cap_clk    | 179.73 MHz           | 212.81 MHz           | 167 MHz  |
| one input, ctrl_clk   | 76.77 MHz            | 87.08 MHz            | 66.7 MHz |
| four inputs, dsp_clk  | 172.35 MHz           | 167.48 MHz           | 167 MHz  |
| four inputs, cap_clk  | 180.57 to 218.82 MHz | 193.57 to 210.08 MHz | 167 MHz  |
| four inputs, ctrl_clk | 83.31 MHz            | 89.37 MHz            | 66.7 MHz |

    Max frequency for clock 'cap_clk[3]': 193.57 MHz (PASS at 167.00 MHz)
    Max frequency for clock    'dsp_clk': 167.48 MHz (PASS at 167.00 MHz)
    Max frequency for clock   'ctrl_clk': 89.37 MHz (PASS at 66.70 MHz)

Every clock of both builds meets its aim. The four-input dsp_clk clears 167 MHz by 0.48 MHz only, on the
path of section 6, from the aligner's placement flag through the read request into the FIFO's registered
empty-after-read compare (5.97 ns, 1.48 ns logic and 4.50 ns routing). With one input dsp_clk is limited by
the aligner's FIFO level subtraction into its level register (5.54 ns). The slowest cap_clk paths run
through the capture's marker tracking into its position and request registers (4.70 to 5.17 ns), and
ctrl_clk through the lock decision's label arithmetic into the decision register (11.19 to 11.48 ns).

The four-input build takes 4,669 TRELLIS_COMB, 2,856 TRELLIS_FF and 120 TRELLIS_RAMW (Yosys: 2,717 LUT4,
401 CCU2C, 120 TRELLIS_DPR16X4). The one-input build takes 1,565 TRELLIS_COMB, 913 TRELLIS_FF and 32
TRELLIS_RAMW. Seeds other than 1 were not run, and the crossing delays were not read.

## 8 Lost-word hold, edge tests and heads beside the FIFOs

The lost-word hold of 094c72c (capture latency 30) brought the four-input build below its aim on
seed 1. The unit was run by hand with the commands of `make capture-ooc` (four inputs, pre-pack
clock script of that target), seeds 1 and 2 side by side, on the RTL of 5a6ce0d and on its working
tree with the changes below.

    ERROR: Max frequency for clock 'cap_clk[0]': 153.30 MHz (FAIL at 167.00 MHz)
    ERROR: Max frequency for clock    'dsp_clk': 156.74 MHz (FAIL at 167.00 MHz)

The cap_clk[0] limit of seed 1 was the capture's marker period test: the cycle count since the last
edge passed through its increment carry chain, then through the compare with 25 and 26 into the
next-position register (6.52 ns, 2.18 ns logic). The tests now decode the three counts they need
(25, 26 and 27 after the increment) from the count register itself, so no carry chain lies in
front of them. A Yosys equivalence run of the old and new adc_capture (equiv_simple and
equiv_induct, 255 of 255 cells proven) shows the same behaviour.

The dsp_clk limit of seed 1 was the read-request loop, from the aligner's placement-match register
through the head's request logic into the FIFO's registered empty outcome (6.38 ns, 1.48 ns logic
and 4.91 ns routing). Each input's head register, level registers and read request now sit in a
module of their own (aligner_head) inside the capture channel, beside its FIFO. The aligner sends
the head only registers (its state decode, discard, placement match and flush) and takes the head
and levels back as registers. The capture bench passes unchanged.

The table below compares the two runs.

| Clock      | 5a6ce0d, seed 1 | 5a6ce0d, seed 2 | changed, seed 1 | changed, seed 2 | Aim      |
|------------|-----------------|-----------------|-----------------|-----------------|----------|
| dsp_clk    | 156.74 MHz      | 177.46 MHz      | 163.13 MHz      | 160.18 MHz      | 167 MHz  |
| cap_clk[0] | 153.30 MHz      | 171.14 MHz      | 204.79 MHz      | 172.92 MHz      | 167 MHz  |
| cap_clk[1] | 183.45 MHz      | 186.43 MHz      | 234.19 MHz      | 210.61 MHz      | 167 MHz  |
| cap_clk[2] | 185.63 MHz      | 184.64 MHz      | 214.18 MHz      | 222.22 MHz      | 167 MHz  |
| cap_clk[3] | 192.83 MHz      | 188.71 MHz      | 221.93 MHz      | 219.59 MHz      | 167 MHz  |
| ctrl_clk   | 82.93 MHz       | 86.28 MHz       | 84.65 MHz       | 83.69 MHz       | 66.7 MHz |

Every cap_clk now meets its aim on both seeds. dsp_clk does not: it misses by 3.9 and 6.8 MHz
(2.3% and 4.1%), and seed 2 is slower than before. The head move leaves the loop to synthesis,
which flattens the unit and shares the head's consume logic with the aligner's own copy, so on
seed 1 the path still runs from an aligner register through three shared LUTs in the aligner and
a 1.46 ns route into the head's request (6.13 ns, 4.66 ns routing). On seed 2 the limit lies
inside the aligner, from the slot and discard registers through the accept decision into the
input state (6.24 ns, seven LUTs, 4.77 ns routing). Registered copies of the aligner's state,
discard and placement match inside each head (taken from their next values, with a synchronous
reset so that synthesis keeps them apart) were tried and left out: ABC then built the aligner's
delivery decision through the copies' next-state logic, eleven LUTs deep, and dsp_clk fell to
143.64 and 148.46 MHz.

The build takes 5,084 TRELLIS_COMB (5,122 before), 3,299 TRELLIS_FF and 168 TRELLIS_RAMW, and no
block RAM. Seeds 3 and 4 were not run, the one-input build was not rerun and the crossing delays
were not read.

## 9 Base tap held through each lock sequence

4bc8aa4 adds the BASE_TAP limit check in ctrl_clk and a 7-bit register per input in cap_clk that
takes the base tap when a lock sequence starts. No dsp_clk logic changed. `make capture-ooc` with
CAPTURE_SEED 1 to 4 was run on 433450b, four inputs, the settings of section 8.

| Clock      | Seed 1     | Seed 2     | Seed 3     | Seed 4     | Aim      |
|------------|------------|------------|------------|------------|----------|
| dsp_clk    | 170.27 MHz | 175.10 MHz | 174.70 MHz | 183.76 MHz | 167 MHz  |
| cap_clk[0] | 219.01 MHz | 213.45 MHz | 209.42 MHz | 204.67 MHz | 167 MHz  |
| cap_clk[1] | 214.87 MHz | 210.88 MHz | 203.67 MHz | 206.02 MHz | 167 MHz  |
| cap_clk[2] | 203.87 MHz | 211.64 MHz | 214.09 MHz | 220.12 MHz | 167 MHz  |
| cap_clk[3] | 221.63 MHz | 207.25 MHz | 226.96 MHz | 195.69 MHz | 167 MHz  |
| ctrl_clk   | 81.43 MHz  | 82.34 MHz  | 79.87 MHz  | 82.90 MHz  | 66.7 MHz |

Every clock meets its aim on all four seeds, for the first time with four inputs. The same target
on 65e59f6, before the change, gave 161.50 MHz on dsp_clk on seed 1, so the gain comes from a
different placement of an unchanged dsp_clk netlist and not from the change itself; the margin of
3.3 MHz on seed 1 is small. The build takes 5,233 TRELLIS_COMB, 3,325 TRELLIS_FF and 168
TRELLIS_RAMW on seed 1. The one-input build and the crossing delays were not read.
