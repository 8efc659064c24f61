# ============================================================================
# checks_selftest.mk : known-miss match and coverage gate on crafted inputs
# ============================================================================

.PHONY: known-misses-selftest

known-misses-selftest: ## known-miss signatures on crafted logs and exits, each case must give its verdict
	$(PYTHON) scripts/known_misses_selftest.py
