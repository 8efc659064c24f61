# Events at the release of a domain reset

## 1 Cases

Three edge detectors take a level from another domain through a two-flop synchronizer: the bus master's
ctrl_clk copy of the sys reset (net_reg_master), the readout engine's dsp_clk copy of the readout FIFO's reset
(readout_engine) and the time base's copy of the PPS (time_base). Their synchronizers were cleared to 1 by the
detector's own domain reset until 55d4061 took them out of it. Each detector got a case in the unit testbench
that contains it. The case releases the block's reset with the other domain's event placed across the first
cycles after the release and checks the outcome that the specifications give.

| Target            | Case                                   | Sweep                                                 | Outcome checked |
|-------------------|----------------------------------------|-------------------------------------------------------|-----------------|
| make sim-net      | sys reset at the release of a control reset | sys reset 64 ns before to 16 ns after the release, 8 ns steps, so that it reaches the master from 47 ns before to 36 ns after | the write frame cut by the sys reset is not answered and not executed, its retry is executed once and answered (Interface Specification, section 3.2) |
| make sim-readout  | sys reset at a DSP reset release       | sys reset -2 to 3, 12 and 16 dsp_clk cycles from the first cycle out of reset | both integrations open at the DSP reset get aborted headers from their records, the next one is read out whole (section 6 of the same) |
| make sim-sequencer | PPS edge at the release of a DSP reset | one-cycle PPS pulse -2 to 2 cycles from the first cycle out of reset | a pulse from the reset's last cycle on phases the ticks 2 to 3 cycles after it, one two cycles before the release is no edge and the next second phases them (Spectrometer Specification, section 4.3) |

No port of net_link or readout_unit can show a missed edge, as section 3 explains, so two bench monitors watch
the detectors themselves: in tb_net_link every sys reset that reaches the bus master after a control reset has
ended must appear as an edge in ctrl_clk within four cycles, and in tb_readout every readout FIFO reset that
begins while the DSP domain runs must reach the engine as an event within three cycles.

## 2 Results

Each bench was built on the committed RTL and on a copy in which net_reg_master.sv, readout_engine.sv and
time_base.sv were those of da743a8, passed as SIM2_RTL.

| Bench     | RTL of da743a8                                   | Committed RTL |
|-----------|--------------------------------------------------|---------------|
| net_link  | fail, 2 errors, monitor only (steps at +7 and +13 ns) | pass |
| readout   | pass                                             | pass |
| sequencer | fail, 8 errors (leads -1 and 0)                  | pass |

On the old RTL:

    ERROR at 622833.1 ns: a sys reset of the bus master was not seen as an edge in ctrl_clk
    ERROR at 633673.1 ns: a sys reset of the bus master was not seen as an edge in ctrl_clk
    control reset release: the bus master's sys reset rose at -47 -34 -25 -24 -11 -2 7 13 22 31 36 ns from it
    FAIL net_link: 2 errors in 1060 checks

    sys reset -2 to 3, 12 and 16 cycles after a DSP reset release: new readout FIFO resets 0 0 0 0 0 0 1 1
    PASS readout: 4 cases, 4138 checks, 188 packets, 39 closing headers, 3 packets cut

    ERROR dsp cycle 123392: PPS pulse -1 cycles after the first cycle out of a DSP reset: ticks phased 1002 cycles after it, expected 2 to 3
    ERROR dsp cycle 126392: PPS pulse 0 cycles after the first cycle out of a DSP reset: ticks phased 1002 cycles after it, expected 2 to 3
    PPS pulse at leads -2 to 2 from a DSP reset release: ticks phased 1002 1002 1002 2 2 cycles after it
    FAIL sequencer: 8 errors in 284588 checks

The other six sequencer errors are opening records that the model expected after the phasing edge.

On the committed RTL:

    control reset release: the bus master's sys reset rose at -47 -34 -25 -24 -11 -2 7 13 22 31 36 ns from it
    PASS net_link: 21 cases, 1060 checks, 70 frames received, 36 requests

    sys reset -2 to 3, 12 and 16 cycles after a DSP reset release: new readout FIFO resets 0 0 0 0 0 0 1 1
    PASS readout: 4 cases, 4138 checks, 188 packets, 39 closing headers, 3 packets cut

    PPS pulse at leads -2 to 2 from a DSP reset release: ticks phased 1002 2 2 2 2 cycles after it
    PASS sequencer: 18 cases, 284588 checks, 493 integrations, 454 time stamps, 56 SPI words, 32 point messages

The readout monitor was seen to fail on a copy of the RTL in which the engine's FIFO reset event is tied low
(3 FIFO resets of the first case not taken, then wrong closing headers).

## 3 Why two cases pass on the old RTL

The old bus master missed the edge only when the sys reset reached it before the first ctrl_clk edge after
the control reset's release. A request can wait in ctrl_clk only after it has crossed, which takes the sys
side's view of the control reset (about five sys_clk cycles) and the request crossing (about four ctrl_clk
cycles) after the release, and a sys reset resets that crossing as a whole. In net_link the service also
holds the master's sys reset back while a request executes. No request therefore waits when the edge is
missed, and the missed edge drops nothing. The net_link case checks the link's rule at that release and passes
on both, and only the monitor shows the old defect.

The readout FIFO's write side is held in reset by the DSP reset itself and stays so for some cycles after the
release, until the joint reset has crossed back. The engine's copy of that level is therefore high at every
release, in the old RTL from its reset value and in the new one from the FIFO. A sys reset from 2 cycles
before to 3 cycles after the release only lengthens that FIFO reset (0 new FIFO resets), and one 12 or 16
cycles after it begins a new one, which both versions take. Within readout_unit the old and new engine behave
the same, and no bench input can tell them apart.

In ssb_top the time base's input is the top level's one-cycle PPS pulse, whose edge detector leaves reset in
the same cycle as the sequencer with its last level at 1, so it cannot pulse in the first cycle out of reset.
The old time base's miss (a pulse in the last cycle of the reset or the first after it) was therefore not
reachable in the top. This follows from reading ssb_top and was not run at the top level.

## 4 Bench model

A DSP reset released just after a PPS pulse leaves the ticks unphased for about a second, and they wrap once
before the next pulse's edge is detected. The time base then counts that second, so tb_sequencer's model now
adds the wraps between the release and the phasing edge (seconds_before_phase). For a pulse three cycles before the
release the bench's detection window of 2 to 3 cycles leaves open whether the wrap comes before the edge, so
the sweep starts at two cycles before. This may explain the stamps one second off the model after a release inside a pulse that
the reset-port run left untraced, which was not checked.

## 5 Cost and limits

The added cases cost little simulation time. Each bench's own run, before and after, on this machine:

| Bench     | Before | After  |
|-----------|--------|--------|
| readout   | 0.18 s | 0.57 s |
| sequencer | 1.13 s | 1.20 s |
| net_link  | 0.76 s | 0.91 s |

The builds dominate make sim-units2. tb_net_link took 1,386 s to build before and 1,435 s after, both at a
load of 25 to 35 on 15 cores, so the difference is within the machine's noise.

The simulation has no delays, so synchronizer metastability at the release is not modelled. The monitors read
internal signals of net_reg_master and readout_engine by hierarchical name, so a rename there breaks the
benches' build. The case for net_reg_master cannot put a request in its ctrl_clk queue at a sys reset, since
no port sequence does.
