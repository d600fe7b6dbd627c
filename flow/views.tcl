# ---------------------------------------------------------------------------
# views.tcl   Hand-off views of the final database
# ---------------------------------------------------------------------------

source flow/common.tcl

# Each call is one step, named by the caller as VIEW_STEP: layout (abstract,
# netlist and parasitics), constraints of one mode, or the timing model of
# one mode at one corner. Each timing model is written in a session of its
# own: with several corners loaded, the fast model would take the slow
# corner's clock-to-output delays and hide hold misses at the chip level.
set step   $::env(VIEW_STEP)
set folder $flow_dir/views
file mkdir $folder

set libraries [dict create slow $::env(VIEW_SLOW_LIBS) typical $::env(VIEW_TYPICAL_LIBS) fast $::env(VIEW_FAST_LIBS)]
set mode_files [dict create \
  func  $::env(CONSTRAINTS) \
  shift [concat $::env(CONSTRAINTS) constraints/shift_resets.sdc]]

proc read_corner {corner} {
  if {![dict exists $::libraries $corner]} {
    error "views: unknown corner $corner"
  }
  foreach lib [dict get $::libraries $corner] {
    read_liberty $lib
  }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Free area of one layer: the outline less the keep-out, split into
# rectangles around the given pin shapes by vertical slabs.
proc free_rectangles {width height keepout_x keepout_y pins} {
  set edges [list 0 $keepout_x $width]
  foreach pin $pins {
    lappend edges [lindex $pin 0] [lindex $pin 2]
  }
  set edges [lsort -real -unique $edges]
  set found {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$right - $left < 1e-6} {
      continue
    }
    set ceiling [expr {$left >= $keepout_x - 1e-6 ? $keepout_y : $height}]
    set taken {}
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {$x0 <= $left + 1e-6 && $x1 >= $right - 1e-6} {
        lappend taken [list $y0 $y1]
      }
    }
    set bottom 0.0
    foreach span [concat [lsort -real -index 0 $taken] [list [list $ceiling $ceiling]]] {
      lassign $span y0 y1
      set top [expr {min($y0, $ceiling)}]
      if {$top > $bottom + 1e-6} {
        lappend found [list $left $bottom $right $top]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
  }
  return $found
}

# The tool's abstract covers every occupied layer from edge to edge, the
# PLL keep-out and the pins included. Its obstructions are replaced by the
# outline less the keep-out on Metal1 to TopMetal1, cut around the pins of
# each layer, so that the chip can place the PLL and reach every pin.
proc write_abstract {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set keepout_x [expr {$width * (1 - $::env(KEEPOUT_WIDTH))}]
  set keepout_y [expr {$height * (1 - $::env(KEEPOUT_HEIGHT))}]

  write_abstract_lef -bloat_occupied_layers $path.raw
  set stream [open $path.raw]
  set text [read $stream]
  close $stream
  file delete $path.raw

  # Pin shapes by layer
  set pins [dict create]
  foreach {- body} [regexp -all -inline {\n  PIN \S+\n(.*?)\n  END \S+} $text] {
    set layer ""
    foreach line [split $body "\n"] {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        continue
      }
      if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        dict lappend pins $layer [list $x0 $y0 $x1 $y1]
      }
    }
  }

  set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set obstruction "  OBS\n"
  foreach layer $layers {
    append obstruction "    LAYER $layer ;\n"
    set shapes [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
    foreach rect [free_rectangles $width $height $keepout_x $keepout_y $shapes] {
      append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
    }
  }
  append obstruction "  END\n"
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
    error "views: the abstract has no obstruction section"
  }
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

if {$step eq "layout"} {
  read_db $flow_dir/final/$top.odb
  write_abstract $folder/$top.lef
  write_verilog $folder/$top.v

  # Parasitics with sign-off's settings: the kit's nominal rules, the tech
  # LEF's cut resistances in place of the wire model's (which the final
  # stage leaves in the database), and the capacitance times 1.12 at the
  # slow corner and 0.88 at the fast one.
  set stream [open $::env(TECH_LEF)]
  regsub -all {#[^\n]*} [read $stream] "" lef
  close $stream
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "CUT" &&
        [regexp "\nLAYER $name\\s*\n(.*?)\nEND $name" $lef -> body] &&
        [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
      $layer setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/${top}_typical.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $folder/${top}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $folder/${top}_fast.spef
  exit
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The mode's constraints as applied to the final layout, with propagated
# clocks and each port budget resolved to a reference pin, so that the file
# reads in any timer without the sign-off helpers that the source SDC uses.
set mode $::env(VIEW_MODE)
if {![dict exists $mode_files $mode]} {
  error "views: unknown mode $mode"
}

# Sign-off's analysis settings: on-chip variation, so that the derates of
# the SDC apply, and recovery, removal and clock gating checks.
proc analysis_settings {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

if {$step eq "constraints"} {
  read_corner typical
  read_db $flow_dir/final/$top.odb
  read_spef $folder/${top}_typical.spef
  analysis_settings
  set ::clock_tree_built 1
  set ::sdc_mode $mode
  foreach file [dict get $mode_files $mode] {
    read_sdc $file
  }
  write_sdc -no_timestamp $folder/${top}_$mode.sdc
  exit
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

if {$step ne "model"} {
  error "views: unknown step $step"
}
set corner $::env(VIEW_CORNER)
read_corner $corner
read_db $flow_dir/final/$top.odb
analysis_settings

# The SDC's driving cell would count into every arc of the model, the clock
# port's included, and a later set_input_transition does not replace it. The
# mode's written constraints are therefore read without their driving cells,
# and the ports get a plain input slew instead.
set stream [open $folder/${top}_$mode.sdc]
set command ""
foreach line [split [read $stream] "\n"] {
  append command $line "\n"
  if {![info complete $command] || [string index $line end] eq "\\"} {
    continue
  }
  if {![regexp {^\s*(#|set_driving_cell\s|$)} $command]} {
    uplevel #0 $command
  }
  set command ""
}
close $stream
set_input_transition 0.1 [all_inputs]

# The SDC's loads reach only nets annotated after them
read_spef $folder/${top}_$corner.spef

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $folder/${top}_${mode}_$corner.lib
