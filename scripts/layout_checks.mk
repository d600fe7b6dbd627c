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
