# ============================================================================
# sequencer.mk : timing and tone sequencer out-of-context build
# ============================================================================

SEQUENCER_RTL := rtl/common/ssb_pkg.sv \
                 rtl/common/sync_bit.sv \
                 rtl/common/reset_sync.sv \
                 rtl/common/cdc_word.sv \
                 $(sort $(wildcard rtl/sequencer/*.sv))

# 1 puts the tone table in one DP16KD instead of LUT RAM
SEQUENCER_TABLE_IN_EBR ?= 0
SEQUENCER_DIR := $(BUILD)/sequencer/ooc-table$(SEQUENCER_TABLE_IN_EBR)

.PHONY: sequencer-ooc
sequencer-ooc: $(SEQUENCER_DIR)/report.json  ## place and route the sequencer alone at 167 MHz

# Synthesis
$(SEQUENCER_DIR)/sequencer.mapped.json: $(SEQUENCER_RTL) mk/sequencer.mk
	mkdir -p $(SEQUENCER_DIR)
	yosys -q -l $(SEQUENCER_DIR)/yosys.log -p " \
	    read_slang $(SEQUENCER_RTL) -G TABLE_IN_EBR=$(SEQUENCER_TABLE_IN_EBR) --top sequencer; \
	    synth_ecp5 -top sequencer -json $@; \
	    tee -o $(SEQUENCER_DIR)/utilisation.txt stat"

# Block RAM output registers, as in the full-size flow. Neither placement of
# the table has a port the rewrite can move, so none is required.
$(SEQUENCER_DIR)/sequencer.json: $(SEQUENCER_DIR)/sequencer.mapped.json scripts/ebr_outreg.py
	$(PYTHON) scripts/ebr_outreg.py $< $@ --report $(SEQUENCER_DIR)/sequencer.outreg

# Place and route
# --freq applies 167 MHz to every clock, which is the dsp_clk aim and stricter
# than the solver_clk and ctrl_clk targets.
$(SEQUENCER_DIR)/report.json: $(SEQUENCER_DIR)/sequencer.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed 1 \
	    --out-of-context --freq 167 --json $< \
	    --report $@.partial --log $(SEQUENCER_DIR)/nextpnr.log
	mv $@.partial $@
