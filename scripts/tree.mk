# ---------------------------------------------------------------------------
# tree.mk   clk tree level budget and clock power
# ---------------------------------------------------------------------------

TREE_DB           ?= build/flow/cts/cyanite_sync.odb
TREE_OUT          ?= build/tree
TREE_BUDGET       ?= scripts/tree_budget.txt
TREE_SPEF_SLOW    ?=
TREE_SPEF_FAST    ?=
TREE_SPEF_TYPICAL ?=
POWER_ACTIVITY    ?= build/signoff/full/activity/activity.tcl
TREE_LEVELS       := openroad -no_init -no_splash -threads 4 -exit scripts/tree_levels.tcl

export TREE_DB TREE_OUT TREE_BUDGET TREE_SPEF_SLOW TREE_SPEF_FAST TREE_SPEF_TYPICAL POWER_ACTIVITY

.PHONY: tree_levels tree_levels_bad tree_levels_late_bad

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# One session for each corner and one for hold in the shift mode, then the
# report. Without SPEF files the parasitics are the placement estimate, as in
# the clock check. A level over its budget, a late group short of its
# lateness or a link into one that misses hold is marked in the report and
# does not fail the target; a missing or unread input does. Where no
# sign-off activity file is at hand, POWER_ACTIVITY=none gives the clock
# power with every clock gate enabled.
tree_levels:
	@mkdir -p $(TREE_OUT)
	@for step in slow fast shift typical report; do \
	  TREE_STEP=$$step $(TREE_LEVELS) > $(TREE_OUT)/$$step.log 2>&1 || { tail -n 12 $(TREE_OUT)/$$step.log; exit 1; }; \
	done
	@cat $(TREE_OUT)/tree_levels.rpt

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The bad budget has no line for the leaf level. The target must fail on it
# at its first step and name the level; a crash or a pass fails this one.
tree_levels_bad:
	@rm -rf $(TREE_OUT)/bad && mkdir -p $(TREE_OUT)/bad
	@$(MAKE) --no-print-directory tree_levels TREE_OUT=$(TREE_OUT)/bad TREE_BUDGET=tests/cases/tree_budget_bad.txt \
	  > $(TREE_OUT)/bad/make.log 2>&1; status=$$?; cat $(TREE_OUT)/bad/make.log; \
	  test $$status -ne 0 && grep -q '^tree_levels: tests/cases/tree_budget_bad.txt: no line for level leaf' \
	  $(TREE_OUT)/bad/slow.log
	@echo "tree levels failed on their bad budget, as they must"

# The bad late groups hold a group whose patterns match no register. The
# target must fail on it at its first step and name the group.
tree_levels_late_bad:
	@rm -rf $(TREE_OUT)/late_bad && mkdir -p $(TREE_OUT)/late_bad
	@$(MAKE) --no-print-directory tree_levels TREE_OUT=$(TREE_OUT)/late_bad \
	  LATE_CLOCK_GROUPS="$$(grep -v '^#' tests/cases/late_groups_bad.txt | tr '\n' ' ')" \
	  > $(TREE_OUT)/late_bad/make.log 2>&1; status=$$?; cat $(TREE_OUT)/late_bad/make.log; \
	  test $$status -ne 0 && grep -q '^tree_levels: late group stage16 matches no clk register' \
	  $(TREE_OUT)/late_bad/slow.log
	@echo "tree levels failed on their bad late groups, as they must"
