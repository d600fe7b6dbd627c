# ---------------------------------------------------------------------------
# flow.mk   Implementation flow targets from RTL to GDS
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
SPARES_DB      := $(FLOW_DIR)/spares/$(TOP).odb
GLOBAL_DB      := $(FLOW_DIR)/global_place/$(TOP).odb
PLACE_DB       := $(FLOW_DIR)/place/$(TOP).odb
CTS_DB         := $(FLOW_DIR)/cts/$(TOP).odb
SHIFT_HOLD_DB  := $(FLOW_DIR)/shift_hold/$(TOP).odb
GROUTE_DB      := $(FLOW_DIR)/global_route/$(TOP).odb
ROUTE_DB       := $(FLOW_DIR)/route/$(TOP).odb
ECO_DB         := $(FLOW_DIR)/eco/$(TOP).odb
ECO2_DB        := $(FLOW_DIR)/eco2/$(TOP).odb
ECO3_DB        := $(FLOW_DIR)/eco3/$(TOP).odb
ECO4_DB        := $(FLOW_DIR)/eco4/$(TOP).odb
ECO5_DB        := $(FLOW_DIR)/eco5/$(TOP).odb
ECO6_DB        := $(FLOW_DIR)/eco6/$(TOP).odb
FINAL_DB       := $(FLOW_DIR)/final/$(TOP).odb
FINAL_GDS      := $(FLOW_DIR)/final/$(TOP).gds
FLOW_COMMON    := flow/common.tcl flow/report.tcl flow/repair.tcl $(WIRE_RC_TCL) $(CONSTRAINTS)

# Each stage depends on the content stamp of its script, the common scripts,
# the constraints and the settings they read; the stamps are remade on every
# call and change only with that content.
STAMP = $(FLOW_DIR)/stamps/$(1).md5

$(FLOW_DIR)/stamps/synth.md5: FORCE
	@flow/inputs.sh $@ flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES)

$(FLOW_DIR)/stamps/eco.md5: FORCE
	@flow/inputs.sh $@ flow/eco.tcl flow/trunk_wires.tcl $(FLOW_COMMON)

$(FLOW_DIR)/stamps/floorplan.md5: FORCE
	@flow/inputs.sh $@ flow/floorplan.tcl flow/pins_outline.def $(FLOW_COMMON)

$(FLOW_DIR)/stamps/cts.md5: FORCE
	@flow/inputs.sh $@ flow/cts.tcl flow/spares_clock.tcl $(FLOW_COMMON)

$(FLOW_DIR)/stamps/spares.md5: FORCE
	@flow/inputs.sh $@ flow/spares.tcl flow/spare_obstructions.tcl $(FLOW_COMMON)

$(FLOW_DIR)/stamps/final.md5: FORCE
	@flow/inputs.sh $@ flow/final.tcl flow/parasitics.tcl $(FLOW_COMMON)

$(FLOW_DIR)/stamps/%.md5: FORCE
	@flow/inputs.sh $@ flow/$*.tcl $(FLOW_COMMON)

FORCE:

