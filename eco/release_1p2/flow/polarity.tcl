# ---------------------------------------------------------------------------
# polarity.tcl   Output polarity ECO on the routed release database
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/trunk_wires.tcl

set ::clock_tree_built 1

define_corners slow typical fast
foreach {corner libraries} [list slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] {
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(START_DB)
read_constraints
set_wire_model
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set_thread_count $::env(ECO_THREADS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set stage polarity
set out   $flow_dir/$stage
file mkdir $out
set start [clock seconds]

proc elapsed {step} {
  puts [format "polarity step %-26s %6.1f min" $step [expr {([clock seconds] - $::start) / 60.0}]]
}

# ---------------------------------------------------------------------------
# Entry timing
# ---------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, and
# the router then stops on the wires it reads back (DRT-1010). The entry
# timing therefore reads the start database's extraction from a session of
# its own, and the routed one runs only after the database is written.
proc extract_routed {folder} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/typical.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $folder/slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $folder/fast.spef
}

proc read_extraction {folder} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $folder/$corner.spef
  }
}

set entry_spef $::env(START_SPEF_DIR)
read_extraction $entry_spef

# Worst setup and hold slack per corner
proc worst_slacks {label} {
  set line [format "%-26s" $label]
  foreach {delay corner} {max slow max fast min slow min fast} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append line [format " %8.3f" $worst]
  }
  return $line
}
set entry_slacks [worst_slacks "extracted, on entry"]
puts $entry_slacks
elapsed "entry timing"

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------

remove_fillers

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires [$net getName] [list [$wire length] [$wire count]]
  }
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------

# Register by its RTL name, as synthesis wrote it (NAME_reg, brackets escaped)
proc register {name} {
  set inst [$::block findInst "[string map {[ \\[ ] \\]} $name]_reg"]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads as the Liberty fanout limit counts them: cell inputs and output ports
proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Net at the head of a buffer tree, and every net of the tree below it
proc tree_root {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [pin_net [$source getInst] A]
  }
}

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend nets {*}[tree_nets [pin_net [$iterm getInst] X]]
    }
  }
  return $nets
}

# Leaf pins of a tree, buffers left out
proc tree_loads {net} {
  set loads {}
  foreach branch [tree_nets $net] {
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Clock port that reaches a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_xy {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [center [$term getInst]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# ---------------------------------------------------------------------------
# Edit primitives
# ---------------------------------------------------------------------------

set added     {}
set rewired   {}
set tapped    {}
set new_nets  {}
set taps      {}
set anchored  {}

# Cells and nets share one name space in the netlist
proc cell {master name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "cell name $name is taken by a net"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend ::added $inst
  return $inst
}

proc net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "net name $name is taken by a cell"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  lappend ::new_nets $net
  return $net
}

proc hook {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Pin that is joined later to a net of the tree under root, chosen by the
# pin's final place. Taps on resets and scan enables leave the pin's place
# to its other nets.
proc tap {inst pin root {pulls 1}} {
  lappend ::taps [list $inst $pin $root $pulls]
}

# A cell input that took an existing net now takes net, and the cell keeps
# the old one in the report
proc rewire {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::rewired [format "%-48s %-36s -> %s" \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$old getName] [$net getName]]
}

# Next state D_new = D_old OP term: the register's D pin moves to the new
# gate's output, and the old D net becomes one of the gate's inputs.
proc merge_next_state {reg master old_pin name} {
  set gate [cell $master $name]
  set old [pin_net $reg D]
  set next [net ${name}_next]
  rewire [$reg findITerm D] $next
  hook $gate $old_pin $old
  hook $gate [expr {[$gate findITerm X] ne "NULL" ? "X" : "Y"}] $next
  $gate setLocation {*}[$reg getLocation]
  lappend ::anchored $gate
  return $gate
}

# ---------------------------------------------------------------------------
# Objects of the change
# ---------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

set pready_reg  [register pready]
set pslverr_reg [register pslverr]
set request_reg [register u_cfg_bridge.request]
set pending_reg [register u_cfg_bridge.pending\[34\]]

# The reset of a domain's registers is the head of the buffer tree under
# their RESET_B pins; every register of the group must share it.
proc reset_root {registers} {
  set roots {}
  foreach reg $registers {
    lappend roots [tree_root [pin_net $reg RESET_B]]
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "registers of one reset sit on [llength $roots] reset trees"
  }
  return [lindex $roots 0]
}

set apb_registers {}
foreach inst [$block getInsts] {
  if {[string match {u_apb_regs.*_reg} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set source [driver [pin_net $inst RESET_B]]
    if {$source ne "" && ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      lappend apb_registers $inst
    }
  }
}
set apb_reset [reset_root $apb_registers]

# STARVE_LIMIT's core copy: its clock gate's enable is the load strobe of the
# same transfer, and its registers give the core reset.
set starve_registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend starve_registers [register starve_limit\[$bit\]]
}
set core_reset [reset_root $starve_registers]
set gates {}
foreach reg $starve_registers {
  set net [pin_net $reg CLK]
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      error "no clock gate above [$reg getName]"
    }
    set inst [$source getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      break
    }
    set net [pin_net $inst A]
  }
  lappend gates $inst
}
set gate_enables [lsort -unique [lmap gate $gates {pin_net $gate GATE}]]
if {[llength $gate_enables] != 1} {
  error "STARVE_LIMIT gates have [llength $gate_enables] enables"
}
set write_starve [lindex $gate_enables 0]

# Output FIFO entries: value[31:0] is the data, value[34:32] the channel.
# The D pins of one bit over all sixteen entries hang on one buffer tree,
# whose head carries the incoming word's bit and nothing else.
proc entry_root {bit} {
  set roots {}
  set pins {}
  for {set entry 0} {$entry < 16} {incr entry} {
    set reg [register u_output.g_entry\[$entry\].value\[$bit\]]
    lappend roots [tree_root [pin_net $reg D]]
    lappend pins [$reg findITerm D]
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "FIFO bit $bit reaches its entries from [llength $roots] trees"
  }
  return [list [lindex $roots 0] $pins]
}

set data_roots {}
for {set bit 0} {$bit < 32} {incr bit} {
  lassign [entry_root $bit] root pins
  set loads [tree_loads $root]
  if {[llength $loads] != 16 || [llength [lsort -unique [concat $loads $pins]]] != 16} {
    error "FIFO data bit $bit: [$root getName] drives [llength $loads] loads, not only the entries"
  }
  lappend data_roots $root
}

# Worst setup slack into the FIFO's data bits, which the inversion lengthens
set fifo_pins {}
for {set entry 0} {$entry < 16} {incr entry} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend fifo_pins {*}[get_pins "[[register u_output.g_entry\[$entry\].value\[$bit\]] getName]/D"]
  }
}
proc fifo_slacks {label} {
  set line [format "%-26s" $label]
  foreach corner {slow fast} {
    set path [find_timing_paths -path_delay max -corner $corner -to $::fifo_pins]
    append line [format " %8.3f" [get_property $path slack]]
  }
  return $line
}
set fifo_entry [fifo_slacks "FIFO data, on entry"]
puts $fifo_entry

