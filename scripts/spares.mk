# ---------------------------------------------------------------------------
# spares.mk   Spare cell check and its bad layout
# ---------------------------------------------------------------------------

SPARES_CHECK   := openroad -no_init -no_splash -exit -python scripts/check_spares.py
SPARES_BAD_DIR  = $(FLOW_DIR)/check_spares
# Spare cells that the layout's own changes have taken into use
SPARES_IN_USE  ?= 0

.PHONY: check_spares check_spares_bad check_spares_listed check_spares_listed_bad

check_spares: $(CHECK_DB)
	$(SPARES_CHECK) $(CHECK_DB) flow/settings.mk --in-use $(SPARES_IN_USE)

# The bad layout has lost one inverter of group 07 and every control-area
# group, group 00 has moved 200 um south, the obstructions over
# spare_03_nand2_1 are gone (where the flow sets them) and the clock gate of
# group 05 is on another clock net. The check must name each; a crash or a pass fails the target.
check_spares_bad: $(CHECK_DB)
	@rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)
	CHECK_DB=$(CHECK_DB) BAD_DB=$(SPARES_BAD_DIR)/bad.odb \
	  openroad -no_init -no_splash -exit tests/cases/spares_bad.tcl > $(SPARES_BAD_DIR)/edit.log 2>&1 || \
	  { tail -n 20 $(SPARES_BAD_DIR)/edit.log; exit 1; }
	@$(SPARES_CHECK) $(SPARES_BAD_DIR)/bad.odb flow/settings.mk --in-use $(SPARES_IN_USE) \
	  > $(SPARES_BAD_DIR)/check.log 2>&1; \
	  status=$$?; grep '^FAIL' $(SPARES_BAD_DIR)/check.log; \
	  test $$status -eq 1 && grep -q '^FAIL spare_07: 3 of 4 sg13g2_inv_1' $(SPARES_BAD_DIR)/check.log && \
	  grep -q '^FAIL spread: a standard cell at .* from every group, over 150 um' $(SPARES_BAD_DIR)/check.log && \
	  grep -q '^FAIL areas: a control area row point at .* from every group, over 100 um' $(SPARES_BAD_DIR)/check.log && \
	  { test -z "$(SPARE_OBSTRUCTION_LAYER)" || \
	    { grep -q '^FAIL spare_03_nand2_1/A: open on Metal2' $(SPARES_BAD_DIR)/check.log && \
	      grep -q '^FAIL spare_03_nand2_1/B: open on Metal2' $(SPARES_BAD_DIR)/check.log; }; } && \
	  grep -q '^FAIL spare_05_gate/CLK: ' $(SPARES_BAD_DIR)/check.log
	@echo "spare check failed on its bad layout, as it must"

# The check against its listed misses: the FAIL lines that the check gives on
# the global placement of the release 1.5 layout, which tb/pending lists. The
# target passes only when the check ends and fails on exactly those lines, so a
# miss that is not listed, or a listed one that no longer fails, fails it.
SPARES_LISTED     ?= tb/spares_global_place.txt
SPARES_LISTED_DIR  = $(FLOW_DIR)/check_spares_listed

check_spares_listed: $(CHECK_DB)
	@rm -rf $(SPARES_LISTED_DIR) && mkdir -p $(SPARES_LISTED_DIR)
	@$(SPARES_CHECK) $(CHECK_DB) flow/settings.mk --in-use $(SPARES_IN_USE) \
	  > $(SPARES_LISTED_DIR)/check.log 2>&1; \
	  status=$$?; grep -v '^FAIL' $(SPARES_LISTED_DIR)/check.log; \
	  grep -q '^spare check: [0-9]* failures$$' $(SPARES_LISTED_DIR)/check.log && test $$status -le 1 || \
	    { echo "spare check did not end (status $$status)"; exit 1; }; \
	  grep '^FAIL' $(SPARES_LISTED_DIR)/check.log | sort > $(SPARES_LISTED_DIR)/failed.txt; \
	  grep '^FAIL' $(SPARES_LISTED) | sort > $(SPARES_LISTED_DIR)/listed.txt; \
	  comm -23 $(SPARES_LISTED_DIR)/failed.txt $(SPARES_LISTED_DIR)/listed.txt | sed 's/^/not listed: /'; \
	  comm -13 $(SPARES_LISTED_DIR)/failed.txt $(SPARES_LISTED_DIR)/listed.txt | sed 's/^/listed, not failed: /'; \
	  cmp -s $(SPARES_LISTED_DIR)/failed.txt $(SPARES_LISTED_DIR)/listed.txt || exit 1; \
	  sed 's/^/listed miss: /' $(SPARES_LISTED_DIR)/failed.txt

