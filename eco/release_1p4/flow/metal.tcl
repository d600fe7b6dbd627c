# ---------------------------------------------------------------------------
# metal.tcl   Metal-only ECO: spare cells rewired on the 1.3 layout
# ---------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(START_DB)
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $flow_dir/metal

# Nets of the base found by their logic function (scripts/metal_nets.py)
set functions [dict create]
source $out/functions.tcl

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# Every pin that leaves or joins a net is logged for the wiring step, which
# cuts the old connections and routes only the new ones.
set ::changes {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare cells and their tie nets are dont_touch; the flag is lifted for each
# move and set again on every spare at the end
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::changes [list cut [$old getName] [$inst getName] $pin]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changes [list add [$net getName] [$inst getName] $pin]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] eco_$name]
  lappend ::changes [list new eco_$name]
  return $net
}

# Nearest of several nets of the same function to a point, by their pins,
# among those whose driver has a free slot under Liberty's fanout limit
proc nearest_net {function point} {
  set best ""
  foreach name [dict get $::functions $function] {
    set net [[ord::get_db_block] findNet $name]
    set sinks 0
    foreach iterm [$net getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    if {$sinks >= $::env(SPARE_FANOUT)} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [center $iterm] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} {
    error "metal: every net of $function is at the fanout limit"
  }
  return [lindex $best 1]
}

# Spare logic cells by kind, taken nearest first
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_(inv|nand2|nor2|mux2|buf|sdfrbpq)_[0-9]+$} [$inst getName] -> kind]} {
    lappend spares [list $kind $inst]
  }
}
set ::used {}

# A spare gate with a signal pin under another net's Metal1 or Metal2 wire
# leaves no room for the via of a new branch, so it is passed over. A flop's
# pins are long enough to be reached beside such a wire.
set pins [open $out/spare_pins.txt w]
foreach spare $spares {
  set inst [lindex $spare 1]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      puts $pins [join [list pin [$inst getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}
close $pins
exec $::env(PYTHON) scripts/metal_wires.py blocked --def-in $::env(BASE_DEF) --pins $out/spare_pins.txt \
  --clearance $::env(METAL_CLEARANCE) --out $out/blocked.txt
set blocked {}
foreach line [split [read [open $out/blocked.txt]] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend blocked [lindex $line 0]
  }
}
set spares [lmap spare $spares {
  if {[lindex $spare 0] ne "sdfrbpq" && [[lindex $spare 1] getName] in $blocked} continue
  set spare
}]
puts "metal: [llength $blocked] spare cells with wires above their pins, logic cells among them passed over"

proc take {kinds point} {
  set best ""
  foreach spare $::spares {
    lassign $spare kind inst
    if {$kind ni $kinds || $inst in $::used} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $kind]
    }
  }
  if {$best eq ""} {
    error "metal: no spare [join $kinds /] left"
  }
  lappend ::used [lindex $best 1]
  return [lindex $best 1]
}

# A two-input gate or an inverter from its inputs, each input pin moved off
# its tie net. An inverter taken from a NAND2 or NOR2 has both inputs joined.
proc gate {kinds point inputs name} {
  set inst [take $kinds $point]
  set pins [expr {[[$inst getMaster] getName] eq "sg13g2_mux2_1" ? {A0 A1 S} : {A B}}]
  if {[[$inst getMaster] findMTerm A] ne "NULL" && [[$inst getMaster] findMTerm B] eq "NULL"} {
    set pins {A}
  }
  if {[llength $inputs] == 1 && [llength $pins] == 2} {
    set inputs [list [lindex $inputs 0] [lindex $inputs 0]]
  }
  foreach pin $pins net $inputs {
    move_pin $inst $pin $net
  }
  set output [new_net $name]
  set pin [expr {[[$inst getMaster] findMTerm Y] ne "NULL" ? "Y" : "X"}]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $output
  lappend ::changes [list add [$output getName] [$inst getName] $pin]
  return $output
}

# The same with its output on an existing net, which loses its old driver
proc drive {kinds point inputs net} {
  set made [gate $kinds $point $inputs drive_scratch]
  set iterm [lindex [lmap iterm [$made getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  odb::dbNet_destroy $made
  set ::changes [lrange $::changes 0 end-2]
  $iterm connect $net
  lappend ::changes [list add [$net getName] [$inst getName] $pin]
}

# Nearest net of a buffer tree, from the root of the given net, whose driver
# has a free slot under the fanout limit
proc free_copy {net point} {
  set root $net
  while 1 {
    set driver [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  set best ""
  foreach candidate $nets {
    set sinks 0
    foreach iterm [$candidate getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    if {$sinks >= $::env(SPARE_FANOUT)} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      lassign [center $iterm] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate]
      }
    }
  }
  if {$best eq ""} {
    error "metal: no copy of [$net getName] has a free slot"
  }
  return [lindex $best 1]
}

# Driver of a net, which must be the named kind of cell
proc driver {net master} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] ne $master} {
        error "metal: [$net getName] is driven by [[[$iterm getInst] getMaster] getName]"
      }
      return [$iterm getInst]
    }
  }
  error "metal: [$net getName] has no driver"
}

