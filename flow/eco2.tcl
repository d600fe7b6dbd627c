# ---------------------------------------------------------------------------
# eco2.tcl   Second routed repair round on the first one's extraction
# ---------------------------------------------------------------------------

set ::eco_input eco
set ::eco_stage eco2
source flow/eco.tcl
