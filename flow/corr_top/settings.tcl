# ============================================================================
# settings.tcl : top-level sizes and settings by stage
# ============================================================================

set design_top     corr_top
set main_mode      func
# Every mode that sign-off times. Hold repair loads them all, so that paths
# that only one mode clocks (the register port through the clock mux in
# the scan modes, and the reset pins in scan_capture) are repaired too.
set timing_modes   {func scan_shift scan_capture mbist sectors_off}

# Sector abstract and timing views, written when the sector is placed. A run
# can take a frozen copy through TOP_SECTOR_VIEWS while the sector is rebuilt.
set sector_views   build/corr_sector/views
if {[info exists ::env(TOP_SECTOR_VIEWS)]} {
  set sector_views $::env(TOP_SECTOR_VIEWS)
}

proc level_lefs {} {
  return [list $::sector_views/corr_sector.lef]
}

proc level_libs {corner} {
  return [list $::sector_views/corr_sector_$corner.lib]
}

# ============================================================================
# Floorplan
# ============================================================================

# The die is the outline that the specification's placed-area rule gives
# at RTL freeze: 3.989 mm2 placed / 0.63 plus the 0.09 mm2 keep-out, 4:3
# on the placement grid (6,097 sites by 581 rows). The sectors are 610.56 um
# wide, so that the echo column's streamer channel keeps the 116 um that
# it had on the earlier 3053.76 x 2290.32 um die (against 62 um on a
# 3000 um die, that width and a taller north strip lowered the global-route
# overflow by a quarter), and the north strip keeps its 211 um. The core leaves a row free along the north edge as along the
# south one: with no room there the rows' Metal4 straps reached under the
# north pins (seven pins shut off from the router at 0.36 um of room).
set die_width          2926.56
set die_height         2196.18
set row_height            3.78
set site_width            0.48

# Sector row: 20 um west margin, 30 um channels, 20 um clear of the keep-out.
# The south strip carries the event pipelines under the sectors, and the
# south collectors above them. It is 60 um rather than 40 so that the
# collectors can spread the sectors' current between the taps.
set sector_master      corr_sector
set west_margin          20.00
set sector_channel       30.00
set south_strip          60.00

# Fuse-bank keep-out in the south-east corner: no cells, no metal
set keepout_size        300.00
set keepout_clearance    20.00

# Echo column above the keep-out: two turned SRAMs side by side, two high
set echo_master        RM_IHPSG13_1P_256x64_c2_bm_bist
set echo_gap             20.00
set echo_east_margin      0.00
set echo_stack_gap       15.12
set pin_edge_keep         6.00
set pin_edge_metal1_keep  0.50

set signal_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layer_ver      Metal4
set pin_layer_hor      Metal3
set frame_pin_span       60.00

# rst_n enters near the middle of the north edge, so that the core reset
# synchronizer stands between the echo logic and the west units
set reset_pin_span     {1400.00 1600.00}

# ============================================================================
# Power grid
# ============================================================================

set power_net          VDD
set sector_power_net   VDD_COR
set ground_net         VSS
set supply_taps        5

set rail_width            0.44
set metal4_width          1.20
set metal4_pitch         25.20
set metal4_offset         6.00
set metal5_width          2.00

# TopMetal1 collectors along the edges, TopMetal2 straps north-south. The
# south strip holds three collectors. VSS takes the widest, since it returns
# the sectors' current and the top's, and the VDD bar feeds only the south
# strip's cells. The sector straps stay under TopMetal2's 70 % density limit
# (26 um of every 37.8 um).
set collector_width        24.00
set south_collector_width  21.00
set south_ground_width     27.00
set vdd_bar_width           4.00
set sector_strap_width     26.00
set keepout_bar_width      16.00
set channel_strap_width     8.00
set north_strap_width       6.00
set echo_strap_width        4.00
set echo_top_strap_width   12.00
set echo_strap_pitch       44.96
set top_metal_clearance     2.00

# Assumed supply currents of the IR estimates (A). At the floorplan all of
# VDD's is drawn by the echo SRAMs, at the far end of its straps.
set assumed_current(VDD)        0.050
set assumed_current(VDD_COR)    0.200
set assumed_current(echo_sram)  0.0025
set supply_voltage              1.20

# ============================================================================
# Placement
# ============================================================================

# The cells fill under half of the free area, but most of them belong in
# the north strip; a high target density keeps them there instead of
# spreading them down the 2 mm channels.
set place_density   0.80
set routing_layers  Metal1-TopMetal1
# Trunks of the clock trees, the nets that reach no register or macro
# clock pin, keep to the upper layers, whose resistance is lowest. On the
# lower layers the global route gave the top's trunks up to twice their
# placed delay, and the receive buffers' clocks ended 0.35 ns later than
# the placement had balanced them against the sectors (run r18).
set clock_trunk_layers Metal4-TopMetal1
set guide_fanout    16

# test_mode keeps its case analysis: it selects the clk_reg clock mux, and
# freed it would clock the register port by clk_core in the repair.
set free_test_ports {scan_en}
set dont_use_cells  {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
# Hold repair may use the delay cells. At the fast corner a delay cell
# gives 0.08 to 0.29 ns for 14.5 to 16.3 um2, a sg13g2_buf_1 0.04 to 0.08 ns
# for 7.3 um2 (the kit's Liberty, lightly loaded), and the 3,468 buffers of
# the top's hold repair put its placed area over the outline's 63% (run r35).
set hold_dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ============================================================================
# Clock tree
# ============================================================================

# clk_core clocks the echo SRAMs and the sectors. clk_reg and tck have trees
# of their own and are left out of the SRAM lead and the sector balance.
set core_clock      clk_core

# ============================================================================
# Scan
# ============================================================================

# The TAP stays off the chains because it controls the test. The top's own
# six chains follow the sixteen that pass through the sectors. The
# register port's flops hang on the clk_reg tree, so a chain that crosses
# to them does so through a lockup latch.
set scan_enable_port scan_en
set ties_per_cell    8
set scan_exclude     {u_tap.* u_tap/*}
set scan_chains      6
set scan_first_chain 16
set scan_band        30.0
set scan_band_axis   x
set scan_no_end      {*stage1*}
set lockup_cell      sg13g2_dllrq_1
set tie_high_cell    sg13g2_tiehi

# The top's scan outputs are held low outside test mode, as the sector
# clamps hold the sectors' scan outputs.
set scan_out_enable  test_mode
set scan_gate_cell   sg13g2_and2_1
