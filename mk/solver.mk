# ============================================================================
# solver.mk : coefficient solver lint and out-of-context timing
# ============================================================================

SOLVER_DIR   := $(BUILD)/solver/ooc
SOLVER_SEEDS ?= 1 2 3 4
SOLVER_FREQ  ?= 84
SOLVER_RTL   := rtl/common/ssb_pkg.sv \
                rtl/common/pipelined_multiplier.sv \
                rtl/solver/solver_point_store.sv \
                rtl/solver/solver_window.sv \
                rtl/solver/solver_divide.sv \
                rtl/solver/solver_interpolate.sv \
                rtl/solver/coefficient_solver.sv

.PHONY: solver-lint solver-ooc sim-solver sim-solver-points sim-solver-points-full solver-levels

solver-levels: ## tone and noise peaks of the model in MIN_POWER units, behind its default
	$(PYTHON) scripts/solver_levels.py

# Unit testbench: model sweeps, refused ones among them
SIM_SOLVER_SOURCES := $(SOLVER_RTL) tb/solver/tb_coefficient_solver.sv

sim-solver: $(SIM_UNITS)/solver_b6/Vtb_coefficient_solver ## solver sweeps against the model, taken and refused, at LOG2_BINS 6
	$(SIM_GENERATE) solver --log2-bins 6 --out tests/cases --check
	$(SIM_UNITS)/solver_b6/Vtb_coefficient_solver $(SIM_RUN_FLAGS) +sweeps=tests/cases/solver_unit_b6_sweeps.hex

$(SIM_UNITS)/solver_b%/Vtb_coefficient_solver: $(SIM_SOLVER_SOURCES) mk/solver.mk
	mkdir -p $(@D)
	$(SIM_VERILATOR) -GLOG2_BINS=$* --top-module tb_coefficient_solver \
	    -Mdir $(@D)/obj -o ../Vtb_coefficient_solver $(SIM_SOLVER_SOURCES)

# Point checks, refusals and the bank hand-off, with the window reader,
# bank manager and bank state around the solver
SIM_SOLVER_POINT_SOURCES := $(SOLVER_RTL) rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_word.sv \
                            rtl/correlator/calibration_window_reader.sv rtl/combiner/coef_register_bridge.sv \
                            rtl/combiner/coef_bank_manager.sv rtl/sequencer/coef_bank_state.sv \
                            tb/common/reg_bus_driver.sv tb/solver/tb_solver_points.sv

sim-solver-points: $(SIM_UNITS)/solver_points_b6/Vtb_solver_points ## solver point thresholds, refusals and bank hand-off at LOG2_BINS 6
	$(SIM_UNITS)/solver_points_b6/Vtb_solver_points $(SIM_RUN_FLAGS)

sim-solver-points-full: $(SIM_UNITS)/solver_points_b10/Vtb_solver_points ## the same at LOG2_BINS 10 (outside CI)
	$(SIM_UNITS)/solver_points_b10/Vtb_solver_points $(SIM_RUN_FLAGS)

$(SIM_UNITS)/solver_points_b%/Vtb_solver_points: $(SIM_SOLVER_POINT_SOURCES) mk/solver.mk
	mkdir -p $(@D)
	$(SIM_VERILATOR) --timescale 1ns/1ps -GLOG2_BINS=$* --top-module tb_solver_points \
	    -Mdir $(@D)/obj -o ../Vtb_solver_points $(SIM_SOLVER_POINT_SOURCES)

solver-lint: ## Verilator -Wall lint of the solver at short and full size
	for bins in 6 10; do \
	    verilator --lint-only -Wall rtl/solver/solver_lint.vlt $(SOLVER_RTL) --top-module coefficient_solver -GLOG2_BINS=$$bins || exit 1; \
	done

# The unit's budget. A count above it, or a missing count, fails the target.
SOLVER_LIMITS ?= TRELLIS_COMB=3500 DP16KD=2 MULT18X18D=4

solver-ooc: $(foreach seed,$(SOLVER_SEEDS),$(SOLVER_DIR)/seed$(seed)/report.json) ## solver alone, nextpnr out of context at 84 MHz, every seed
	for seed in $(SOLVER_SEEDS); do \
	    log=$(SOLVER_DIR)/seed$$seed/nextpnr.log; \
	    echo "seed $$seed: $$(grep 'Max frequency' $$log | tail -1 | sed 's/Info: //')"; \
	    for limit in $(SOLVER_LIMITS); do \
	        cell=$${limit%=*}; most=$${limit#*=}; \
	        used=$$(sed -n "s/^Info:[[:space:]]*$$cell:[[:space:]]*\([0-9]*\)\/.*/\1/p" $$log); \
	        test -n "$$used" || { echo "seed $$seed: no $$cell count in $$log"; exit 1; }; \
	        test $$used -le $$most || { echo "seed $$seed: $$cell $$used, budget $$most"; exit 1; }; \
	        echo "    $$cell $$used of $$most"; \
	    done; \
	done

# Synthesis
# The vendor cells are read as a slang library so that MULT18X18D elaborates.
$(SOLVER_DIR)/coefficient_solver.mapped.json: $(SOLVER_RTL) mk/solver.mk
	mkdir -p $(SOLVER_DIR)
	yosys -q -l $(SOLVER_DIR)/yosys.log -p " \
	    read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes \
	        $(SOLVER_RTL) -G LOG2_BINS=10 --top coefficient_solver; \
	    synth_ecp5 -top coefficient_solver -json $@; \
	    tee -o $(SOLVER_DIR)/utilization.txt stat"

# Block RAM output registers, as in the full-size flow. The point store is in
# 36-bit mode, which the rewrite leaves, so no port is required to move.
$(SOLVER_DIR)/coefficient_solver.json: $(SOLVER_DIR)/coefficient_solver.mapped.json scripts/ebr_outreg.py
	$(PYTHON) scripts/ebr_outreg.py $< $@ --report $(SOLVER_DIR)/coefficient_solver.outreg

# Place and route
# --freq sets solver_clk, the only clock of the unit, to 84 MHz, a third above 62.5 MHz.
$(SOLVER_DIR)/seed%/report.json: $(SOLVER_DIR)/coefficient_solver.json
	mkdir -p $(@D)
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
	    --freq $(SOLVER_FREQ) --seed $* --json $< \
	    --report $@.partial --log $(@D)/nextpnr.log > /dev/null
	mv $@.partial $@
