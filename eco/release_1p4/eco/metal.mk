# ---------------------------------------------------------------------------
# metal.mk   Release 1.4 metal-only ECO on the 1.3 layout
# ---------------------------------------------------------------------------

METAL_DIR     := build/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_SYNTH   := $(METAL_DIR)/synth/$(TOP).v
METAL_DESIGN  := eco/metal_design.json
METAL_PATCHES := eco/metal_rtl.patch eco/metal_model.patch $(wildcard eco/metal_bench.patch)
METAL_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py)
METAL_STAMP    = $(METAL_DIR)/stamps/$(1).md5
METAL_MAKE    := $(MAKE) --no-print-directory FLOW_DIR=$(METAL_DIR) DESIGN_JSON=$(METAL_DESIGN)

# The block's own targets serve the ECO's folder in the sub-makes below, so
# these rules stand only outside it.
ifneq ($(FLOW_DIR),$(METAL_DIR))

.PHONY: metal_src metal_synth

metal_src: $(METAL_SRC)/ready
metal_synth: $(METAL_SYNTH)

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

$(call METAL_STAMP,src): FORCE
	@flow/inputs.sh $@ $(METAL_PATCHES) $(METAL_SOURCES)

$(METAL_SRC)/ready: $(call METAL_STAMP,src)
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r rtl tb model $(METAL_SRC)/
	@for p in $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 < $$p || exit 1; done
	@touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The netlist that equivalence compares the ECO layout with. The sub-make
# writes the synthesis stamp with the ECO folder's own settings, so the
# netlist follows the script and settings as well as the sources.
$(call METAL_STAMP,synth): $(METAL_SRC)/ready FORCE
	@$(METAL_MAKE) $@

$(METAL_SYNTH): $(call METAL_STAMP,synth)
	$(METAL_MAKE) synth

endif
