# ============================================================================
# settings.tcl : sector names shared by every stage
# ============================================================================

set design_top      corr_sector
set main_mode       func
# Every mode that sign-off times, loaded together for hold repair
set timing_modes    {func scan_shift mbist}

set accum_master    RM_IHPSG13_2P_256x32_c2_bm_bist
set code_master     RM_IHPSG13_1P_256x32_c2_bm_bist

set power_net       VDD_COR
set ground_net      VSS

set signal_layers   {Metal1 Metal2 Metal3 Metal4 Metal5}
set routing_layers  Metal1-Metal5

# Test controls that the layout steps and the timing views leave free of
# their case analysis
set free_test_ports {scan_en test_mode}

# Repair puts one tie cell at each tied SRAM pin. Two abutting ties on pins
# 0.51 um apart left a Metal2 end-of-line spacing fault that no routing pass
# cleared, so every tie cell keeps one free site on either side in every
# legalization.
set tie_cells       {sg13g2_tielo sg13g2_tiehi}
set tie_padding     1

# Tied SRAM pins closer than this (um) share one tie cell
set tie_merge_distance  0.6

# Clock gates and hold cells stay out of repair, and the kit's own flow
# settings bar sg13g2_dfrbp_2. The hold sessions read this list; the
# placement and tree scripts repeat it.
set dont_use_cells  {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Hold margin of the fast corner's repair behind the tree. With 0.05 ns a
# scan input's path ended at -0.000 ns once routed (run r27): routing moved
# the flops' clock arrivals by up to 0.07 ns against the placement estimate.
set fast_hold_margin 0.10
