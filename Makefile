# ---------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
CONFIG      := signoff/cyanite_sync.toml
PYTHON      ?= python3

.PHONY: all test ci model signoff clean

all: gds views

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

test:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	$(PYTHON) model/ber.py

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

-include flow/flow.mk
-include scripts/gate.mk
-include scripts/layout_checks.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole sign-off run on the final layout, then the project's own checks,
# the clock check on sign-off's own extraction. Every step runs even when an
# earlier one fails; the target fails if any did.
SIGNOFF_OUT := build/signoff/full
OWN_CHECKS  := gate_scan gate_xcheck gate_mbist check_em check_clocks check_floorplan

signoff: $(FINAL_GDS)
	@status=0; failed=""; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) > build/signoff_full.log 2>&1 || { status=1; failed="signoff"; }; \
	tail -n 60 build/signoff_full.log; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_DB=$(FINAL_DB) \
	    SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "failed:$${failed:- none}"; exit $$status

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci:
	bash .ci/checks

clean:
	rm -rf build/flow build/signoff
