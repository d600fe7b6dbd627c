# ---------------------------------------------------------------------------
# cyanite_sync.sdc   Block constraints for functional and shift modes
# ---------------------------------------------------------------------------

# Mode: func or shift, from sign-off or the implementation scripts
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "cyanite_sync.sdc: unknown mode $mode"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The core clock's functional period is the speed grade's, set by the
# grade's file (constraints/grade_140.sdc or grade_150.sdc) read before this
# one; the other clocks are the same in every grade.
if {![info exists ::clk_period_ns]} {
  error "cyanite_sync.sdc: no speed grade; read constraints/grade_*.sdc first"
}

#   clock    func (ns)  shift (ns)
set clock_periods [list \
    clk      $::clk_period_ns  40.0 \
    dc_clk   12.5              40.0 \
    pclk     20.0              40.0]

foreach {clock func_period shift_period} $clock_periods {
  set period($clock) [expr {$mode eq "shift" ? $shift_period : $func_period}]
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  # 3% of the period, to the ps: 0.200 ns at 6.666 ns, where the plain
  # product falls 0.02 ps short of the specification's figure
  set_clock_uncertainty -setup [expr {round(30.0 * $period($clock)) / 1000.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Functional mode: scan muxes pass functional data, clock gates follow their
# enables and the reset synchronizers are in the path.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: every scan flop shifts, every clock gate is open and every
# reset synchronizer is bypassed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set on_clk    [at_mean_arrival clk]
set on_dc_clk [at_mean_arrival dc_clk]
set on_pclk   [at_mean_arrival pclk]

# Budgets outside the block: the specification's in func, 40% of the period
# in shift
#   interface  clock    func (ns)
set port_budgets {
    sample     dc_clk   6.0
    bit        clk      3.2
    apb        pclk     8.0
}

foreach {interface clock func_ns} $port_budgets {
  set budget($interface) [expr {$mode eq "shift" ? 0.4 * $period($clock) : $func_ns}]
}

# ---------------------------------------------------------------------------
# Sample input (dc_clk)
# ---------------------------------------------------------------------------

set sample_inputs  [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tvalid}]
set sample_outputs [get_ports s_axis_tready]

set_input_delay  {*}$on_dc_clk -max $budget(sample) $sample_inputs
set_input_delay  {*}$on_dc_clk -min 0.0                      $sample_inputs
set_output_delay {*}$on_dc_clk -max $budget(sample) $sample_outputs
set_output_delay {*}$on_dc_clk -min 0.0                      $sample_outputs

# ---------------------------------------------------------------------------
# Bit output (clk)
# ---------------------------------------------------------------------------

set bit_inputs  [get_ports m_axis_tready]
set bit_outputs [get_ports {m_axis_tdata[*] m_axis_tid[*] m_axis_tuser[*] m_axis_tvalid}]

set_input_delay  {*}$on_clk -max $budget(bit) $bit_inputs
set_input_delay  {*}$on_clk -min 0.0                   $bit_inputs
set_output_delay {*}$on_clk -max $budget(bit) $bit_outputs
set_output_delay {*}$on_clk -min 0.0                   $bit_outputs

# ---------------------------------------------------------------------------
# APB (pclk)
# ---------------------------------------------------------------------------

set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]

set_input_delay  {*}$on_pclk -max $budget(apb) $apb_inputs
set_input_delay  {*}$on_pclk -min 0.0                    $apb_inputs
set_output_delay {*}$on_pclk -max $budget(apb) $apb_outputs
set_output_delay {*}$on_pclk -min 0.0                    $apb_outputs

# ---------------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------------

# Chains 0 to 5 shift on clk, chain 6 on dc_clk and chain 7 on pclk
set chain_clocks {clk clk clk clk clk clk dc_clk pclk}
set reference [dict create clk $on_clk dc_clk $on_dc_clk pclk $on_pclk]

foreach clock $chain_clocks chain {0 1 2 3 4 5 6 7} {
  set delay [expr {0.4 * $period($clock)}]
  set_input_delay  {*}[dict get $reference $clock] -max $delay [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}[dict get $reference $clock] -min 0.0    [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[dict get $reference $clock] -max $delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[dict get $reference $clock] -min 0.0    [get_ports "scan_out\[$chain\]"]
}

set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$on_clk -max [expr {0.4 * $period(clk)}] $test_controls
set_input_delay {*}$on_clk -min 0.0                         $test_controls

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set reset_ports [get_ports {rst_n dc_rst_n presetn}]

# Shift mode bypasses the reset synchronizers, so each reset is an ordinary
# input of the domain that it clears.
if {$mode eq "shift"} {
  set_input_delay {*}$on_clk    -max [expr {0.4 * $period(clk)}]    [get_ports rst_n]
  set_input_delay {*}$on_dc_clk -max [expr {0.4 * $period(dc_clk)}] [get_ports dc_rst_n]
  set_input_delay {*}$on_pclk   -max [expr {0.4 * $period(pclk)}]   [get_ports presetn]
  set_input_delay {*}$on_clk    -min 0.0 [get_ports rst_n]
  set_input_delay {*}$on_dc_clk -min 0.0 [get_ports dc_rst_n]
  set_input_delay {*}$on_pclk   -min 0.0 [get_ports presetn]
}

# Resets assert asynchronously and are released through two flops of the
# domain that they clear. The raw dc_rst_n also sets the core's reset bridge
# and the raw rst_n sets the flush request, so their delay is bounded to one
# core cycle and hold is not checked.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency $period(clk) -from $reset_ports
  set_false_path -hold -from $reset_ports
}

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Each crossing enters the first stage of a synchronizer, or is held data that
# a synchronized request qualifies. Every bound is one core cycle, so the bits
# of a Gray pointer are skewed by less than a cycle of either clock and held
# data has settled before its request leaves the synchronizer. Hold is not
# checked across unrelated clocks.
set crossing_bound $period(clk)

# Sample buffer write pointers (dc_clk to clk) and read pointers (clk to
# dc_clk), Gray coded
set pointers [get_pins {u_sample_buffer.u_wr_sync.meta*_reg/D u_sample_buffer.u_rd_sync.meta*_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -to $pointers
set_false_path -hold -to $pointers

# Flush request (clk to dc_clk) and its acknowledge (dc_clk to clk)
set flush [get_pins {u_sample_buffer.u_flush_sync.meta*_reg/D u_sample_buffer.u_ack_sync.meta*_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -to $flush
set_false_path -hold -to $flush

# Overflow requests (dc_clk to clk) and their acknowledges (clk to dc_clk)
set overflow [get_pins {u_sample_buffer.u_ovf_req_sync.meta*_reg/D u_sample_buffer.u_ovf_ack_sync.meta*_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -to $overflow
set_false_path -hold -to $overflow

# Configuration request (pclk to clk) and the core's ready and reload flags
# (clk to pclk)
set config [get_pins {u_cfg_bridge.u_request_sync.meta*_reg/D u_cfg_bridge.u_core_state_sync.meta*_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -to $config
set_false_path -hold -to $config

# Configuration address and data, held in pclk from the request until the
# core has captured them
set config_data [get_cells {u_cfg_bridge.held_*_reg}]
set_max_delay -ignore_clock_latency $crossing_bound -from $config_data -to [get_clocks clk]
set_false_path -hold -from $config_data -to [get_clocks clk]

# Status request (clk to pclk) and the APB side's ready (pclk to clk)
set status [get_pins {u_status_bridge.u_request_sync.meta*_reg/D u_status_bridge.u_ready_sync.meta*_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -to $status
set_false_path -hold -to $status

# Status word, held in clk from the request until pclk has loaded it
set status_data [get_cells {u_status_bridge.held*_reg}]
set_max_delay -ignore_clock_latency $crossing_bound -from $status_data -to [get_clocks pclk]
set_false_path -hold -from $status_data -to [get_clocks pclk]