set inverting {inv nand2 nor2}

# ---------------------------------------------------------------------------
# Read-only writes end with PSLVERR
# ---------------------------------------------------------------------------

set flop  [find_inst pslverr_reg]
set point [inst_center $flop]
set error_old [pin_net $flop D]
set status  [gate nor2 $point [list [nearest_net lock_status $point] [nearest_net mbist_status $point]] status_select_n]
set ronly   [gate nand2 $point [list [nearest_net id_select_n $point] $status] read_only]
set write_n [gate nand2 $point [list [nearest_net pwrite $point] $ronly] read_only_write_n]
set write   [gate nor2 $point [list [nearest_net capture_n $point] $write_n] read_only_write]
set error   [gate mux2 $point [list $error_old $write $write] pslverr_d]
move_pin $flop D $error

# ---------------------------------------------------------------------------
# BUS_ERROR flop
# ---------------------------------------------------------------------------

# The spare flop with the shortest branch to a pclk leaf net that has a
# free slot, measured from its clock pin to the nearest segment of the net
proc wire_boxes {net} {
  set boxes {}
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set item [$shape cget -shape]
      if {![$item isVia]} {
        set box [$item getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc box_distance {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

set best ""
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_pclk$} [$net getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    incr sinks [$iterm isInputSignal]
  }
  if {$sinks >= $::env(SPARE_FANOUT)} {
    continue
  }
  set boxes [wire_boxes $net]
  foreach spare $spares {
    lassign $spare kind inst
    if {$kind ne "sdfrbpq"} {
      continue
    }
    set point [center [$inst findITerm CLK]]
    foreach box $boxes {
      set distance [box_distance $point $box]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $net]
      }
    }
  }
}
lassign $best distance flop leaf
puts [format "metal: BUS_ERROR in %s, %.1f um from %s (%d sinks)" [$flop getName] \
  [expr {double($distance) / $dbu}] [$leaf getName] [llength [$leaf getITerms]]]
if {$distance > $::env(METAL_LEAF_REACH) * $dbu} {
  error "metal: no pclk leaf with a free slot within $::env(METAL_LEAF_REACH) um of a spare flop"
}

# Scan neighbours on the same leaf: the pair nearest the flop whose first
# drives the second's scan input
set pair ""
foreach iterm [$leaf getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set first [$iterm getInst]
  foreach reader [[pin_net $first Q] getITerms] {
    if {[[$reader getMTerm] getName] ne "SCD"} {
      continue
    }
    set second [$reader getInst]
    if {[pin_net $second CLK] ne $leaf} {
      continue
    }
    lassign [inst_center $flop] x y
    lassign [inst_center $first] x0 y0
    lassign [inst_center $second] x1 y1
    set length [expr {abs($x0 - $x) + abs($y0 - $y) + abs($x1 - $x) + abs($y1 - $y)}]
    if {$pair eq "" || $length < [lindex $pair 0]} {
      set pair [list $length $first $second]
    }
  }
}
if {$pair eq ""} {
  error "metal: no scan link between two flops of [$leaf getName]"
}
lassign $pair length first second
puts "metal: scan link [$first getName] -> [$flop getName] -> [$second getName]"

set bus_error [new_net bus_error]
$flop setDoNotTouch 0
[$flop findITerm Q] connect $bus_error
lappend ::changes [list add [$bus_error getName] [$flop getName] Q]
move_pin $flop CLK $leaf
move_pin $flop RESET_B [free_copy [pin_net $first RESET_B] [inst_center $flop]]
move_pin $flop SCE [pin_net $first SCE]
move_pin $flop SCD [pin_net $first Q]
move_pin $second SCD $bus_error

