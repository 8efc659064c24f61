# ============================================================================
# counts.mk : saturation and flag count testbenches
# ============================================================================

# COUNTS_RTL names the RTL tree, so a copy with a planted fault can be run
COUNTS         ?= $(BUILD)/counts
COUNTS_RTL     ?= rtl
COUNTS_JOBS    ?= 0
COUNTS_VERILATOR := verilator --binary --timing -j $(COUNTS_JOBS) --quiet --MAKEFLAGS -s -Wno-lint -Wno-style \
                    -Wno-ZERODLY --timescale 1ns/1ps --x-assign unique --x-initial unique
COUNTS_RUN_EXTRA ?=
COUNTS_RUN_FLAGS := +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 $(COUNTS_RUN_EXTRA)

.PHONY: sim-counts sim-counts-long sim-counts-sequencer sim-counts-readout sim-counts-outages sim-counts-second-reset \
        sim-counts-first-frame sim-counts-plants

sim-counts: sim-counts-sequencer sim-counts-readout sim-counts-outages ## count testbenches: sequencer at 64 and 1,024-cycle frames, readout records at DSP resets and outages

# ----------------------------------------------------------------------------
# Integration control
# ----------------------------------------------------------------------------
# The short build runs 64-cycle frames down to two-frame integrations, the
# full build 1,024-cycle frames at the specification's N range
COUNTS_SEQUENCER_SOURCES := $(COUNTS_RTL)/common/ssb_pkg.sv \
                            $(COUNTS_RTL)/sequencer/integration_counts.sv \
                            $(COUNTS_RTL)/sequencer/integration_control.sv \
                            tb/sequencer/tb_integration_counts.sv

COUNTS_SHORT_PARAMETERS := -GLOG2_BINS=6 -GN_MIN_FRAMES=2
COUNTS_FULL_PARAMETERS  := -GLOG2_BINS=10 -GN_MIN_FRAMES=122

# The short run's trace is checked against the bit-exact model as well
sim-counts-sequencer: $(COUNTS)/short/Vtb_integration_counts $(COUNTS)/full/Vtb_integration_counts scripts/counts_model_check.py
	$(COUNTS)/short/Vtb_integration_counts $(COUNTS_RUN_FLAGS) +cases=short +trace=$(COUNTS)/short/trace.txt
	$(PYTHON) scripts/counts_model_check.py $(COUNTS)/short/trace.txt --frame-cycles 64 --min-closes 100
	$(COUNTS)/full/Vtb_integration_counts $(COUNTS_RUN_FLAGS) +cases=full

# The first frame after a DSP reset of any length up to a whole frame,
# where frame_timing gives two cycles (tests/known_misses.txt). The RTL's
# assertions are counted rather than fatal, as in the readout groups, so the
# run reaches the table-write checks, and every testbench error is shown.
COUNTS_FIRST_FRAME_LOG := $(COUNTS)/groups/first_frame.log

sim-counts-first-frame: $(COUNTS)/short/Vtb_integration_counts ## integration counts with first frames after a reset of random length
	mkdir -p $(COUNTS)/groups
	$(COUNTS)/short/Vtb_integration_counts $(COUNTS_RUN_FLAGS) +verilator+error+limit+100000 +shown_errors=100000 \
	    +cases=first_frame > $(COUNTS_FIRST_FRAME_LOG) 2>&1; status=$$?; \
	cat $(COUNTS_FIRST_FRAME_LOG); \
	echo "$$(grep -c 'Assertion failed in tb_integration_counts.u_dut' $(COUNTS_FIRST_FRAME_LOG)) RTL assertion failures in $(COUNTS_FIRST_FRAME_LOG)"; \
	[ $$status -eq 0 ] && grep -q '^PASS integration counts' $(COUNTS_FIRST_FRAME_LOG) && \
	    ! grep -q '%Error' $(COUNTS_FIRST_FRAME_LOG)

# One integration of 1,220,703 frames of 1,024 cycles, about 1.25e9 cycles
sim-counts-long: $(COUNTS)/full/Vtb_integration_counts ## the longest integration with one input saturated throughout (outside CI)
	$(COUNTS)/full/Vtb_integration_counts $(COUNTS_RUN_FLAGS) +cases=long

