# ---------------------------------------------------------------------------
# eco5.tcl   Fifth routed repair round: test-control slew, notch, load
# ---------------------------------------------------------------------------

# Sign-off of the fourth round's layout failed 277 clock-gate SCE pins at
# 4.08 ns of slew against 2.507 ns, behind the test-control fanout tree that
# placement built before the tree's gate clones, and two Metal2 spacing
# markers within clock_trunk1_57_net, which the ECO's own notch finder does
# not see, and four outputs stayed over their capacitance limit. This round
# repairs the test controls with their case analysis lifted, routes that
# net again and upsizes the four drivers.
set ::eco_input eco4
set ::eco_stage eco5
set ::eco_test_controls 1
set ::eco_reroute {clock_trunk1_57_net}
set ::eco_upsize_cap 1
source flow/eco.tcl
