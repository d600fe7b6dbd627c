# ---------------------------------------------------------------------------
# eco4.tcl   Fourth routed repair round on the third one's extraction
# ---------------------------------------------------------------------------

# The third round's far-load buffers are timed on their own wires only here:
# in the 1.5 build they left the output FIFO's bit 11 at -0.342 ns once
# extracted (an xor2_1 into 71 fF), after an estimate of +0.051 ns. This
# round repairs on that extraction without isolating more loads.
set ::eco_input eco3
set ::eco_stage eco4
source flow/eco.tcl
