# PHY Management Block

## 1 Runs

The PHY management block (rtl/system/phy_management.sv with the frame engine rtl/system/mdio_master.sv,
Interface Specification, section 5.9) was added at 0x0700 to both top levels. The runs below were made on
the RTL of commit 2f624de (documents of dca55f4) with Yosys 0.69, nextpnr-ecp5 0.11.1 and Verilator 5.046,
each with at most two cores.

| Command | Result | Wall time |
|---|---|---|
| make lint | no warning, both tops | not timed |
| make sim-units2 SIM2_JOBS=2 | PASS, 8 testbenches | 548 s |
| make system-ooc | every unit met 66.7 MHz | 78 s |
| make golden | every clock met on seed 1 | 110 s |
| make synth, make pack | pass, pin check clean | 345 s, 19 s |
| make four-state | PASS, phy_mdio now checked | 589 s |
| make sim-top-link SIM_TOP_JOBS=2, on the RTL of 6addb32 | 3 passed, 0 failed | 219 s simulation |
| make sim-top-golden SIM_TOP_JOBS=2 | link scenario, 0 errors | 30 s |

## 2 Unit testbench

`make sim-phy-management` runs tb/system/tb_phy_management.sv against tb/system/mdio_phy_model.sv, a
clause 22 PHY that answers reads at address 3 after an output delay, logs every frame and measures the
MDC high and low times and the MDIO setup and hold at its pins. The block runs with a 200-cycle pulse, a
300-cycle wait and an 8,000-cycle poll. The bench runs twice, with the PHY's output delay at 0 and at
300 ns, the ends of the clause 22 range.

    PASS phy_management: 7 cases, 276 checks, 100 frames, PHY output delay 0 ns
    PASS phy_management: 7 cases, 276 checks, 100 frames, PHY output delay 300 ns

The cases are power-up (pulse length, wait, first MDC edge at WAIT + 13 cycles, start-up writes to
address 0, unanswered polls, poll period, pin timing of 240 ns high and low, 220 ns setup and 240 ns
hold), the register access types and holes, a PHY_RESET key with its refusals and the start-up at
PHY_ADDRESS 3, the speed and duplex resolution with host-written advertisements, link losses and an
unanswered poll, host reads and writes with the busy refusal and a request that meets a poll, a key
during a poll frame with a request in the wait, and both counts held at 65,535. The saturation case
loads the counters through hierarchical writes.

## 3 Checks of the check

Two faults were planted in copies of the RTL and built with SIM2_RTL.

| Fault | 0 ns run | 300 ns run |
|---|---|---|
| read bit taken at phase 2 instead of 12 of its bit | PASS | FAIL, 22 errors in 4 cases |
| link loss counted on a rise instead of a fall | FAIL, 3 errors | not run (make stops at the first) |

The first fault reads the previous bit whenever the PHY answers late, so only the 300 ns run catches it.

## 4 Size and timing

Out of context (`--out-of-context --85k --package CABGA554 --speed 8 --placer static --seed 1 --freq 66.7`),
after routing:

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | Target | Fmax |
|---|---|---|---|---|---|
| phy_management | 482 | 265 | 0 | 66.7 MHz | 234.19 MHz |

Full-size synthesis and packing of ssb_top give 39,981 TRELLIS_COMB and 38,258 TRELLIS_FF, against 39,441
and 37,992 for seed 1 of release 1.1, so the block and the seventh bus target cost 540 and 266. The golden
image uses 4,457 TRELLIS_COMB and 3,063 TRELLIS_FF and meets ctrl_clk at 140.61 MHz, sys_clk at 163.37 MHz
and rgmii_rxc at 183.12 MHz on seed 1.

synth_ecp5 leaves phy_mdio as a `$_TBUF_` on the port, and nextpnr packs it into the pin's TRELLIS_IO
with its T input fed from the output enable register through one inverter LUT (`phy_mdio$tr_io$invert_T`).
phy_mdc and the MDIO data leave flip-flops with no logic behind them.

## 5 Four-state run

The four-state bench now takes the PHY times of the top-level testbench (256, 512 and 8,192 cycles, added
to NETLIST_PARAMETERS) and checks phy_mdio, where z is allowed and x is not:

    four-state: PASS every control output known from 40 us to 240 us after power-up (181819 samples), data outputs known while valid
      tb_four_state: note phy_reset_n rose at 25620.0 ns

phy_reset_n now rises after the power-on reset and the 256-cycle pulse, 25.62 us instead of 20.5 us.

## 6 Not checked

The netlist smoke test, coverage and place and route of the full design were not run. No PHY answers in
the top-level testbench, so every poll there has no answer. The block has not met a real PHY, and the
budgets of the Pin and Bank Plan, section 7.9, rest on assumed figures.
