# ---------------------------------------------------------------------------
# eco3.tcl   Third routed repair round on the second one's extraction
# ---------------------------------------------------------------------------

# Each round times the nets that the one before it added on their
# extraction; a third round on the release layout met setup and the macro
# input slews that the second had left (runs/probe_eco3_b0c1672.rst).
set ::eco_input eco2
set ::eco_stage eco3

# ---------------------------------------------------------------------------
# Far loads
# ---------------------------------------------------------------------------

# Each multiplexer of a traceback engine's state chain sits in the channel by
# its survivor macro and also drives a result register beyond the macro, about
# 0.2 pF a stage; the chain then missed setup by 0.1 ns after two rounds,
# which sizing alone can't mend. Before this round's repair, every load of a
# clk path within the setup margin that lies more than ECO_ISOLATE_REACH from
# its driver and is not on the path gets a buffer of its own beside the
# driver. The round's repair, legalization and routing then take the new
# buffers like their own.
proc isolate_far_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_ISOLATE_REACH) * $dbu}]
  set count 0
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -path_group clk \
                  -group_path_count $::env(ECO_ISOLATE_PATHS) -endpoint_path_count 1 \
                  -slack_max $::env(ECO_SETUP_MARGIN)] {
    set pins [[$path path] pins]
    set on_path [lmap pin $pins {get_full_name $pin}]
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne "output" || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set far {}
      foreach load_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $load_pin direction] ne "input" || [get_full_name $load_pin] in $on_path} {
          continue
        }
        set load [sta::sta_to_db_pin $load_pin]
        if {$load eq "NULL"} {
          continue
        }
        lassign [$load getAvgXY] found lx ly
        if {abs($lx - $x) + abs($ly - $y) > $reach} {
          lappend far $load_pin
        }
      }
      if {![llength $far]} {
        continue
      }
      insert_buffer -buffer_cell $::env(ECO_ISOLATE_BUFFER) -load_pins $far \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_isolate_$count -net_name eco_isolate_net_$count
      incr count
    }
  }
  puts "far loads isolated from failing paths: $count buffers"
  return $count
}

set ::far_loads_isolated 0
proc isolate_before_repair {args} {
  if {!$::far_loads_isolated} {
    set ::far_loads_isolated 1
    isolate_far_loads
  }
}
trace add execution repair_design enter isolate_before_repair

source flow/eco.tcl
