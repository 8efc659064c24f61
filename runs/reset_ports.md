# Reset ports at the domain reset edges

## 1 Design of the tests

Every port of the production top (ssb_top) that sits behind a domain reset was listed from the top and from
the crossing table of the Clock and Reset Plan, section 4. For each port and each reset, a unit testbench
offers a transfer in every cycle of the reset and in the first cycle after its release, with traffic
running, and checks what the Clock and Reset Plan, section 5, the Spectrometer Specification, section 7, and
the Interface Specification, sections 4 to 6, say of it: refused in reset (and how), then taken and correct.
A port whose release is delayed on purpose (a crossing held until both sides have seen the reset) must show
its refusal on its own flag (full, not ready, error) and take the transfer within a bound of its own clock.
The bounds are the testbenches' and are given with the results. Each reset is applied alone; a DSP reset
also resets the solver domain, as the reset controller does.

The testbenches are:

| Target                  | Testbench                        | Units under test                                                    |
|-------------------------|----------------------------------|---------------------------------------------------------------------|
| make sim-crossing-resets | tb/resets/tb_crossing_resets.sv | async_fifo (X1), net_rx_fifo (X11), readout_fifo (X9), cdc_word (X15, X16) |
| make sim-solver-ports   | tb/resets/tb_solver_ports.sv     | calibration_window_reader (X3, X4), coef_bank_manager with coef_register_bridge (X5 port B, X7, X8) |
| make sim-system         | tb/system/tb_system.sv           | reset_control, system_registers, flash_updater                       |
| make sim-sequencer      | tb/sequencer/tb_sequencer.sv     | sequencer with register_bridge (X15, X16 of the timing block) and spi_master |
| make sim-capture        | tb/capture/tb_capture.sv         | capture_unit with adc_io                                             |
| make sim-net            | tb/net/tb_net_link.sv            | net_link                                                             |

All six are in `make sim-units2`. The register bus master tasks that tb_system, tb_sequencer and tb_capture
repeated are now one interface, tb/common/reg_bus_driver.sv (package reg_bus_pkg and interface
reg_bus_driver). tb_net_link has no bus master (it models the bus targets), so it does not use it.

## 2 Results

The runs were made on the working tree over commit ae6a91e, with RTL files of the sequencer, host link,
readout and capture units being changed by other tasks at the same time. Where that mattered, the run was
repeated on the RTL of commit ae6a91e (`git archive`, passed as SIM2_RTL) and the table says so.

The table below gives, for each port and reset, where it was tested and the outcome. "Top" is the top-level
resets scenario (runs/top_sim.md), which covers each reset alone and in mid-traffic but not the release edge.