# The channel field is written from grant, so its trees carry grant
set grant {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend grant [lindex [entry_root [expr {32 + $bit}]] 0]
}

# send_launch is the rise of the request register: request's next state
# is send_launch | (request & core_ready_seen), and send_launch needs
# ~request. With it, held_addr's D pins carry send_addr, which is
# STARVE_LIMIT's word (0x002) for send_index 34 alone, since channel
# addresses have bit 6 set and the other indexes send 0x001, 0x004 or
# 0x005. held_addr[11:9] are constant 0 and have no register.
set held_next {}
for {set bit 2} {$bit <= 8} {incr bit} {
  lappend held_next [pin_net [register u_cfg_bridge.held_addr\[$bit\]] D]
}
set request_next [pin_net $request_reg D]
set request      [pin_net $request_reg Q]

elapsed "queries"

# ---------------------------------------------------------------------------
# APB side
# ---------------------------------------------------------------------------

# POLARITY's word: paddr[11:2] == 7
set address_low  [cell sg13g2_and3_1 polarity_address_low]
set address_mid  [cell sg13g2_nor4_1 polarity_address_mid]
set address_high [cell sg13g2_nor3_1 polarity_address_high]
set word7_gate   [cell sg13g2_and3_1 polarity_word]
foreach pin {A B C} bit {2 3 4} {
  tap $address_low $pin [port_net paddr\[$bit\]]
}
foreach pin {A B C D} bit {5 6 7 8} {
  tap $address_mid $pin [port_net paddr\[$bit\]]
}
foreach pin {A B C} bit {9 10 11} {
  tap $address_high $pin [port_net paddr\[$bit\]]
}
set word7 [net polarity_word_net]
foreach pin {A B C} source [list $address_low $address_mid $address_high] {
  set wire [net [$source getName]_out]
  hook $source [expr {[$source findITerm X] ne "NULL" ? "X" : "Y"}] $wire
  hook $word7_gate $pin $wire
}
hook $word7_gate X $word7

# Accepted write: psel & penable & pready & pwrite
set access_gate [cell sg13g2_and4_1 polarity_access]
tap $access_gate A [port_net psel]
tap $access_gate B [port_net penable]
tap $access_gate C [pin_net $pready_reg Q]
tap $access_gate D [port_net pwrite]
set access [net polarity_access_net]
hook $access_gate X $access

set write_gate [cell sg13g2_and2_1 polarity_write]
hook $write_gate A $access
hook $write_gate B $word7
set write [net polarity_write_net]
hook $write_gate X $write

