# ============================================================================
# sim_units2.mk : system, sequencer, capture, link and reset-port testbenches
# ============================================================================

# SIM2_RTL names the RTL tree and SIM2 the build folder, so a copy of the
# RTL with a planted fault can be built and run beside the real one
SIM2           ?= $(BUILD)/sim_units2
SIM2_RTL       ?= rtl
SIM2_JOBS      ?= 0
SIM2_VERILATOR := verilator --binary --timing -j $(SIM2_JOBS) --quiet --MAKEFLAGS -s -Wno-lint -Wno-style \
                  --timescale 1ns/1ps --x-assign unique --x-initial unique
SIM2_RUN_FLAGS := +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1

SIM_UNITS2_TARGETS := sim-system sim-phy-management sim-sequencer sim-net sim-net-reset-at-close sim-readout \
                      sim-capture sim-crossing-resets sim-solver-ports

.PHONY: sim-units2 $(SIM_UNITS2_TARGETS)

# Every testbench runs, and the failed ones are named at the end
sim-units2: ## system, sequencer, host link, capture and reset-port testbenches
	@failed=""; \
	for target in $(SIM_UNITS2_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL sim-units2:$$failed"; exit 1; fi; \
	echo "PASS sim-units2: $(SIM_UNITS2_TARGETS)"

# ----------------------------------------------------------------------------
# System block, resets, watchdog and flash updater
# ----------------------------------------------------------------------------
SIM2_SYSTEM_SOURCES := $(SIM2_RTL)/common/ssb_pkg.sv $(SIM2_RTL)/system/system_pkg.sv \
                       $(SIM2_RTL)/common/sync_bit.sv $(SIM2_RTL)/common/reset_sync.sv \
                       $(SIM2_RTL)/system/clock_activity.sv $(SIM2_RTL)/system/reset_control.sv \
                       $(SIM2_RTL)/system/system_registers.sv $(SIM2_RTL)/system/flash_updater.sv \
                       tb/common/reg_bus_driver.sv tb/system/flash_model.sv tb/system/tb_system.sv

sim-system: $(SIM2)/system/Vtb_system ## system block, domain resets, watchdog, reboot and flash updater
	$(SIM2)/system/Vtb_system $(SIM2_RUN_FLAGS)

$(SIM2)/system/Vtb_system: $(SIM2_SYSTEM_SOURCES) mk/sim_units2.mk
	mkdir -p $(@D)
	$(SIM2_VERILATOR) --top-module tb_system -Mdir $(@D)/obj -o ../Vtb_system $(SIM2_SYSTEM_SOURCES)

# ----------------------------------------------------------------------------
# PHY management block against a clause 22 PHY
# ----------------------------------------------------------------------------
SIM2_PHY_SOURCES := $(SIM2_RTL)/common/ssb_pkg.sv $(SIM2_RTL)/system/system_pkg.sv \
                    $(SIM2_RTL)/common/sync_bit.sv $(SIM2_RTL)/system/mdio_master.sv \
                    $(SIM2_RTL)/system/phy_management.sv \
                    tb/common/reg_bus_driver.sv tb/system/mdio_phy_model.sv tb/system/tb_phy_management.sv

# The PHY answers at the shortest and the longest clause 22 output delay
sim-phy-management: $(SIM2)/phy/Vtb_phy_management ## PHY management: start-up, poll, link status, host requests, PHY reset
	$(SIM2)/phy/Vtb_phy_management $(SIM2_RUN_FLAGS) +phy_delay_ns=0
	$(SIM2)/phy/Vtb_phy_management $(SIM2_RUN_FLAGS) +phy_delay_ns=300

$(SIM2)/phy/Vtb_phy_management: $(SIM2_PHY_SOURCES) mk/sim_units2.mk
	mkdir -p $(@D)
	$(SIM2_VERILATOR) -Wno-MULTIDRIVEN -Wno-ZERODLY --top-module tb_phy_management -Mdir $(@D)/obj -o ../Vtb_phy_management \
	    $(SIM2_PHY_SOURCES)

# ----------------------------------------------------------------------------
# Host link, register service and bus master
# ----------------------------------------------------------------------------
SIM2_NET_SOURCES := $(SIM2_RTL)/common/ssb_pkg.sv $(SIM2_RTL)/net/net_pkg.sv \
                    $(SIM2_RTL)/common/sync_bit.sv $(SIM2_RTL)/common/reset_sync.sv $(SIM2_RTL)/common/cdc_word.sv \
                    $(addprefix $(SIM2_RTL)/net/,net_rgmii_rx.sv net_rx_fifo.sv net_rx_parse.sv net_dest_table.sv \
                                                 net_reg_service.sv net_reg_master.sv net_tx.sv net_reset_drops.sv \
                                                 net_registers.sv net_link.sv) \
                    tb/net/tb_net_link.sv

sim-net: $(SIM2)/net/Vtb_net_link ## host link: ARP, replay rule, busy, dropped frames and bus time-out
	$(SIM2)/net/Vtb_net_link $(SIM2_RUN_FLAGS)

sim-net-reset-at-close: $(SIM2)/net/Vtb_net_link ## host link: receive reset at each cycle around a frame's close
	$(SIM2)/net/Vtb_net_link $(SIM2_RUN_FLAGS) +cases=reset_at_close

$(SIM2)/net/Vtb_net_link: $(SIM2_NET_SOURCES) mk/sim_units2.mk
	mkdir -p $(@D)
	$(SIM2_VERILATOR) --top-module tb_net_link -Mdir $(@D)/obj -o ../Vtb_net_link $(SIM2_NET_SOURCES)

# ----------------------------------------------------------------------------
# Readout closing headers across sys and DSP resets
# ----------------------------------------------------------------------------
SIM2_READOUT_SOURCES := $(SIM2_RTL)/common/ssb_pkg.sv $(SIM2_RTL)/common/sync_bit.sv \
                        $(SIM2_RTL)/common/reset_sync.sv $(SIM2_RTL)/common/cdc_word.sv \
                        $(addprefix $(SIM2_RTL)/net/,readout_pkg.sv readout_fifo.sv readout_engine.sv \
                                                     readout_packetizer.sv readout_unit.sv) \
                        tb/net/tb_readout.sv

sim-readout: $(SIM2)/readout/Vtb_readout ## readout: closing headers cut by a sys reset, aborted headers at a DSP reset
	$(SIM2)/readout/Vtb_readout $(SIM2_RUN_FLAGS)

$(SIM2)/readout/Vtb_readout: $(SIM2_READOUT_SOURCES) mk/sim_units2.mk
	mkdir -p $(@D)
	$(SIM2_VERILATOR) --top-module tb_readout -Mdir $(@D)/obj -o ../Vtb_readout $(SIM2_READOUT_SOURCES)

# ----------------------------------------------------------------------------
# Timing, integration and tone sequencer
# ----------------------------------------------------------------------------
SIM2_SEQUENCER_SOURCES := $(SIM2_RTL)/common/ssb_pkg.sv $(SIM2_RTL)/common/sync_bit.sv \
                          $(SIM2_RTL)/common/reset_sync.sv $(SIM2_RTL)/common/cdc_word.sv \
                          $(addprefix $(SIM2_RTL)/sequencer/,one_hot_select.sv frame_timing.sv time_base.sv \
                                                             integration_counts.sv integration_control.sv coef_bank_state.sv spi_master.sv \
                                                             tone_table.sv tone_sequencer.sv register_bridge.sv \
                                                             sequencer_registers.sv sequencer.sv) \
                          tb/common/reg_bus_driver.sv tb/sequencer/tb_sequencer.sv

sim-sequencer: $(SIM2)/sequencer/Vtb_sequencer ## sequencer: PPS faults, stamps, integration length, tone table check, tone flag, bank state
	$(SIM2)/sequencer/Vtb_sequencer $(SIM2_RUN_FLAGS)

$(SIM2)/sequencer/Vtb_sequencer: $(SIM2_SEQUENCER_SOURCES) mk/sim_units2.mk
	mkdir -p $(@D)
	$(SIM2_VERILATOR) -Wno-ZERODLY --top-module tb_sequencer -Mdir $(@D)/obj -o ../Vtb_sequencer \
	    $(SIM2_SEQUENCER_SOURCES)

# ----------------------------------------------------------------------------
# ADC capture, lane alignment and placement
# ----------------------------------------------------------------------------
SIM2_CAPTURE_SOURCES := $(SIM2_RTL)/common/ssb_pkg.sv $(SIM2_RTL)/capture/capture_pkg.sv \
                        $(SIM2_RTL)/common/sync_bit.sv $(SIM2_RTL)/common/reset_sync.sv \
                        $(SIM2_RTL)/common/cdc_word.sv $(SIM2_RTL)/common/async_fifo.sv \
                        $(addprefix $(SIM2_RTL)/capture/,adc_capture.sv lock_decide.sv clock_monitor.sv \
                                                         aligner_head.sv input_aligner.sv capture_channel.sv \
                                                         capture_unit.sv) \
                        $(SIM2_RTL)/top/adc_io.sv \
                        $(addprefix sim/ecp5/,ECLKSYNCB.v CLKDIVF.v DELAYF.v DELAYG.v IDDRX2F.v) \
                        tb/common/reg_bus_driver.sv tb/capture/adc_model.sv tb/capture/tb_capture.sv

sim-capture: $(SIM2)/capture/Vtb_capture ## capture: start phases, PPS phases, lock orders, dropouts, marker moves and register limits
	$(SIM2)/capture/Vtb_capture $(SIM2_RUN_FLAGS)

$(SIM2)/capture/Vtb_capture: $(SIM2_CAPTURE_SOURCES) mk/sim_units2.mk
	mkdir -p $(@D)
	$(SIM2_VERILATOR) -Wno-MULTIDRIVEN -Wno-INITIALDLY --top-module tb_capture -Mdir $(@D)/obj -o ../Vtb_capture \
	    $(SIM2_CAPTURE_SOURCES)

# ----------------------------------------------------------------------------
# Crossing ports at the edges of domain resets
# ----------------------------------------------------------------------------
SIM2_CROSSING_SOURCES := $(SIM2_RTL)/common/ssb_pkg.sv $(SIM2_RTL)/common/sync_bit.sv \
                         $(SIM2_RTL)/common/reset_sync.sv $(SIM2_RTL)/common/cdc_word.sv \
                         $(SIM2_RTL)/common/async_fifo.sv $(SIM2_RTL)/net/net_rx_fifo.sv \
                         $(SIM2_RTL)/net/readout_fifo.sv tb/resets/tb_crossing_resets.sv

sim-crossing-resets: $(SIM2)/crossing_resets/Vtb_crossing_resets ## crossing FIFOs and handshakes: each domain reset alone, at its release edge
	$(SIM2)/crossing_resets/Vtb_crossing_resets $(SIM2_RUN_FLAGS)

$(SIM2)/crossing_resets/Vtb_crossing_resets: $(SIM2_CROSSING_SOURCES) mk/sim_units2.mk
	mkdir -p $(@D)
	$(SIM2_VERILATOR) -Wno-ZERODLY --top-module tb_crossing_resets -Mdir $(@D)/obj -o ../Vtb_crossing_resets \
	    $(SIM2_CROSSING_SOURCES)

# ----------------------------------------------------------------------------
# Solver-side ports at the edges of domain resets
# ----------------------------------------------------------------------------
SIM2_SOLVER_PORT_SOURCES := $(SIM2_RTL)/common/ssb_pkg.sv $(SIM2_RTL)/common/sync_bit.sv \
                            $(SIM2_RTL)/common/reset_sync.sv $(SIM2_RTL)/common/cdc_word.sv \
                            $(SIM2_RTL)/correlator/calibration_window_reader.sv \
                            $(SIM2_RTL)/combiner/coef_register_bridge.sv $(SIM2_RTL)/combiner/coef_bank_manager.sv \
                            tb/common/reg_bus_driver.sv tb/resets/tb_solver_ports.sv

sim-solver-ports: $(SIM2)/solver_ports/Vtb_solver_ports ## window request, coefficient write and register ports at reset edges
	$(SIM2)/solver_ports/Vtb_solver_ports $(SIM2_RUN_FLAGS)

$(SIM2)/solver_ports/Vtb_solver_ports: $(SIM2_SOLVER_PORT_SOURCES) mk/sim_units2.mk
	mkdir -p $(@D)
	$(SIM2_VERILATOR) -Wno-ZERODLY --top-module tb_solver_ports -Mdir $(@D)/obj -o ../Vtb_solver_ports \
	    $(SIM2_SOLVER_PORT_SOURCES)
