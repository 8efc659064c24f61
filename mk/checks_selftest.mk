# ============================================================================
# checks_selftest.mk : known-miss match and coverage gate on crafted inputs
# ============================================================================

.PHONY: known-misses-selftest coverage-selftest

known-misses-selftest: ## known-miss signatures on crafted logs and exits, each case must give its verdict
	$(PYTHON) scripts/known_misses_selftest.py

coverage-selftest: ## coverage gate on crafted data, 89% of lines hit must fail and 90% pass
	$(PYTHON) scripts/coverage_report_selftest.py