# Read capture of POLARITY: psel & ~(penable & pready) & ~pwrite & word7
set ready_gate [cell sg13g2_nand2_1 polarity_not_ready]
tap $ready_gate A [port_net penable]
tap $ready_gate B [pin_net $pready_reg Q]
set not_ready [net polarity_not_ready_net]
hook $ready_gate Y $not_ready
set capture_gate [cell sg13g2_nand3_1 polarity_capture]
tap $capture_gate A [port_net psel]
hook $capture_gate B $not_ready
hook $capture_gate C $word7
set capture [net polarity_capture_net]
hook $capture_gate Y $capture
set read_gate [cell sg13g2_nor2_1 polarity_read]
tap $read_gate A [port_net pwrite]
hook $read_gate B $capture
set read [net polarity_read_net]
hook $read_gate Y $read

# Launch of index 34
set launch_low  [cell sg13g2_nor4_1 polarity_launch_low]
set launch_high [cell sg13g2_nor3_1 polarity_launch_high]
set launch_gate [cell sg13g2_and4_1 polarity_launch]
foreach pin {A B C D} net [list [lindex $held_next 0] [lindex $held_next 2] [lindex $held_next 3] [lindex $held_next 4]] {
  tap $launch_low $pin $net
}
foreach pin {A B C} net [list [lindex $held_next 5] [lindex $held_next 6] $request] {
  tap $launch_high $pin $net
}
foreach source [list $launch_low $launch_high] pin {A B} {
  set wire [net [$source getName]_out]
  hook $source Y $wire
  hook $launch_gate $pin $wire
}
tap $launch_gate C [lindex $held_next 1]
tap $launch_gate D $request_next
set launch [net polarity_launch_net]
hook $launch_gate X $launch

# INVERT registers and their loads
set polarity {}
for {set c 0} {$c < 8} {incr c} {
  set reg  [cell sg13g2_sdfrbpq_1 "u_apb_regs.polarity\\\[$c\\\]_reg"]
  set hold [cell sg13g2_mux2_1 polarity_hold_$c]
  set q    [net "u_apb_regs.polarity\\\[$c\\\]"]
  set d    [net polarity_hold_${c}_out]
  hook $reg Q $q
  hook $reg D $d
  hook $hold X $d
  hook $hold A0 $q
  tap $hold A1 [port_net pwdata\[$c\]]
  hook $hold S $write
  tap $reg RESET_B $apb_reset 0
  lappend polarity $reg

  set gate [merge_next_state [register prdata\[$c\]] sg13g2_a21o_1 B1 polarity_prdata_$c]
  hook $gate A1 $read
  hook $gate A2 $q

  set gate [merge_next_state [register u_cfg_bridge.held_data\[[expr {16 + $c}]\]] sg13g2_a21o_1 B1 polarity_held_$c]
  hook $gate A1 $launch
  hook $gate A2 $q
}

# POLARITY is mapped, and a write marks index 34 for transfer
set gate [merge_next_state $pslverr_reg sg13g2_nor2b_1 B_N polarity_slverr]
hook $gate A $word7
# pending resets to 1, so synthesis keeps its complement in a flop that
# resets to 0: the write clears that flop's next state instead of setting it.
if {[$pending_reg findITerm SET_B] ne "NULL"} {
  error "[$pending_reg getName] has a set pin, expected its complement in a reset flop"
}
set pending_write [cell sg13g2_nand2_1 polarity_pending_write]
hook $pending_write A $access
hook $pending_write B $word7
set not_write [net polarity_pending_write_net]
hook $pending_write Y $not_write
set gate [merge_next_state $pending_reg sg13g2_and2_1 A polarity_pending]
hook $gate B $not_write

elapsed "APB side"

# ---------------------------------------------------------------------------
# Core side
# ---------------------------------------------------------------------------

set load_buffer [cell sg13g2_buf_2 invert_load]
hook $load_buffer A $write_starve
set load [net invert_load_net]
hook $load_buffer X $load

set invert {}
for {set c 0} {$c < 8} {incr c} {
  set reg  [cell sg13g2_sdfrbpq_1 "invert\\\[$c\\\]_reg"]
  set hold [cell sg13g2_mux2_1 invert_hold_$c]
  set q    [net "invert\\\[$c\\\]"]
  set d    [net invert_hold_${c}_out]
  hook $reg Q $q
  hook $reg D $d
  hook $hold X $d
  hook $hold A0 $q
  tap $hold A1 [pin_net [register cfg_data\[[expr {16 + $c}]\]] Q]
  hook $hold S $load
  tap $reg RESET_B $core_reset 0
  lappend invert $reg
}

