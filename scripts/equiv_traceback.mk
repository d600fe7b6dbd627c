# ---------------------------------------------------------------------------
# equiv_traceback.mk   Traceback engine proved equal to release 1.4
# ---------------------------------------------------------------------------

EQUIV_DIR       ?= build/equiv/traceback
EQUIV_ENGINE    ?= rtl/cys_traceback_engine.sv
EQUIV_BAD_DIR   ?= build/equiv/traceback_bad
EQUIV_REFERENCE := scripts/equiv/cys_traceback_engine_1p4.sv

.PHONY: equiv_traceback equiv_traceback_bad

# Sequential equivalence by eqy, with the registers of both engines matched
# by name and the survivor macro and clock gates as black boxes. Only PASS
# passes: a failed, unknown or timed-out partition fails the target.
equiv_traceback:
	@rm -rf $(EQUIV_DIR) $(EQUIV_DIR).log && mkdir -p $(dir $(EQUIV_DIR))
	EQUIV_GOLD_ENGINE=$(EQUIV_REFERENCE) EQUIV_GATE_ENGINE=$(EQUIV_ENGINE) \
	  timeout 900 eqy -j 2 -d $(EQUIV_DIR) scripts/equiv/traceback_engine.eqy > $(EQUIV_DIR).log 2>&1; \
	  status=$$?; \
	  grep -E "Failed to prove|Could not prove|DONE" $(EQUIV_DIR).log; \
	  echo "partitions proved: $$(grep -c 'Successfully proved equivalence of partition' $(EQUIV_DIR).log)" \
	    "of $$(grep -c '' $(EQUIV_DIR)/partition.list 2>/dev/null)"; \
	  [ $$status -eq 0 ] && [ -e $(EQUIV_DIR)/PASS ] && grep -q "DONE (PASS, rc=0)" $(EQUIV_DIR).log

# The same check on a copy whose lower half is selected by the wrong state.
# It must fail on the result register's partition.
equiv_traceback_bad:
	@rm -rf $(EQUIV_BAD_DIR) && mkdir -p $(EQUIV_BAD_DIR) && cp -r rtl $(EQUIV_BAD_DIR)/rtl
	patch -s -d $(EQUIV_BAD_DIR) -p1 < tests/cases/traceback_lower_half_select.patch
	@! $(MAKE) --no-print-directory equiv_traceback EQUIV_DIR=$(EQUIV_BAD_DIR)/run \
	  EQUIV_ENGINE=$(EQUIV_BAD_DIR)/rtl/cys_traceback_engine.sv
	@grep -q "Failed to prove equivalence of partition cys_traceback_engine.result$$" $(EQUIV_BAD_DIR)/run.log
	@echo "equiv_traceback failed on the wrong lower-half select, as it must"

# Trace loop of each engine in a synthesized netlist, at the slow corner
# without wires (OpenSTA)
TRACE_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: traceback_paths

traceback_paths:
	@test -f $(TRACE_NETLIST) || { echo "traceback_paths: no netlist $(TRACE_NETLIST)"; exit 1; }
	TRACE_NETLIST=$(TRACE_NETLIST) sta -no_init -no_splash -threads 2 -exit scripts/traceback_paths.tcl 2>&1 \
	  | grep -v "^Warning"; exit $${PIPESTATUS[0]}
