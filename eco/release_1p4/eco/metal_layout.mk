# ---------------------------------------------------------------------------
# metal_layout.mk   Layout targets of the release 1.4 metal-only ECO
# ---------------------------------------------------------------------------

# Spare flop reach to a pclk leaf (um); wiring layers of new branches
export METAL_LEAF_REACH   = 70
export METAL_CUT_LAYERS   = Metal1 Metal2 Metal3
export METAL_CLEARANCE    = 300
export METAL_TIE_CLEARANCE = 1000
export METAL_ROUTE_ITERATIONS = 20
export METAL_ROUTE_BOTTOM = Metal2
export METAL_GROUTE_BOTTOM = Metal2
export METAL_ROUTE_TOP    = Metal3

BASE_DB         := build/flow/final/$(TOP).odb
METAL_BASE_GDS  ?= $(FINAL_GDS)
METAL_BASE_DEF  ?= $(FLOW_DIR)/final/$(TOP).def
BASE_NETLIST    := build/flow/final/$(TOP).v
METAL_EDIT_DB   := $(METAL_DIR)/metal/edit.odb
METAL_CUT_DEF   := $(METAL_DIR)/metal/cut.def
METAL_ROUTED    := $(METAL_DIR)/metal/routed.def
METAL_DEF       := $(METAL_DIR)/metal/metal.def
METAL_CONFIG    := signoff/cyanite_sync_metal.toml
METAL_SIGNOFF   := build/signoff/metal
METAL_DB        := $(METAL_DIR)/metal/$(TOP).odb
METAL_FINAL_DB  := $(METAL_DIR)/final/$(TOP).odb
METAL_GDS       := $(METAL_DIR)/final/$(TOP).gds
METAL_LIBERTY   := $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
METAL_OPENROAD   = openroad -no_init -no_splash -threads $(METAL_THREADS) -exit
METAL_THREADS  ?= 8

ifneq ($(FLOW_DIR),$(METAL_DIR))

.PHONY: metal_edit metal metal_final metal_gds metal_views metal_paths metal_picture metal_base_bad

metal_edit: $(METAL_EDIT_DB)
metal: $(METAL_DB)
metal_final: $(METAL_FINAL_DB)
metal_gds: $(METAL_GDS)

# ---------------------------------------------------------------------------
# Netlist edit
# ---------------------------------------------------------------------------

$(call METAL_STAMP,edit): FORCE
	@flow/inputs.sh $@ flow/metal.tcl scripts/metal_nets.py scripts/metal_wires.py $(FLOW_COMMON)

# The base must be the signed-off 1.3 layout: the edit stops unless its GDS
# and cell places match the committed digests
$(METAL_EDIT_DB): $(call METAL_STAMP,edit) $(BASE_DB) $(FINAL_GDS) eco/base_1p3.digest
	@mkdir -p $(dir $@)
	@rm -f $@
	$(MAKE) --no-print-directory base_check BASE_GDS=$(METAL_BASE_GDS) BASE_DEF=$(METAL_BASE_DEF)
	$(PYTHON) scripts/metal_nets.py --netlist $(BASE_NETLIST) --liberty $(METAL_LIBERTY) \
	  --out $(METAL_DIR)/metal/functions.tcl > $(METAL_DIR)/metal/functions.log
	FLOW_DIR=$(METAL_DIR) START_DB=$(BASE_DB) BASE_DEF=$(FLOW_DIR)/final/$(TOP).def PYTHON=$(PYTHON) \
	  $(METAL_OPENROAD) flow/metal.tcl > $(dir $@)edit.log 2>&1; \
	  status=$$?; tail -n 16 $(dir $@)edit.log; if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	@test -f $@

# The edit on a base with one cell moved must stop at the base check,
# before any database is written
metal_base_bad:
	@$(MAKE) --no-print-directory base_check_bad > /dev/null
	@rm -rf build/metal_base_bad
	@! $(MAKE) --no-print-directory metal_edit METAL_DIR=build/metal_base_bad \
	  METAL_BASE_DEF=$(BASE_DIR)/moved_cell/moved_cell.def > build/metal_base_bad.log 2>&1
	@grep '^FAIL' build/metal_base_bad.log
	@test ! -f build/metal_base_bad/metal/edit.odb
	@echo "the ECO edit stopped on a changed base, as it must"

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

$(METAL_CUT_DEF): scripts/metal_wires.py eco/metal_anchors_skipped.txt eco/metal_layout.mk $(METAL_EDIT_DB)
	$(PYTHON) scripts/metal_wires.py cut --def-in $(METAL_DIR)/metal/edit.def --changes $(METAL_DIR)/metal/changes.txt \
	  --cut-layers "$(METAL_CUT_LAYERS)" --clearance $(METAL_CLEARANCE) --tie-clearance $(METAL_TIE_CLEARANCE) \
	  --anchors-skipped eco/metal_anchors_skipped.txt --def-out $@.partial --plan $(METAL_DIR)/metal/plan.txt \
	  --report $(METAL_DIR)/metal/cut.rpt
	@mv $@.partial $@

