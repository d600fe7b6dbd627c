# ---------------------------------------------------------------------------
# flow.mk   Implementation flow targets through placement
# ---------------------------------------------------------------------------

include flow/settings.mk

SHELL     := /bin/bash
FLOW_DIR  ?= build/flow
PYTHON    ?= python3
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit

export FLOW_DIR RTL_FILES

SYNTH_NETLIST  := $(FLOW_DIR)/synth/$(TOP).v
FLOORPLAN_DB   := $(FLOW_DIR)/floorplan/$(TOP).odb
SCAN_DB        := $(FLOW_DIR)/scan/$(TOP).odb
GRID_DB        := $(FLOW_DIR)/grid/$(TOP).odb
GLOBAL_DB      := $(FLOW_DIR)/global_place/$(TOP).odb
PLACE_DB       := $(FLOW_DIR)/place/$(TOP).odb
FLOW_COMMON    := flow/common.tcl flow/settings.mk $(CONSTRAINTS)

.PHONY: synth floorplan scan grid global_place place check_floorplan check_floorplan_bad flow_clean

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
grid: $(GRID_DB)
global_place: $(GLOBAL_DB)
place: $(PLACE_DB)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Each stage logs to its own folder, prints the end of its log and leaves its
# checkpoint only on success
define run_stage
	@mkdir -p $(dir $@)
	@rm -f $@
	$(OPENROAD) flow/$(1).tcl > $(dir $@)$(1).log 2>&1; \
	  status=$$?; tail -n 16 $(dir $@)$(1).log; if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	@test -f $@
endef

$(SYNTH_NETLIST): flow/synth.tcl flow/settings.mk $(DESIGN_JSON) $(RTL_FILES)
	@mkdir -p $(dir $@)
	@rm -f $@
	yosys -c flow/synth.tcl > $(dir $@)synth.log 2>&1; \
	  if [ $$? -ne 0 ]; then tail -n 20 $(dir $@)synth.log; rm -f $@; exit 1; fi
	@grep -E 'cells$$|Chip area|sequential' $(dir $@)area.rpt
	@test -f $@

$(FLOORPLAN_DB): flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST)
	$(call run_stage,floorplan)

$(SCAN_DB): flow/scan.tcl $(FLOW_COMMON) $(FLOORPLAN_DB)
	$(call run_stage,scan)

$(GRID_DB): flow/grid.tcl $(FLOW_COMMON) $(SCAN_DB)
	$(call run_stage,grid)

$(GLOBAL_DB): flow/global_place.tcl $(FLOW_COMMON) $(GRID_DB)
	$(call run_stage,global_place)

$(PLACE_DB): flow/place.tcl $(FLOW_COMMON) $(GLOBAL_DB)
	$(call run_stage,place)

# ---------------------------------------------------------------------------
# Floorplan and scan check
# ---------------------------------------------------------------------------

CHECK_DB     ?= $(PLACE_DB)
CHECK_DIR    := $(FLOW_DIR)/check
CHECK_PYTHON := openroad -no_init -no_splash -exit -python scripts/check_floorplan.py

check_floorplan: $(CHECK_DB)
	$(CHECK_PYTHON) $(CHECK_DB) flow/settings.mk

# Each bad input must make the check fail with its own findings; a crash or a
# pass fails the target.
check_floorplan_bad: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PYTHON) $(CHECK_DB) flow/settings.mk tests/cases/floorplan_bad_settings.mk \
	  > $(CHECK_DIR)/bad_settings.log 2>&1; status=$$?; grep '^FAIL' $(CHECK_DIR)/bad_settings.log; \
	  test $$status -eq 1 && grep -q '^FAIL settings' $(CHECK_DIR)/bad_settings.log
	CHECK_DB=$(CHECK_DB) BAD_DB=$(CHECK_DIR)/bad_layout.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_bad_layout.tcl > $(CHECK_DIR)/bad_layout_edit.log 2>&1
	@$(CHECK_PYTHON) $(CHECK_DIR)/bad_layout.odb flow/settings.mk \
	  > $(CHECK_DIR)/bad_layout.log 2>&1; status=$$?; grep '^FAIL' $(CHECK_DIR)/bad_layout.log; \
	  test $$status -eq 1 && grep -q '^FAIL macro' $(CHECK_DIR)/bad_layout.log && \
	  grep -q '^FAIL pin' $(CHECK_DIR)/bad_layout.log && grep -q '^FAIL layers' $(CHECK_DIR)/bad_layout.log
	@echo "floorplan check failed on every bad input, as it must"

flow_clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/scan $(FLOW_DIR)/grid \
	       $(FLOW_DIR)/global_place $(FLOW_DIR)/place $(CHECK_DIR)
