# ============================================================================
# resets_port_on_core.sed : register reset synchronizer cleared by rst_n
# ============================================================================

/^ *sg13g2_s?dfrbpq?_[0-9] \\u_reg_reset\./,/\);$/ s/\.RESET_B\([^)]*\)/.RESET_B(rst_n)/
