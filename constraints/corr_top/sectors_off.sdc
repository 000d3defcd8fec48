# ============================================================================
# sectors_off.sdc : top alone, with the sectors unpowered
# ============================================================================

set core_period  6.666
set test_value   0
set scan_value   0
set reg_clock    1
set event_budget 3.0
set echo_budget  3.3
set scan_budget  3.0

# ============================================================================
# Sectors off
# ============================================================================

# Set ahead of the common constraints, whose port budgets count from the
# mean clock arrival of the registers that are still clocked.

# The sector clock gates are shut, so nothing inside a sector is clocked.
set_case_analysis 0 [get_pins {g_slot*.u_sector_gate.u_cell/GCLK}]

# Isolation is asserted, so every clamp holds its sector output at the idle
# value. The kit has no flop with a set pin, so the sequencer's isolate
# register (reset value 1) stores its complement and its Q pin reads 0.
set_case_analysis 0 [get_pins {u_power_seq.isolate*/Q}]

source constraints/corr_top/common.sdc
