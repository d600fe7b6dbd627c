# ---------------------------------------------------------------------------
# equiv_detector.mk   Detector arithmetic against its 1.4 form
# ---------------------------------------------------------------------------

EQUIV_DETECTOR_DIR       ?= build/equiv_detector
EQUIV_DETECTOR_RTL       ?= rtl
EQUIV_DETECTOR_CYCLES    ?= 2000000
EQUIV_DETECTOR_TIMEOUT   ?= 600

# The 1.4 form is the detector of the 1.4 sign-off commit, read from git with
# its modules renamed reference_detector*
EQUIV_DETECTOR_RELEASE   := 71e9f3a
EQUIV_DETECTOR_FILES     := cys_detector.sv cys_detector_best.sv cys_detector_booth.sv cys_detector_branch.sv \
                            cys_detector_dot.sv cys_detector_lock.sv cys_detector_phase.sv cys_detector_rotator.sv \
                            cys_detector_select.sv cys_detector_sincos.sv cys_detector_ted.sv

# Proved cases, each a module and its parameters. The dot product is proved
# at the look-ahead's widths alone: at 9 by 8 bits and wider, ABC's iprove
# had not decided after 10 minutes, so those widths are compared on random
# operands below.
EQUIV_DETECTOR_PROOFS    := phase \
                            dot/A_BITS=4/B_BITS=4/SUM_BITS=9/SUBTRACT=0 \
                            dot/A_BITS=4/B_BITS=4/SUM_BITS=9/SUBTRACT=1

EQUIV_DETECTOR_BENCH     := scripts/equiv/dot_compare.sv scripts/equiv/ted_compare.sv scripts/equiv/detector_compare_tb.sv
EQUIV_DETECTOR_SOURCES    = $(EQUIV_DETECTOR_RTL)/cys_pkg.sv $(EQUIV_DETECTOR_RTL)/cys_coeff_pkg.sv \
                            $(addprefix $(EQUIV_DETECTOR_DIR)/reference/,$(EQUIV_DETECTOR_FILES)) $(addprefix $(EQUIV_DETECTOR_RTL)/,$(EQUIV_DETECTOR_FILES))

.PHONY: equiv_detector equiv_detector_bad

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# Every proof and the random comparison run even when one fails; the target
# fails if any did. A proof passes only on UNSATISFIABLE, so a time-out, a
# counterexample or a tool fault fails it.
equiv_detector:
	@rm -rf $(EQUIV_DETECTOR_DIR) && mkdir -p $(EQUIV_DETECTOR_DIR)/reference
	@set -o pipefail; for file in $(EQUIV_DETECTOR_FILES); do \
	  git show $(EQUIV_DETECTOR_RELEASE):rtl/$$file | sed 's/\bcys_detector/reference_detector/g' \
	    > $(EQUIV_DETECTOR_DIR)/reference/$$file || exit 1; \
	done
	@failed=0; \
	for proof in $(EQUIV_DETECTOR_PROOFS); do \
	  name=$${proof//\//_}; \
	  EQUIV_MODULE=$${proof%%/*} EQUIV_PARAMS="$$(echo $${proof#*/} | tr / ' ' | grep = )" \
	  EQUIV_RTL=$(EQUIV_DETECTOR_RTL) EQUIV_REFERENCE=$(EQUIV_DETECTOR_DIR)/reference EQUIV_AIG=$(EQUIV_DETECTOR_DIR)/$$name.aig \
	    yosys -c scripts/equiv/formal.tcl > $(EQUIV_DETECTOR_DIR)/$$name.log 2>&1 \
	  && timeout $(EQUIV_DETECTOR_TIMEOUT) yosys-abc -c "read $(EQUIV_DETECTOR_DIR)/$$name.aig; strash; iprove" \
	    > $(EQUIV_DETECTOR_DIR)/$$name.abc.log 2>&1; \
	  if grep -q "^UNSATISFIABLE" $(EQUIV_DETECTOR_DIR)/$$name.abc.log 2>/dev/null; then \
	    echo "EQUIV PASS $$proof: proved"; \
	  else \
	    echo "EQUIV FAIL $$proof: not proved (see $(EQUIV_DETECTOR_DIR)/$$name.abc.log)"; failed=1; \
	  fi; \
	done; \
	verilator --binary --timing --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module detector_compare_tb --Mdir $(EQUIV_DETECTOR_DIR)/obj -o detector_compare \
	  $(EQUIV_DETECTOR_SOURCES) $(EQUIV_DETECTOR_BENCH) > $(EQUIV_DETECTOR_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DETECTOR_DIR)/build.log; exit 1; }; \
	$(EQUIV_DETECTOR_DIR)/obj/detector_compare +cycles=$(EQUIV_DETECTOR_CYCLES) > $(EQUIV_DETECTOR_DIR)/compare.log 2>&1; \
	grep "^EQUIV" $(EQUIV_DETECTOR_DIR)/compare.log; \
	test "$$(grep -c '^EQUIV PASS' $(EQUIV_DETECTOR_DIR)/compare.log)" -eq 10 || failed=1; \
	! grep -q "^EQUIV FAIL" $(EQUIV_DETECTOR_DIR)/compare.log || failed=1; \
	exit $$failed

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The bad copy adds the two products' correction ones of a digit with an OR
# for the carry, so both proofs of the dot product and every random
# comparison of it must fail, and the phase proof must still pass.
equiv_detector_bad:
	@rm -rf $(EQUIV_DETECTOR_DIR)_bad && mkdir -p $(EQUIV_DETECTOR_DIR)_bad && cp -r rtl $(EQUIV_DETECTOR_DIR)_bad/rtl
	patch -s -d $(EQUIV_DETECTOR_DIR)_bad -p1 < tests/cases/equiv_detector_bad.patch
	@! $(MAKE) --no-print-directory equiv_detector EQUIV_DETECTOR_DIR=$(EQUIV_DETECTOR_DIR)_bad/run EQUIV_DETECTOR_RTL=$(EQUIV_DETECTOR_DIR)_bad/rtl \
	  EQUIV_DETECTOR_CYCLES=100000 > $(EQUIV_DETECTOR_DIR)_bad/make.log 2>&1
	@grep "^EQUIV" $(EQUIV_DETECTOR_DIR)_bad/make.log
	@grep -q "^EQUIV PASS phase: proved" $(EQUIV_DETECTOR_DIR)_bad/make.log
	@test "$$(grep -c '^EQUIV FAIL dot/.*not proved' $(EQUIV_DETECTOR_DIR)_bad/make.log)" -eq 2
	@test "$$(grep -c '^EQUIV FAIL dot A_BITS' $(EQUIV_DETECTOR_DIR)_bad/make.log)" -eq 8
	@echo "equiv_detector failed on its bad copy, as it must"