# invert[grant], complemented: two 4:1 muxes on grant[1:0], an inverter
# behind each, and the grant[2] muxes at the XNOR groups below
set select_low  [cell sg13g2_mux4_1 invert_select_low]
set select_high [cell sg13g2_mux4_1 invert_select_high]
set halves {}
foreach mux [list $select_low $select_high] offset {0 4} {
  foreach pin {A0 A1 A2 A3} c {0 1 2 3} {
    hook $mux $pin [pin_net [lindex $invert [expr {$offset + $c}]] Q]
  }
  tap $mux S0 [lindex $grant 0]
  tap $mux S1 [lindex $grant 1]
  set wire [net [$mux getName]_out]
  hook $mux X $wire
  set inverter [cell sg13g2_inv_1 [$mux getName]_inverter]
  hook $inverter A $wire
  set inverted [net [$mux getName]_inverted]
  hook $inverter Y $inverted
  lappend halves $inverted
}

# The inversion sits at the head of each data bit's tree: the old driver
# moves to a net of its own, and an XNOR of it with the complement of the
# select drives the tree. The word arrives last, so it takes the XNOR's
# faster B input, and XNOR with an inverted select is about 0.05 ns quicker
# at the slow corner than XOR with a plain one, on the FIFO's write path
# that is among the block's longest.
set xnors {}
set bit 0
foreach root $data_roots {
  set source [driver $root]
  set xnor [cell sg13g2_xnor2_1 invert_xnor_$bit]
  set word [net invert_word_$bit]
  $source disconnect
  $source connect $word
  lappend ::rewired [format "%-48s %-36s -> %s" \
    "[[$source getInst] getName]/[[$source getMTerm] getName]" [$root getName] [$word getName]]
  hook $xnor B $word
  $xnor setLocation {*}[[$source getInst] getLocation]
  lappend anchored $xnor
  lappend xnors $xnor

  # The kit's XNOR has one drive only. Where the tree's head has more than
  # one load, a buffer beside the XNOR drives it, which was 0.2 ns quicker
  # at the slow corner on the routed trial.
  if {[llength [$root getITerms]] > 1} {
    set drive [cell sg13g2_buf_4 invert_drive_$bit]
    set inverted [net invert_xnor_${bit}_out]
    hook $xnor Y $inverted
    hook $drive A $inverted
    hook $drive X $root
    $drive setLocation {*}[[$source getInst] getLocation]
    lappend anchored $drive
  } else {
    hook $xnor Y $root
  }
  incr bit
}

elapsed "core side"

# One grant[2] mux for each group of eight XNORs, grouped by place, so
# that the late grant[1:0] pass a single mux after the 4:1 muxes. grant[2]
# reaches the four through a buffer of their own, since its tree has one
# free slot. The four keep drive 2 outside the sizing below: each drives
# eight XNORs across the FIFO's width, a wire that the placement estimate
# misses (0.15 ns slower at drive 1 on the routed trial).
proc split_by_place {insts limit} {
  if {[llength $insts] <= $limit} {
    return [list $insts]
  }
  set xs [lmap inst $insts {lindex [center $inst] 0}]
  set ys [lmap inst $insts {lindex [center $inst] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [center $a] $axis] - [lindex [center $b] $axis]}
  }} $axis] $insts]
  set groups [expr {([llength $insts] + $limit - 1) / $limit}]
  set first [expr {[llength $insts] * (($groups + 1) / 2) / $groups}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_by_place [lrange $sorted $first end] $limit]]
}

set grant_buffer [cell sg13g2_buf_2 invert_grant_buffer]
tap $grant_buffer A [lindex $grant 2]
set upper [net invert_grant_net]
hook $grant_buffer X $upper
set index 0
foreach group [split_by_place $xnors 8] {
  set mux [cell sg13g2_mux2_2 invert_select_$index]
  set branch [net invert_select_${index}_net]
  hook $mux A0 [lindex $halves 0]
  hook $mux A1 [lindex $halves 1]
  hook $mux S $upper
  hook $mux X $branch
  foreach xnor $group {
    hook $xnor A $branch
  }
  incr index
}

elapsed "netlist edit"

# ---------------------------------------------------------------------------
# Free slots
# ---------------------------------------------------------------------------

# A new pin joins a net of its tree that has fewer loads than the Liberty
# fanout limit, the one that passes nearest.
set fanout_limit 8
set fanout_before [dict create]
set touched {}

proc mean {points} {
  set points [lmap point $points {expr {$point eq "" ? [continue] : $point}}]
  if {![llength $points]} {
    return ""
  }
  set xs 0.0
  set ys 0.0
  foreach point $points {
    set xs [expr {$xs + [lindex $point 0]}]
    set ys [expr {$ys + [lindex $point 1]}]
  }
  return [list [expr {round($xs / [llength $points])}] [expr {round($ys / [llength $points])}]]
}

# Distance from a point to the nearest pin of a net, and that pin's place
proc nearest_point {net point} {
  set best ""
  set best_point ""
  set places [lmap iterm [$net getITerms] {center [$iterm getInst]}]
  foreach bterm [$net getBTerms] {
    lappend places [term_xy $bterm]
  }
  foreach place $places {
    set d [distance $place $point]
    if {$best eq "" || $d < $best} {
      set best $d
      set best_point $place
    }
  }
  return [list $best $best_point]
}

