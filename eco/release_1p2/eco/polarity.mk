# ---------------------------------------------------------------------------
# polarity.mk   Release 1.2 polarity ECO on the 1.1 layout
# ---------------------------------------------------------------------------

# The ECO builds in its own folder from the 1.1 database of the third routed
# repair round. Release 1.1 keeps its sources and flow scripts unchanged.
include flow/polarity_settings.mk

POLARITY_DIR      := build/polarity
POLARITY_SRC      := $(POLARITY_DIR)/src
POLARITY_PATCHES  := eco/polarity_rtl.patch eco/polarity_bench.patch
POLARITY_CONFIG   := signoff/cyanite_sync_polarity.toml
POLARITY_DESIGN   := eco/design.json
POLARITY_SYNTH    := $(POLARITY_DIR)/synth/$(TOP).v
POLARITY_DB       := $(POLARITY_DIR)/polarity/$(TOP).odb
POLARITY_FINAL_DB := $(POLARITY_DIR)/final/$(TOP).odb
POLARITY_GDS      := $(POLARITY_DIR)/final/$(TOP).gds
POLARITY_SIGNOFF  := build/signoff/polarity
POLARITY_STAMP     = $(POLARITY_DIR)/stamps/$(1).md5

# The block's own targets serve the ECO's folder in the sub-makes below, so
# these rules stand only outside it.
ifneq ($(FLOW_DIR),$(POLARITY_DIR))

.PHONY: polarity_src polarity_synth polarity polarity_final polarity_gds polarity_views polarity_signoff

polarity_src: $(POLARITY_SRC)/ready
polarity_synth: $(POLARITY_SYNTH)
polarity: $(POLARITY_DB)
polarity_final: $(POLARITY_FINAL_DB)
polarity_gds: $(POLARITY_GDS)

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

$(call POLARITY_STAMP,src): FORCE
	@flow/inputs.sh $@ $(POLARITY_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py)

$(POLARITY_SRC)/ready: $(call POLARITY_STAMP,src)
	@rm -rf $(POLARITY_SRC) && mkdir -p $(POLARITY_SRC)
	@cp -r rtl tb model $(POLARITY_SRC)/
	@for p in $(POLARITY_PATCHES); do patch -s -d $(POLARITY_SRC) -p1 < $$p || exit 1; done
	@touch $@

# Synthesis of the patched RTL, the netlist that equivalence compares the ECO
# layout with. It runs the block's synthesis script in the ECO's folder.
$(POLARITY_SYNTH): $(POLARITY_SRC)/ready
	$(MAKE) --no-print-directory synth FLOW_DIR=$(POLARITY_DIR) DESIGN_JSON=$(POLARITY_DESIGN)

# ---------------------------------------------------------------------------
# ECO stage, final database, GDS and views
# ---------------------------------------------------------------------------

$(call POLARITY_STAMP,polarity): FORCE
	@flow/inputs.sh $@ flow/polarity.tcl flow/polarity_settings.mk flow/trunk_wires.tcl $(FLOW_COMMON)

$(POLARITY_DB): $(call POLARITY_STAMP,polarity) $(ECO3_DB) $(call PARASITICS,eco3)
	@mkdir -p $(dir $@)
	@rm -f $@
	FLOW_DIR=$(POLARITY_DIR) START_DB=$(ECO3_DB) START_SPEF_DIR=$(dir $(call PARASITICS,eco3)) \
	  $(OPENROAD) flow/polarity.tcl > $(dir $@)polarity.log 2>&1; \
	  status=$$?; tail -n 16 $(dir $@)polarity.log; if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	@test -f $@

$(call POLARITY_STAMP,final): FORCE
	@flow/inputs.sh $@ flow/final.tcl $(FLOW_COMMON)

# The block's final stage loads the stage eco3 of its folder, so the ECO
# database stands in that place in the ECO's folder.
$(POLARITY_FINAL_DB): $(call POLARITY_STAMP,final) $(POLARITY_DB)
	@mkdir -p $(dir $@) $(POLARITY_DIR)/eco3
	@rm -f $@ && rm -rf $(POLARITY_DIR)/views
	@ln -sfn ../polarity/$(TOP).odb $(POLARITY_DIR)/eco3/$(TOP).odb
	FLOW_DIR=$(POLARITY_DIR) $(OPENROAD) flow/final.tcl > $(dir $@)final.log 2>&1; \
	  status=$$?; tail -n 16 $(dir $@)final.log; if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	@test -f $@

$(POLARITY_GDS): scripts/stream_gds.py $(POLARITY_FINAL_DB)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(POLARITY_DIR)/final/$(TOP).def --top $(TOP) \
	  --tech $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(KIT_GDS) --empty RM_IHPSG13_ \
	  --out $(POLARITY_DIR)/final/partial.gds > $(POLARITY_DIR)/final/stream.log 2>&1 || { tail -n 20 $(POLARITY_DIR)/final/stream.log; exit 1; }
	@mv $(POLARITY_DIR)/final/partial.gds $@
	@tail -n 1 $(POLARITY_DIR)/final/stream.log

# The views and checks of the block run in the ECO's folder. -o keeps make
# from tracing the ECO's final database back through the block's stages.
POLARITY_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(POLARITY_DIR) -o $(POLARITY_FINAL_DB) -o $(POLARITY_GDS)

polarity_views: $(POLARITY_GDS)
	$(POLARITY_MAKE) views

# ---------------------------------------------------------------------------
# Sign-off of the ECO layout
# ---------------------------------------------------------------------------

POLARITY_CHECK_ARGS := SIGNOFF_OUT=$(POLARITY_SIGNOFF) VIEW_SIGNOFF=$(POLARITY_SIGNOFF) \
                       CHECK_DB=$(POLARITY_FINAL_DB) ODB=$(POLARITY_FINAL_DB) GATE_DB=$(POLARITY_FINAL_DB) \
                       NETLIST=$(POLARITY_DIR)/final/$(TOP).v GATE_DIR=$(POLARITY_DIR)/gate \
                       SYNTH_NETLIST=$(POLARITY_SYNTH) LAYOUT_CHECK_DIR=$(POLARITY_DIR)/layout_checks \
                       SPEF_SLOW=$(POLARITY_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                       SPEF_FAST=$(POLARITY_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

polarity_signoff: $(POLARITY_GDS) $(POLARITY_SYNTH) polarity_views
	@status=0; failed=""; \
	signoff run $(POLARITY_CONFIG) $(SIGNOFF_ARGS) --out $(POLARITY_SIGNOFF) > build/signoff_polarity.log 2>&1 || { status=1; failed="signoff"; }; \
	tail -n 60 build/signoff_polarity.log; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check (polarity)"; \
	  $(POLARITY_MAKE) $$check $(POLARITY_CHECK_ARGS) || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "failed (polarity):$${failed:- none}"; exit $$status

endif