# The set and clear terms are made next to the APB response flops and reach
# the flop, and its output comes back, through spare buffers
set point   [inst_center [find_inst pslverr_reg]]
set far     [gate buf [inst_center $flop] [list $bus_error] bus_error_far]
set ended   [gate nand2 $point [list [nearest_net psel $point] [pin_net [find_inst pslverr_reg] Q]] error_end_n]
set set     [gate nor2 $point [list $ended [nearest_net enable_ready_n $point]] bus_error_set]
set clear_n [gate nand2 $point [list [nearest_net write_flags $point] [nearest_net pwdata16 $point]] bus_error_clear_n]
set hold_n  [gate nand2 $point [list $far $clear_n] bus_error_hold_n]
set mux     [take mux2 $point]
regexp {^(spare_[0-9]+)_} [$mux getName] -> group
set next [new_net bus_error_next]
$mux setDoNotTouch 0
move_pin $mux A0 [$block findNet ${group}_high_0]
move_pin $mux A1 $set
move_pin $mux S $hold_n
[$mux findITerm X] connect $next
lappend ::changes [list add [$next getName] [$mux getName] X]
set next_far [gate buf $point [list $next] bus_error_next_far]
move_pin $flop D $next_far

# ---------------------------------------------------------------------------
# FLAGS read-back and ID
# ---------------------------------------------------------------------------

# Bit 16 of a FLAGS read is BUS_ERROR. The 1.3 read value of that bit is 0
# for FLAGS, so the register's data input is replaced on that read alone.
set flop    [find_inst "prdata\\\[16\\\]_reg"]
set point   [inst_center $flop]
set old     [pin_net $flop D]
set flags_n [gate nand2 $point [list [nearest_net flags $point] $far] flags_bus_error_n]
set read    [gate nor2 $point [list [nearest_net read_capture_n $point] $flags_n] read_bus_error]
move_pin $flop D [gate mux2 $point [list $old $read $read] prdata_d_16]

# ID 0x43590002: a read of ID clears bit 0 and sets bit 1
set flop0   [find_inst "prdata\\\[0\\\]_reg"]
set flop1   [find_inst "prdata\\\[1\\\]_reg"]
set point   [inst_center $flop0]
set read_id [gate nor2 $point [list [nearest_net read_capture_n $point] [nearest_net id_select_n $point]] read_id]
set value_n [pin_net [driver [pin_net $flop0 D] sg13g2_inv_1] A]
move_pin $flop0 D [gate nor2 $point [list $value_n $read_id] prdata_d_0]
set point   [inst_center $flop1]
move_pin $flop1 D [gate mux2 $point [list [pin_net $flop1 D] $read_id $read_id] prdata_d_1]

# ---------------------------------------------------------------------------
# CTRL
# ---------------------------------------------------------------------------

# Last, since any inverting spare serves. Each flop held the inverse of its
# bit with a reset to 0. Its data input and its readers are inverted, so
# that it holds the bit itself and CTRL resets to 0. The flop's output moves
# to a net of its own, which keeps its scan path, and the inverter drives the
# old output net, whose wires to the readers stay as they are.
for {set bit 0} {$bit < 8} {incr bit} {
  set flop   [find_inst "u_apb_regs.ctrl\\\[$bit\\\]_reg"]
  set point  [inst_center $flop]
  set data   [pin_net $flop D]
  set output [pin_net $flop Q]
  set scan {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan $iterm
    }
  }
  set data_n [gate $inverting $point [list $data] ctrl_d_$bit]
  move_pin $flop D $data_n
  set true [new_net ctrl_q_$bit]
  move_pin $flop Q $true
  foreach iterm $scan {
    move_pin [$iterm getInst] SCD $true
  }
  drive $inverting $point [list $true] $output
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

# Pin boxes of every logged pin, for the wiring step
set log [open $out/changes.txt w]
puts $log "# Generated by flow/metal.tcl: pins that leave or join nets, and the pin boxes (DBU) of those nets and of the spare tie nets"
set touched {}
foreach change $::changes {
  lassign $change action net inst pin
  puts $log [join [lrange $change 0 3]]
  lappend touched $net
  if {$action ne "new"} {
    set box [[[find_inst $inst] findITerm $pin] getBBox]
    puts $log [join [list pin $net $inst $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    lappend touched [$net getName]
  }
}
foreach name [lsort -unique $touched] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    puts $log [join [list pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
close $log

set report [open $out/spares_used.rpt w]
puts $report [format "%-24s %-16s %s" cell master output]
foreach inst [lsort -dictionary $::used] {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getNet] getName]
    }
  }
  puts $report [format "%-24s %-16s %s" [$inst getName] [[$inst getMaster] getName] $output]
}
close $report
puts "metal: [llength $::used] spare cells used, [llength $::changes] pin changes"

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db  $out/edit.odb
write_def $out/edit.def