# A port's own net is left out: an input port meets logic only through its
# input buffer, which sign-off's electrical check holds to.
proc nearest_slot {root point} {
  set best ""
  set best_distance ""
  foreach net [tree_nets $root] {
    if {[fanout $net] >= $::fanout_limit || [llength [$net getBTerms]]} {
      continue
    }
    set d [lindex [nearest_point $net $point] 0]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no free slot on the tree of [$root getName]"
  }
  return [list $best $best_distance]
}

proc join_net {iterm net} {
  if {![dict exists $::fanout_before [$net getName]]} {
    dict set ::fanout_before [$net getName] [fanout $net]
  }
  $iterm connect $net
  lappend ::tapped [format "%-48s -> %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]]
  lappend ::touched $net
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Starting places: each free new cell sits at the mean of its pulls, every
# net at the mean of its other pins. The invert registers' outputs are left
# out, so the registers stay beside their load strobe and data, and the long
# wires to the select muxes are driven by new cells alone.
set fixed [dict create]
foreach inst $anchored {
  dict set fixed $inst 1
}
set free {}
foreach inst $added {
  if {![dict exists $fixed $inst]} {
    lappend free $inst
  }
}
set left_out {}
foreach reg $invert {
  lappend left_out [pin_net $reg Q]
}

# Each free cell's pulls: {net NET} for a new or edited net, {tap INDEX}
# for a pin that joins a tree later, drawn to the nearest free slot of that
# tree, which is found again after each round.
set pulls [dict create]
foreach inst $free {
  dict set pulls $inst {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $left_out} {
      dict lappend pulls $inst [list net $net]
    }
  }
}
set tap_points [dict create]
set index 0
foreach entry $taps {
  lassign $entry inst pin root pull
  if {$pull && [dict exists $pulls $inst]} {
    dict lappend pulls $inst [list tap $index]
    set points {}
    foreach iterm [tree_loads $root] {
      lappend points [center [$iterm getInst]]
    }
    foreach bterm [$root getBTerms] {
      lappend points [term_xy $bterm]
    }
    dict set tap_points $index [mean $points]
  }
  incr index
}

set xy [dict create]
foreach inst $added {
  dict set xy $inst [center $inst]
}
foreach inst $free {
  dict set xy $inst [mean [dict values $tap_points]]
}

proc other_pins_mean {net inst} {
  set points {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} {
      continue
    }
    if {[dict exists $::xy $other]} {
      lappend points [dict get $::xy $other]
    } else {
      lappend points [center $other]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [term_xy $bterm]
  }
  return [mean $points]
}

foreach round {1 2 3} {
  for {set pass 0} {$pass < 50} {incr pass} {
    foreach inst $free {
      set points {}
      foreach pull [dict get $pulls $inst] {
        lassign $pull kind what
        if {$kind eq "net"} {
          lappend points [other_pins_mean $what $inst]
        } else {
          lappend points [dict get $tap_points $what]
        }
      }
      set point [mean $points]
      if {$point ne ""} {
        dict set xy $inst $point
      }
    }
  }
  dict for {index point} $tap_points {
    lassign [lindex $taps $index] inst pin root
    lassign [nearest_slot $root [dict get $xy $inst]] net d
    dict set tap_points $index [lindex [nearest_point $net [dict get $xy $inst]] 1]
  }
}

foreach inst $added {
  lassign [dict get $xy $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Pins farther than the reach from any free slot share new buffers, each on
# the nearest free slot.
set reach [expr {$::env(POLARITY_TAP_REACH) * $dbu}]
set far [dict create]
foreach entry $taps {
  lassign $entry inst pin root
  set iterm [$inst findITerm $pin]
  lassign [nearest_slot $root [center $inst]] net d
  if {$d > $reach} {
    puts "beyond reach: [$inst getName]/$pin, [um $d] um from [$root getName]"
    dict lappend far $root $iterm
    continue
  }
  join_net $iterm $net
}
set index 0
dict for {root pins} $far {
  foreach group [split_by_place [lmap iterm $pins {$iterm getInst}] $fanout_limit] {
    set buffer [cell sg13g2_buf_2 polarity_tap_buffer_$index]
    set branch [net polarity_tap_$index]
    set xs 0
    set ys 0
    foreach inst $group {
      foreach iterm $pins {
        if {[$iterm getInst] eq $inst} {
          $iterm connect $branch
        }
      }
      lassign [center $inst] x y
      incr xs $x
      incr ys $y
    }
    $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $buffer setPlacementStatus PLACED
    hook $buffer X $branch
    join_net [$buffer findITerm A] [lindex [nearest_slot $root [center $buffer]] 0]
    incr index
  }
}
puts "tapped pins: [llength $tapped], tap buffers: $index"

# Scan enables, as the scan stage connected them, on the port's buffer tree
set scan_enable [port_net scan_en]
foreach reg [concat $polarity $invert] {
  set iterm [$reg findITerm SCE]
  join_net $iterm [lindex [nearest_slot $scan_enable [center $reg]] 0]
}

elapsed "taps"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The new registers of a clock go into one link A.Q -> B.SCD of a chain of
# that clock, between two registers near them, in order of distance from A.
proc group_center {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

set scan_links {}
foreach group [list $polarity $invert] clock {pclk clk} {
  set point [group_center $group]
  set best ""
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || $inst in $group || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$best ne "" && $d >= $best_distance} {
      continue
    }
    set source [driver [$scan_in getNet]]
    if {$source eq "" || [[$source getMTerm] getName] ne "Q"} {
      continue
    }
    set previous [$source getInst]
    if {[$previous findITerm SCD] eq "NULL" || $previous in $group} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne $clock || [clock_root [$previous findITerm CLK]] ne $clock} {
      continue
    }
    set best $inst
    set best_distance $d
  }
  if {$best eq ""} {
    error "no scan link of $clock near the new registers"
  }
  set previous [[driver [pin_net $best SCD]] getInst]
  set order {}
  set rest $group
  set here [center $previous]
  while {[llength $rest]} {
    set rest [lsort -command [list apply {{here a b} {
      expr {[distance [center $a] $here] - [distance [center $b] $here]}
    }} $here] $rest]
    set rest [lassign $rest next]
    lappend order $next
    set here [center $next]
  }
  set net [pin_net $previous Q]
  foreach reg $order {
    hook $reg SCD $net
    lappend touched $net
    set net [pin_net $reg Q]
  }
  rewire [$best findITerm SCD] $net
  lappend touched [pin_net $previous Q]
  lappend scan_links [format "%-6s %s -> %d new -> %s" $clock [$previous getName] [llength $order] [$best getName]]
}
puts [join $scan_links "\n"]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Leaf nets of a clock: driven by a buffer, loaded by register clock pins
# only. The new registers join leaf nets with free slots within the reach,
# or else a new leaf buffer on the nearest trunk net that drives leaf
# buffers and has a free slot; that trunk keeps its rule.
proc leaf_net {net} {
  set source [driver $net]
  if {$source eq "" || ![is_buffer [$source getInst]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm D] eq "NULL")} {
      return 0
    }
  }
  return 1
}

