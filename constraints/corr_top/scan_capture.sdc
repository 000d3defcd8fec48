# ============================================================================
# scan_capture.sdc : top stuck-at capture at 25 MHz
# ============================================================================

# Capture runs at the tester's shift rate, with the chains' data inputs
# selected. The clk_reg domain runs on clk_core through its clock mux and
# every reset comes from its pin, so the register port's handshake and
# held words are paths of one clock, and the reset pins are timed as data.
set core_period  40.0
set test_value   1
set scan_value   0
set reg_clock    0
set reset_timed  1
set event_budget 16.0
set echo_budget  16.0
set scan_budget  16.0

source constraints/corr_top/common.sdc
