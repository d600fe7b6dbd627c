# ---------------------------------------------------------------------------
# correlation.mk   Flow against sign-off setup slack check
# ---------------------------------------------------------------------------

PYTHON              ?= python3
CORRELATION_DIR     ?= build/correlation
CORRELATION_SUMMARY ?= build/flow/final/summary.rpt
CORRELATION_REPORT  ?= build/signoff/full/report.json
CORRELATION_CHECK   := $(PYTHON) scripts/check_correlation.py

.PHONY: check_correlation check_correlation_bad

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

check_correlation:
	$(CORRELATION_CHECK) $(CORRELATION_SUMMARY) $(CORRELATION_REPORT)

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The 1.2 final summary on the kit's Liberty reads -0.051 ns against
# sign-off's +0.158 ns. The check must fail on it with that gap; a crash or
# a pass fails the target.
check_correlation_bad:
	@mkdir -p $(CORRELATION_DIR)
	@$(CORRELATION_CHECK) tests/cases/correlation_bad/summary.rpt tests/cases/correlation_bad/report.json \
	  > $(CORRELATION_DIR)/bad.log 2>&1; status=$$?; cat $(CORRELATION_DIR)/bad.log; \
	  test $$status -eq 1 && grep -q '^FAIL setup at slow: flow -0.051 ns, sign-off 0.158 ns, gap -0.209 ns' \
	  $(CORRELATION_DIR)/bad.log
	@echo "correlation check failed on its bad input, as it must"
