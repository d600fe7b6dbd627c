# ---------------------------------------------------------------------------
# power.mk   Sign-off power tables and their bad input
# ---------------------------------------------------------------------------

PYTHON        ?= python3
POWER_SIGNOFF ?= build/signoff/full
POWER_DIR     ?= build/power

.PHONY: power_breakdown power_breakdown_bad

power_breakdown:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/power/instances.tsv \
	  > $(POWER_DIR)/breakdown.rst
	@head -n 20 $(POWER_DIR)/breakdown.rst

# One instance of the bad input matches no rule; the tables must not be
# written. A crash or a pass fails the target.
power_breakdown_bad:
	@mkdir -p $(POWER_DIR)
	@$(PYTHON) scripts/power_breakdown.py tests/cases/power_breakdown_bad/report.json \
	  tests/cases/power_breakdown_bad/instances.tsv tests/cases/power_breakdown_bad/final.v \
	  > $(POWER_DIR)/bad.log 2>&1; status=$$?; cat $(POWER_DIR)/bad.log; \
	  test $$status -eq 1 && grep -q '^power_breakdown: mystery_0 (sg13g2_buf_1) matches no rule' $(POWER_DIR)/bad.log
	@echo "power tables failed on their bad input, as they must"
