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

# Design and bench of the sources at both grades
test:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench_140
	signoff run signoff/cyanite_sync_150.toml --only lock,design,bench --out build/signoff/bench_150

model:
	$(PYTHON) model/ber.py

# Memory test with a fault at the last read of each macro, on the RTL with
# the kit's SRAM models. The bad input makes DONE come before the last fail
# bit settles, and the check must then fail.
MBIST_DIR   ?= build/mbist_faults
MBIST_RTL   ?= rtl
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                 RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: mbist_faults mbist_faults_bad

mbist_faults:
	@rm -rf $(MBIST_DIR) && mkdir -p $(MBIST_DIR)
	verilator --binary --timing --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module mbist_fault_tb --Mdir $(MBIST_DIR)/obj -o mbist_fault_tb \
	  $(SRAM_MODELS) $(patsubst rtl/%,$(MBIST_RTL)/%,$(RTL_FILES)) tb/mbist_fault_tb.sv \
	  > $(MBIST_DIR)/build.log 2>&1 || { tail -n 20 $(MBIST_DIR)/build.log; exit 1; }
	$(MBIST_DIR)/obj/mbist_fault_tb > $(MBIST_DIR)/run.log 2>&1; grep -E "^(MBIST|FAIL)" $(MBIST_DIR)/run.log; \
	  grep -qx "MBIST FAULTS PASS" $(MBIST_DIR)/run.log && ! grep -q "^FAIL" $(MBIST_DIR)/run.log

mbist_faults_bad:
	@rm -rf $(MBIST_DIR)_bad && mkdir -p $(MBIST_DIR)_bad && cp -r rtl $(MBIST_DIR)_bad/rtl
	patch -s -d $(MBIST_DIR)_bad -p1 < tests/cases/mbist_early_done.patch
	@! $(MAKE) --no-print-directory mbist_faults MBIST_DIR=$(MBIST_DIR)_bad/run MBIST_RTL=$(MBIST_DIR)_bad/rtl
	@grep -qF "macro 0: PASS 1, fail bits 001" $(MBIST_DIR)_bad/run/run.log
	@echo "mbist_faults failed on its bad input, as it must"

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

-include flow/flow.mk
-include scripts/gate.mk
-include scripts/layout_checks.mk
-include scripts/pins.mk
-include scripts/correlation.mk
-include scripts/spares.mk
-include scripts/power.mk
-include scripts/power_estimate.mk
-include scripts/power_gating.mk
-include scripts/bench.mk
-include scripts/trial.mk
-include scripts/tree.mk
-include scripts/equiv_traceback.mk
-include scripts/equiv_front.mk
-include scripts/equiv_detector.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole sign-off run on the layout of the 150 MHz grade, followed by the
# project's own checks, the clock check on sign-off's own extraction. Every
# step runs even when an earlier one fails; the target fails if any did.
# Releases 1.1 to 1.4 are signed off from the commits that released them
# (README, section Releases).
CONFIG_150  := signoff/cyanite_sync_150.toml
SIGNOFF_OUT := build/signoff/full
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
OWN_CHECKS  := gate_scan gate_xcheck gate_mbist check_em check_clocks check_floorplan check_views \
               check_correlation check_spares

signoff: $(FINAL_GDS) views
	@status=0; failed=""; \
	signoff run $(CONFIG_150) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > build/signoff_full.log 2>&1 || { status=1; failed="signoff"; }; \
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