.PHONY: synth floorplan scan grid spares global_place place cts shift_hold global_route route eco eco2 eco3 eco4 eco5 eco6 final gds views check_floorplan \
        check_floorplan_bad flow_clean wire_rc_fit wire_rc_correlate wire_rc_fit_placement

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
grid: $(GRID_DB)
spares: $(SPARES_DB)
global_place: $(GLOBAL_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
shift_hold: $(SHIFT_HOLD_DB)
global_route: $(GROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
eco2: $(ECO2_DB)
eco3: $(ECO3_DB)
eco4: $(ECO4_DB)
eco5: $(ECO5_DB)
eco6: $(ECO6_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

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

$(SYNTH_NETLIST): $(call STAMP,synth)
	@mkdir -p $(dir $@)
	@rm -f $@
	yosys -c flow/synth.tcl > $(dir $@)synth.log 2>&1; \
	  if [ $$? -ne 0 ]; then tail -n 20 $(dir $@)synth.log; rm -f $@; exit 1; fi
	@grep -E 'cells$$|Chip area|sequential' $(dir $@)area.rpt
	@test -f $@

$(FLOORPLAN_DB): $(call STAMP,floorplan) $(SYNTH_NETLIST)
	$(call run_stage,floorplan)

$(SCAN_DB): $(call STAMP,scan) $(FLOORPLAN_DB)
	$(call run_stage,scan)

$(GRID_DB): $(call STAMP,grid) $(SCAN_DB)
	$(call run_stage,grid)

$(SPARES_DB): $(call STAMP,spares) $(GRID_DB)
	$(call run_stage,spares)

$(GLOBAL_DB): $(call STAMP,global_place) $(SPARES_DB)
	$(call run_stage,global_place)

$(PLACE_DB): $(call STAMP,place) $(GLOBAL_DB)
	$(call run_stage,place)

$(CTS_DB): $(call STAMP,cts) $(PLACE_DB)
	$(call run_stage,cts)

$(SHIFT_HOLD_DB): $(call STAMP,shift_hold) $(CTS_DB)
	$(call run_stage,shift_hold)

$(GROUTE_DB): $(call STAMP,global_route) $(SHIFT_HOLD_DB)
	$(call run_stage,global_route)

$(ROUTE_DB): $(call STAMP,route) $(GROUTE_DB)
	$(call run_stage,route)

# One routed repair on the extracted parasitics of the detailed route
PARASITICS      = $(FLOW_DIR)/parasitics/$(1)/slow.spef

$(FLOW_DIR)/parasitics/%/slow.spef: $(call STAMP,parasitics) $(FLOW_DIR)/%/$(TOP).odb
	@mkdir -p $(dir $@)
	@rm -f $@
	PARASITICS_STAGE=$* $(OPENROAD) flow/parasitics.tcl > $(dir $@)parasitics.log 2>&1 || { tail -n 16 $(dir $@)parasitics.log; exit 1; }
	@test -f $@

$(ECO_DB): $(call STAMP,eco) $(call PARASITICS,route)
	$(call run_stage,eco)

# The second and third rounds run the same script on the extraction of the
# round before
$(ECO2_DB): $(call STAMP,eco2) $(call STAMP,eco) $(call PARASITICS,eco)
	$(call run_stage,eco2)

$(ECO3_DB): $(call STAMP,eco3) $(call STAMP,eco) $(call PARASITICS,eco2)
	$(call run_stage,eco3)

$(ECO4_DB): $(call STAMP,eco4) $(call STAMP,eco) $(call PARASITICS,eco3)
	$(call run_stage,eco4)

$(ECO5_DB): $(call STAMP,eco5) $(call STAMP,eco) $(call PARASITICS,eco4)
	$(call run_stage,eco5)

$(ECO6_DB): $(call STAMP,eco6) $(call STAMP,eco) $(call PARASITICS,eco5)
	$(call run_stage,eco6)

$(FINAL_DB): $(call STAMP,final) $(ECO6_DB)
	$(call run_stage,final)

# The DEF is streamed with the kit's cell and macro layouts; the macros' bit
# cell arrays are placed inside their own layouts and need none of their own.
KIT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)

$(FINAL_GDS): scripts/stream_gds.py $(FINAL_DB)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW_DIR)/final/$(TOP).def --top $(TOP) \
	  --tech $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(KIT_GDS) --empty RM_IHPSG13_ \
	  --out $(FLOW_DIR)/final/partial.gds > $(FLOW_DIR)/final/stream.log 2>&1 || { tail -n 20 $(FLOW_DIR)/final/stream.log; exit 1; }
	@mv $(FLOW_DIR)/final/partial.gds $@
	@tail -n 1 $(FLOW_DIR)/final/stream.log

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Sign-off times the standard cells with the installed flow's copy of the
# kit's Liberty, an older revision than the kit's own files that the flow
# reads, and the SRAMs with the kit's. The views take sign-off's libraries,
# so that they give the chip the timing that was signed off.
VIEW_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
                $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_$(2).lib)
export VIEW_SLOW_LIBS    = $(call VIEW_CELL_LIB,slow_1p08V_125C,slow_1p08V_125C)
export VIEW_TYPICAL_LIBS = $(call VIEW_CELL_LIB,typ_1p20V_25C,typ_1p20V_25C)
export VIEW_FAST_LIBS    = $(call VIEW_CELL_LIB,fast_1p32V_m40C,fast_1p32V_m55C)

