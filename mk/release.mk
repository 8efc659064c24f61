# ============================================================================
# release.mk : release sign-off sequence and full-length rate run
# ============================================================================

RELEASE      := $(BUILD)/release
RELEASE_JOBS := 3

# mk/sim_top.mk is read after this file, so its lists are used only in
# recipes and recursive variables, and the prerequisites name the folders.
RELEASE_TOP_SOURCES := $(wildcard rtl/*/*.sv rtl/*/*.svh sim/ecp5/*.v tb/top/*.sv tb/top/*.svh) tb/system/mdio_phy_model.sv mk/sim_top.mk

# The sim-top builds use every core (-j 0), the release builds three jobs
# because they share the machine with place and route.
RELEASE_VERILATOR = $(subst -j 0,-j $(RELEASE_JOBS),$(SIM_TOP_VERILATOR))

$(RELEASE)/b%/stimulus/stimulus.json: tb/top/stimulus.py
	$(PYTHON) tb/top/stimulus.py --log2-bins $* --out $(@D) $(if $(filter 10,$*),--samples 2097152)

# ----------------------------------------------------------------------------
# Full-length rate run
# ----------------------------------------------------------------------------
# The counts_saturated scenario at LOG2_BINS 10 and N = 122 (19 to 20 ms of
# device time): the basic flow with full-scale codes at a different rate on
# every input and input 2 clipped for two integrations. The checker compares
# every closing header's counts with the model. scripts/rate_check.py then
# requires at least ten back-to-back integrations that close complete with all
# their data packets, no overrun, one of them with every sample of input 2
# saturated, and the refusal of six planted faults in the capture.
RATE_DIR      := $(RELEASE)/rate
RATE_SCENARIO := counts_saturated

# The wall limit only ends a hung run. The scenario has taken 109 minutes
# and more than 120 beside the other release lanes.
RATE_WALL_LIMIT := 14400

$(RATE_DIR)/Vtb_top: $(RELEASE_TOP_SOURCES) mk/release.mk
	mkdir -p $(@D)
	$(RELEASE_VERILATOR) -Irtl/fft $(SIM_TOP_FULL_PARAMS) --top-module tb_top -Mdir $(@D)/obj -o ../Vtb_top \
	    $(SIM_TOP_RTL) $(SIM_TOP_PRIMITIVES) $(SIM_TOP_BENCH)

.PHONY: release-rate
release-rate: $(RATE_DIR)/Vtb_top $(RELEASE)/b10/stimulus/stimulus.json ## 1 ms integrations back to back at LOG2_BINS 10
	rm -rf $(RATE_DIR)/runs $(RATE_DIR)/record.txt
	start=$$(date +%s); \
	$(SIM_TOP_RUN) --binary $(RATE_DIR)/Vtb_top --stimulus $(RELEASE)/b10/stimulus --out $(RATE_DIR)/runs \
	    --full --jobs 1 --wall-limit $(RATE_WALL_LIMIT) $(RATE_SCENARIO) > $(RATE_DIR)/scenario.log 2>&1; \
	scenario=$$?; \
	wall=$$(( $$(date +%s) - start )); \
	cat $(RATE_DIR)/scenario.log; \
	$(PYTHON) scripts/rate_check.py --capture $(RATE_DIR)/runs/$(RATE_SCENARIO)/capture.txt --log2-bins 10 \
	    --frames 122 --tps 125000 --consecutive 10 --saturated-input 2 \
	    --check-log $(RATE_DIR)/runs/$(RATE_SCENARIO)/check.log --scenario-log $(RATE_DIR)/scenario.log \
	    --scenario-exit $$scenario --wall $$wall --record $(RATE_DIR)/record.txt

# ----------------------------------------------------------------------------
# Bitstreams
# ----------------------------------------------------------------------------
# Every pnr seed also writes its routed configuration (--textcfg), so the
# primary image is packed from the committed seed's own routing once that
# seed's timing has passed; nothing is placed or routed again here.
RELEASE_FULL := $(RELEASE)/full
RELEASE_BITS := $(RELEASE)/bitstreams

.PHONY: release-pack
release-pack: ## pack the primary image from the committed seed's routing, and the golden image
	mkdir -p $(RELEASE_BITS)
	test -f $(RELEASE_FULL)/pnr/seed$(SEED)/routed.config || \
	    { echo "release-pack: no routed configuration of seed $(SEED); run the pnr step first"; exit 1; }
	$(PYTHON) scripts/check_timing.py $(RELEASE_FULL)/pnr/seed$(SEED)/nextpnr.log
	ecppack --compress --spimode fast-read --freq 38.8 --bootaddr 0x000000 \
	    $(RELEASE_FULL)/pnr/seed$(SEED)/routed.config $(RELEASE_BITS)/primary.bit
	test -f $(RELEASE_FULL)/golden/golden.config || \
	    { echo "release-pack: no golden configuration; run the golden step first"; exit 1; }
	ecppack --compress --spimode fast-read --freq 38.8 --bootaddr 0x300000 \
	    $(RELEASE_FULL)/golden/golden.config $(RELEASE_BITS)/golden.bit
	ls -l $(RELEASE_BITS)/primary.bit $(RELEASE_BITS)/golden.bit

# ============================================================================
# Release sequence
# ============================================================================
# Every step runs even when another fails, writes a record whose first line
# is "name: PASS|FAIL figures", and build/release/summary.txt collects them in
# order. The full-size steps of other makefiles run with BUILD=$(RELEASE_FULL),
# so that nothing of theirs is shared with build/. The steps run side by side
# in five lanes: synthesis, place and route and packing; the golden build; the
# rate run; the calibration sweep; and the coverage, netlist and four-state
# checks one after another. The sweep (about two hours) sets the wall time.
RELEASE_STEPS    := $(RELEASE)/steps
RELEASE_PNR_JOBS := 4
RELEASE_LANES    := 5
RELEASE_RECORD    = $(PYTHON) scripts/release_record.py step --name $(1) --record $(RELEASE_STEPS)/$(1).txt
RELEASE_RECORDS  := synth pnr golden release-rate sim-top-cal-full coverage netlist-models netlist-smoke \
                    netlist-smoke-fault four-state four-state-fault release-pack
RELEASE_SUB       = $(MAKE) --no-print-directory
RELEASE_LANE_NAMES := release-lane-pnr release-lane-golden release-lane-rate release-lane-cal release-lane-checks

.PHONY: release $(RELEASE_LANE_NAMES) release-step-synth release-step-pnr release-step-pack

release: ## every full-size sign-off step, five lanes side by side, summary in build/release/summary.txt
	rm -rf $(RELEASE_STEPS) $(RELEASE)/summary.txt
	mkdir -p $(RELEASE_STEPS)
	git rev-parse HEAD > $(RELEASE_STEPS)/commit.txt; git status --porcelain >> $(RELEASE_STEPS)/commit.txt
	date -u +%s > $(RELEASE_STEPS)/start.txt
	$(RELEASE_SUB) -j$(RELEASE_LANES) $(RELEASE_LANE_NAMES) || true
	echo "release wall $$(( $$(date -u +%s) - $$(cat $(RELEASE_STEPS)/start.txt) )) s" > $(RELEASE_STEPS)/wall.txt
	$(PYTHON) scripts/release_record.py summary --out $(RELEASE)/summary.txt \
	    $(addprefix $(RELEASE_STEPS)/,$(addsuffix .txt,$(RELEASE_RECORDS)))

# Lane 1: synthesis, place and route on four seeds, packing
release-lane-pnr:
	$(RELEASE_SUB) release-step-synth
	$(RELEASE_SUB) release-step-pnr
	-$(PYTHON) scripts/placement_png.py $(RELEASE_FULL)/pnr/seed$(SEED)/routed.json $(RELEASE)/placement_seed$(SEED).png \
	    --legend $(RELEASE)/placement_seed$(SEED).txt
	$(RELEASE_SUB) release-step-pack

release-step-synth:
	@echo "=== synth"
	start=$$(date +%s); $(RELEASE_SUB) BUILD=$(RELEASE_FULL) synth > $(RELEASE_STEPS)/synth.log 2>&1; \
	status=$$?; $(call RELEASE_RECORD,synth) --exit $$status --wall $$(( $$(date +%s) - start )) \
	    --log $(RELEASE_STEPS)/synth.log --grep 'LUT4|TRELLIS_FF|DP16KD|MULT18X18D|output register' || true

release-step-pnr:
	@echo "=== pnr, seeds $(SEEDS), timing by scripts/check_timing.py"
	start=$$(date +%s); $(RELEASE_SUB) -j$(RELEASE_PNR_JOBS) BUILD=$(RELEASE_FULL) pnr > $(RELEASE_STEPS)/pnr.log 2>&1; \
	status=$$?; wall=$$(( $$(date +%s) - start )); met=""; missed=""; \
	for seed in $(SEEDS); do \
	    $(PYTHON) scripts/check_timing.py $(RELEASE_FULL)/pnr/seed$$seed/nextpnr.log \
	        > $(RELEASE_STEPS)/timing_seed$$seed.txt 2>&1 && met="$$met $$seed" || missed="$$missed $$seed"; \
	done; \
	committed=no; case " $$met " in *" $(SEED) "*) committed=yes;; esac; \
	others=0; for seed in $$met; do [ $$seed = $(SEED) ] || others=$$((others + 1)); done; \
	rule=1; [ $$status -eq 0 ] && [ $$committed = yes ] && [ $$others -ge 1 ] && rule=0; \
	$(call RELEASE_RECORD,pnr) --exit $$rule --wall $$wall \
	    --extra "every clock met on seeds:$${met:- none}; missed on seeds:$${missed:- none}; the release rule needs seed $(SEED) and one other" \
	    --log $(RELEASE_STEPS)/timing_seed$(SEED).txt --grep '^clock|ERROR' --lines 16 || true

# The golden lane writes golden.config, which the pack step needs, so the
# pack step waits for the golden record.
release-step-pack:
	@echo "=== bitstreams"
	waited=0; while [ ! -f $(RELEASE_STEPS)/golden.txt ] && [ $$waited -lt 7200 ]; do sleep 30; waited=$$((waited + 30)); done
	$(RELEASE_SUB) release-pack > $(RELEASE_STEPS)/release-pack.log 2>&1; \
	status=$$?; $(call RELEASE_RECORD,release-pack) --exit $$status \
	    --log $(RELEASE_STEPS)/release-pack.log --grep '\.bit$$|^clock|ERROR' || true

# Lane 2: golden image
release-lane-golden:
	@echo "=== golden"
	start=$$(date +%s); $(RELEASE_SUB) BUILD=$(RELEASE_FULL) golden > $(RELEASE_STEPS)/golden.log 2>&1 && \
	$(PYTHON) scripts/check_timing.py --golden $(RELEASE_FULL)/golden/nextpnr.log > $(RELEASE_STEPS)/timing_golden.txt 2>&1; \
	status=$$?; $(call RELEASE_RECORD,golden) --exit $$status --wall $$(( $$(date +%s) - start )) \
	    --log $(RELEASE_STEPS)/timing_golden.txt --grep '^clock|ERROR' || true

# Lane 3: full-length rate run
release-lane-rate:
	@echo "=== full-length rate run"
	$(RELEASE_SUB) release-rate > $(RELEASE_STEPS)/release-rate.log 2>&1; \
	test -f $(RATE_DIR)/record.txt && cp $(RATE_DIR)/record.txt $(RELEASE_STEPS)/release-rate.txt || \
	    $(call RELEASE_RECORD,release-rate) --exit 1 --extra "no record: see $(RELEASE_STEPS)/release-rate.log" || true

# Lane 4: full calibration sweep
release-lane-cal:
	@echo "=== full calibration sweep"
	if $(RELEASE_SUB) -n BUILD=$(RELEASE_FULL) sim-top-cal-full > /dev/null 2>&1; then \
	    start=$$(date +%s); $(RELEASE_SUB) BUILD=$(RELEASE_FULL) sim-top-cal-full > $(RELEASE_STEPS)/sim-top-cal-full.log 2>&1; \
	    status=$$?; $(call RELEASE_RECORD,sim-top-cal-full) --exit $$status --wall $$(( $$(date +%s) - start )) \
	        --log $(RELEASE_STEPS)/sim-top-cal-full.log --grep 'PASS|FAIL|passed' || true; \
	else \
	    $(call RELEASE_RECORD,sim-top-cal-full) --exit 1 --extra "no make target sim-top-cal-full" || true; \
	fi

# Lane 5: coverage, netlist smoke test, four-state run, and their planted faults
release-lane-checks:
	@echo "=== coverage, netlist smoke test, four-state run, and their planted faults"
	for check in coverage:$(COVERAGE_DIR) netlist-models:$(NETLIST_MODELS) netlist-smoke:$(NETLIST_DIR) \
	             netlist-smoke-fault:$(NETLIST_DIR)/fault \
	             four-state:$(FOUR_STATE_DIR) four-state-fault:$(FOUR_STATE_DIR)/fault; do \
	    name=$${check%%:*}; folder=$${check#*:}; \
	    rm -f $$folder/record.txt; \
	    $(RELEASE_SUB) $$name > $(RELEASE_STEPS)/$$name.log 2>&1; \
	    test -f $$folder/record.txt && cp $$folder/record.txt $(RELEASE_STEPS)/$$name.txt || \
	        $(call RELEASE_RECORD,$$name) --exit 1 --extra "no record: see $(RELEASE_STEPS)/$$name.log" || true; \
	done
