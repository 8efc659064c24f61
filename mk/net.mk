# ============================================================================
# net.mk : host link lint and out-of-context timing
# ============================================================================

NET_DIR  := $(BUILD)/net
NET_OOC  := $(NET_DIR)/ooc
NET_FREQ ?= 167
NET_SEED ?= 1
NET_RTL  := rtl/common/ssb_pkg.sv \
            rtl/net/net_pkg.sv \
            rtl/common/reset_sync.sv \
            rtl/common/sync_bit.sv \
            rtl/common/cdc_word.sv \
            rtl/net/net_rgmii_rx.sv \
            rtl/net/net_rx_fifo.sv \
            rtl/net/net_rx_parse.sv \
            rtl/net/net_dest_table.sv \
            rtl/net/net_reg_service.sv \
            rtl/net/net_reg_master.sv \
            rtl/net/net_registers.sv \
            rtl/net/net_reset_drops.sv \
            rtl/net/net_tx.sv \
            rtl/net/net_link.sv

.PHONY: net-lint net-ooc

net-lint: ## Verilator -Wall lint of the host link
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -Wno-ASCRANGE \
	    $(NET_RTL) --top-module net_link

NET_RUN := $(NET_OOC)/freq$(NET_FREQ)_seed$(NET_SEED)

net-ooc: $(NET_RUN)/report.json ## host link alone, nextpnr out of context
	grep -E 'Max frequency|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD' $(NET_RUN)/nextpnr.log | sed 's/Info: //'

# Synthesis
# -nowidelut maps to LUT4 only, which takes fewer LUTs for this mux-heavy logic.
$(NET_OOC)/net_link.mapped.json: $(NET_RTL) mk/net.mk
	mkdir -p $(NET_OOC)
	yosys -q -l $(NET_OOC)/yosys.log -p " \
	    read_slang $(NET_RTL) --top net_link; \
	    synth_ecp5 -top net_link -nowidelut -json $@; \
	    tee -o $(NET_OOC)/utilization.txt stat"

# Block RAM output registers, as in the full-size flow. No port is required
# to move: the receive FIFO's read register has an enable and a reset, and
# the service buffer is in 36-bit mode.
$(NET_OOC)/net_link.json: $(NET_OOC)/net_link.mapped.json scripts/ebr_outreg.py
	$(PYTHON) scripts/ebr_outreg.py $< $@ --report $(NET_OOC)/net_link.outreg

# Place and route
# --freq applies to all three clocks; ctrl_clk runs at 50 MHz and is
# therefore over-constrained.
$(NET_RUN)/report.json: $(NET_OOC)/net_link.json
	mkdir -p $(@D)
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
	    --freq $(NET_FREQ) --seed $(NET_SEED) --json $< \
	    --report $@.partial --log $(@D)/nextpnr.log > /dev/null
	mv $@.partial $@
