# ---------------------------------------------------------------------------
# eco6.tcl   Sixth routed repair round: setup by sizing alone
# ---------------------------------------------------------------------------

# The fifth round's rerouted nets left the output FIFO's bit 11 at -0.021 ns
# once extracted (g_entry[12], an xor2_1 into a long wire), after an
# estimate of +0.054 ns. This round sizes cells on the fifth round's
# extraction and adds no buffer for setup or slew, so that its own estimate
# holds after the next extraction.
set ::eco_input eco5
set ::eco_stage eco6
set ::eco_sizing_only 1
source flow/eco.tcl
