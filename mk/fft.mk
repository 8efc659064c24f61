# ============================================================================
# fft.mk : FFT lint, ROM check and out-of-context timing
# ============================================================================

FFT_DIR   := $(BUILD)/fft
FFT_OOC   := $(FFT_DIR)/ooc
FFT_SEEDS ?= 1 2 3 4
FFT_FREQ  ?= 167
FFT_RTL   := rtl/common/ssb_pkg.sv \
             rtl/common/pipelined_multiplier.sv \
             rtl/fft/fft_pkg.sv \
             rtl/fft/fft_delay.sv \
             rtl/fft/fft_butterfly.sv \
             rtl/fft/fft_constant_multiply.sv \
             rtl/fft/fft_twiddle.sv \
             rtl/fft/fft_twiddle16.sv \
             rtl/fft/fft_r22sdf.sv \
             rtl/fft/fft_split.sv \
             rtl/fft/fft_real.sv
FFT_INC   := rtl/fft/fft_twiddle_rom.svh

.PHONY: fft-lint fft-rom-check fft-ooc

fft-lint: ## Verilator -Wall lint of the FFT at short and full size
	for bins in 6 10; do \
	    verilator --lint-only -Wall -Irtl/fft rtl/fft/fft_lint.vlt $(FFT_RTL) \
	        --top-module fft_real -GLOG2_BINS=$$bins || exit 1; \
	done

fft-rom-check: ## fail if the twiddle tables differ from the model
	$(PYTHON) scripts/gen_fft_rom.py --check

fft-ooc: $(foreach seed,$(FFT_SEEDS),$(FFT_OOC)/seed$(seed)/report.json) ## FFT alone, nextpnr out of context, every seed
	for seed in $(FFT_SEEDS); do \
	    echo "seed $$seed: $$(grep 'Max frequency' $(FFT_OOC)/seed$$seed/nextpnr.log | tail -1 | sed 's/Info: //')"; \
	done

# Synthesis
# The vendor cells are read as a slang library so that MULT18X18D elaborates.
$(FFT_OOC)/fft_real.mapped.json: $(FFT_RTL) $(FFT_INC)
	mkdir -p $(FFT_OOC)
	yosys -q -l $(FFT_OOC)/yosys.log -p " \
	    read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes \
	        -I rtl/fft -G LOG2_BINS=10 $(FFT_RTL) --top fft_real; \
	    synth_ecp5 -top fft_real -json $@; \
	    tee -o $(FFT_OOC)/utilization.txt stat"

# Block RAM output registers, as in the full-size flow
$(FFT_OOC)/fft_real.json: $(FFT_OOC)/fft_real.mapped.json scripts/ebr_outreg.py
	$(PYTHON) scripts/ebr_outreg.py $< $@ --report $(FFT_OOC)/fft_real.outreg --require 1

# Place and route, one seed a target so that make -j runs them side by side
$(FFT_OOC)/seed%/report.json: $(FFT_OOC)/fft_real.json
	mkdir -p $(@D)
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
	    --freq $(FFT_FREQ) --seed $* --json $< \
	    --report $@.partial --log $(@D)/nextpnr.log > /dev/null
	mv $@.partial $@
