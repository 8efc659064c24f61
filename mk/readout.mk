# ============================================================================
# readout.mk : readout lint and out-of-context timing
# ============================================================================

READOUT_DIR   := $(BUILD)/readout
READOUT_OOC   := $(READOUT_DIR)/ooc
READOUT_FREQ  ?= 167
READOUT_SEEDS ?= 1 2 3 4
READOUT_RTL   := rtl/common/ssb_pkg.sv \
                 rtl/common/sync_bit.sv \
                 rtl/common/reset_sync.sv \
                 rtl/common/cdc_word.sv \
                 rtl/net/readout_pkg.sv \
                 rtl/net/readout_fifo.sv \
                 rtl/net/readout_engine.sv \
                 rtl/net/readout_packetizer.sv \
                 rtl/net/readout_unit.sv

.PHONY: readout-lint readout-ooc

readout-lint: ## Verilator -Wall lint of the readout at short and full size
	for bins in 6 10; do \
	    verilator --lint-only -Wall rtl/net/readout_lint.vlt $(READOUT_RTL) \
	        --top-module readout_unit -GLOG2_BINS=$$bins || exit 1; \
	done

readout-ooc: $(foreach seed,$(READOUT_SEEDS),$(READOUT_OOC)/seed$(seed)/report.json) ## readout alone, nextpnr out of context, every seed
	grep -E 'TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD' $(READOUT_OOC)/seed$(firstword $(READOUT_SEEDS))/nextpnr.log \
	    | sed 's/Info: //'
	for seed in $(READOUT_SEEDS); do \
	    grep 'Max frequency' $(READOUT_OOC)/seed$$seed/nextpnr.log | tail -2 | sed "s/Info: /seed $$seed: /"; \
	done

# Synthesis
$(READOUT_OOC)/readout_unit.mapped.json: $(READOUT_RTL) mk/readout.mk
	mkdir -p $(READOUT_OOC)
	yosys -q -l $(READOUT_OOC)/yosys.log -p " \
	    read_slang $(READOUT_RTL) --top readout_unit; \
	    synth_ecp5 -top readout_unit -json $@; \
	    tee -o $(READOUT_OOC)/utilization.txt stat"

# Block RAM output registers, as in the full-size flow. The FIFO's block RAM
# is in 36-bit mode, which the rewrite leaves, so no port is required to move.
$(READOUT_OOC)/readout_unit.json: $(READOUT_OOC)/readout_unit.mapped.json scripts/ebr_outreg.py
	$(PYTHON) scripts/ebr_outreg.py $< $@ --report $(READOUT_OOC)/readout_unit.outreg

# Place and route, one seed a target so that make -j runs them side by side.
# --freq applies to dsp_clk and sys_clk alike, and the detailed report holds
# the routed delays of the crossing nets.
$(READOUT_OOC)/seed%/report.json: $(READOUT_OOC)/readout_unit.json
	mkdir -p $(@D)
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
	    --freq $(READOUT_FREQ) --seed $* --json $< --detailed-timing-report \
	    --report $@.partial --log $(@D)/nextpnr.log > /dev/null
	mv $@.partial $@
