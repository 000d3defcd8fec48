# ============================================================================
# groute_hold.tcl : top hold repair in every mode on the global routes
# ============================================================================

# The tree's hold repair worked on placement estimates. On global-route
# wires, scan paths from the gated pin registers into the March engines
# missed hold by up to 0.14 ns at the fast corner. This session repairs hold
# on the global routes in every mode at one corner, HOLD_CORNER, and routes
# the level again. make runs the slow corner first and the fast one last,
# so that the fast session's global route is the final one.

source flow/lib/setup.tcl
source flow/lib/steps.tcl

set stage   6_groute
set reports $run_dir/reports
set corner  $::env(HOLD_CORNER)
load_stage 6_groute $corner

set ::clock_tree_built 1
# At the fast corner the register port's inputs in the scan modes take
# 0.15 ns more margin through the constraints' ::reg_hold_margin: this
# session's global-route estimate saw them 0.10 to 0.15 ns later than
# chip-level timing of the delivered constraints did (run r37).
if {$corner eq "fast"} {
  set ::reg_hold_margin 0.15
}
read_timing_modes

set_dont_use $hold_dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_trunk_layers
estimate_parasitics -global_routing

# The constraints already hold 0.05 ns of hold uncertainty; a further
# 0.05 ns of margin here padded 2,107 paths and its incremental route
# overflowed, so the margin is 0.02 ns.
set hold_margin_here 0.02
set before [sta::worst_slack -min]

run_hook place
repair_timing -hold -hold_margin $hold_margin_here
detailed_placement
check_placement -verbose

# The final global route, made again in whole with the level's layer
# adjustments on the repaired netlist, so that its overflow is the one
# that detailed routing meets
source flow/corr_top/adjustments.tcl
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
timed global_route {
  global_route -guide_file $run_dir/$stage.guide \
    -congestion_report_file $reports/${stage}_congestion.rpt \
    -allow_congestion -verbose
}

estimate_parasitics -global_routing
set after [sta::worst_slack -min]
set hold_cells [llength [get_cells -quiet hold*]]

set file [open $reports/6_groute_hold_$corner.txt w]
puts $file [format "%-30s %9.3f" hold_wns_before_ns $before]
puts $file [format "%-30s %9.3f" hold_wns_after_ns $after]
puts $file [format "%-30s %9d" hold_cells_in_design $hold_cells]
close $file

timed save { save_stage $stage }
