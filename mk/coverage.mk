# ============================================================================
# coverage.mk : line coverage of the RTL from the top-level testbench
# ============================================================================

COVERAGE_DIR     := $(BUILD)/release/coverage
COVERAGE_MIN     := 90
COVERAGE_WAIVERS := tb/coverage/waivers.txt
COVERAGE_SOURCES := $(wildcard rtl/*/*.sv rtl/*/*.svh sim/ecp5/*.v tb/top/*.sv tb/top/*.svh) tb/system/mdio_phy_model.sv mk/sim_top.mk

# Same bench, parameters and scenarios as sim-top, in a build of its own,
# with a main loop of its own in place of the one --binary generates. The
# RTL is built from a copy taken first, so that the report reads the same
# lines as the build even while the files are being edited.
COVERAGE_SNAPSHOT := $(COVERAGE_DIR)/src

$(COVERAGE_DIR)/Vtb_top: $(COVERAGE_SOURCES) tb/coverage/coverage_main.cpp mk/coverage.mk
	rm -rf $(COVERAGE_SNAPSHOT)
	mkdir -p $(COVERAGE_SNAPSHOT)
	cp --parents $(SIM_TOP_RTL) $(SIM_TOP_INC) $(COVERAGE_SNAPSHOT)
	$(subst --binary,--cc --exe --build,$(RELEASE_VERILATOR)) --coverage-line -I$(COVERAGE_SNAPSHOT)/rtl/fft \
	    $(SIM_TOP_CI_PARAMS) --top-module tb_top -Mdir $(@D)/obj -o ../Vtb_top \
	    $(addprefix $(COVERAGE_SNAPSHOT)/,$(SIM_TOP_RTL)) $(SIM_TOP_PRIMITIVES) $(SIM_TOP_BENCH) \
	    $(CURDIR)/tb/coverage/coverage_main.cpp

# The scenarios that sim-top runs, taken from run_scenarios.py. A scenario
# that fails its own checks still counts towards coverage and is named in
# the record; one that leaves no coverage file fails the target.
.PHONY: coverage
coverage: $(COVERAGE_DIR)/Vtb_top $(BUILD)/release/b6/stimulus/stimulus.json scripts/coverage_report.py ## line coverage of the RTL from every sim-top scenario
	rm -rf $(COVERAGE_DIR)/runs $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/record.txt
	COVERAGE_BINARY=$(COVERAGE_DIR)/Vtb_top $(SIM_TOP_RUN) --binary scripts/coverage_sim.sh \
	    --stimulus $(BUILD)/release/b6/stimulus --out $(COVERAGE_DIR)/runs --jobs $(RELEASE_JOBS) \
	    > $(COVERAGE_DIR)/scenarios.log 2>&1; echo "run_scenarios.py exit $$?" >> $(COVERAGE_DIR)/scenarios.log
	cat $(COVERAGE_DIR)/scenarios.log
	$(PYTHON) scripts/coverage_report.py merge --runs $(COVERAGE_DIR)/runs --out $(COVERAGE_DIR)/merged.dat
	$(PYTHON) scripts/coverage_report.py report --data $(COVERAGE_DIR)/merged.dat --source $(COVERAGE_SNAPSHOT) \
	    --waivers $(COVERAGE_WAIVERS) \
	    --minimum $(COVERAGE_MIN) --scenarios-log $(COVERAGE_DIR)/scenarios.log \
	    --table $(COVERAGE_DIR)/coverage.txt --record $(COVERAGE_DIR)/record.txt