$(COUNTS)/short/Vtb_integration_counts: $(COUNTS_SEQUENCER_SOURCES) mk/counts.mk
	mkdir -p $(@D)
	$(COUNTS_VERILATOR) $(COUNTS_SHORT_PARAMETERS) --top-module tb_integration_counts -Mdir $(@D)/obj \
	    -o ../Vtb_integration_counts $(COUNTS_SEQUENCER_SOURCES)

$(COUNTS)/full/Vtb_integration_counts: $(COUNTS_SEQUENCER_SOURCES) mk/counts.mk
	mkdir -p $(@D)
	$(COUNTS_VERILATOR) $(COUNTS_FULL_PARAMETERS) --top-module tb_integration_counts -Mdir $(@D)/obj \
	    -o ../Vtb_integration_counts $(COUNTS_SEQUENCER_SOURCES)

# ----------------------------------------------------------------------------
# Readout records at DSP resets
# ----------------------------------------------------------------------------
COUNTS_READOUT_SOURCES := $(COUNTS_RTL)/common/ssb_pkg.sv $(COUNTS_RTL)/common/sync_bit.sv \
                          $(COUNTS_RTL)/common/reset_sync.sv $(COUNTS_RTL)/common/cdc_word.sv \
                          $(addprefix $(COUNTS_RTL)/system/,system_pkg.sv clock_activity.sv reset_control.sv) \
                          $(addprefix $(COUNTS_RTL)/net/,readout_pkg.sv readout_fifo.sv readout_engine.sv \
                                                         readout_packetizer.sv readout_unit.sv) \
                          tb/net/tb_readout_counts.sv

# Each group runs from power-up in a run of its own, and every group runs
# when one fails. The RTL's assertions are counted rather than fatal, so the
# testbench's own checks still report, and a group passes only with its PASS
# line and no error in its log.
sim-counts-readout: COUNTS_GROUPS = edges slot_reuse
sim-counts-readout: $(COUNTS)/readout/Vtb_readout_counts ## readout counts at DSP resets around the records and with the table's slots reused

# sys_clk stopped or the sys reset held across DSP resets
COUNTS_OUTAGE_GROUPS := clock_stopped_after_limit clock_stopped_before_limit sys_reset_held closing_header_cut

sim-counts-outages: COUNTS_GROUPS = $(COUNTS_OUTAGE_GROUPS)
sim-counts-outages: $(COUNTS)/readout/Vtb_readout_counts ## readout counts with sys_clk stopped or the sys reset held across a DSP reset

# A second DSP reset while the first is held or before its records crossed
sim-counts-second-reset: COUNTS_GROUPS = second_reset
sim-counts-second-reset: $(COUNTS)/readout/Vtb_readout_counts ## readout counts with a second DSP reset before sys_clk returns

sim-counts-readout sim-counts-outages sim-counts-second-reset:
	mkdir -p $(COUNTS)/groups
	status=0; for group in $(COUNTS_GROUPS); do \
	    log=$(COUNTS)/groups/$$group.log; \
	    $(COUNTS)/readout/Vtb_readout_counts $(COUNTS_RUN_FLAGS) +verilator+error+limit+100000 +cases=$$group \
	        > $$log 2>&1 || status=1; \
	    grep -q '^PASS readout counts' $$log || status=1; \
	    ! grep -q '%Error' $$log || status=1; \
	    grep -v 'u_dut' $$log | grep -m 20 'ERROR'; \
	    grep -v 'u_dut' $$log | grep 'FAIL\|PASS\|%Error'; \
	    echo "$$(grep -c 'Assertion failed in tb_readout_counts.u_dut' $$log) RTL assertion failures in $$log"; \
	done; exit $$status

$(COUNTS)/readout/Vtb_readout_counts: $(COUNTS_READOUT_SOURCES) mk/counts.mk
	mkdir -p $(@D)
	$(COUNTS_VERILATOR) --top-module tb_readout_counts -Mdir $(@D)/obj -o ../Vtb_readout_counts \
	    $(COUNTS_READOUT_SOURCES)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each row of tests/cases/counts_plants.csv is planted in a copy of rtl/ and
# run through COUNTS_RTL, and must fail its target on the expected check
sim-counts-plants: ## count testbenches on the faults of design review Q1 to Q3, each of which must be caught (outside CI)
	$(PYTHON) scripts/counts_plants.py
