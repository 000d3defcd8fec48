# ============================================================================
# scan_shift.sdc : top scan shift at 25 MHz
# ============================================================================

set core_period  40.0
set test_value   1
set scan_value   1
set reg_clock    0
set event_budget 16.0
set echo_budget  16.0
set scan_budget  16.0

source constraints/corr_top/common.sdc
