# ============================================================================
# common.sdc : sector clock, drive and port budgets
# ============================================================================
# The mode file sets core_period, test_value and scan_budget before sourcing
# this file.

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test controls
# ============================================================================

# Scan enable is held at 0 in func and mbist and at 1 in scan_shift, where the
# chains shift through the SCD pins. Test mode reaches no logic in the sector
# and is timed as a plain input.
set_case_analysis $test_value [get_ports scan_en]

# ============================================================================
# Drive and load
# ============================================================================

set scan_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs  [get_ports {rst_n ph_valid ph_mark ph_data[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*] sector_en threshold[*] rec_ready mbist_run}]
set data_outputs [get_ports {ph_ready cfg_ack cfg_rdata[*] rec_valid rec_data[*] dump_done clear_done mbist_done mbist_fail[*]}]

# Timing views are written without drivers, because a driver on clk_core
# would be counted into every arc of the model.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Every functional port is registered on both sides of the partition edge.
# The top's register and channel wire take 2.5 ns on each side.
#
# The hold budgets (-min) come from the clock arrivals that flat timing
# measures on both sides of the edge (specification, Partition edge
# budgets). An input may change as early as the top's earliest flop is
# clocked, and an output must hold until the top's latest flop is clocked,
# both counted from the sectors' mean arrival. Over the layouts of runs r25
# and r26, the top's flops stood -0.044 to +0.100 ns from the sectors' mean
# at the fast corner and -0.083 to +0.254 ns at the slow one. Each budget is
# the worst of these, rounded outwards to 0.05 ns, with 0.05 ns more for
# the next build; an input is never given a later change than the mean.
# The typical corner takes the slow values. The corner comes from sign-off's
# SIGNOFF_CORNER or the flow's session, and synthesis, which has neither,
# takes the slow one.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set edge_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::timing_corner]} {
  set edge_corner $::timing_corner
} else {
  set edge_corner slow
}
if {[string match fast* $edge_corner]} {
  set input_hold_budget  -0.10
  set output_hold_budget -0.15
} else {
  set input_hold_budget  -0.15
  set output_hold_budget -0.35
}
set_input_delay  {*}$outside -max 2.5 $data_inputs
set_input_delay  {*}$outside -min $input_hold_budget $data_inputs
set_output_delay {*}$outside -max 2.5 $data_outputs
set_output_delay {*}$outside -min $output_hold_budget $data_outputs

# Scan pins reach the top's ports without a register, so their budget is the
# top's 16 ns plus 2 ns of channel wire, and counts only in scan_shift. Their
# hold budgets are those of the functional ports.
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min $input_hold_budget $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min $output_hold_budget $scan_outputs
