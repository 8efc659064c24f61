# ============================================================================
# dsp_back.mk : combiner and correlator out-of-context runs
# ============================================================================

# Each unit is placed and routed alone, a third faster than its clock:
# dsp_clk 167 MHz, solver_clk 83.3 MHz and ctrl_clk 66.7 MHz. Run with at
# most -j4, one nextpnr per unit.

DSPBACK_BUILD   := $(BUILD)/dspback/ooc
DSPBACK_SEED    ?= 1
DSPBACK_UNITS   := sideband_combiner science_correlator calibration_correlator coef_bank_manager \
                   calibration_window_reader
DSPBACK_SOURCES := rtl/common/ssb_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
                   rtl/common/cdc_word.sv rtl/common/pipelined_multiplier.sv \
                   $(sort $(wildcard rtl/combiner/*.sv rtl/correlator/*.sv))
DSPBACK_CELLS    = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: dspback-ooc
.SECONDARY: $(DSPBACK_UNITS:%=$(DSPBACK_BUILD)/%.netlist.json) $(DSPBACK_UNITS:%=$(DSPBACK_BUILD)/%.report.json) \
            $(DSPBACK_UNITS:%=$(DSPBACK_BUILD)/%.mapped.json)
dspback-ooc: $(DSPBACK_UNITS:%=$(DSPBACK_BUILD)/%.summary)  ## out-of-context timing of combiner and correlators
	@cat $^

$(DSPBACK_BUILD)/clocks.py:
	mkdir -p $(@D)
	printf 'for name, mhz in (("dsp_clk", 167.0), ("solver_clk", 83.3), ("ctrl_clk", 66.7)):\n    if name in ctx.nets:\n        ctx.addClock(name, mhz)\n' > $@

$(DSPBACK_BUILD)/%.mapped.json: $(DSPBACK_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(DSPBACK_BUILD)/$*.yosys.log \
	  -p "read_slang -v $(DSPBACK_CELLS) $(DSPBACK_SOURCES) --top $*" \
	  -p "synth_ecp5 -top $* -json $@" \
	  -p "tee -q -o $(DSPBACK_BUILD)/$*.stat stat"

# Block RAM output registers, as in the full-size flow. The bank manager and
# the window reader hold no block RAM.
DSPBACK_OUTREG := sideband_combiner science_correlator calibration_correlator

$(DSPBACK_BUILD)/%.netlist.json: $(DSPBACK_BUILD)/%.mapped.json scripts/ebr_outreg.py
	$(PYTHON) scripts/ebr_outreg.py $< $@ --report $(DSPBACK_BUILD)/$*.outreg \
	  --require $(if $(filter $*,$(DSPBACK_OUTREG)),1,0)

$(DSPBACK_BUILD)/%.report.json: $(DSPBACK_BUILD)/%.netlist.json $(DSPBACK_BUILD)/clocks.py
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
	  --seed $(DSPBACK_SEED) --pre-pack $(DSPBACK_BUILD)/clocks.py --json $< \
	  --report $@.partial --log $(DSPBACK_BUILD)/$*.nextpnr.log -q
	mv $@.partial $@

DSPBACK_SUMMARY = import json, sys; r = json.load(open(sys.argv[1])); print(sys.argv[2]); \
  [print("  %-12s %8.2f MHz  (target %.1f)" % (c, v["achieved"], v["constraint"])) for c, v in sorted(r["fmax"].items())]; \
  [print("  %-12s %6d / %d" % (k, r["utilization"][k]["used"], r["utilization"][k]["available"])) \
   for k in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")]

$(DSPBACK_BUILD)/%.summary: $(DSPBACK_BUILD)/%.report.json
	$(PYTHON) -c '$(DSPBACK_SUMMARY)' $< $* > $@
