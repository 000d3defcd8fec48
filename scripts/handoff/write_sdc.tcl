# ============================================================================
# write_sdc.tcl : one mode's constraints as a self-contained SDC
# ============================================================================

source flow/lib/setup.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)

load_stage 7_route $corner
read_spef $::env(SPEF)

# The extracted wires are read ahead of the constraints, so that the port
# budgets take their reference pins from the routed clock arrivals.
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