# Clock port of a pin whose clock passes no clock gate
proc free_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "" || ![is_buffer [$source getInst]]} {
      return ""
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

set clock_reach [expr {$::env(POLARITY_CLOCK_REACH) * $dbu}]
set clock_links {}
foreach group [list $polarity $invert] clock {pclk clk} {
  set point [group_center $group]
  set leaves {}
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [fanout $net] >= $fanout_limit} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads] || [free_clock [lindex $loads 0]] ne $clock} {
      continue
    }
    if {[leaf_net $net]} {
      if {[lindex [nearest_point $net $point] 0] <= $clock_reach} {
        lappend leaves $net
      }
      continue
    }
    set feeds_leaves 1
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![is_buffer $inst] || [[$inst findITerm X] getNet] eq "NULL" || ![leaf_net [pin_net $inst X]]} {
        set feeds_leaves 0
      }
    }
    if {$feeds_leaves && [$net getNonDefaultRule] ne "NULL"} {
      lappend trunks $net
    }
  }
  set slots 0
  foreach net $leaves {
    incr slots [expr {$fanout_limit - [fanout $net]}]
  }
  if {$slots >= [llength $group]} {
    foreach reg $group {
      set leaves [lsort -command [list apply {{point a b} {
        expr {[lindex [nearest_point $a $point] 0] - [lindex [nearest_point $b $point] 0]}
      }} [center $reg]] $leaves]
      foreach net $leaves {
        if {[fanout $net] < $fanout_limit} {
          join_net [$reg findITerm CLK] $net
          break
        }
      }
    }
    lappend clock_links "$clock: existing leaf nets within [um $clock_reach] um"
    continue
  }
  if {![llength $trunks]} {
    error "no $clock trunk net with a free slot"
  }
  set trunks [lsort -command [list apply {{point a b} {
    expr {[lindex [nearest_point $a $point] 0] - [lindex [nearest_point $b $point] 0]}
  }} $point] $trunks]
  set trunk [lindex $trunks 0]
  set buffer [cell $::env(CLOCK_LEAF_BUFFER) polarity_${clock}_leaf_buffer]
  set leaf [net polarity_${clock}_leaf_net]
  $leaf setSigType CLOCK
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  hook $buffer X $leaf
  join_net [$buffer findITerm A] $trunk
  foreach reg $group {
    hook $reg CLK $leaf
  }
  lappend clock_links "$clock: new leaf buffer on trunk [$trunk getName] ([dict get $fanout_before [$trunk getName]] loads before)"
}
puts [join $clock_links "\n"]

