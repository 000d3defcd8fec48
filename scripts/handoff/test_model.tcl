# ============================================================================
# test_model.tcl : the top's timing model for the scan modes
# ============================================================================

source flow/lib/setup.tcl

set corner $::env(CORNER)

load_stage 7_route $corner

# Written as the views session writes the main model, on the same wires,
# with the capture constraints in place of the main mode's. Scan enable is
# freed, so that the model holds the shift paths as well as the capture
# paths, and test_mode stays at 1: the clk_reg domain then runs on clk_core
# and the register port's arcs are related to clk_core.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints scan_capture
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name corr_top_test_$corner -cell_name corr_top $::env(MODEL_OUT)
