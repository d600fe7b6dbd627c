# ---------------------------------------------------------------------------
# power_gating.mk   Clock gating saving of holding registers
# ---------------------------------------------------------------------------

GATING_ESTIMATE ?= $(ESTIMATE_DIR)
GATING_DB       ?= $(ESTIMATE_DB)
GATING_DIR      ?= build/power_gating
GATING_THREADS  ?= 2

.PHONY: power_gating power_gating_bad

# The estimate's activity and power folders are read as they stand, so
# make power_estimate must have run on the same database first
power_gating:
	@mkdir -p $(GATING_DIR)
	GATING_OUT=$(GATING_DIR) GATING_POWER=$(GATING_ESTIMATE)/power GATING_DB=$(GATING_DB) \
	  GATING_SAIF=$(GATING_ESTIMATE)/activity/activity.saif POWER_SCOPE=$(ESTIMATE_SCOPE) \
	  POWER_PERIOD=$(CLOCK_PERIOD) THREADS=$(GATING_THREADS) \
	  openroad -no_init -no_splash -threads $(GATING_THREADS) -exit scripts/power_gating.tcl \
	  > $(GATING_DIR)/registers.log 2>&1 || { tail -n 12 $(GATING_DIR)/registers.log; exit 1; }
	@grep -q '^GATING DONE$$' $(GATING_DIR)/registers.log || { tail -n 12 $(GATING_DIR)/registers.log; exit 1; }
	@grep '^REGISTERS ' $(GATING_DIR)/registers.log
	$(PYTHON) scripts/power_gating.py $(GATING_ESTIMATE)/activity/netlist.v $(GATING_ESTIMATE)/activity/activity.saif \
	  $(GATING_ESTIMATE)/power/instances.tsv $(GATING_DIR)/registers.tsv > $(GATING_DIR)/gating.rst
	@sed -n '1,/^SAVING /p' $(GATING_DIR)/gating.rst

# The bad register table holds one register, so the clock-pin figures do not
# cover the netlist. The script must stop on it; a crash or a table fails
# this target.
power_gating_bad:
	@mkdir -p $(GATING_DIR)
	@$(PYTHON) scripts/power_gating.py $(GATING_ESTIMATE)/activity/netlist.v $(GATING_ESTIMATE)/activity/activity.saif \
	  $(GATING_ESTIMATE)/power/instances.tsv tests/cases/power_gating_bad/registers.tsv > $(GATING_DIR)/bad.log 2>&1; \
	  status=$$?; cat $(GATING_DIR)/bad.log; \
	  test $$status -eq 1 && grep -qE '^power_gating: [0-9]+ flops in the netlist, 1 in ' $(GATING_DIR)/bad.log
	@echo "the gating table failed on its bad register table, as it must"