elapsed "scan and clocks"

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# Every start cell is locked while the new ones are legalized, and any start
# cell found moved or changed afterwards stops the stage.
proc check_start_cells {} {
  set moved {}
  set resized {}
  set removed [dict size $::places]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::places $name]} {
      continue
    }
    incr removed -1
    lassign [dict get $::places $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  if {[llength $moved] || [llength $resized] || $removed} {
    puts [join [lrange [concat $moved $resized] 0 20] "\n"]
    error "start cells moved: [llength $moved], resized: [llength $resized], removed: $removed"
  }
}

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_start_cells
}

legalize
elapsed "legalization"

# ---------------------------------------------------------------------------
# Sizing
# ---------------------------------------------------------------------------

# New nets are timed on placement estimates, start nets keep their
# extraction. Each new cell takes the drive of its own family that gives
# the best setup slack at its output and at the drivers of its inputs, so
# that a larger input load is paid for where it lands. Cells with ample
# slack keep their smallest drive. Only new cells change.
# The extraction still names the pins that the edit moved to other nets,
# which STA reports (STA-1651) and leaves out.
estimate_parasitics -placement
suppress_message STA 1651
read_extraction $entry_spef
unsuppress_message STA 1651

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sizing_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set pin $iterm
    } else {
      set pin [driver $net]
      if {$pin eq ""} {
        continue
      }
    }
    set slack [get_property [sta_pin $pin] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc family {master} {
  regsub {_[0-9]+$} $master {} base
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet "*/${base}_*"] {
    set name [get_name $lib_cell]
    if {[regexp "^${base}_\[0-9\]+$" $name]} {
      lappend sizes $name
    }
  }
  return [lsort -unique -dictionary $sizes]
}

set sized {}
foreach pass {1 2} {
  foreach inst $added {
    set current [[$inst getMaster] getName]
    set sizes [family $current]
    if {[llength $sizes] < 2 || [string match *_leaf_buffer [$inst getName]] ||
        [string match invert_select_\[0-9\]* [$inst getName]]} {
      continue
    }
    set best $current
    set best_slack [sizing_slack $inst]
    if {$best_slack > $::env(POLARITY_SIZING_SLACK)} {
      continue
    }
    foreach size $sizes {
      if {$size eq $current} {
        continue
      }
      replace_cell [$inst getName] $size
      set slack [sizing_slack $inst]
      if {$slack > $best_slack + 0.010} {
        set best $size
        set best_slack $slack
      }
    }
    replace_cell [$inst getName] $best
    if {$best ne $current} {
      lappend sized "[$inst getName] $current -> $best"
    }
  }
}
puts "new cells sized: [llength $sized]"
legalize

set estimated [worst_slacks "estimated, after edit"]
puts $estimated
set fifo_estimated [fifo_slacks "FIFO data, estimated"]
puts $fifo_estimated
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
elapsed "sizing"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Only nets whose pins changed lose their wires. Every other net, the clock
# trunks among them, keeps its detailed route.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
}
set touched [lsort -unique $touched]
set destroyed 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "nets with changed pins: [llength $touched], wires removed: $destroyed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/congestion.rpt
elapsed "incremental global route"

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} {
    continue
  }
  if {![llength [$net getGuides]]} {
    error "no guide for [$net getName]"
  }
  incr unrouted
}
puts "nets to route: $unrouted"

# Read back from the database, a wire whose path holds a single point has
# lost a segment.
proc broken_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points -1
  while {1} {
    set opcode [$decoder next]
    if {$opcode in {0 1 2 12} || $opcode < 0} {
      if {$points == 1} {
        return 1
      }
      if {$opcode == 12 || $opcode < 0} {
        return 0
      }
      set points 0
    } elseif {$opcode in {4 5}} {
      incr points
    } elseif {$opcode != 11} {
      set points -1
    }
  }
}

# Wires that already read so in the release database, before any routing
set start_broken [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL" && [broken_wire $wire]} {
    dict set start_broken [$net getName] 1
  }
}
set start_notched [dict create]
foreach net [notched_nets $block] {
  dict set start_notched [$net getName] 1
}
puts "start wires read as broken: [dict size $start_broken], notched: [dict size $start_notched]"

detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $out/drc.rpt \
  -verbose 1
elapsed "detailed route"

# Read back from the database, the router drops segments of trunk-rule
# wires, and its tapers to clock pins can leave a Metal2 notch beside a
# double-width segment. Those nets are routed again in this session, as in
# the routed repair rounds.
# A wire is judged if it differs from the start or was not broken there:
# the release database's own wires passed its sign-off as they are. The
# router can also rebuild a wire of the same length and segment count, so
# the signature alone does not clear a wire.
proc changed_wire {net} {
  set wire [$net getWire]
  set name [$net getName]
  return [expr {![dict exists $::wires $name] || [dict get $::wires $name] ne [list [$wire length] [$wire count]]}]
}

proc broken_nets {block} {
  set broken {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL" && [broken_wire $wire] &&
        (![dict exists $::start_broken [$net getName]] || [changed_wire $net])} {
      lappend broken $net
    }
  }
  foreach net [notched_nets $block] {
    if {$net ni $broken && (![dict exists $::start_notched [$net getName]] || [changed_wire $net])} {
      lappend broken $net
    }
  }
  return $broken
}