# Abstract, netlist and parasitics from one session, the constraints of each
# mode from one, and each timing model from a session of its own. The shift
# mode is modelled at the slow and fast corners only.
VIEW_DIR    := $(FLOW_DIR)/views
VIEW_MODELS := func_slow func_typical func_fast shift_slow shift_fast
VIEW_LEF    := $(VIEW_DIR)/$(TOP).lef
VIEW_SDCS   := $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc
VIEW_LIBS   := $(foreach m,$(VIEW_MODELS),$(VIEW_DIR)/$(TOP)_$(m).lib)
VIEWS       := $(VIEW_LEF) $(VIEW_DIR)/$(TOP).v $(foreach c,slow typical fast,$(VIEW_DIR)/$(TOP)_$(c).spef) \
               $(VIEW_SDCS) $(VIEW_LIBS)

views: $(VIEWS) $(FINAL_GDS)

# The shift mode's second SDC is read by name, so it joins the stamp
$(FLOW_DIR)/stamps/views.md5: FORCE
	@flow/inputs.sh $@ flow/views.tcl $(FLOW_COMMON) constraints/shift_resets.sdc

$(VIEW_LEF): $(call STAMP,views) $(FINAL_DB)
	@mkdir -p $(dir $@)
	@rm -f $@
	VIEW_STEP=layout $(OPENROAD) flow/views.tcl > $(VIEW_DIR)/layout.log 2>&1 || { tail -n 16 $(VIEW_DIR)/layout.log; exit 1; }
	@test -f $@

$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_DIR)/$(TOP)_typical.spef $(VIEW_DIR)/$(TOP)_fast.spef: $(VIEW_LEF)
	@test -f $@

$(VIEW_SDCS): $(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_LEF)
	@rm -f $@
	VIEW_STEP=constraints VIEW_MODE=$* $(OPENROAD) flow/views.tcl > $(VIEW_DIR)/constraints_$*.log 2>&1 || { tail -n 16 $(VIEW_DIR)/constraints_$*.log; exit 1; }
	@test -f $@

$(VIEW_LIBS): $(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_SDCS)
	@rm -f $@
	VIEW_STEP=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/views.tcl > $(VIEW_DIR)/model_$*.log 2>&1 || { tail -n 16 $(VIEW_DIR)/model_$*.log; exit 1; }
	@test -f $@

# ---------------------------------------------------------------------------
# View check
# ---------------------------------------------------------------------------

# The views read back against the specification and the whole sign-off run
# of the same layout. Every part runs even after another has failed.
VIEW_SIGNOFF ?= build/signoff/full
VIEW_CONFIG  ?= signoff/$(TOP).toml
VIEW_CHECK   := $(PYTHON) scripts/check_views.py
VIEW_BAD_DIR := $(FLOW_DIR)/check_views

.PHONY: check_views check_views_bad

check_views: $(VIEWS)
	@status=0; \
	$(VIEW_CHECK) abstract $(VIEW_LEF) $(VIEW_CONFIG) doc/specification.rst || status=1; \
	$(VIEW_CHECK) models $(VIEW_DIR) $(VIEW_SIGNOFF) || status=1; \
	for mode in func shift; do \
	  $(VIEW_CHECK) constraints $$mode slow $(VIEW_DIR) $(VIEW_SIGNOFF) $(VIEW_SLOW_LIBS) || status=1; \
	  $(VIEW_CHECK) constraints $$mode fast $(VIEW_DIR) $(VIEW_SIGNOFF) $(VIEW_FAST_LIBS) || status=1; \
	done; \
	exit $$status

# Pin and tap current tables of the integration notes, from the final
# database and the sign-off run of the same layout
PIN_TABLE_RUN ?= $(shell git rev-parse --short HEAD)

.PHONY: pin_table

pin_table: $(FINAL_DB)
	openroad -no_init -no_splash -threads 1 -exit -python scripts/pin_table.py $(FINAL_DB) $(VIEW_SIGNOFF) \
	  signoff/$(TOP).toml $(PIN_TABLE_RUN) doc/integration_pins.inc doc/integration_taps.inc

