# ============================================================================
# cts_hold.tcl : hold repair of the top's tree at the fast corner
# ============================================================================

source flow/lib/setup.tcl
load_stage 5_cts fast

set ::clock_tree_built 1
read_constraints $main_mode
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# The repair behind the tree runs at the slow corner and misses a few short
# paths between far branches, whose early and late derates part most at the
# fast corner. They are padded here in a session of their own.
set fast_hold_margin 0.05
repair_timing -hold -hold_margin $fast_hold_margin
detailed_placement
check_placement -verbose

save_stage 5_cts
