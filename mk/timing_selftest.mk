# ============================================================================
# timing_selftest.mk : crafted nextpnr excerpts through the timing checker
# ============================================================================

.PHONY: timing-selftest
timing-selftest: ## check_timing.py on crafted logs, each failing case must fail for its reason
	$(PYTHON) scripts/check_timing_selftest.py
