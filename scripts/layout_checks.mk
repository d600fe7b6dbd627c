# ---------------------------------------------------------------------------
# layout_checks.mk   Electromigration and clock checks of the layout
# ---------------------------------------------------------------------------

LAYOUT_CHECK_DIR ?= build/layout_checks
SIGNOFF_OUT      ?= build/signoff/full
ODB              ?= build/flow/final/cyanite_sync.odb
SYNTH_NETLIST    ?= build/flow/synth/cyanite_sync.v
SPEF_SLOW        ?=
SPEF_FAST        ?=

OPENROAD_PYTHON  := openroad -no_init -no_splash -threads 4 -exit -python
EM_CHECK         := $(OPENROAD_PYTHON) scripts/check_em.py $(TECH_LEF)
CLOCK_CHECK      := $(OPENROAD_PYTHON) scripts/check_clocks.py

.PHONY: check_em check_clocks check_layout_bad

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Widths and cut counts come from the layout that sign-off solved the drop on
check_em:
	$(EM_CHECK) $(SIGNOFF_OUT)/layout/final.odb $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv

# Each part runs in a session of its own, one corner at a time, and every
# part runs even after another has failed.
check_clocks:
	@status=0; \
	$(CLOCK_CHECK) layout $(ODB) $(SYNTH_NETLIST) || status=1; \
	$(CLOCK_CHECK) slow $(ODB) $(or $(SPEF_SLOW),-) || status=1; \
	$(CLOCK_CHECK) fast $(ODB) $(or $(SPEF_FAST),-) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Grid estimate before routing
# ---------------------------------------------------------------------------

# The drop and supply currents of a placed database at the grade's power,
# fed at the five taps, judged by the electromigration check against the
# same database. Cell power is the timer's own estimate scaled to the power
# target, with the workload's activity where POWER_ACTIVITY names it.
GRID_EM_DB       ?= $(FLOW_DIR)/place/$(TOP).odb
GRID_EM_OUT      ?= build/grid_em
GRID_EM_POWER_MW ?= 136.0
GRID_EM_VOLTS    ?= 1.2
GRID_EM_TAPS     ?= $(FLOW_DIR)/grid/taps.rpt
POWER_ACTIVITY   ?= build/signoff/full/activity/activity.tcl
# Shares of the workload power by kind of cell (mW), from the power check of
# the 1.2 sign-off (runs/budget_1p3.rst): macros, clock tree cells, clock
# gates, flops behind a clock gate and the others, and the logic
GRID_EM_SHARES   ?= sram_2p 22.668 sram_1p 2.910 clock_tree 28.447 clock_gate 0.550 gated_flop 0.176 \
                    flop 59.755 logic 21.510

.PHONY: grid_em

grid_em:
	@mkdir -p $(GRID_EM_OUT)
	@for step in power solve; do \
	  GRID_EM_STEP=$$step GRID_EM_DB=$(GRID_EM_DB) GRID_EM_OUT=$(GRID_EM_OUT) GRID_EM_POWER_MW=$(GRID_EM_POWER_MW) \
	  GRID_EM_VOLTS=$(GRID_EM_VOLTS) GRID_EM_TAPS=$(GRID_EM_TAPS) GRID_EM_SHARES="$(GRID_EM_SHARES)" POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/grid_em.tcl > $(GRID_EM_OUT)/$$step.log 2>&1 || \
	  { tail -n 20 $(GRID_EM_OUT)/$$step.log; exit 1; }; \
	  grep '^grid_em:' $(GRID_EM_OUT)/$$step.log; \
	done
	openroad -no_init -no_splash -threads $(THREADS) -exit -python scripts/check_em.py $(TECH_LEF) $(GRID_EM_DB) \
	  $(GRID_EM_OUT)/VDD.current.csv $(GRID_EM_OUT)/VSS.current.csv | tee $(GRID_EM_OUT)/check_em.log; \
	  exit $${PIPESTATUS[0]}

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Each check must fail on its bad input with the finding that the input
# holds; a crash or a pass fails the target. One current file holds a Metal5
# segment over its limit and nothing else, the other the same segment at 5%
# under it, and the database loses the rule of one trunk net.
check_layout_bad:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@$(EM_CHECK) tests/cases/em_over_limit/layout.def tests/cases/em_over_limit/VDD.current.csv \
	  > $(LAYOUT_CHECK_DIR)/em_bad.log 2>&1; status=$$?; grep '^FAIL' $(LAYOUT_CHECK_DIR)/em_bad.log; \
	  test $$status -eq 1 && test $$(grep -c '^FAIL' $(LAYOUT_CHECK_DIR)/em_bad.log) -eq 1 && \
	  grep -q '^FAIL Metal5 ' $(LAYOUT_CHECK_DIR)/em_bad.log
	@$(EM_CHECK) tests/cases/em_over_limit/layout.def tests/cases/em_thin_margin/VDD.current.csv \
	  > $(LAYOUT_CHECK_DIR)/em_thin.log 2>&1; status=$$?; grep '^FAIL' $(LAYOUT_CHECK_DIR)/em_thin.log; \
	  test $$status -eq 1 && test $$(grep -c '^FAIL' $(LAYOUT_CHECK_DIR)/em_thin.log) -eq 1 && \
	  grep -q '^FAIL Metal5 of VDD: least margin 5.0% .*under the target of 10%' $(LAYOUT_CHECK_DIR)/em_thin.log
	ODB=$(ODB) BAD_DB=$(LAYOUT_CHECK_DIR)/clocks_no_rule.odb \
	  openroad -no_init -no_splash -exit tests/cases/clocks_no_rule.tcl > $(LAYOUT_CHECK_DIR)/clocks_bad_edit.log 2>&1
	@net=$$(sed -n 's/^stripped //p' $(LAYOUT_CHECK_DIR)/clocks_bad_edit.log); \
	  $(CLOCK_CHECK) layout $(LAYOUT_CHECK_DIR)/clocks_no_rule.odb $(SYNTH_NETLIST) \
	  > $(LAYOUT_CHECK_DIR)/clocks_bad.log 2>&1; status=$$?; grep '^FAIL' $(LAYOUT_CHECK_DIR)/clocks_bad.log; \
	  test $$status -eq 1 && test -n "$$net" && grep -qF "FAIL rules: $$net " $(LAYOUT_CHECK_DIR)/clocks_bad.log
	@echo "electromigration and clock checks failed on their bad inputs, as they must"
