# ---------------------------------------------------------------------------
# spares.mk   Spare cell check and its bad layout
# ---------------------------------------------------------------------------

SPARES_CHECK   := openroad -no_init -no_splash -exit -python scripts/check_spares.py
SPARES_BAD_DIR  = $(FLOW_DIR)/check_spares
# Spare cells that the layout's own changes have taken into use
SPARES_IN_USE  ?= 0

.PHONY: check_spares check_spares_bad

check_spares: $(CHECK_DB)
	$(SPARES_CHECK) $(CHECK_DB) flow/settings.mk --in-use $(SPARES_IN_USE)

# The bad layout has lost one inverter of group 07, and group 00 has moved
# 200 um south. The check must name both; a crash or a pass fails the target.
check_spares_bad: $(CHECK_DB)
	@rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)
	CHECK_DB=$(CHECK_DB) BAD_DB=$(SPARES_BAD_DIR)/bad.odb \
	  openroad -no_init -no_splash -exit tests/cases/spares_bad.tcl > $(SPARES_BAD_DIR)/edit.log 2>&1 || \
	  { tail -n 20 $(SPARES_BAD_DIR)/edit.log; exit 1; }
	@$(SPARES_CHECK) $(SPARES_BAD_DIR)/bad.odb flow/settings.mk --in-use $(SPARES_IN_USE) \
	  > $(SPARES_BAD_DIR)/check.log 2>&1; \
	  status=$$?; grep '^FAIL' $(SPARES_BAD_DIR)/check.log; \
	  test $$status -eq 1 && grep -q '^FAIL spare_07: 3 of 4 sg13g2_inv_1' $(SPARES_BAD_DIR)/check.log && \
	  grep -q '^FAIL spread: a standard cell at .* from every group, over 150 um' $(SPARES_BAD_DIR)/check.log
	@echo "spare check failed on its bad layout, as it must"
