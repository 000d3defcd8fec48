# ============================================================================
# cts.tcl : clock tree, timing repair, detailed placement
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/clock.tcl
load_stage 4_place
read_constraints $main_mode

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

foreach port $free_test_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement

# ============================================================================
# Clock tree
# ============================================================================

# The tree is built by the hook, which holds the macros' clock pins ahead
# of the flops by sram_clock_lead. A stage without a built tree stops here.
set macro_clocks [macro_clock_pins]
run_hook cts

set tree_cells 0
foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_inv_*" *] {
  if {[sta::is_clock [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]]} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  error "no clock tree was built"
}

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port budgets now count from the flops' mean clock arrival.
set ::clock_tree_built 1
read_constraints $main_mode
set_propagated_clock [all_clocks]
foreach port $free_test_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement

proc log_lead {when} {
  global macro_clocks
  set mean [mean_of [dict values [register_arrivals]]]
  puts [format "%-12s flop mean %.3f ns" $when $mean]
  foreach pin $macro_clocks {
    puts [format "%-12s %-44s lead %.3f ns" $when [get_full_name $pin] [expr {$mean - [clock_arrival $pin]}]]
  }
}
log_lead tree

# ============================================================================
# Timing repair and legalisation
# ============================================================================

run_hook place
repair_timing -hold_margin $hold_margin
if {[info exists tie_cells]} {
  set_placement_padding -masters $tie_cells -left $tie_padding -right $tie_padding
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
log_lead repaired

save_stage 5_cts
