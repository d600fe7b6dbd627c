# ---------------------------------------------------------------------------
# bench.mk   Single bench runs and the fixed-rate source
# ---------------------------------------------------------------------------

BENCH_DIR     ?= build/bench_one
BENCH_TB      ?= tb
BENCH_ARGS    ?= +test=workload +period_ns=6.666
BENCH_BAD_DIR ?= build/bench_fixed_rate
BENCH_FILES   := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

.PHONY: bench_one bench_fixed_rate_bad

# One run of the bench on the RTL, built with the options that sign-off uses.
# The memory test bench brings the two-state model of the kit's clock gate,
# whose own model needs the delayed nets of its specify block.
bench_one:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  --top-module cyanite_sync_tb --Mdir $(BENCH_DIR)/obj -o bench \
	  $(SRAM_MODELS) tb/mbist_fault_tb.sv $(RTL_FILES) $(patsubst tb/%,$(BENCH_TB)/%,$(BENCH_FILES)) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }
	$(BENCH_DIR)/obj/bench +verilator+seed+1 $(BENCH_ARGS) > $(BENCH_DIR)/run.log 2>&1; \
	  grep -E "^(FIGURE bits|ERROR|BENCH)" $(BENCH_DIR)/run.log; \
	  grep -qx "BENCH PASS" $(BENCH_DIR)/run.log && ! grep -q "^BENCH FAIL" $(BENCH_DIR)/run.log

# The source of release 1.4 paced every channel at 8.75 Mbeat/s. At 6.666 ns
# the core then starves, and the workload run must fail on its throughput.
bench_fixed_rate_bad:
	@rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR) && cp -r tb $(BENCH_BAD_DIR)/tb
	patch -s -d $(BENCH_BAD_DIR) -p1 < tests/cases/bench_fixed_rate.patch
	@! $(MAKE) --no-print-directory bench_one BENCH_DIR=$(BENCH_BAD_DIR)/run BENCH_TB=$(BENCH_BAD_DIR)/tb \
	  BENCH_ARGS="+test=workload +period_ns=6.666"
	@grep -qE "^ERROR at [0-9.]+ ns: throughput [0-9.]+ bits per 1000 clk cycles is below 995$$" $(BENCH_BAD_DIR)/run/run.log
	@echo "the workload run failed on its throughput with the fixed-rate source, as it must"