# Each part must fail on its bad input and name what the input holds; a
# crash or a pass fails the target. The abstract's VDD stripe at the centre
# tap has moved and its m_axis_tvalid pin has moved to the north edge; the
# slow functional model has lost m_axis_tvalid, and the clock-to-output of
# m_axis_tdata[0] is 0.5 ns later; the functional SDC sources a file and
# gives clk a period 0.5 ns longer.
check_views_bad: $(VIEWS)
	@rm -rf $(VIEW_BAD_DIR) && mkdir -p $(VIEW_BAD_DIR)
	$(PYTHON) tests/cases/views_bad_abstract.py $(VIEW_LEF) $(VIEW_BAD_DIR)/moved.lef
	@$(VIEW_CHECK) abstract $(VIEW_BAD_DIR)/moved.lef $(VIEW_CONFIG) doc/specification.rst \
	  > $(VIEW_BAD_DIR)/abstract_bad.log 2>&1; status=$$?; grep '^FAIL' $(VIEW_BAD_DIR)/abstract_bad.log; \
	  test $$status -eq 1 && \
	  grep -q '^FAIL VDD tap source .* lands on no VDD TopMetal1 stripe' $(VIEW_BAD_DIR)/abstract_bad.log && \
	  grep -q '^FAIL pin m_axis_tvalid is on the north edge' $(VIEW_BAD_DIR)/abstract_bad.log
	$(PYTHON) tests/cases/views_bad_model.py $(VIEW_DIR) $(VIEW_BAD_DIR)/models
	@$(VIEW_CHECK) models $(VIEW_BAD_DIR)/models $(VIEW_SIGNOFF) > $(VIEW_BAD_DIR)/models_bad.log 2>&1; status=$$?; \
	  grep '^FAIL' $(VIEW_BAD_DIR)/models_bad.log; test $$status -eq 1 && \
	  grep -q '^FAIL $(TOP)_func_slow.lib: .*ports differ .*m_axis_tvalid' $(VIEW_BAD_DIR)/models_bad.log && \
	  grep -q '^FAIL $(TOP)_func_slow.lib: rising_edge clk to m_axis_tdata\[0\] ' $(VIEW_BAD_DIR)/models_bad.log
	$(PYTHON) tests/cases/views_bad_constraints.py $(VIEW_DIR) $(VIEW_BAD_DIR)/constraints
	@$(VIEW_CHECK) constraints func slow $(VIEW_BAD_DIR)/constraints $(VIEW_SIGNOFF) $(VIEW_SLOW_LIBS) \
	  > $(VIEW_BAD_DIR)/constraints_bad.log 2>&1; status=$$?; \
	  grep '^FAIL' $(VIEW_BAD_DIR)/constraints_bad.log; test $$status -eq 1 && \
	  grep -q '^FAIL $(TOP)_func.sdc sources another file' $(VIEW_BAD_DIR)/constraints_bad.log && \
	  grep -q '^FAIL func slow setup: ' $(VIEW_BAD_DIR)/constraints_bad.log
	@echo "view check failed on its bad abstract, model and constraints, as it must"

# ---------------------------------------------------------------------------
# Wire model fit
# ---------------------------------------------------------------------------

# Fits the global route's wire model to the extraction of a routed database,
# by default this build's final database and the whole sign-off run's SPEF.
# The fit is printed as flow/wire_rc.tcl, which is committed by hand, since a
# clean checkout has no routed database.
WIRE_RC_DB    ?= $(FINAL_DB)
WIRE_RC_SPEF  ?= build/signoff/full/parasitics
WIRE_RC_OUT   := $(FLOW_DIR)/wire_rc
WIRE_RC_SOURCE ?= $(WIRE_RC_DB)
WIRE_RC_DATA   = WIRE_RC_DB=$(WIRE_RC_DB) WIRE_RC_SPEF=$(WIRE_RC_SPEF) WIRE_RC_OUT=$(WIRE_RC_OUT) \
                 $(OPENROAD) scripts/wire_rc_data.tcl

wire_rc_fit:
	@mkdir -p $(WIRE_RC_OUT)
	WIRE_RC_STEP=lengths $(WIRE_RC_DATA) > $(WIRE_RC_OUT)/lengths.log 2>&1 || { tail -n 20 $(WIRE_RC_OUT)/lengths.log; exit 1; }
	$(PYTHON) scripts/wire_rc_fit.py fit --data $(WIRE_RC_OUT) --extracted $(WIRE_RC_SPEF)/typ_1p20V_25C.spef \
	  --source "$(WIRE_RC_SOURCE)" --model $(WIRE_RC_OUT)/wire_rc.tcl

# Endpoint slack under the installed flow's model, the committed one and the
# extraction, on the same global route
WIRE_RC_MODELS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl flow/wire_rc.tcl

