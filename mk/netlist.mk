# ============================================================================
# netlist.mk : netlist smoke test and four-state run of Yosys output
# ============================================================================

# Both checks build the CI size of the top, with the parameters tb_top sets
NETLIST_PARAMETERS := LOG2_BINS=6 N_MIN_FRAMES=4 TICKS_PER_SECOND=12500 POR_LOG2=10 LOG2_PPS_WAIT=17
NETLIST_PARAMETERS += LAMP_HOLD_CYCLES=16 PHY_RESET_CYCLES=256 PHY_WAIT_CYCLES=512 PHY_POLL_CYCLES=8192
NETLIST_SLANG      := $(addprefix -G ,$(NETLIST_PARAMETERS))
NETLIST_RTL_FILES  := $(wildcard rtl/*/*.sv rtl/*/*.svh)
NETLIST_CELLS      := $$(yosys-config --datdir)/ecp5

# ----------------------------------------------------------------------------
# Smoke test of the synthesized netlist
# ----------------------------------------------------------------------------
NETLIST_DIR := $(BUILD)/release/netlist

# Synthesis and the output-register rewrite as in mk/synth.mk, then written
# as Verilog under another name so that tb/netlist/ssb_top_shell.sv can stand
# in for ssb_top
$(NETLIST_DIR)/ssb_top_netlist.v: $(NETLIST_RTL_FILES) scripts/ebr_outreg.py mk/netlist.mk
	mkdir -p $(@D)
	yosys -q -l $(NETLIST_DIR)/yosys.log -p "$(YOSYS_READ) $(NETLIST_SLANG); \
	    synth_ecp5 -top $(TOP) -nowidelut; tee -q -o $(NETLIST_DIR)/ssb_top.stat stat; \
	    write_json $(NETLIST_DIR)/ssb_top.mapped.json"
	$(PYTHON) scripts/ebr_outreg.py $(NETLIST_DIR)/ssb_top.mapped.json $(NETLIST_DIR)/ssb_top.json \
	    --report $(NETLIST_DIR)/ssb_top.outreg --require 1
	yosys -q -l $(NETLIST_DIR)/yosys_write.log -p "read_json $(NETLIST_DIR)/ssb_top.json; \
	    rename $(TOP) ssb_top_netlist; write_verilog -noattr $@.partial"
	mv $@.partial $@