proc mend_dropped {} {
  global block broken mended out
  set broken [broken_nets $block]
  set passes 0
  while {[llength $broken] && $passes < 3} {
    foreach net $broken {
      puts "dropped segment or notch, routed again: [$net getName]"
      odb::dbWire_destroy [$net getWire]
    }
    incr mended [llength $broken]
    detailed_route \
      -droute_end_iter $::env(ROUTE_END_ITERATION) \
      -output_drc $out/drc.rpt \
      -verbose 1
    set broken [broken_nets $block]
    incr passes
  }
  puts "nets routed again for dropped segments or notches: $mended, left: [llength $broken]"
}

set mended 0
mend_dropped

set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $out/drc.rpt \
    -verbose 1
  incr rounds
}
puts "antenna rounds after detailed routing: $rounds"
mend_dropped
elapsed "antenna rounds"

# Diodes of the antenna rounds are the only other cells that may join
set diodes 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]] && $inst ni $added} {
    incr diodes
  }
}
check_start_cells

filler_placement $::env(FILL_CELLS)
check_placement -verbose

set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  puts [join [lrange $open 0 20] "\n"]
  error "[llength $open] nets without wires"
}

check_antennas -report_file $out/antenna.rpt
connect_supplies
check_supplies

# Nets whose wires differ from the start, new nets included, compared
# before the extraction below
set rerouted {}
set new_routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wires $name]} {
    incr new_routed
  } elseif {[dict get $wires $name] ne [list [$wire length] [$wire count]]} {
    lappend rerouted $name
  }
}

write_stage $stage
elapsed "database written"

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------

set routed [format "%-26s %s" "extracted, routed" "not read"]
set fifo_routed [format "%-26s %s" "FIFO data, routed" "not read"]
set status [catch {
  extract_routed $out
  read_extraction $out
  set routed [worst_slacks "extracted, routed"]
  set fifo_routed [fifo_slacks "FIFO data, routed"]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
} message]
if {$status} {
  puts "routed extraction failed: $message"
}
elapsed "routed timing"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set masters [dict create]
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
set report [open $out/edit.rpt w]
puts $report "cells added by master"
dict for {master count} [lsort -stride 2 $masters] {
  puts $report [format "  %-24s %4d" $master $count]
}
puts $report [format "  %-24s %4d" total [llength $added]]
puts $report "antenna diodes added: $diodes"
puts $report "\ncells added"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-44s %-20s %9s %9s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
puts $report "\npins moved to another net"
foreach line $rewired {
  puts $report "  $line"
}
puts $report "\npins joined to start nets"
foreach line $tapped {
  puts $report "  $line"
}
puts $report "\nfanout of start nets joined, before and after"
dict for {name before} $fanout_before {
  puts $report [format "  %-44s %2d %2d" $name $before [fanout [$block findNet $name]]]
}
puts $report "\nscan links"
foreach line $scan_links {
  puts $report "  $line"
}
puts $report "\nclocks"
foreach line $clock_links {
  puts $report "  $line"
}
puts $report "\nnew cells sized"
foreach line $sized {
  puts $report "  $line"
}
close $report

set report [open $out/routing.rpt w]
puts $report "start nets rerouted: [llength $rerouted], new nets routed: $new_routed"
puts $report "nets with changed pins: [llength $touched], routed again for dropped segments or notches: $mended"
puts $report "antenna rounds: $rounds"
foreach name $rerouted {
  puts $report "  $name"
}
close $report

# Setup and hold at the new registers and through the new cells
set new_pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      lappend new_pins [sta_pin $iterm]
    }
  }
}
set report [open $out/timing.rpt w]
puts $report [format "%-26s %8s %8s %8s %8s" "worst slack (ns)" "setup" "setup" "hold" "hold"]
puts $report [format "%-26s %8s %8s %8s %8s" "" "slow" "fast" "slow" "fast"]
puts $report $entry_slacks
puts $report $estimated
puts $report $routed
puts $report [format "\n%-26s %8s %8s" "" "setup" "setup"]
puts $report [format "%-26s %8s %8s" "" "slow" "fast"]
puts $report $fifo_entry
puts $report $fifo_estimated
puts $report $fifo_routed
close $report
foreach {delay corner} {max slow max fast min slow min fast} {
  report_checks -path_delay $delay -corner $corner -through $new_pins -group_path_count 5 \
    -digits 3 -fields {fanout cap slew} >> $out/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $out/timing.rpt

puts [join [lrange [split [string trim [exec cat $out/timing.rpt]] "\n"] 0 9] "\n"]
puts [format "cells added %d (diodes %d), removed 0, resized 0, moved 0; start nets rerouted %d, new nets routed %d" \
  [llength $added] $diodes [llength $rerouted] $new_routed]
