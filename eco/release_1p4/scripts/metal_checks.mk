# ---------------------------------------------------------------------------
# metal_checks.mk   Own checks on the metal-only ECO layout
# ---------------------------------------------------------------------------

# Appended to a make call of an own check, METAL_CHECK_ARGS takes it to the
# ECO's final layout and its whole sign-off run. The views and the bad-input
# folders are the ECO's own. -o keeps make from tracing the ECO's final
# database back through the block's stages.
METAL_DIR         ?= build/metal
METAL_SIGNOFF_OUT ?= build/signoff/metal
METAL_CHECK_DB     = $(METAL_DIR)/final/$(TOP).odb
METAL_CHECK_GDS    = $(METAL_DIR)/final/$(TOP).gds

# The BUS_ERROR flop joins the pclk chain, which grows from 737 to 738. ID
# reads 0x43590002 and CTRL resets to 0. 34 spare gates and buffers and one
# spare flop are in use.
METAL_SCAN_LENGTHS := 1369,1369,1370,1369,1369,1370,282,738
METAL_ID           := 43590002
METAL_CTRL         := 00000000
METAL_SPARES       := 35

METAL_CHECK_ARGS = FLOW_DIR=$(METAL_DIR) -o $(METAL_CHECK_DB) -o $(METAL_CHECK_GDS) \
                   CHECK_DB=$(METAL_CHECK_DB) ODB=$(METAL_CHECK_DB) GATE_DB=$(METAL_CHECK_DB) \
                   NETLIST=$(METAL_DIR)/final/$(TOP).v SYNTH_NETLIST=$(METAL_DIR)/synth/$(TOP).v \
                   SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) VIEW_SIGNOFF=$(METAL_SIGNOFF_OUT) \
                   VIEW_CONFIG=signoff/$(TOP)_metal.toml \
                   SPEF_SLOW=$(METAL_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
                   SPEF_FAST=$(METAL_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
                   CORRELATION_SUMMARY=$(METAL_DIR)/final/summary.rpt \
                   CORRELATION_REPORT=$(METAL_SIGNOFF_OUT)/report.json \
                   GATE_DIR=$(METAL_DIR)/gate LAYOUT_CHECK_DIR=$(METAL_DIR)/layout_checks \
                   CORRELATION_DIR=$(METAL_DIR)/correlation \
                   GATE_SCAN_LENGTHS=$(METAL_SCAN_LENGTHS) GATE_ID=$(METAL_ID) GATE_CTRL=$(METAL_CTRL) \
                   SPARES_IN_USE=$(METAL_SPARES)

.PHONY: metal_checks

# Every own check on the ECO layout, each run even after another has failed
metal_checks:
	@status=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check (metal)"; \
	  $(MAKE) --no-print-directory $$check $(METAL_CHECK_ARGS) || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "failed (metal):$${failed:- none}"; exit $$status
