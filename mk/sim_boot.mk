# ============================================================================
# sim_boot.mk : boot testbench, golden and production images on PROGRAMN
# ============================================================================

# SIM_BOOT names the build folder and SIM_BOOT_RTL_DIR the RTL tree, so the
# bench can be built from a copy of the RTL beside the real one
SIM_BOOT           ?= $(BUILD)/boot
SIM_BOOT_RTL_DIR   ?= rtl
SIM_BOOT_JOBS      ?= 2
SIM_BOOT_OUT       ?= $(SIM_BOOT)/runs
SIM_BOOT_PLUSARGS  ?=
SIM_BOOT_RUNS      ?=
SIM_BOOT_VERILATOR := verilator --binary --timing -j 3 --quiet --MAKEFLAGS -s -Wno-lint -Wno-style \
                      -Wno-MULTIDRIVEN -Wno-INITIALDLY --timescale 1ns/1ps --x-assign unique --x-initial unique \
                      --output-split 20000 -Itb/top -Itb/boot -I$(SIM_BOOT_RTL_DIR)/fft

# Packages first, since Verilator needs each before its first import
SIM_BOOT_ALL_RTL := $(sort $(wildcard $(SIM_BOOT_RTL_DIR)/common/*.sv $(SIM_BOOT_RTL_DIR)/*/*.sv))
SIM_BOOT_RTL     := $(filter %_pkg.sv,$(SIM_BOOT_ALL_RTL)) \
                    $(filter-out %_pkg.sv %/io_skeleton_top.sv,$(SIM_BOOT_ALL_RTL))
SIM_BOOT_INC     := $(wildcard $(SIM_BOOT_RTL_DIR)/*/*.svh)
SIM_BOOT_BENCH   := tb/top/tb_top_pkg.sv tb/top/rgmii_host.sv tb/top/spi_flash_model.sv tb/boot/tb_boot.sv
SIM_BOOT_DEPENDS := $(SIM_BOOT_BENCH) tb/boot/configuration.svh tb/boot/boot_scenarios.svh mk/sim_boot.mk
SIM_BOOT_PARAMS  := -GLOG2_BINS=6 -GN_MIN_FRAMES=4 -GTICKS_PER_SECOND=12500 -GPOR_LOG2=10 \
                    -GWATCHDOG_CYCLES=15000 -GDELAY_CYCLES=5000 -GKEEPALIVE_UNIT=500

.PHONY: sim-boot

sim-boot: $(SIM_BOOT)/Vtb_boot $(SIM_BOOT)/images/golden.hex ## boot testbench: golden and primary images on PROGRAMN
	$(PYTHON) tb/boot/run_boot.py --binary $(SIM_BOOT)/Vtb_boot --images $(SIM_BOOT)/images \
	    --out $(SIM_BOOT_OUT) --jobs $(SIM_BOOT_JOBS) --plusargs "$(SIM_BOOT_PLUSARGS)" $(SIM_BOOT_RUNS)

$(SIM_BOOT)/Vtb_boot: $(SIM_BOOT_RTL) $(SIM_BOOT_INC) $(wildcard sim/ecp5/*.v) $(SIM_BOOT_DEPENDS)
	mkdir -p $(@D)
	$(SIM_BOOT_VERILATOR) $(SIM_BOOT_PARAMS) --top-module tb_boot -Mdir $(@D)/obj -o ../Vtb_boot \
	    $(SIM_BOOT_RTL) $(sort $(wildcard sim/ecp5/*.v)) $(SIM_BOOT_BENCH)

$(SIM_BOOT)/images/golden.hex: tb/boot/boot_images.py
	$(PYTHON) tb/boot/boot_images.py --out $(@D)
