# ============================================================================
# capture.mk : capture lint, model lint and out-of-context timing
# ============================================================================

CAPTURE_OOC  := $(BUILD)/capture/ooc
CAPTURE_SEED ?= 1
CAPTURE_RTL  := rtl/common/ssb_pkg.sv \
                rtl/common/sync_bit.sv \
                rtl/common/reset_sync.sv \
                rtl/common/cdc_word.sv \
                rtl/common/async_fifo.sv \
                rtl/capture/capture_pkg.sv \
                rtl/capture/adc_capture.sv \
                rtl/capture/lock_decide.sv \
                rtl/capture/clock_monitor.sv \
                rtl/capture/aligner_head.sv \
                rtl/capture/input_aligner.sv \
                rtl/capture/capture_channel.sv \
                rtl/capture/capture_unit.sv
ECP5_MODELS  := $(sort $(wildcard sim/ecp5/*.v))

.PHONY: capture-lint capture-models-lint capture-ooc

capture-lint: ## Verilator -Wall lint of the capture unit, one input and four
	for inputs in 1 4; do \
	    verilator --lint-only -Wall rtl/capture/capture_lint.vlt $(CAPTURE_RTL) \
	        --top-module capture_unit -GINPUTS=$$inputs || exit 1; \
	done

capture-models-lint: ## Verilator -Wall lint of each ECP5 simulation model
	for model in $(ECP5_MODELS); do \
	    verilator --lint-only --timing -Wall $$model \
	        --top-module $$(basename $$model .v) || exit 1; \
	done

capture-ooc: $(CAPTURE_OOC)/inputs1/report.json $(CAPTURE_OOC)/inputs4/report.json ## capture and aligner, nextpnr out of context
	grep -H -E "Max frequency|Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs" \
	    $(CAPTURE_OOC)/inputs*/nextpnr.log | sed 's/Info: //'

# Synthesis, one input and four
# slang is allowed a use before declaration, which rtl/common/async_fifo.sv has.
$(CAPTURE_OOC)/inputs%/capture.mapped.json: $(CAPTURE_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p " \
	    read_slang --allow-use-before-declare -G INPUTS=$* $(CAPTURE_RTL) --top capture_unit; \
	    synth_ecp5 -nowidelut -top capture_unit -json $@; \
	    tee -o $(@D)/utilization.txt stat"

# Block RAM output registers, as in the full-size flow. The unit holds no
# block RAM, so no port is required to move.
$(CAPTURE_OOC)/inputs%/capture.json: $(CAPTURE_OOC)/inputs%/capture.mapped.json scripts/ebr_outreg.py
	$(PYTHON) scripts/ebr_outreg.py $< $@ --report $(@D)/capture.outreg

# Clock targets, a third above the rates: cap_clk and dsp_clk 167 MHz, ctrl_clk 67 MHz
$(CAPTURE_OOC)/clocks.py:
	mkdir -p $(@D)
	printf 'for name in ["dsp_clk", "cap_clk"] + ["cap_clk[%%d]" %% i for i in range(4)]:\n    if name in ctx.nets:\n        ctx.addClock(name, 167.0)\nif "ctrl_clk" in ctx.nets:\n    ctx.addClock("ctrl_clk", 66.7)\n' > $@

# Place and route; nextpnr fails the target when a clock misses its target
$(CAPTURE_OOC)/inputs%/report.json: $(CAPTURE_OOC)/inputs%/capture.json $(CAPTURE_OOC)/clocks.py
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
	    --seed $(CAPTURE_SEED) --pre-pack $(CAPTURE_OOC)/clocks.py --json $< \
	    --report $@.partial --log $(@D)/nextpnr.log > /dev/null 2>&1 || \
	    { grep "Max frequency" $(@D)/nextpnr.log | tail -6; exit 1; }
	mv $@.partial $@

.SECONDARY: $(CAPTURE_OOC)/inputs1/capture.json $(CAPTURE_OOC)/inputs4/capture.json \
            $(CAPTURE_OOC)/inputs1/capture.mapped.json $(CAPTURE_OOC)/inputs4/capture.mapped.json