# The netlist build leaves out every tb_top path into the DUT (TB_NETLIST).
# The logic, carry and LUT RAM cells come from the Yosys installation
# (common_sim.vh and ccu2c_sim.vh, which cells_sim.v includes), the tristate
# buffer of programn_out from its gate library, the PLL, clock and I/O
# primitives from sim/ecp5. Yosys installs the block RAM as a shell without
# contents and no multiplier at all, so cells_sim.v itself is not read and
# both come from tb/netlist.
NETLIST_BENCH_SOURCES := $(wildcard sim/ecp5/*.v tb/top/*.sv tb/top/*.svh tb/netlist/*.v tb/netlist/*.sv) mk/sim_top.mk
NETLIST_VERILATE = $(RELEASE_VERILATOR) -Wno-fatal -DTB_NETLIST $(foreach p,$(NETLIST_PARAMETERS),-DNETLIST_$(p)) \
                   -I$(NETLIST_CELLS) $(SIM_TOP_CI_PARAMS) --top-module tb_top

$(NETLIST_DIR)/%/Vtb_top: $(NETLIST_DIR)/%/ssb_top_netlist.v $(NETLIST_BENCH_SOURCES) mk/netlist.mk
	$(NETLIST_VERILATE) -Mdir $(@D)/obj -o ../Vtb_top $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh \
	    $(NETLIST_CELLS)/../simcells.v $(SIM_TOP_PRIMITIVES) tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v $< \
	    tb/netlist/ssb_top_shell.sv $(SIM_TOP_BENCH)

# Models of tb/netlist against plain RTL, mapped by the same synth_ecp5
NETLIST_MODELS := $(NETLIST_DIR)/models

$(NETLIST_MODELS)/mapped.v: tb/netlist/model_check.sv rtl/common/pipelined_multiplier.sv scripts/ebr_outreg.py mk/netlist.mk
	mkdir -p $(@D)
	for top in model_memories model_multipliers; do \
	    yosys -q -l $(@D)/$$top.log -p "read_slang -v $(NETLIST_CELLS)/cells_bb.v --empty-blackboxes \
	        rtl/common/pipelined_multiplier.sv tb/netlist/model_check.sv --top $$top; synth_ecp5 -top $$top -nowidelut; \
	        write_json $(@D)/$$top.mapped.json" || exit 1; \
	    $(PYTHON) scripts/ebr_outreg.py $(@D)/$$top.mapped.json $(@D)/$$top.json --report $(@D)/$$top.outreg || exit 1; \
	    yosys -q -p "read_json $(@D)/$$top.json; rename $$top $${top}_net; write_verilog -noattr $(@D)/$$top.v" || exit 1; \
	done
	cat $(@D)/model_memories.v $(@D)/model_multipliers.v > $@

$(NETLIST_MODELS)/Vtb_models: $(NETLIST_MODELS)/mapped.v tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v
	$(RELEASE_VERILATOR) -Wno-fatal -I$(NETLIST_CELLS) --top-module tb_models -Mdir $(@D)/obj -o ../Vtb_models \
	    $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v \
	    rtl/common/pipelined_multiplier.sv tb/netlist/model_check.sv $<

# DP16KD cells of model_memories, which Yosys names after their memories
# (dual_clock.0.0), and how many of their ports must move into the output
# register
NETLIST_OUTREG_EXPECT := --rewrite 'dual_clock\..*=1' --rewrite 'dual_narrow\..*=1' --rewrite 'both_ports\..*=2' \
                         --rewrite 'read_enabled\..*=1' --keep 'held\..*' --keep 'tapped\..*' --keep 'checked\..*' \
                         --keep 'crossed\..*' --keep 'cleared\..*' --keep 'preset\..*' --keep 'ram_reset\..*' \
                         --keep 'falling\..*' --keep 'wide_registered\..*' --keep 'wide\..*' --keep 'wide_cleared\..*' --keep 'middle\..*' \
                         --keep 'narrow\..*'

.PHONY: netlist-models
netlist-models: $(NETLIST_MODELS)/Vtb_models ## block RAM and multiplier models of the netlist run against RTL
	$(PYTHON) scripts/check_outreg.py --report $(NETLIST_MODELS)/model_memories.outreg --module model_memories \
	    --before $(NETLIST_MODELS)/model_memories.mapped.json --after $(NETLIST_MODELS)/model_memories.json \
	    $(NETLIST_OUTREG_EXPECT) > $(NETLIST_MODELS)/run.log 2>&1; check=$$?; \
	$< >> $(NETLIST_MODELS)/run.log 2>&1; status=$$?; cat $(NETLIST_MODELS)/run.log; \
	if [ $$check -ne 0 ]; then status=$$check; fi; \
	$(PYTHON) scripts/release_record.py step --name netlist-models --exit $$status --log $(NETLIST_MODELS)/run.log \
	    --grep 'tb_models|check_outreg' --record $(NETLIST_MODELS)/record.txt

$(NETLIST_DIR)/good/ssb_top_netlist.v: $(NETLIST_DIR)/ssb_top_netlist.v
	mkdir -p $(@D)
	cp $< $@

# Planted fault: one INITVAL row of the split twiddle ROM of FFT 0 complemented
$(NETLIST_DIR)/fault/ssb_top_netlist.v: $(NETLIST_DIR)/ssb_top_netlist.v scripts/release_faults.py
	mkdir -p $(@D)
	$(PYTHON) scripts/release_faults.py rom $< $@

# The basic scenario and its checker, the checker's self-test and its
# refusal of a corrupted capture, as in sim-top
NETLIST_RUN = $(SIM_TOP_RUN) --binary $(NETLIST_DIR)/$(1)/Vtb_top --stimulus $(BUILD)/release/b6/stimulus \
              --out $(NETLIST_DIR)/$(1)/runs --jobs 1 --wall-limit 14400 basic > $(NETLIST_DIR)/$(1)/scenario.log 2>&1

.PHONY: netlist-smoke netlist-smoke-fault
netlist-smoke: $(NETLIST_DIR)/good/Vtb_top $(BUILD)/release/b6/stimulus/stimulus.json ## basic scenario on the synthesized netlist
	rm -rf $(NETLIST_DIR)/good/runs $(NETLIST_DIR)/record.txt
	$(MAKE) --no-print-directory netlist-models
	start=$$(date +%s); $(call NETLIST_RUN,good); status=$$?; wall=$$(( $$(date +%s) - start )); \
	cat $(NETLIST_DIR)/good/scenario.log; \
	$(PYTHON) scripts/release_record.py scenario --name netlist-smoke --log $(NETLIST_DIR)/good/scenario.log \
	    --check $(NETLIST_DIR)/good/runs/basic/check.log --exit $$status --wall $$wall \
	    --extra "netlist: $$(grep -E ' cells$$|LUT4|TRELLIS_FF|DP16KD|MULT18X18D' $(NETLIST_DIR)/ssb_top.stat | tr -s ' ' | paste -sd, -)" \
	    --record $(NETLIST_DIR)/record.txt

# Must fail: the record says whether the checker refused the faulty netlist
netlist-smoke-fault: $(NETLIST_DIR)/fault/Vtb_top $(BUILD)/release/b6/stimulus/stimulus.json ## planted netlist fault, must be caught
	rm -rf $(NETLIST_DIR)/fault/runs
	$(call NETLIST_RUN,fault); status=$$?; cat $(NETLIST_DIR)/fault/scenario.log; \
	$(PYTHON) scripts/release_record.py scenario --name netlist-smoke-fault --expect-fail \
	    --log $(NETLIST_DIR)/fault/scenario.log --check $(NETLIST_DIR)/fault/runs/basic/check.log --exit $$status \
	    --extra "$$(cat $(NETLIST_DIR)/fault/fault.txt)" --record $(NETLIST_DIR)/fault/record.txt

# ----------------------------------------------------------------------------
# Four-state run of the elaborated design in Icarus
# ----------------------------------------------------------------------------
FOUR_STATE_DIR   := $(BUILD)/release/four_state
FOUR_STATE_BENCH := tb/xcheck/tb_four_state.sv

# Elaborated by read_slang and written back as plain Verilog, which Icarus
# reads although it cannot read the SystemVerilog. write_verilog leaves the
# bitwise multiplexer as a cell instance, so bwmuxmap turns it into logic.
FOUR_STATE_WRITE = yosys -q -l $(@D)/yosys.log -p "read_slang -v $(NETLIST_CELLS)/cells_bb.v --empty-blackboxes \
                   -I rtl/fft $(1) --top ssb_top $(NETLIST_SLANG); proc; opt_clean; bwmuxmap; \
                   write_verilog -noattr $@.partial"

$(FOUR_STATE_DIR)/good/ssb_top.v: $(NETLIST_RTL_FILES) mk/netlist.mk
	mkdir -p $(@D)
	$(call FOUR_STATE_WRITE,$(DESIGN_RTL))
	mv $@.partial $@

# Planted fault: the heartbeat counter behind led[3] without its reset
$(FOUR_STATE_DIR)/fault/ssb_top.v: $(NETLIST_RTL_FILES) scripts/release_faults.py mk/netlist.mk
	mkdir -p $(@D)
	$(PYTHON) scripts/release_faults.py reset rtl/top/ssb_top.sv $(@D)/ssb_top.sv
	$(call FOUR_STATE_WRITE,$(filter-out rtl/top/ssb_top.sv,$(DESIGN_RTL)) $(@D)/ssb_top.sv)
	mv $@.partial $@

$(FOUR_STATE_DIR)/%/tb_four_state.vvp: $(FOUR_STATE_DIR)/%/ssb_top.v $(FOUR_STATE_BENCH) $(wildcard sim/ecp5/*.v) tb/netlist/MULT18X18D.v
	iverilog -g2012 -o $@ -s tb_four_state $(FOUR_STATE_BENCH) $< $(SIM_TOP_PRIMITIVES) tb/netlist/MULT18X18D.v

.PHONY: four-state four-state-fault
four-state: $(FOUR_STATE_DIR)/good/tb_four_state.vvp ## no x or z on a control output after reset (Icarus)
	vvp -n $< > $(FOUR_STATE_DIR)/good/run.log 2>&1; status=$$?; cat $(FOUR_STATE_DIR)/good/run.log; \
	$(PYTHON) scripts/release_record.py four-state --name four-state --log $(FOUR_STATE_DIR)/good/run.log \
	    --exit $$status --record $(FOUR_STATE_DIR)/record.txt

four-state-fault: $(FOUR_STATE_DIR)/fault/tb_four_state.vvp ## planted missing reset, must be caught
	vvp -n $< > $(FOUR_STATE_DIR)/fault/run.log 2>&1; status=$$?; cat $(FOUR_STATE_DIR)/fault/run.log; \
	$(PYTHON) scripts/release_record.py four-state --name four-state-fault --expect-fail \
	    --log $(FOUR_STATE_DIR)/fault/run.log --exit $$status --extra "$$(cat $(FOUR_STATE_DIR)/fault/fault.txt)" \
	    --record $(FOUR_STATE_DIR)/fault/record.txt
