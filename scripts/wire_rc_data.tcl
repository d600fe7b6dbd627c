# ---------------------------------------------------------------------------
# wire_rc_data.tcl   Estimated wire lengths and slacks on a routed database
# ---------------------------------------------------------------------------

source flow/common.tcl

# The routed database and the folder of its extracted SPEF files come from
# the caller, as does the step: lengths writes the per-net lengths and via
# counts that the fit reads, slacks writes endpoint slacks under the wire
# model in WIRE_RC_MODEL and under extraction. The placement steps need no
# extraction: placement writes the global route estimate and the Steiner
# lengths that the placement values are fitted to, placement_slacks the
# endpoint slacks of the placement estimate under each model.
set ::clock_tree_built 1
set reference $::env(WIRE_RC_DB)
set extracted $::env(WIRE_RC_SPEF)
set out       $::env(WIRE_RC_OUT)
set step      $::env(WIRE_RC_STEP)
file mkdir $out

read_libraries
read_db $reference
read_constraints
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Same layers and adjustments as the global route stage, so the estimate is
# made on the routes that stage would build for these cells.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$step ne "placement_slacks"} {
  global_route -congestion_iterations 50
}

set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set vias   {Via1 Via2 Via3 Via4 TopVia1}

# Slack of every endpoint: setup at both corners and hold at the fast one
proc write_slacks {path} {
  set file [open $path w]
  foreach {delay corner} {max slow max fast min fast} {
    foreach end [find_timing_paths -path_delay $delay -corner $corner \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      puts $file [format "%s %s %s %.4f" $delay $corner [get_full_name [$end pin]] [get_property $end slack]]
    }
  }
  close $file
}

# ---------------------------------------------------------------------------
# Lengths
# ---------------------------------------------------------------------------

# One estimate per layer, with 1 fF/um on that layer and 1 ohm on the via
# above it and next to nothing elsewhere, so each net's capacitance gives its
# length on the layer and its resistance its count of those vias. The
# placement estimate gets 1 fF/um and 1 ohm/um throughout.
if {$step eq "lengths"} {
  foreach layer $layers {
    foreach other $layers {
      set_layer_rc -layer $other -resistance 1e-9 -capacitance 1e-9
    }
    foreach via $vias {
      set_layer_rc -via $via -resistance 1e-9
    }
    set_layer_rc -layer $layer -capacitance 1e-3
    set index [lsearch $layers $layer]
    if {$index < [llength $vias]} {
      set_layer_rc -via [lindex $vias $index] -resistance 1e-3
    }
    estimate_parasitics -global_routing -spef_file $out/unit_$layer.spef
  }

  set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
  set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3
  estimate_parasitics -placement -spef_file $out/unit_placement.spef

  # Clock nets take the placement estimate's clock values
  set file [open $out/clock_nets.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $file [$net getName]
    }
  }
  close $file
}

# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------

if {$step eq "slacks"} {
  foreach model $::env(WIRE_RC_MODEL) {
    source $model
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    write_slacks $out/slacks_[file rootname [file tail $model]].txt
  }

  read_spef -corner slow $extracted/slow_1p08V_125C.spef
  read_spef -corner fast $extracted/fast_1p32V_m40C.spef
  report_worst_slack -max -digits 3
  write_slacks $out/slacks_extracted.txt
}

# ---------------------------------------------------------------------------
# Placement estimate against the global route
# ---------------------------------------------------------------------------

# The placement values are fitted to the global route's own estimate with
# the committed layer values, which is what the repair at global route sees.
# Unit models give each net's horizontal and vertical Steiner length, and
# endpoint slacks are written under the global route estimate and under the
# placement estimate of each model in WIRE_RC_MODEL.
if {$step eq "placement"} {
  source $::env(WIRE_RC_TCL)
  estimate_parasitics -global_routing -spef_file $out/global_route.spef
  report_worst_slack -max -digits 3
  write_slacks $out/slacks_global_route.txt

  foreach direction {h v} {
    foreach kind {signal clock} {
      set_wire_rc -$kind -h_resistance 1e-9 -h_capacitance 1e-9 -v_resistance 1e-9 -v_capacitance 1e-9
      set_wire_rc -$kind -${direction}_resistance 1e-3 -${direction}_capacitance 1e-3
    }
    estimate_parasitics -placement -spef_file $out/unit_placement_$direction.spef
  }

  set file [open $out/clock_nets.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $file [$net getName]
    }
  }
  close $file
}

if {$step eq "placement_slacks"} {
  foreach model $::env(WIRE_RC_MODEL) {
    source $model
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    write_slacks $out/slacks_[file rootname [file tail $model]].txt
  }
}