# The same target on the bad layout of check_spares_bad must fail, and name
# the misses that are not listed.
check_spares_listed_bad: check_spares_bad
	@if $(MAKE) --no-print-directory check_spares_listed CHECK_DB=$(SPARES_BAD_DIR)/bad.odb \
	    SPARES_LISTED_DIR=$(SPARES_BAD_DIR)/listed > $(SPARES_BAD_DIR)/listed.log 2>&1; then \
	  cat $(SPARES_BAD_DIR)/listed.log; echo "listed-miss check passed on the bad layout"; exit 1; fi
	@grep '^not listed: \|^listed, not failed: ' $(SPARES_BAD_DIR)/listed.log
	@grep -q '^not listed: FAIL spare_07: 3 of 4 sg13g2_inv_1' $(SPARES_BAD_DIR)/listed.log
	@echo "listed-miss check failed on the bad layout, as it must"

# ---------------------------------------------------------------------------
# Routed sample
# ---------------------------------------------------------------------------

# Detailed route of a window around spare groups of the control area, once
# with the Metal2 obstructions and once without, each judged by the check's
# count of spare input pins that another net's wire covers. With them it must
# be none, and without them the check must name some, or the target fails.
SAMPLE_DB      ?= $(FLOW_DIR)/cts/$(TOP).odb
SAMPLE_WINDOW  ?= 440 40 640 180
SAMPLE_OUT     ?= build/spares_sample
# Three rounds of the detailed router, since its later rounds took over ten
# minutes each on the window
SAMPLE_ITERATIONS ?= 3

.PHONY: spares_route_sample

spares_route_sample: $(SAMPLE_DB)
	@for obstructions in 1 0; do \
	  mkdir -p $(SAMPLE_OUT)/$$obstructions; \
	  SAMPLE_DB=$(SAMPLE_DB) SAMPLE_WINDOW="$(SAMPLE_WINDOW)" SAMPLE_OBSTRUCTIONS=$$obstructions \
	    SAMPLE_OUT=$(SAMPLE_OUT)/$$obstructions SAMPLE_ITERATIONS=$(SAMPLE_ITERATIONS) openroad -no_init -no_splash -threads $(THREADS) -exit \
	    scripts/spares_route_sample.tcl > $(SAMPLE_OUT)/$$obstructions/route.log 2>&1 || \
	    { tail -n 20 $(SAMPLE_OUT)/$$obstructions/route.log; exit 1; }; \
	  grep '^sample:' $(SAMPLE_OUT)/$$obstructions/route.log; \
	  $(SPARES_CHECK) $(SAMPLE_OUT)/$$obstructions/sample.odb flow/settings.mk \
	    > $(SAMPLE_OUT)/$$obstructions/check.log 2>&1; \
	  grep '^wires:' $(SAMPLE_OUT)/$$obstructions/check.log || exit 1; \
	done
	@test $$(grep -c '^FAIL .*: covered by ' $(SAMPLE_OUT)/1/check.log) -eq 0
	@test $$(grep -c '^FAIL .*: covered by ' $(SAMPLE_OUT)/0/check.log) -gt 0
	@grep '^FAIL .*: covered by ' $(SAMPLE_OUT)/0/check.log | head -n 5
	@echo "no spare input pin is covered with the obstructions, and the check names those covered without them"
