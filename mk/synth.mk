# ============================================================================
# synth.mk : full-size synthesis, packing and place and route
# ============================================================================

TOP        ?= ssb_top
SYNTH_DIR  := $(BUILD)/synth
PNR_DIR    ?= $(BUILD)/pnr
SEED       ?= 1
SEEDS      ?= 1 2 3 4
LPF        := constraints/spectrometer.lpf
FLOORPLAN  := constraints/floorplan.py
DESIGN_RTL  = $(sort $(wildcard rtl/common/*.sv rtl/*/*.sv))
DESIGN_INC  = $(wildcard rtl/*/*.svh)
YOSYS_READ  = read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes \
              -I rtl/fft $(DESIGN_RTL) --top $(TOP)
NEXTPNR     = nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static

.PHONY: synth pack pnr

# Synthesis
# The stamp covers the sources and the commands, and is taken before the run
# so that an edit made during synthesis forces the next run.
# After synthesis, scripts/ebr_outreg.py moves each flip-flop stage that
# follows a block RAM port into that RAM's output register; the rewritten
# netlist is the one placed and routed. The list of ports is $(TOP).outreg.
SYNTH_CMD   = $(YOSYS_READ); synth_ecp5 -top $(TOP) -nowidelut -json $(SYNTH_DIR)/$(TOP).mapped.json
SYNTH_STAMP = $(PYTHON) scripts/stamp.py write $(SYNTH_DIR)/$(TOP).pending --extra "$(SYNTH_CMD)" \
              $(DESIGN_RTL) $(DESIGN_INC) scripts/ebr_outreg.py

synth: ## full-size synthesis of the top level with Yosys
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_STAMP)
	if ! cmp -s $(SYNTH_DIR)/$(TOP).pending $(SYNTH_DIR)/$(TOP).stamp; then \
	    rm -f $(SYNTH_DIR)/$(TOP).stamp; \
	    yosys -q -l $(SYNTH_DIR)/$(TOP).log -p "$(SYNTH_CMD); tee -o $(SYNTH_DIR)/$(TOP).stat stat" && \
	    $(PYTHON) scripts/ebr_outreg.py $(SYNTH_DIR)/$(TOP).mapped.json $(SYNTH_DIR)/$(TOP).json \
	        --report $(SYNTH_DIR)/$(TOP).outreg --require 1 && \
	    mv $(SYNTH_DIR)/$(TOP).pending $(SYNTH_DIR)/$(TOP).stamp; \
	fi
	test -f $(SYNTH_DIR)/$(TOP).stamp
	grep -E "cells|LUT4|CCU2C|TRELLIS_FF|DPR16X4|DP16KD|MULT18X18D" $(SYNTH_DIR)/$(TOP).stat
	tail -n 1 $(SYNTH_DIR)/$(TOP).outreg

# Packing only, for CI
pack: synth ## pack the synthesized design for the device
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) --json $(SYNTH_DIR)/$(TOP).json --top $(TOP)
	$(NEXTPNR) --json $(SYNTH_DIR)/$(TOP).json --lpf $(LPF) --pack-only \
	    --log $(SYNTH_DIR)/$(TOP).pack.log
	grep -E "TRELLIS_(COMB|FF)|DP16KD|MULT18X18D|EHXPLLL" $(SYNTH_DIR)/$(TOP).pack.log | head -20

# Place and route, one seed a target so that make -j runs them side by side.
# A seed still routing after PNR_TIME_LIMIT seconds is stopped and counts as
# not finished (no routed netlist, exit 124).
PNR_TIME_LIMIT ?= 10800

pnr: $(foreach seed,$(SEEDS),$(PNR_DIR)/seed$(seed)/stamp) ## full-size place and route on every seed

$(PNR_DIR)/seed%/stamp: synth
	mkdir -p $(@D)
	if ! $(PYTHON) scripts/stamp.py check $@ --extra "seed $*" $(SYNTH_DIR)/$(TOP).json $(LPF) $(FLOORPLAN); then \
	    rm -f $(@D)/routed.json $(@D)/routed.config; \
	    timeout $(PNR_TIME_LIMIT) $(NEXTPNR) --seed $* --json $(SYNTH_DIR)/$(TOP).json --lpf $(LPF) --pre-place $(FLOORPLAN) \
	        --report $(@D)/report.json --write $(@D)/routed.json --textcfg $(@D)/routed.config \
	        --log $(@D)/nextpnr.log > /dev/null 2>&1; \
	    status=$$?; \
	    if [ -f $(@D)/routed.json ]; then \
	        $(PYTHON) scripts/stamp.py write $@ --extra "seed $*" $(SYNTH_DIR)/$(TOP).json $(LPF) $(FLOORPLAN); \
	    fi; \
	    echo "seed $*: nextpnr exit $$status"; \
	fi
