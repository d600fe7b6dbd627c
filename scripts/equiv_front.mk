# ---------------------------------------------------------------------------
# equiv_front.mk   Timing recovery against its release 1.4 form
# ---------------------------------------------------------------------------

EQUIV_FRONT_DIR  ?= build/equiv_front
EQUIV_FRONT_RTL  ?= rtl
EQUIV_FRONT_TIME ?= 600
# The release 1.4 sources of record, as folded into rtl/
EQUIV_FRONT_BASE := ecf76cc

.PHONY: equiv_front equiv_front_bad

# The slot invariant is proved from reset first, then the equivalence by
# induction over the registers matched by name, with the invariant assumed.
# A failed, undecided or timed-out proof fails the target.
equiv_front:
	@rm -rf $(EQUIV_FRONT_DIR) && mkdir -p $(EQUIV_FRONT_DIR)
	cp $(EQUIV_FRONT_RTL)/cys_pkg.sv $(EQUIV_FRONT_RTL)/cys_timing_recovery.sv scripts/equiv/timing_recovery_* \
	  $(EQUIV_FRONT_DIR)/
	git show $(EQUIV_FRONT_BASE):rtl/cys_timing_recovery.sv \
	  | sed 's/^module cys_timing_recovery$$/module cys_timing_recovery_1p4/' \
	  > $(EQUIV_FRONT_DIR)/cys_timing_recovery_1p4.sv
	@grep -qx 'module cys_timing_recovery_1p4' $(EQUIV_FRONT_DIR)/cys_timing_recovery_1p4.sv
	cd $(EQUIV_FRONT_DIR) && timeout $(EQUIV_FRONT_TIME) sby -f timing_recovery_invariant.sby > invariant.log 2>&1 \
	  || { tail -n 4 invariant.log; exit 1; }
	@grep -E "DONE \(PASS" $(EQUIV_FRONT_DIR)/invariant.log
	cd $(EQUIV_FRONT_DIR) && timeout $(EQUIV_FRONT_TIME) yosys -q -l equiv.log timing_recovery_equiv.ys > /dev/null 2>&1 \
	  || { grep -E "unproven|ERROR" equiv.log | tail -n 4; exit 1; }
	@grep -E "are proven and 0 are unproven" $(EQUIV_FRONT_DIR)/equiv.log
	@grep -qx "  Equivalence successfully proven!" $(EQUIV_FRONT_DIR)/equiv.log

# Two wrong copies. In the first the rate of the slot after next is taken
# one slot early, which the equivalence must reject while the invariant
# still holds. In the second the one-hot copy leaves reset on slot 1, which
# the invariant proof must reject.
EQUIV_FRONT_BAD := $(EQUIV_FRONT_DIR)_bad

equiv_front_bad:
	@rm -rf $(EQUIV_FRONT_BAD) && mkdir -p $(EQUIV_FRONT_BAD)
	@for fault in rate_slot onehot_reset; do \
	  mkdir -p $(EQUIV_FRONT_BAD)/$$fault && cp -r rtl $(EQUIV_FRONT_BAD)/$$fault/rtl && \
	  patch -s -d $(EQUIV_FRONT_BAD)/$$fault -p1 < tests/cases/equiv_front_$$fault.patch || exit 1; \
	done
	@! $(MAKE) --no-print-directory equiv_front EQUIV_FRONT_DIR=$(EQUIV_FRONT_BAD)/rate_slot/run \
	  EQUIV_FRONT_RTL=$(EQUIV_FRONT_BAD)/rate_slot/rtl > $(EQUIV_FRONT_BAD)/rate_slot.log 2>&1
	@grep -q "DONE (PASS" $(EQUIV_FRONT_BAD)/rate_slot/run/invariant.log
	@grep -E "Found [0-9]+ unproven .equiv cells in 'equiv_status -assert'" $(EQUIV_FRONT_BAD)/rate_slot/run/equiv.log
	@! $(MAKE) --no-print-directory equiv_front EQUIV_FRONT_DIR=$(EQUIV_FRONT_BAD)/onehot_reset/run \
	  EQUIV_FRONT_RTL=$(EQUIV_FRONT_BAD)/onehot_reset/rtl > $(EQUIV_FRONT_BAD)/onehot_reset.log 2>&1
	@grep -E "failed assertion .*timing_recovery_invariant.sv" $(EQUIV_FRONT_BAD)/onehot_reset/run/invariant.log
	@grep -q "DONE (FAIL" $(EQUIV_FRONT_BAD)/onehot_reset/run/invariant.log
	@echo "equiv_front failed on both wrong copies, as it must"
