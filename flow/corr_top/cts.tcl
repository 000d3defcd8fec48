# ============================================================================
# cts.tcl : top clock tree settings
# ============================================================================

# Liberty's fanout limit of 8 binds the leaves of the tree too.
set cts_cluster_size  8
set cts_max_skew      0.15

# The echo SRAMs' clock pins lead the top's flops by as much as the sector's
# SRAMs lead theirs, to clear the macros' input hold without delay cells.
set sram_clock_lead   1.0

# In test mode the clk_reg domain takes clk_core through its clock mux. The
# tree builder balances the mux's clk_core input as if it were a flop, so
# the mux and the clk_reg tree below it clocked the register port's flops
# 0.31 ns after the top's mean arrival at the slow corner (sign-off, run
# r34), against which the capture mode times the reset pins. The placement
# estimates put the two within 0.05 ns, so the branch is taken up the
# clk_core tree by the measured lead.
set test_clock_leads  {u_reg_clock_mux.u_cell/A1 0.31}

set hold_margin       0.10

source flow/lib/cts.tcl
