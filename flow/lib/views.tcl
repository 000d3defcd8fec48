# ============================================================================
# views.tcl : abstract LEF and one corner's timing model
# ============================================================================

source flow/lib/setup.tcl

set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views

load_stage $::env(STAGE) $corner

# The model is written without input drivers, which it would otherwise count
# into every arc behind the clock pin.
set ::timing_view 1

# From a stage with a built tree the clocks are propagated, so the model's
# arcs and clock tree paths carry the level's own insertion delay.
set tree_built [expr {[scan $::env(STAGE) %d] >= 5}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints $main_mode
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Routed wires are extracted with the kit's rules, earlier stages estimated.
# The timer reads extracted wires only from SPEF: without the read_spef the
# model was written with no wire load behind the routed tree, and its
# clock tree paths came out 0.3 ns short of the sector's flops timed flat
# at the slow corner (1.22 against 1.55 ns, run r24), so that the top's
# tree clocked the sectors late.
if {$::env(STAGE) eq "7_route"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design_top}_$corner.spef
  read_spef $views/${design_top}_$corner.spef
} else {
  estimate_parasitics -placement
}

# One model serves every mode of the top, so the test controls are freed
# and the scan arcs stay in it.
foreach port $free_test_ports {
  unset_case_analysis [get_ports $port]
}

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $views/${design_top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
}
