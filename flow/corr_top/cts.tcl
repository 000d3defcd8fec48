# ============================================================================
# cts.tcl : top clock tree settings
# ============================================================================

# Liberty's fanout limit of 8 binds the leaves of the tree too.
set cts_cluster_size  8
set cts_max_skew      0.15

# The echo SRAMs' clock pins lead the top's flops by as much as the sector's
# SRAMs lead theirs, to clear the macros' input hold without delay cells.
set sram_clock_lead   1.0

set hold_margin       0.10

source flow/lib/cts.tcl
