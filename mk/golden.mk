# ============================================================================
# golden.mk : golden image synthesis, place and route, and packing
# ============================================================================

GOLDEN_DIR := $(BUILD)/golden
GOLDEN_RTL := rtl/common/ssb_pkg.sv \
              rtl/net/net_pkg.sv \
              rtl/system/system_pkg.sv \
              rtl/common/sync_bit.sv \
              rtl/common/reset_sync.sv \
              rtl/common/lamp_stretch.sv \
              rtl/common/cdc_word.sv \
              rtl/net/net_rgmii_rx.sv \
              rtl/net/net_rx_fifo.sv \
              rtl/net/net_rx_parse.sv \
              rtl/net/net_dest_table.sv \
              rtl/net/net_reg_service.sv \
              rtl/net/net_reg_master.sv \
              rtl/net/net_registers.sv \
              rtl/net/net_reset_drops.sv \
              rtl/net/net_tx.sv \
              rtl/net/net_link.sv \
              rtl/system/clock_activity.sv \
              rtl/system/reset_control.sv \
              rtl/system/system_registers.sv \
              rtl/system/flash_updater.sv \
              rtl/system/mdio_master.sv \
              rtl/system/phy_management.sv \
              rtl/top/ssb_clocks.sv \
              rtl/top/rgmii_io.sv \
              rtl/top/ssb_golden_top.sv
GOLDEN_LPF  := constraints/spectrometer.lpf
GOLDEN_SEED ?= 1

.PHONY: golden
golden: $(GOLDEN_DIR)/golden.bit  ## synthesize, place, route and pack the golden image

# Synthesis
$(GOLDEN_DIR)/golden.json: $(GOLDEN_RTL) mk/golden.mk
	mkdir -p $(GOLDEN_DIR)
	yosys -q -l $(GOLDEN_DIR)/yosys.log -p " \
	    read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes \
	        $(GOLDEN_RTL) --top ssb_golden_top; \
	    synth_ecp5 -top ssb_golden_top -json $@; \
	    tee -q -o $(GOLDEN_DIR)/utilization.txt stat"

# Place and route
$(GOLDEN_DIR)/golden.config: $(GOLDEN_DIR)/golden.json $(GOLDEN_LPF)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed $(GOLDEN_SEED) \
	    --json $< --lpf $(GOLDEN_LPF) --textcfg $@.partial \
	    --report $(GOLDEN_DIR)/report.json --log $(GOLDEN_DIR)/nextpnr.log
	mv $@.partial $@

# Bitstream
# The golden image sits at 0x000000 and reloads into the primary image at
# 0x300000 when PROGRAMN is pulled. The primary is packed the same way with
# --bootaddr 0x000000.
$(GOLDEN_DIR)/golden.bit: $(GOLDEN_DIR)/golden.config
	ecppack --compress --spimode fast-read --freq 38.8 --bootaddr 0x300000 $< $@

# Jump sector
# The last 256 bytes of the flash hold a jump bitstream to 0x000000, in the
# form Project Trellis generates for a golden image jump: dummy bytes, the
# preamble, a control register write and JUMP (0x7E) with the read opcode (0x03)
# and the address. ecpmulti takes no golden address of zero, so the bytes are
# written here. The sector is programmed at commissioning with the golden
# image, since the flash updater refuses it.
.PHONY: golden-jump
golden-jump: $(GOLDEN_DIR)/jump_sector.bin  ## jump sector for 0xFF0000, a jump to the golden image

$(GOLDEN_DIR)/jump_sector.bin: mk/golden.mk
	mkdir -p $(GOLDEN_DIR)
	$(PYTHON) -c "import sys; \
	    jump = bytes([0xFF] * 16 + [0xFF, 0xFF, 0xBD, 0xB3] + [0xFF] * 4 \
	                 + [0x22] + [0x00] * 7 + [0x7E, 0x00, 0x00, 0x00, 0x03, 0x00, 0x00, 0x00] + [0xFF] * 18); \
	    sector = bytes([0xFF] * 0xFF00) + jump; \
	    sys.stdout.buffer.write(sector + bytes([0xFF] * (0x10000 - len(sector))))" > $@

# ============================================================================
# System block, flash updater and reset controller out of context
# ============================================================================

SYSTEM_OOC := $(BUILD)/system/ooc
SYSTEM_RTL := rtl/common/ssb_pkg.sv \
              rtl/system/system_pkg.sv \
              rtl/common/sync_bit.sv \
              rtl/common/reset_sync.sv \
              rtl/system/clock_activity.sv \
              rtl/system/reset_control.sv \
              rtl/system/system_registers.sv \
              rtl/system/flash_updater.sv \
              rtl/system/mdio_master.sv \
              rtl/system/phy_management.sv

.PHONY: system-ooc
system-ooc: $(SYSTEM_OOC)/system_registers.report.json \
            $(SYSTEM_OOC)/flash_updater.report.json \
            $(SYSTEM_OOC)/reset_control.report.json \
            $(SYSTEM_OOC)/phy_management.report.json  ## time the system units alone
	grep -H -E 'Max frequency|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:' $(SYSTEM_OOC)/*.nextpnr.log | sed 's/Info: //'

$(SYSTEM_OOC)/%.synth.json: $(SYSTEM_RTL) mk/golden.mk
	mkdir -p $(SYSTEM_OOC)
	yosys -q -l $(SYSTEM_OOC)/$*.yosys.log -p " \
	    read_slang $(SYSTEM_RTL) --top $*; \
	    synth_ecp5 -top $* -json $@"

# The ctrl_clk units are timed at 50 MHz and a third. The reset controller
# also holds flip-flops in the 125 MHz domains, so it is timed at 167 MHz.
$(SYSTEM_OOC)/%.report.json: $(SYSTEM_OOC)/%.synth.json
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static --seed 1 \
	    --freq $(if $(filter reset_control,$*),167,66.7) --json $< \
	    --report $@.partial --log $(SYSTEM_OOC)/$*.nextpnr.log > /dev/null
	mv $@.partial $@
