# ============================================================================
# common.sdc : top clocks, crossings and port budgets
# ============================================================================
# The mode file sets core_period, test_value, scan_value, reg_clock (1 where
# clk_reg runs on its own pin) and the port budgets before sourcing this
# file, and reset_timed where the reset pins are timed as data.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name tck      -period 40.0         [get_ports tck]
if {$reg_clock} {
  create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
}

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test controls
# ============================================================================

# Scan enable and test mode are static in every mode. Test mode also selects
# clk_core for the clk_reg domain in its clock mux, takes every reset straight
# from its pin and holds cor_pwr_req high.
set_case_analysis $scan_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {echo_data[*] echo_valid}]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set tap_side  [at_mean_arrival tck]
if {$reg_clock} {
  set reg_side [at_mean_arrival clk_reg]
} else {
  set reg_side $core_side
}

# The block's port budgets count from the mean clock arrival of all its
# flops, the sectors' included, but the top's own run sees only its own
# flops, whose mean stood 0.055 ns after the whole block's at the fast
# corner and 0.024 ns at the slow one (sign-off parasitics, run r28). An
# input timed on clk_core may therefore change that much earlier than the
# top's own run assumes. The hold budget takes the offset, rounded outwards
# to 0.05 ns, with 0.05 ns more for the next build; flat timing, which sees
# every flop, takes none (specification, Partition edge budgets).
if {[info exists ::flat_timing] && $::flat_timing} {
  set core_hold_budget 0.0
} else {
  if {[info exists ::env(SIGNOFF_CORNER)]} {
    set edge_corner $::env(SIGNOFF_CORNER)
  } elseif {[info exists ::timing_corner]} {
    set edge_corner $::timing_corner
  } else {
    set edge_corner slow
  }
  set core_hold_budget [expr {[string match fast* $edge_corner] ? -0.15 : -0.10}]
}

# ============================================================================
# Photon ingress and frame control
# ============================================================================

set event_inputs  [get_ports {ph*_data[*] ph*_valid frame_start}]
set event_outputs [get_ports {ph*_ready frame_ready}]

set_input_delay  {*}$core_side -max $event_budget $event_inputs
set_input_delay  {*}$core_side -min $core_hold_budget $event_inputs
set_output_delay {*}$core_side -max $event_budget $event_outputs
set_output_delay {*}$core_side -min 0.0           $event_outputs

# ============================================================================
# Echo records
# ============================================================================

set_input_delay  {*}$core_side -max $echo_budget [get_ports echo_ready]
set_input_delay  {*}$core_side -min $core_hold_budget [get_ports echo_ready]
set_output_delay {*}$core_side -max $echo_budget [get_ports {echo_data[*] echo_valid}]
set_output_delay {*}$core_side -min 0.0          [get_ports {echo_data[*] echo_valid}]

# ============================================================================
# Register port
# ============================================================================

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_side -max 16.0 $reg_inputs
# Where clk_reg runs on clk_core through the test clock mux, the top's hold
# repair on the global routes at the fast corner saw these paths 0.10 to
# 0.15 ns later than chip-level timing of the delivered constraints on the
# test-mode model, and three inputs came out up to 0.009 ns short of hold
# there (run r37). That session alone sets ::reg_hold_margin (ns) to pad
# them further; sign-off, flat timing and the delivered constraints set none.
if {$reg_clock} {
  set_input_delay  {*}$reg_side -min 0.0 $reg_inputs
} else {
  set reg_hold_budget $core_hold_budget
  if {[info exists ::reg_hold_margin]} {
    set reg_hold_budget [expr {$core_hold_budget - $::reg_hold_margin}]
  }
  set_input_delay  {*}$reg_side -min $reg_hold_budget $reg_inputs
}
set_output_delay {*}$reg_side -max 16.0 $reg_outputs
set_output_delay {*}$reg_side -min 0.0  $reg_outputs

# ============================================================================
# TAP
# ============================================================================

# tdo leaves on the falling edge of tck and is taken on the next rising one.
set_input_delay  {*}$tap_side -max 16.0 [get_ports {tms tdi}]
set_input_delay  {*}$tap_side -min 0.0  [get_ports {tms tdi}]
set_output_delay {*}$tap_side -max 16.0 [get_ports tdo]
set_output_delay {*}$tap_side -min 0.0  [get_ports tdo]

# ============================================================================
# Scan
# ============================================================================

set scan_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_side -max $scan_budget $scan_inputs
set_input_delay  {*}$core_side -min $core_hold_budget $scan_inputs
set_output_delay {*}$core_side -max $scan_budget $scan_outputs
set_output_delay {*}$core_side -min 0.0          $scan_outputs

# ============================================================================
# Asynchronous inputs and outputs
# ============================================================================

# The resets are asserted asynchronously and released through synchronizers
# (in test mode straight from the pins), and cor_pwr_ack is synchronized in
# the sequencer. Each is bounded by one clk_core period instead of a budget.
# In capture the tester drives rst_n and rst_reg_n as data, on the scan
# pins' budget, and their release gets recovery and removal checks. Their
# removal takes the hold budget of the other clk_core inputs: with 0.0, the
# top's own run padded rst_n to the top's mean arrival, and flat timing,
# which counts from the whole block's earlier mean, missed its removal at
# the core reset synchronizer by 0.023 ns at the fast corner (run r35).
set async_inputs [get_ports {rst_n rst_reg_n trst_n cor_pwr_ack}]
if {[info exists reset_timed] && $reset_timed} {
  set reset_inputs [get_ports {rst_n rst_reg_n}]
  set async_inputs [get_ports {trst_n cor_pwr_ack}]
  set_input_delay {*}$core_side -max $scan_budget $reset_inputs
  set_input_delay {*}$core_side -min $core_hold_budget $reset_inputs
}
set_max_delay 6.666 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# cor_pwr_req goes to the SoC's power controller, which synchronizes it.
set_max_delay 6.666 -ignore_clock_latency -to [get_ports cor_pwr_req]
set_false_path -hold -to [get_ports cor_pwr_req]

# ============================================================================
# Clock crossings
# ============================================================================

# The TAP reaches the MBIST controller through synchronized request and
# status words that are held until acknowledged. Each crossing is bounded
# by one clk_core period, and hold is not checked between unrelated clocks.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# The register port crosses by a four-phase handshake with held words, on
# the same bound. In the scan modes the clk_reg domain runs on clk_core, and
# these paths are timed as paths of one clock.
if {$reg_clock} {
  set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
  set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}
