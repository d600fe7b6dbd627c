# ---------------------------------------------------------------------------
# eco3.tcl   Third routed repair round on the second one's extraction
# ---------------------------------------------------------------------------

# Each round times the nets that the one before it added on their
# extraction; a third round on the release layout met setup and the macro
# input slews that the second had left (runs/probe_eco3_b0c1672.rst).
set ::eco_input eco2
set ::eco_stage eco3
source flow/eco.tcl