$(call METAL_STAMP,route): FORCE
	@flow/inputs.sh $@ flow/metal_route.py scripts/metal_wires.py eco/metal_layout.mk

$(METAL_ROUTED): $(call METAL_STAMP,route) $(METAL_CUT_DEF)
	@rm -f $@
	FLOW_DIR=$(METAL_DIR) THREADS=$(METAL_THREADS) openroad -python -no_splash -exit flow/metal_route.py \
	  > $(METAL_DIR)/metal/route.log 2>&1; status=$$?; tail -n 12 $(METAL_DIR)/metal/route.log; exit $$status
	@test -f $@

$(METAL_DEF): $(METAL_ROUTED)
	$(PYTHON) scripts/metal_wires.py splice --def-in $(METAL_CUT_DEF) --routed $(METAL_ROUTED) \
	  --plan $(METAL_DIR)/metal/plan.txt --changes $(METAL_DIR)/metal/changes.txt --drc $(METAL_DIR)/metal/route_drc.rpt \
	  --def-out $@.partial --report $(METAL_DIR)/metal/wires.rpt
	@mv $@.partial $@

$(call METAL_STAMP,db): FORCE
	@flow/inputs.sh $@ flow/metal_db.tcl $(FLOW_COMMON)

$(METAL_DB): $(call METAL_STAMP,db) $(METAL_DEF)
	@rm -f $@
	FLOW_DIR=$(METAL_DIR) $(METAL_OPENROAD) flow/metal_db.tcl > $(METAL_DIR)/metal/db.log 2>&1; \
	  status=$$?; tail -n 8 $(METAL_DIR)/metal/db.log; if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	@test -f $@

# ---------------------------------------------------------------------------
# Final database, GDS and views
# ---------------------------------------------------------------------------

# The block's final stage loads the stage eco3 of its folder, so the ECO
# database stands in that place in the ECO's folder
$(call METAL_STAMP,final): FORCE
	@flow/inputs.sh $@ flow/final.tcl flow/parasitics.tcl $(FLOW_COMMON)

$(METAL_FINAL_DB): $(call METAL_STAMP,final) $(METAL_DB)
	@mkdir -p $(dir $@) $(METAL_DIR)/eco3
	@rm -f $@ && rm -rf $(METAL_DIR)/views
	@ln -sfn ../metal/$(TOP).odb $(METAL_DIR)/eco3/$(TOP).odb
	FLOW_DIR=$(METAL_DIR) $(METAL_OPENROAD) flow/final.tcl > $(dir $@)final.log 2>&1; \
	  status=$$?; tail -n 16 $(dir $@)final.log; if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	@test -f $@

$(METAL_GDS): scripts/stream_gds.py $(METAL_FINAL_DB)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(METAL_DIR)/final/$(TOP).def --top $(TOP) \
	  --tech $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(KIT_GDS) --empty RM_IHPSG13_ \
	  --out $(METAL_DIR)/final/partial.gds > $(METAL_DIR)/final/stream.log 2>&1 || { tail -n 20 $(METAL_DIR)/final/stream.log; exit 1; }
	@mv $(METAL_DIR)/final/partial.gds $@
	@tail -n 1 $(METAL_DIR)/final/stream.log

# The views and checks of the block run in the ECO's folder. -o keeps make
# from tracing the ECO's final database back through the block's stages.
METAL_FOLDER_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(METAL_DIR) -o $(METAL_FINAL_DB) -o $(METAL_GDS)

metal_views: $(METAL_GDS)
	$(METAL_FOLDER_MAKE) views

# Slack through every spare cell in use, in both modes
$(METAL_DIR)/final/metal_paths.rpt: flow/metal_paths.tcl $(METAL_FINAL_DB)
	FLOW_DIR=$(METAL_DIR) $(METAL_OPENROAD) flow/metal_paths.tcl > $(METAL_DIR)/final/metal_paths.log 2>&1 || \
	  { tail -n 20 $(METAL_DIR)/final/metal_paths.log; exit 1; }
	@cat $@

metal_paths: $(METAL_DIR)/final/metal_paths.rpt

# Layout picture with the spare cells in use and the new wiring marked
metal_picture: $(METAL_FINAL_DB)
	@awk 'NR > 1 {print $$1}' $(METAL_DIR)/metal/spares_used.rpt > $(METAL_DIR)/metal/marked.txt
	@sed -n 's/^metal: BUS_ERROR in \([^,]*\),.*/\1/p' $(METAL_DIR)/metal/edit.log >> $(METAL_DIR)/metal/marked.txt
	$(PYTHON) scripts/metal_branches.py --routed $(METAL_ROUTED) --plan $(METAL_DIR)/metal/plan.txt \
	  --segments $(METAL_DIR)/metal/branches.txt | tee $(METAL_DIR)/metal/branches.rpt
	openroad -no_init -no_splash -threads 4 -exit -python scripts/layout_picture.py $(METAL_FINAL_DB) \
	  runs/layout_1p4.png $(METAL_CONFIG) --mark $(METAL_DIR)/metal/marked.txt --mark-label "spare cells in use" \
	  --wires $(METAL_DIR)/metal/branches.txt

endif
