# ============================================================================
# mbist.sdc : top memory self-test at speed
# ============================================================================

# The SRAMs' BIST pins have no timing arcs that depend on BIST_EN, so the
# engines' paths are timed at full rate under the functional constants.
set core_period  6.666
set test_value   0
set scan_value   0
set reg_clock    1
set event_budget 3.0
set echo_budget  3.3
set scan_budget  3.0

source constraints/corr_top/common.sdc
