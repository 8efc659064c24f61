# ============================================================================
# vdev.mk : virtual devices and the host tools' tests against them
# ============================================================================

VDEV        ?= $(BUILD)/vdev
VDEV_JOBS   ?= 2
VDEV_BRIDGE := tb/vdev/rgmii_bridge.sv tb/vdev/udp_bridge.c
VDEV_RUN    := $(PYTHON) tb/vdev/run_vdev.py --vdev $(VDEV) --jobs $(VDEV_JOBS) --stimulus $(SIM_TOP)/b6/stimulus \
               --images $(SIM_BOOT)/images

# The testbenches' own command lines, with the job count of this file
VDEV_TOP_VERILATOR  = $(subst -j $(SIM_TOP_JOBS) ,-j $(VDEV_JOBS) ,$(SIM_TOP_VERILATOR))
VDEV_BOOT_VERILATOR = $(subst -j 3 ,-j $(VDEV_JOBS) ,$(SIM_BOOT_VERILATOR))

# ----------------------------------------------------------------------------
# Devices
# ----------------------------------------------------------------------------
# The spectrometer is the top-level testbench at LOG2_BINS 6 and the update
# device the boot testbench, each with the bridge on its RGMII pins
$(VDEV)/spectrometer/Vtb_top: $(SIM_TOP_RTL) $(SIM_TOP_INC) $(SIM_TOP_PRIMITIVES) $(SIM_TOP_DEPENDS) \
                              $(VDEV_BRIDGE) tb/vdev/vdev_serve.svh mk/vdev.mk
	mkdir -p $(@D)
	$(VDEV_TOP_VERILATOR) -Irtl/fft -Itb/vdev -DTB_BRIDGE $(SIM_TOP_CI_PARAMS) --top-module tb_top \
	    -Mdir $(@D)/obj -o ../Vtb_top $(SIM_TOP_RTL) $(SIM_TOP_PRIMITIVES) $(SIM_TOP_BENCH) $(VDEV_BRIDGE)

$(VDEV)/update/Vtb_boot: $(SIM_BOOT_RTL) $(SIM_BOOT_INC) $(wildcard sim/ecp5/*.v) $(SIM_BOOT_DEPENDS) \
                         $(VDEV_BRIDGE) tb/vdev/vdev_boot.svh mk/vdev.mk
	mkdir -p $(@D)
	$(VDEV_BOOT_VERILATOR) -Itb/vdev -DTB_BRIDGE $(SIM_BOOT_PARAMS) --top-module tb_boot -Mdir $(@D)/obj \
	    -o ../Vtb_boot $(SIM_BOOT_RTL) $(sort $(wildcard sim/ecp5/*.v)) $(SIM_BOOT_BENCH) $(VDEV_BRIDGE)

VDEV_DEVICES := $(VDEV)/spectrometer/Vtb_top $(VDEV)/update/Vtb_boot $(SIM_TOP)/b6/stimulus/stimulus.json \
                $(SIM_BOOT)/images/golden.hex

.PHONY: vdev-build vdev-spectrometer vdev-update

vdev-build: $(VDEV_DEVICES) ## build both virtual devices

vdev-spectrometer: $(VDEV_DEVICES) ## run the virtual spectrometer until interrupted (PORT=21330)
	$(PYTHON) tb/vdev/vdev.py --vdev $(VDEV) --stimulus $(SIM_TOP)/b6/stimulus --port $(or $(PORT),21330) \
	    spectrometer

vdev-update: $(VDEV_DEVICES) ## run the virtual update device until interrupted (PORT=21330)
	$(PYTHON) tb/vdev/vdev.py --vdev $(VDEV) --images $(SIM_BOOT)/images --port $(or $(PORT),21330) update

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
.PHONY: vdev-test vdev-formats vdev-registers

vdev-test: vdev-formats $(VDEV_DEVICES) ## host tools against the virtual devices, with a pass/fail count
	$(VDEV_RUN)

vdev-formats: ## unit tests of the host's packet and file formats against the model's packet writer
	$(PYTHON) -m pytest -q -p no:cacheprovider tb/vdev/test_host_formats.py

# The register cases alone, for the planted faults of the host client
vdev-registers: $(VDEV)/spectrometer/Vtb_top $(SIM_TOP)/b6/stimulus/stimulus.json
	$(VDEV_RUN) replay restart
