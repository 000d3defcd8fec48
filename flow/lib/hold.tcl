# ============================================================================
# hold.tcl : hold repair behind the tree in every mode, one corner
# ============================================================================

# HOLD_CORNER names the corner; make runs the slow corner first, then the
# fast one.
source flow/lib/setup.tcl
set corner $::env(HOLD_CORNER)
load_stage 5_cts $corner

set ::clock_tree_built 1
read_timing_modes

# A level may free cells for hold repair alone, such as delay cells, which
# it keeps out of placement and setup repair.
if {[info exists hold_dont_use_cells]} {
  set_dont_use $hold_dont_use_cells
} else {
  set_dont_use $dont_use_cells
}
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# The repair behind the tree runs at the slow corner in the main mode. It
# misses a few short paths between far branches, whose early and late
# derates part most at the fast corner, every path that only another mode
# clocks (at the top, in the scan modes, the register port's flops take
# clk_core through the clock mux, and their inputs missed hold by up to
# 0.048 ns at the slow corner in sign-off, run r23; in scan_capture the
# reset pins are timed too), and the sector's
# inputs under the fast corner's hold budgets (up to -0.038 ns, run r24).
# All are padded here, in all modes at once.
# A level may ask for more margin at the fast corner, where routing moves
# its clock arrivals most against the placement estimates.
set hold_margin_here 0.05
if {$corner eq "fast" && [info exists fast_hold_margin]} {
  set hold_margin_here $fast_hold_margin
}
set before [sta::worst_slack -min]
repair_timing -hold -hold_margin $hold_margin_here
if {[info exists tie_cells]} {
  set_placement_padding -masters $tie_cells -left $tie_padding -right $tie_padding
}
detailed_placement
check_placement -verbose
puts [format "hold in all modes at %s: %.3f ns before, %.3f ns after" $corner $before [sta::worst_slack -min]]

save_stage 5_cts
