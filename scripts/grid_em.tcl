# ---------------------------------------------------------------------------
# grid_em.tcl   Supply currents of a placed database at the taps
# ---------------------------------------------------------------------------

source flow/common.tcl

# ---------------------------------------------------------------------------
# Power of each instance
# ---------------------------------------------------------------------------

# The solver takes the timer's own power wherever a Liberty view is loaded,
# so the power is written by one session and given to the solver by another
# that reads no Liberty.
set powers_file $::env(GRID_EM_OUT)/instances.tsv
if {$::env(GRID_EM_STEP) eq "power"} {
  define_corners typical
  foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
  }
  read_db $::env(GRID_EM_DB)
  read_constraints
  set_wire_model
  estimate_parasitics -placement

  # Without the workload's activity file the timer's default activity is
  # used. Its toggle rates put too much of the power into the logic and too
  # little into the macros, so each kind of cell is scaled to its share of
  # a workload sign-off (GRID_EM_SHARES), and the spread within a kind
  # follows the timer.
  if {[file exists $::env(POWER_ACTIVITY)]} {
    namespace eval ::so {}
    source $::env(POWER_ACTIVITY)
    puts "grid_em: activity of $::env(POWER_ACTIVITY)"
  } else {
    puts "grid_em: no workload activity, the timer's default activity"
  }

  proc cell_kind {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match RM_IHPSG13_2P_* $name]} {
      return sram_2p
    } elseif {[string match RM_IHPSG13_1P_* $name]} {
      return sram_1p
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      return clock_gate
    } elseif {[string match clock_* [$inst getName]] || [string match clkbuf_* [$inst getName]]} {
      return clock_tree
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      return logic
    }
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
        return gated_flop
      }
    }
    return flop
  }

  # A flop's power at the workload is nearly all its clock pin's, while the
  # default activity gives flops on wide nets many times the others', so the
  # flops and gates share their kind's power evenly.
  set even {flop gated_flop clock_gate}

  set shares [dict create {*}$::env(GRID_EM_SHARES)]
  set powers {}
  set sums [dict create]
  foreach inst [sta::network_leaf_instances] {
    set power  [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set db_inst [sta::sta_to_db_inst $inst]
    set kind   [cell_kind $db_inst]
    if {$kind in $even} {
      set power 1e-6
    }
    lappend powers [$db_inst getName] $kind $power
    if {![dict exists $sums $kind]} {
      dict set sums $kind 0.0
    }
    dict set sums $kind [expr {[dict get $sums $kind] + $power}]
  }
  # Before the tree is built its power is given to the flops that it will
  # drive, whose leaf buffers will stand among them.
  if {![dict exists $sums clock_tree]} {
    dict set shares flop [expr {[dict get $shares flop] + [dict get $shares clock_tree]}]
    dict unset shares clock_tree
    puts "grid_em: no clock tree, its share given to the flops"
  }
  set share_total [tcl::mathop::+ {*}[dict values $shares]]
  set scales [dict create]
  dict for {kind sum} $sums {
    if {![dict exists $shares $kind] || $sum <= 0} {
      error "grid_em: no share for $kind ($sum W) in GRID_EM_SHARES"
    }
    set target [expr {$::env(GRID_EM_POWER_MW) * 1e-3 * [dict get $shares $kind] / $share_total}]
    dict set scales $kind [expr {$target / $sum}]
    puts [format "grid_em: %-10s %8.3f mW given to %s" $kind [expr {$target * 1e3}] \
      [expr {$kind in $even ? "each cell evenly" : "cells by the timer's estimate"}]]
  }
  set handle [open $powers_file w]
  foreach {name kind power} $powers {
    puts $handle "$name\t[expr {$power * [dict get $scales $kind]}]"
  }
  close $handle
  exit
}

read_db $::env(GRID_EM_DB)
set block [ord::get_db_block]
set handle [open $powers_file]
set count 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name power
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "grid_em: no instance $name in $::env(GRID_EM_DB)"
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  incr count
}
close $handle
puts "grid_em: power of $count instances from $powers_file"

proc via_bottom {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [[$via getBottomLayer] getName]
}

# ---------------------------------------------------------------------------
# Sources at the taps
# ---------------------------------------------------------------------------

# The solver feeds a net over every block pin, so the TopMetal1 pins are
# replaced by one square pin at each tap on the net's own stripe. Nothing is
# written back.
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set tm1   [$tech findLayer TopMetal1]
set width [expr {round($::env(TM1_WIDTH) * $dbu)}]

set taps {}
set report [open $::env(GRID_EM_TAPS)]
foreach line [split [read $report] \n] {
  if {[regexp {^\d+\s} $line]} {
    lassign $line index x y vdd_x vss_x
    lappend taps [list $y $vdd_x $vss_x]
  }
}
close $report
if {[llength $taps] != $::env(TAP_COUNT)} {
  error "grid_em: [llength $taps] taps in $::env(GRID_EM_TAPS), not $::env(TAP_COUNT)"
}

set supply $::env(GRID_EM_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(GRID_EM_OUT)

foreach net_name {VDD VSS} column {1 2} {
  set net  [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  # The solver drops a source that covers none of its nodes, which lie at
  # the TopVia1 arrays, so each square reaches the array nearest the tap.
  set arrays {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [via_bottom $sbox] eq "Metal5"} {
        lappend arrays [$sbox getViaXY]
      }
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set bpin  [odb::dbBPin_create $bterm]
  foreach tap $taps {
    set x  [expr {round([lindex $tap $column] * $dbu)}]
    set y  [expr {round([lindex $tap 0] * $dbu)}]
    set y0 [expr {$y - $width / 2}]
    set y1 [expr {$y + $width / 2}]
    set nearest ""
    foreach array $arrays {
      lassign $array via_x via_y
      if {abs($via_x - $x) <= $width / 2 && ($nearest eq "" || abs($via_y - $y) < abs($nearest - $y))} {
        set nearest $via_y
      }
    }
    if {$nearest eq ""} {
      error "grid_em: no TopVia1 array of $net_name on the tap stripe at [lindex $tap $column]"
    }
    odb::dbBox_create $bpin $tm1 [expr {$x - $width / 2}] [expr {min($y0, $nearest - 1)}] \
      [expr {$x + $width / 2}] [expr {max($y1, $nearest + 1)}]
  }
  $bpin setPlacementStatus FIRM

  # ---------------------------------------------------------------------------
  # Drop and currents
  # ---------------------------------------------------------------------------

  set voltages $::env(GRID_EM_OUT)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $voltages -enable_em \
    -em_outfile $::env(GRID_EM_OUT)/$net_name.current.csv

  set worst 0.0
  set handle [open $voltages]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set drop [expr {$net_name eq "VDD" ? $supply - [lindex $fields end] : [lindex $fields end]}]
    if {$drop > $worst} {
      set worst $drop
      set where [lindex $fields 0]
    }
  }
  close $handle
  puts [format "grid_em: %s drop %.3f mV, %.3f%% of %s V, at %s" $net_name [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}] $supply $where]
}
