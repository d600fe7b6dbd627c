# ---------------------------------------------------------------------------
# power_estimate.mk   Workload power of a flow database before sign-off
# ---------------------------------------------------------------------------

ESTIMATE_DB       ?= build/flow/global_route/cyanite_sync.odb
ESTIMATE_DIR      ?= build/power_estimate
ESTIMATE_CONFIG   ?= signoff/cyanite_sync_150.toml
ESTIMATE_SAIF     ?= $(ESTIMATE_DIR)/activity/activity.saif
ESTIMATE_SCOPE    := TOP/cyanite_sync_tb/dut
# The release 1.3 estimate read about 0.6 mW under its sign-off figure
# (design review, R45). Sign-off's power check needs 95% of the pins
# annotated, and so does the estimate.
ESTIMATE_OFFSET   ?= 0.6
ESTIMATE_ANNOTATE ?= 95
ESTIMATE_THREADS  ?= 2
ESTIMATE_POWER    := openroad -no_init -no_splash -threads $(ESTIMATE_THREADS) -exit scripts/power_workload.tcl

.PHONY: power_estimate power_estimate_activity power_estimate_power power_estimate_bad

# Activity, then power. Each step can also run alone, the second on an
# activity file of an earlier run (ESTIMATE_SAIF).
power_estimate:
	@$(MAKE) --no-print-directory power_estimate_activity
	@$(MAKE) --no-print-directory power_estimate_power

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# The database's netlist runs the bench's workload at the grade's period,
# without cell delays, as in sign-off's power check
power_estimate_activity:
	@mkdir -p $(ESTIMATE_DIR)
	bash scripts/gate_netlist.sh $(ESTIMATE_DB) $(ESTIMATE_DIR)/netlist/cyanite_sync.v
	$(PYTHON) scripts/power_activity.py $(ESTIMATE_DIR)/netlist/cyanite_sync.v $(ESTIMATE_DIR)/activity \
	  --period $(CLOCK_PERIOD) --liberty $(firstword $(TYPICAL_LIBS)) --bench $(DESIGN_JSON) \
	  --jobs $(ESTIMATE_THREADS)

# ---------------------------------------------------------------------------
# Power and budget
# ---------------------------------------------------------------------------

# Typical corner and placement parasitics. The budget file holds the
# estimate against the goal and the tables by group, unit and cell kind.
power_estimate_power:
	@mkdir -p $(ESTIMATE_DIR)/power
	@for step in groups power; do \
	  POWER_STEP=$$step POWER_DB=$(ESTIMATE_DB) POWER_SAIF=$(ESTIMATE_SAIF) POWER_SCOPE=$(ESTIMATE_SCOPE) \
	    POWER_PERIOD=$(CLOCK_PERIOD) POWER_OUT=$(ESTIMATE_DIR)/power THREADS=$(ESTIMATE_THREADS) \
	    $(ESTIMATE_POWER) > $(ESTIMATE_DIR)/power/$$step.log 2>&1 || { tail -n 12 $(ESTIMATE_DIR)/power/$$step.log; exit 1; }; \
	done
	@grep -q '^GROUPS DONE$$' $(ESTIMATE_DIR)/power/groups.log && grep -q '^POWER DONE$$' $(ESTIMATE_DIR)/power/power.log \
	  || { echo "power_estimate: a power session did not finish"; exit 1; }
	@grep -E '^(ANNOTATED|POWER) ' $(ESTIMATE_DIR)/power/power.log
	$(PYTHON) scripts/power_budget.py $(ESTIMATE_DIR)/power/report.json $(ESTIMATE_DIR)/activity/activity.json \
	  $(ESTIMATE_CONFIG) $(ESTIMATE_OFFSET) $(ESTIMATE_ANNOTATE) > $(ESTIMATE_DIR)/budget.rst
	$(PYTHON) scripts/power_breakdown.py $(ESTIMATE_DIR)/power/report.json $(ESTIMATE_DIR)/power/instances.tsv \
	  $(ESTIMATE_DIR)/netlist/cyanite_sync.v >> $(ESTIMATE_DIR)/budget.rst
	@sed -n '1,/^ESTIMATE /p' $(ESTIMATE_DIR)/budget.rst

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The bad activity names the three clock ports alone, so no cell pin is
# annotated. The estimate must stop on it; a crash or a pass fails this target.
power_estimate_bad:
	@rm -rf $(ESTIMATE_DIR)/bad && mkdir -p $(ESTIMATE_DIR)/bad/activity
	@cp tests/cases/power_estimate_bad/activity.json $(ESTIMATE_DIR)/bad/activity/
	@$(MAKE) --no-print-directory power_estimate_power ESTIMATE_DIR=$(ESTIMATE_DIR)/bad \
	  ESTIMATE_SAIF=tests/cases/power_estimate_bad/activity.saif > $(ESTIMATE_DIR)/bad/make.log 2>&1; \
	  status=$$?; cat $(ESTIMATE_DIR)/bad/make.log; \
	  test $$status -ne 0 && grep -qE '^power_budget: [0-9.]+% of pins annotated from the workload, below 95%$$' \
	  $(ESTIMATE_DIR)/bad/make.log
	@echo "the power estimate failed on its bad activity, as it must"
