# ============================================================================
# func.sdc : top functional mode
# ============================================================================

set core_period  6.666
set test_value   0
set scan_value   0
set reg_clock    1
set event_budget 3.0
set echo_budget  3.3
set scan_budget  3.0

source constraints/corr_top/common.sdc
