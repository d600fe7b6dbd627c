# ---------------------------------------------------------------------------
# trial.mk   Slack by unit and pipeline stage of a stage database
# ---------------------------------------------------------------------------

TRIAL_DB       ?= $(FLOW_DIR)/global_route/$(TOP).odb
TRIAL_OUT      ?= build/trial_paths
TRIAL_STAGES   ?= scripts/trial_stages.txt
TRIAL_THREADS  ?= 4

# The flow stage is the database's folder name. Databases before the clock
# tree are timed on ideal clocks, and those before global routing on the
# placement estimate. A folder that holds slow.spef and fast.spef gives the
# extracted parasitics instead (TRIAL_SPEF= forces the estimate).
TRIAL_STAGE      = $(notdir $(patsubst %/,%,$(dir $(TRIAL_DB))))
TRIAL_PRE_TREE   = floorplan scan grid spares global_place place
TRIAL_PRE_ROUTE  = $(TRIAL_PRE_TREE) cts
TRIAL_TREE     ?= $(if $(filter $(TRIAL_STAGE),$(TRIAL_PRE_TREE)),0,1)
TRIAL_ESTIMATE ?= $(if $(filter $(TRIAL_STAGE),$(TRIAL_PRE_ROUTE)),placement,global_routing)
TRIAL_SPEF     ?= $(if $(wildcard $(dir $(TRIAL_DB))slow.spef),$(patsubst %/,%,$(dir $(TRIAL_DB))))

.PHONY: trial_paths trial_paths_bad

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

# The database is checked here rather than made a prerequisite, so that make
# never rebuilds a flow stage for the analysis
trial_paths:
	@test -f $(TRIAL_DB) || { echo "trial_paths: no database $(TRIAL_DB)"; exit 1; }
	@mkdir -p $(TRIAL_OUT)
	@rm -f $(TRIAL_OUT)/*.rpt $(TRIAL_OUT)/unmatched.txt
	TRIAL_DB=$(TRIAL_DB) TRIAL_OUT=$(TRIAL_OUT) TRIAL_STAGES=$(TRIAL_STAGES) TRIAL_TREE=$(TRIAL_TREE) \
	  TRIAL_ESTIMATE=$(TRIAL_ESTIMATE) TRIAL_SPEF=$(TRIAL_SPEF) THREADS=$(TRIAL_THREADS) \
	  openroad -no_init -no_splash -threads $(TRIAL_THREADS) -exit scripts/trial_paths.tcl \
	  > $(TRIAL_OUT)/trial_paths.log 2>&1; \
	  status=$$?; tail -n 80 $(TRIAL_OUT)/trial_paths.log; exit $$status
	@test -f $(TRIAL_OUT)/cells.rpt

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The bad map names the registers of ring stage R3 as the RTL does, which
# synthesis renames after the ports they feed. The analysis must stop and
# list them; a crash, another error or a pass fails the target.
trial_paths_bad:
	@rm -rf $(TRIAL_OUT)_bad
	@! $(MAKE) --no-print-directory trial_paths TRIAL_STAGES=tests/cases/trial_stages_bad.txt \
	  TRIAL_OUT=$(TRIAL_OUT)_bad > /dev/null 2>&1
	@grep -E "registers match no line of tests/cases/trial_stages_bad.txt" $(TRIAL_OUT)_bad/trial_paths.log
	@grep -qxF 'u_detector.g_phase[0].u_phase.error[0]_reg' $(TRIAL_OUT)_bad/unmatched.txt
	@test ! -f $(TRIAL_OUT)_bad/stages.rpt
	@echo "trial_paths failed on its bad stage map, as it must"

# ---------------------------------------------------------------------------
# 150 MHz trial record
# ---------------------------------------------------------------------------

# Stage table of the global route, tree levels and clock power of the tree
# stage and of the global route, and the two pictures of runs/trial_150.rst
TRIAL_150_OUT ?= build/trial_150
TRIAL_150_NAME ?= trial_150

.PHONY: trial_150

trial_150:
	$(MAKE) --no-print-directory trial_paths TRIAL_DB=$(FLOW_DIR)/global_route/$(TOP).odb TRIAL_OUT=$(TRIAL_150_OUT)/paths
	$(MAKE) --no-print-directory tree_levels TREE_DB=$(FLOW_DIR)/cts/$(TOP).odb TREE_OUT=$(TRIAL_150_OUT)/tree_cts
	$(MAKE) --no-print-directory tree_levels TREE_DB=$(FLOW_DIR)/global_route/$(TOP).odb TREE_OUT=$(TRIAL_150_OUT)/tree_global_route
	openroad -no_init -no_splash -threads $(TRIAL_THREADS) -exit -python scripts/layout_picture.py $(FLOW_DIR)/global_route/$(TOP).odb \
	  runs/layout_$(TRIAL_150_NAME).png signoff/cyanite_sync_150.toml
	$(MAKE) --no-print-directory trial_shift TRIAL_DB=$(FLOW_DIR)/global_route/$(TOP).odb TRIAL_OUT=$(TRIAL_150_OUT)/shift
	openroad -no_init -no_splash -threads $(TRIAL_THREADS) -exit -python scripts/congestion_map.py $(FLOW_DIR)/global_route/$(TOP).odb \
	  runs/congestion_$(TRIAL_150_NAME).png

# Hold of the shift mode, which the flow repairs in its own stage
.PHONY: trial_shift

trial_shift:
	@test -f $(TRIAL_DB) || { echo "trial_shift: no database $(TRIAL_DB)"; exit 1; }
	@mkdir -p $(TRIAL_OUT)
	TRIAL_DB=$(TRIAL_DB) TRIAL_OUT=$(TRIAL_OUT) THREADS=$(TRIAL_THREADS) \
	  openroad -no_init -no_splash -threads $(TRIAL_THREADS) -exit scripts/trial_shift.tcl \
	  > $(TRIAL_OUT)/trial_shift.log 2>&1 || { tail -n 20 $(TRIAL_OUT)/trial_shift.log; exit 1; }
	@cat $(TRIAL_OUT)/shift_hold.rpt
