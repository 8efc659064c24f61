# ============================================================================
# sim_top.mk : self-checking top-level testbench in Verilator
# ============================================================================

SIM_TOP           ?= $(BUILD)/sim_top
SIM_TOP_JOBS      ?= 0
SIM_TOP_VERILATOR := verilator --binary --timing -j $(SIM_TOP_JOBS) --quiet --MAKEFLAGS -s -Wno-lint -Wno-style \
                     -Wno-MULTIDRIVEN -Wno-INITIALDLY --timescale 1ns/1ps --x-assign unique --x-initial unique \
                     --output-split 20000 -Itb/top
SIM_TOP_RUN_FLAGS := +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1

SIM_TOP_PRIMITIVES := $(sort $(wildcard sim/ecp5/*.v))
SIM_TOP_BENCH      := tb/top/tb_top_pkg.sv tb/top/adc_driver.sv tb/top/rgmii_host.sv tb/top/spi_flash_model.sv \
                      tb/top/synthesizer_model.sv tb/system/mdio_phy_model.sv tb/top/tb_top.sv
SIM_TOP_DEPENDS    := $(SIM_TOP_BENCH) tb/top/scenarios.svh tb/top/probes.svh mk/sim_top.mk \
                      tb/top/scenarios_lamps.svh \
                      tb/top/scenarios_solver.svh \
                      tb/top/scenarios_capture.svh \
                      tb/top/scenarios_counts.svh tb/top/probes_counts.svh \
                      tb/top/scenarios_pps.svh tb/top/scenarios_phy.svh \
                      tb/top/scenarios_flash.svh tb/top/scenarios_clear.svh

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# Packages first, since Verilator needs each before its first import
SIM_TOP_ALL_RTL := $(sort $(wildcard rtl/common/*.sv rtl/*/*.sv))
SIM_TOP_RTL     := $(filter %_pkg.sv,$(SIM_TOP_ALL_RTL)) $(filter-out %_pkg.sv,$(SIM_TOP_ALL_RTL))
SIM_TOP_INC     := $(wildcard rtl/*/*.svh)
SIM_TOP_CI_PARAMS   := -GLOG2_BINS=6 -GN_MIN_FRAMES=4 -GTICKS_PER_SECOND=12500
SIM_TOP_FULL_PARAMS := -GLOG2_BINS=10 -GN_MIN_FRAMES=122 -GTICKS_PER_SECOND=125000 -GSEGMENT_LIMIT=8388608

$(SIM_TOP)/b6/Vtb_top: $(SIM_TOP_RTL) $(SIM_TOP_INC) $(SIM_TOP_PRIMITIVES) $(SIM_TOP_DEPENDS)
	mkdir -p $(@D)
	$(SIM_TOP_VERILATOR) -Irtl/fft $(SIM_TOP_CI_PARAMS) --top-module tb_top -Mdir $(@D)/obj -o ../Vtb_top \
	    $(SIM_TOP_RTL) $(SIM_TOP_PRIMITIVES) $(SIM_TOP_BENCH)

$(SIM_TOP)/b10/Vtb_top: $(SIM_TOP_RTL) $(SIM_TOP_INC) $(SIM_TOP_PRIMITIVES) $(SIM_TOP_DEPENDS)
	mkdir -p $(@D)
	$(SIM_TOP_VERILATOR) -Irtl/fft $(SIM_TOP_FULL_PARAMS) --top-module tb_top -Mdir $(@D)/obj -o ../Vtb_top \
	    $(SIM_TOP_RTL) $(SIM_TOP_PRIMITIVES) $(SIM_TOP_BENCH)

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
SIM_TOP_SCENARIOS := basic link resets clock_loss dropout drift r1 r2 r3 r8 ref_absent tb6 tb7 banks cal cal_max \
                     cal_abort cal_banks lamps limits \
                     cal_wrong_bin cal_lock_loss cal_window_overlap word_loss word_loss_25 \
                     counts counts_cal counts_clock_loss counts_p3 counts_p4 counts_saturated \
                     pps_at_reset_release pps_after_reset_release unlisted_bits phy \
                     flash_check flash_unsupported counter_clear
SIM_TOP_RUN       := $(PYTHON) tb/top/run_scenarios.py
SIM_TOP_B6        := $(SIM_TOP)/b6/Vtb_top $(SIM_TOP)/b6/stimulus/stimulus.json

.PHONY: sim-top sim-top-full sim-top-cal-full sim-top-xcheck $(addprefix sim-top-,$(SIM_TOP_SCENARIOS))

sim-top: $(SIM_TOP_B6) ## top-level testbench, every scenario at LOG2_BINS 6, with a pass/fail count
	$(SIM_TOP_RUN) --binary $(SIM_TOP)/b6/Vtb_top --stimulus $(SIM_TOP)/b6/stimulus --out $(SIM_TOP)/b6/runs

$(addprefix sim-top-,$(SIM_TOP_SCENARIOS)): sim-top-%: $(SIM_TOP_B6) ## one top-level scenario at LOG2_BINS 6
	$(SIM_TOP_RUN) --binary $(SIM_TOP)/b6/Vtb_top --stimulus $(SIM_TOP)/b6/stimulus --out $(SIM_TOP)/b6/runs $*

# Full size, outside CI: the basic scenario at 1,024 bins and N = 122
sim-top-full: $(SIM_TOP)/b10/Vtb_top $(SIM_TOP)/b10/stimulus/stimulus.json ## top level at LOG2_BINS 10 (outside CI)
	$(SIM_TOP_RUN) --binary $(SIM_TOP)/b10/Vtb_top --stimulus $(SIM_TOP)/b10/stimulus --out $(SIM_TOP)/b10/runs \
	    --full --wall-limit 7200 basic

# Full size, outside CI: the specification's full sweep, the swap to the
# solver's set and the rejection measured from the science spectra
sim-top-cal-full: $(SIM_TOP)/b10/Vtb_top $(SIM_TOP)/b10/stimulus/stimulus.json ## full sweep at LOG2_BINS 10 (outside CI)
	$(SIM_TOP_RUN) --binary $(SIM_TOP)/b10/Vtb_top --stimulus $(SIM_TOP)/b10/stimulus --out $(SIM_TOP)/b10/runs \
	    --full --wall-limit 36000 cal_full

# ----------------------------------------------------------------------------
# Golden image, host link cases
# ----------------------------------------------------------------------------
SIM_GOLDEN_RTL := rtl/common/ssb_pkg.sv rtl/net/net_pkg.sv rtl/system/system_pkg.sv \
                  rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_word.sv \
                  rtl/common/lamp_stretch.sv \
                  rtl/net/net_rgmii_rx.sv rtl/net/net_rx_fifo.sv rtl/net/net_rx_parse.sv \
                  rtl/net/net_dest_table.sv rtl/net/net_reg_service.sv rtl/net/net_reg_master.sv \
                  rtl/net/net_registers.sv rtl/net/net_reset_drops.sv rtl/net/net_tx.sv \
                  rtl/net/net_link.sv rtl/system/clock_activity.sv rtl/system/reset_control.sv \
                  rtl/system/system_registers.sv rtl/system/flash_updater.sv \
                  rtl/system/mdio_master.sv rtl/system/phy_management.sv \
                  rtl/top/ssb_clocks.sv rtl/top/rgmii_io.sv rtl/top/ssb_golden_top.sv

$(SIM_TOP)/golden/Vtb_top: $(SIM_GOLDEN_RTL) $(SIM_TOP_PRIMITIVES) $(SIM_TOP_DEPENDS)
	mkdir -p $(@D)
	$(SIM_TOP_VERILATOR) -DTB_GOLDEN --top-module tb_top -Mdir $(@D)/obj -o ../Vtb_top \
	    $(SIM_GOLDEN_RTL) $(SIM_TOP_PRIMITIVES) $(SIM_TOP_BENCH)

.PHONY: sim-top-golden
sim-top-golden: $(SIM_TOP)/golden/Vtb_top $(SIM_TOP)/b6/stimulus/stimulus.json ## golden image host link cases
	$(SIM_TOP)/golden/Vtb_top $(SIM_TOP_RUN_FLAGS) +scenario=link +stimulus=$(SIM_TOP)/b6/stimulus \
	    +capture=$(SIM_TOP)/golden/link.capture +timeout_us=20000

$(SIM_TOP)/b%/stimulus/stimulus.json: tb/top/stimulus.py
	$(PYTHON) tb/top/stimulus.py --log2-bins $* --out $(@D) $(if $(filter 10,$*),--samples 2097152)

# ----------------------------------------------------------------------------
# Outputs after reset
# ----------------------------------------------------------------------------
# Icarus first, four-state. Icarus 13 stops on the RTL (an assignment pattern
# '{default: ...}, the inside operator, and member selects of unpacked arrays
# of structs, which abort its elaboration), and the target then fails. The
# two-state stand-in runs the same bench under Verilator with two different
# random initial states and requires identical output traces.
SIM_XCHECK_RTL := $(filter-out rtl/top/ssb_golden_top.sv rtl/top/io_skeleton_top.sv,$(SIM_TOP_RTL))

sim-top-xcheck: $(SIM_TOP)/xcheck/Vtb_xcheck ## outputs after reset: Icarus four-state run, Verilator trace comparison
	mkdir -p $(SIM_TOP)/xcheck
	for seed in 1 2; do \
	    $(SIM_TOP)/xcheck/Vtb_xcheck +verilator+rand+reset+2 +verilator+seed+$$seed \
	        +trace=$(SIM_TOP)/xcheck/trace$$seed.txt || exit 1; \
	done
	cmp $(SIM_TOP)/xcheck/trace1.txt $(SIM_TOP)/xcheck/trace2.txt && \
	    echo "sim-top-xcheck: output traces equal under two random initial states"
	iverilog -g2012 -Irtl/fft -s tb_xcheck -o $(SIM_TOP)/xcheck/tb_xcheck.vvp \
	    $(SIM_XCHECK_RTL) $(SIM_TOP_PRIMITIVES) tb/top/tb_xcheck.sv || \
	    { echo "sim-top-xcheck: FAIL Icarus cannot compile the design (see above)"; exit 1; }
	vvp -n $(SIM_TOP)/xcheck/tb_xcheck.vvp

$(SIM_TOP)/xcheck/Vtb_xcheck: $(SIM_XCHECK_RTL) $(SIM_TOP_INC) $(SIM_TOP_PRIMITIVES) tb/top/tb_xcheck.sv mk/sim_top.mk
	mkdir -p $(@D)
	$(SIM_TOP_VERILATOR) -Irtl/fft --top-module tb_xcheck -Mdir $(@D)/obj -o ../Vtb_xcheck \
	    $(SIM_XCHECK_RTL) $(SIM_TOP_PRIMITIVES) tb/top/tb_xcheck.sv