| Reset       | Port                                                        | Where tested (bench: case)                                             | Result |
|-------------|-------------------------------------------------------------|------------------------------------------------------------------------|--------|
| capture i   | X1 capture FIFO, write side (cap_clk)                        | crossing_resets: capture reset alone, in mid-traffic                    | pass, first write 5 cycles after release |
| capture i   | X1 capture FIFO, read side (dsp_clk)                         | crossing_resets: capture reset alone, in mid-traffic                    | pass, FIFO empty in reset, first word the first one written |
| capture i   | ADC block, capture registers (EDGE, COMMAND bit 0)           | capture: capture reset of input 1 at its edges                         | pass, refused with err while held, EDGE taken 9 ctrl_clk cycles after release |
| capture i   | aligned samples of the other inputs                          | capture: capture reset of input 1 at its edges                         | pass, other inputs keep their placement |
| capture i   | X17, X18 settings and status words                           | mechanism as X15, X16 (cdc_word); through capture_channel not at the edge | not tested at the edge |
| dsp         | timing and calibration register port (register_bridge)      | sequencer: timing port, DSP reset (ae6a91e RTL)                         | pass, err at once in reset, taken from the 3rd ctrl_clk cycle after release |
| dsp         | synthesizer SPI master (SPI_WORD)                            | sequencer: SPI port (ae6a91e RTL)                                       | pass, refused in reset, taken at the 2nd try 11 cycles after release, word correct on the pins |
| dsp         | X1 read side, X9 write side                                  | crossing_resets: dsp reset alone, in mid-traffic                        | pass (X9 write side back 13 cycles after the reader's hold) |
| dsp         | X15 destination, X16 source (ctrl_clk/dsp_clk handshakes)    | crossing_resets: dsp reset alone, in mid-traffic                        | pass |
| dsp         | X3 window return channel, correlator read port               | solver_ports: dsp reset alone, in mid-traffic                           | pass, no read in reset |
| dsp         | coefficient write port (ownership withdrawn)                 | solver_ports: host bank withdrawn by a dsp reset                        | pass |
| dsp         | bank-ready (X5 to the sequencer)                             | none                                                                   | not tested: the bench's DSP side is constant, so no swap is ever seen |
| dsp         | ADC block aligner registers (ALIGNER, PLACEMENT_STATUS)      | top                                                                    | not tested at the edge |
| dsp         | pps_in                                                        | none                                                                   | not tested at the edge (see section 4) |
| solver      | coefficient register port (coef_register_bridge)            | solver_ports: coefficient register port, solver reset                  | pass, err at once in reset, taken from the 4th ctrl_clk cycle, POINTER cleared |
| solver      | coefficient write port (solver_write_valid/ready, port B)   | solver_ports: solver reset alone, in mid-traffic                        | pass, no grant or RAM write in reset, first write 10 solver_clk cycles after release |
| solver      | host DATA write after the reset withdrew the bank           | solver_ports: host bank withdrawn by a solver reset                     | pass, refused, nothing written |
| solver      | window request port (X4 source), X3 read side               | solver_ports: solver reset alone, in mid-traffic                        | pass, first window taken 4 solver_clk cycles after release |
| solver      | point and release messages (tone_sequencer)                  | sequencer: D2 solver reset in mid-sweep (existing)                      | mid-traffic only, not at the edge |
| sys         | X11 read side, X9 read side                                  | crossing_resets: sys reset alone, in mid-traffic                        | pass |
| sys         | readout stream into the link (stream_ready)                 | net: continuous check during every sys reset                            | pass |
| sys         | register service, request arriving at the release           | net: sys reset at its edges                                            | pass after the receive MAC was given the receive reset only (section 3.3 as found): answered, executed once |
| sys         | register service, request cut by the reset                   | net: sys reset at its edges                                            | pass, not answered, not executed, counted in RX_DROPPED |
| sys         | readout unit stream (stream_valid), stream slice, transmit   | top                                                                    | not tested at unit level |
| receive     | X11 write side                                               | crossing_resets: receive reset alone, in mid-traffic                    | pass, first byte 6 cycles after release |
| receive     | receive MAC, frame starting at the release                   | net: receive reset at its edges                                        | pass after the same change (section 3.4 as found): answered, executed once |
| receive     | receive MAC, frame cut by the reset                          | net: receive reset at its edges                                        | pass, not answered, not executed, counted |
| control     | system block register port                                   | system: control reset at its edges                                     | pass, no answer in reset, read of SCRATCH in the first cycle answered 0 |
| control     | flash block register port and flash SPI master               | system: control reset at its edges                                     | pass, chip select high within 1 cycle, FLASH_ADDRESS 0 in the first cycle, JEDEC ID after |
| control     | ADC block register port                                       | capture: control reset at its edges                                    | **fail** (section 3.1) |
| control     | clock monitors, capture and aligner (must run on)           | capture: control reset at its edges                                    | **fail** (section 3.1) |
| control     | timing and calibration register port (ctrl side)            | sequencer: timing port, control reset (working-tree RTL)                | pass after the fix of register_bridge (section 3.2 as found): taken at every offset, 0 to 6 cycles |
| control     | coefficient register port (ctrl side)                       | solver_ports: coefficient register port, control reset                 | pass after the fix of coef_register_bridge (section 3.2 as found): taken at every offset, 0 to 6 cycles |
| control     | X15 source, X16 destination                                  | crossing_resets: control reset alone, in mid-traffic                    | pass |
| control     | register bus master (X13, X14)                               | none                                                                   | not tested: tb_net_link applies the control reset at power-up only |

The latencies measured by the crossing testbench, in cycles of the port's clock from the later release of its
two domain resets, are below. The bounds are 8 cycles for a write or source port, 16 for the readout FIFO's
write side (counted from the end of the reader's hold) and 32 for a read or destination port.

| Port                      | Transfers | Releases | Worst first transfer |
|---------------------------|-----------|----------|----------------------|
| X1 write (cap_clk)        | 7,570     | 25       | 5                    |
| X1 read (dsp_clk)         | 6,767     | 25       | 10                   |
| X11 write (rgmii_rxc)     | 8,122     | 25       | 6                    |
| X11 read (sys_clk)        | 6,234     | 25       | 74 (frame-based, no bound) |
| X9 write (dsp_clk)        | 6,494     | 25       | 13                   |
| X9 read (sys_clk)         | 769 records | 32     | 41 (record-based, no bound) |
| X15 source (ctrl_clk)     | 904       | 25       | 4                    |
| X15 destination (dsp_clk) | 892       | 25       | 14                   |
| X16 source (dsp_clk)      | 906       | 25       | 4                    |
| X16 destination (ctrl_clk) | 883      | 25       | 7                    |

## 3 Failing cases

### 3.1 Control reset relocks every input

tb_capture, case "control reset at its edges": every input loses its valid bit and its placement during a
control reset, and PLACEMENT_SETTING reads 0 in the first cycle after the release although 7 was written
before it. The Interface Specification, section 5.1 (RESETS, as it stands at the end of this work), says the
ADC settings, the clock monitors, the capture logic and the aligner run on. This is known issue 17; the
register port itself answered the first-cycle read at once.

    ERROR ... control reset at its edges: PLACEMENT_SETTING read in the first cycle after the control reset: answered 1 err 0, 000
    ERROR ... control reset at its edges: an input lost its valid bit in a control reset, which must leave the capture domains running

### 3.2 Words refused in the first ctrl_clk cycles after a control reset

tb_solver_ports, case "coefficient register port, control reset": a POINTER write sampled in the first,
second or third ctrl_clk cycle after the control reset is answered with status 2, because the request
crossing of coef_register_bridge is held by its reset synchronizer for three cycles. tb_sequencer, case
"timing port, control reset", run on the ae6a91e RTL: a PPS_OFFSET write sampled 0, 1, 2 or 4 cycles after
the release is answered with an error, because register_bridge restarts with the DSP reset seen as asserted
(two cycles) and dsp_clk seen as absent until the heartbeat is seen to change (up to about five cycles).

    ERROR ... control reset: word sampled 0 ctrl_clk cycles after the release answered with an error
    ERROR ... control reset: timing word sampled 4 ctrl_clk cycles after the release answered with an error

The specification lists no refusal after a control reset. Its RESETS text as it stands now asks the host to
send nothing until 1.1 ms after a RESETS write with bit 8, so a compliant host cannot meet these cycles, and
the register bus master restarts with the same reset; either the bridges or the specification must change.

### 3.3 Request lost at the sys reset release

tb_net_link, case "sys reset at its edges": a write request whose first preamble symbol is sampled in the
first rgmii_rxc cycle after the sys reset is released gets no answer and is not executed. Its retry with the
same seq is executed once and answered. The receive FIFO's write side is still held for its three-stage
release during the preamble; where the frame is then lost was not traced.

### 3.4 Frame lost at the receive reset release

tb_net_link, case "receive reset at its edges": a request frame that starts in the first rgmii_rxc cycle
after the receive reset is dropped, because net_rgmii_rx leaves reset in WAIT_IDLE and takes a frame only
after a cycle with the receive enable low. Its retry is answered.

Both 3.3 and 3.4 are the same on the working-tree RTL and on the ae6a91e RTL.

## 4 Checks seen to fail on a bad input

Each check below was run once on a copy of the ae6a91e RTL with one planted fault that lets a port accept in
reset, and failed as expected:

| Planted fault (copy under build/resetports/)                          | Check that failed |
|-----------------------------------------------------------------------|-------------------|
| async_fifo: full resets to 0                                          | X1 write side not full while the capture reset is asserted |
| net_rx_fifo: wr_full tied low                                         | X11 write side open while the receive reset is asserted |
| readout_fifo: wr_in_reset without wr_pending                          | X9 write side open while the dsp reset is asserted |
| cdc_word: src_ready not gated by the joint reset                      | X16 source ready while the control reset is asserted |
| calibration_window_reader: window_ready = !window_open                | window request port ready while the solver reset is asserted |
| coef_bank_manager: solver_write_ready also while owner_rst            | coefficient write port open while the solver reset is asserted |
| net_tx: stream_ready also while rst                                   | stream port ready while the sys reset is asserted |
| register_bridge: word in the DSP reset answered without error         | timing word in the DSP reset answered err 0, PPS_OFFSET changed |

The failing cases of section 3 fail on the RTL itself. The checks of tb_system's control reset case, of
tb_capture's capture reset case and of the SPI port case were not run on a planted fault.

## 5 Unchecked and weak points

* tb_sequencer on the working tree fails from power-up ("integration_open not one cycle after its first
  frame") with the sequencer RTL that another task is changing, so its new cases were run on the ae6a91e RTL
  with the bench's ports of that commit.
* The DSP resets of tb_sequencer are released away from the PPS pulses, because the bench holds pps high for
  40 cycles and its time model does not follow a release inside a pulse. A release inside one gave time
  stamps one second off the model, which was not traced to the RTL or the model.
* The crossings are tested as primitives. X1 through capture_channel, X17 and X18 are not tested at the
  release edge, and the bank-ready crossing and the register bus master are not tested at all here.
* The release bounds of section 2 are the testbenches' own. The Clock and Reset Plan names a two-stage
  synchronizer, and reset_sync uses three stages, which adds a cycle to every crossing's release.

## 6 Receive reset at a frame's close

The Interface Specification, section 5.2, requires every frame on the receive pins to be counted once by
the MAC, in RX_FRAMES, RX_CRC_ERRORS or RX_DROPPED, and once more in RX_DROPPED when a reset loses it after
RX_FRAMES has counted it. tb_net_link's case "reset_at_close" (make sim-net-reset-at-close, part of
sim-units2) sends a one-word write request and asserts the receive reset for 20 rgmii_rxc cycles at edge k,
in the edge's own time step or 1.1 ns after it. Edge 0 is the second rising edge after the last FCS symbol,
one cycle after the first edge that samples RX_DV low; in the RTL the MAC's closing cycle runs from edge 0
to edge 1. The counters are read before the request and 3.2 us after the release, and the read itself is
taken off RX_FRAMES. The rule checked is the one below.

| Request            | RX_FRAMES | RX_CRC_ERRORS | RX_DROPPED |
|--------------------|-----------|---------------|------------|
| executed, answered | +1        | +0            | +0         |
| not executed       | +0 or +1  | +0            | +1         |

On the RTL of 1aed3fc all 22 placements pass:

    receive reset at edge -4         : not executed, RX_FRAMES +0, RX_CRC_ERRORS +0, RX_DROPPED +1
    ...
    receive reset at edge 0 + 1.1 ns: not executed, RX_FRAMES +0, RX_CRC_ERRORS +0, RX_DROPPED +1
    receive reset at edge 1         : not executed, RX_FRAMES +1, RX_CRC_ERRORS +0, RX_DROPPED +1
    ...
    receive reset at edge 6 + 1.1 ns: not executed, RX_FRAMES +1, RX_CRC_ERRORS +0, RX_DROPPED +1
    receive reset at a frame's close: 22 of 22 placements counted as the rule says

From edge -4 to edge 0 plus 1.1 ns the MAC drops the frame as cut. From edge 1 on it has judged the frame
good, and the receive reset, which resets the receive FIFO on both sides, takes it before the parser, so it
is counted again. No placement executes the request, because at edge 6 the frame is still in the FIFO or
the parser, which the reset empties.

On a copy of the RTL in which net_rgmii_rx clears its owed frame at the frame's last symbol instead of at
its close, the sweep failed at edge 0 and at edge 0 plus 1.1 ns with RX_FRAMES +0, RX_CRC_ERRORS +0 and
RX_DROPPED +0 (20 of 22 placements), as expected.

The simulation has no delays, so every flip-flop sees the reset on the same side of an edge. The MAC's
frame state takes the receive reset asynchronously and unsynchronized while its event registers take the
power-up reset only; in the device a reset edge within the setup window of the closing edge can reach
the two groups on different sides of it, which the sweep cannot show. Resets held for fewer than about six
cycles were not swept.