wire_rc_correlate:
	@mkdir -p $(WIRE_RC_OUT)
	WIRE_RC_STEP=slacks WIRE_RC_MODEL="$(WIRE_RC_MODELS)" $(WIRE_RC_DATA) > $(WIRE_RC_OUT)/slacks.log 2>&1 || { tail -n 20 $(WIRE_RC_OUT)/slacks.log; exit 1; }
	$(PYTHON) scripts/wire_rc_fit.py correlate --data $(WIRE_RC_OUT) \
	  --models $(foreach m,$(WIRE_RC_MODELS),$(basename $(notdir $(m)))) | tee $(WIRE_RC_OUT)/correlation.rpt

# Placement values of the wire model, fitted to the global route estimate of
# a database after global route (this build's by default) with the committed
# layer values. The model with the new placement values is written to the
# output folder and committed by hand, and the worst endpoints' slack under
# the placement estimate of both models is compared with the global route's.
# Reset recovery endpoints are left out of the comparison: one traceback
# engine's reset net read -2.0 ns of recovery on the reference's route of the
# S2 cone trial, a detour of that one net that no per-um value follows.
WIRE_RC_PLACE_DB  ?= $(GROUTE_DB)
WIRE_RC_PLACE_OUT := $(FLOW_DIR)/wire_rc_placement
WIRE_RC_PLACE_DATA = WIRE_RC_DB=$(WIRE_RC_PLACE_DB) WIRE_RC_SPEF=none WIRE_RC_OUT=$(WIRE_RC_PLACE_OUT) \
                     $(OPENROAD) scripts/wire_rc_data.tcl

wire_rc_fit_placement:
	@mkdir -p $(WIRE_RC_PLACE_OUT)
	WIRE_RC_STEP=placement $(WIRE_RC_PLACE_DATA) > $(WIRE_RC_PLACE_OUT)/placement.log 2>&1 || \
	  { tail -n 20 $(WIRE_RC_PLACE_OUT)/placement.log; exit 1; }
	$(PYTHON) scripts/wire_rc_fit.py fit_placement --data $(WIRE_RC_PLACE_OUT) --source "$(WIRE_RC_PLACE_DB)" \
	  --base flow/wire_rc.tcl --model $(WIRE_RC_PLACE_OUT)/wire_rc.tcl
	@cp flow/wire_rc.tcl $(WIRE_RC_PLACE_OUT)/wire_rc_committed.tcl
	WIRE_RC_STEP=placement_slacks WIRE_RC_MODEL="$(WIRE_RC_PLACE_OUT)/wire_rc_committed.tcl $(WIRE_RC_PLACE_OUT)/wire_rc.tcl" \
	  $(WIRE_RC_PLACE_DATA) > $(WIRE_RC_PLACE_OUT)/placement_slacks.log 2>&1 || \
	  { tail -n 20 $(WIRE_RC_PLACE_OUT)/placement_slacks.log; exit 1; }
	$(PYTHON) scripts/wire_rc_fit.py correlate --data $(WIRE_RC_PLACE_OUT) --reference global_route \
	  --models wire_rc_committed wire_rc --worst 100 --exclude '*/RESET_B' | tee $(WIRE_RC_PLACE_OUT)/correlation.rpt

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
	  grep -q '^FAIL pin' $(CHECK_DIR)/bad_layout.log && grep -q '^FAIL layers' $(CHECK_DIR)/bad_layout.log && \
	  grep -q '^FAIL pin m_axis_tdata\[5\]: differs from flow/pins_outline.def' $(CHECK_DIR)/bad_layout.log
	@echo "floorplan check failed on every bad input, as it must"

flow_clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/scan $(FLOW_DIR)/grid $(FLOW_DIR)/spares \
	       $(FLOW_DIR)/global_place $(FLOW_DIR)/place $(FLOW_DIR)/cts $(FLOW_DIR)/global_route \
	       $(FLOW_DIR)/route $(FLOW_DIR)/eco $(FLOW_DIR)/eco2 $(FLOW_DIR)/eco3 $(FLOW_DIR)/eco4 $(FLOW_DIR)/eco5 $(FLOW_DIR)/eco6 $(FLOW_DIR)/final \
	       $(FLOW_DIR)/parasitics $(FLOW_DIR)/views $(FLOW_DIR)/views_check $(FLOW_DIR)/stamps $(CHECK_DIR) \
	       $(VIEW_BAD_DIR)
