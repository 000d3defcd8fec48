# ============================================================================
# floorplan.tcl : sector outline, accumulator strips, code table, pins
# ============================================================================

# ============================================================================
# Settings
# ============================================================================

# The width is 1272 sites of 0.48 um. On the 2926.56 um die four sectors,
# three 30 um channels, the 20 um west margin and the 320 um keep-out
# leave (2926.56 - 430) / 4 = 624.1 um a sector; 610.56 um leaves the echo
# column's streamer channel the 116 um that cleared its congestion on the
# earlier die. The middle column between the turned accumulators is then
# 336.6 um wide.
# The height is 509 rows of 3.78 um: a south band of 58 rows around the
# code table, the strips of two turned accumulators (2 x 702.83 um and a
# gap) and a north band of 71 rows. At 534 rows (84 north, 70 south) the
# placed sector left the west and east ends of both bands nearly empty.
# The first and last rows stay empty, so that the outer rails lie inside
# the die (rows start on the die's own row grid).
set row_height      3.78
set row_margin      $row_height
set die_width       610.56
set die_height      [expr {509 * $row_height}]

set strip_bottom    [expr {$row_margin + 58 * $row_height}]
set strip_gap       [expr {189 * $row_height - 702.83}]
set code_bottom     [expr {$row_margin + 10 * $row_height}]
set pin_edge_keep   6.0
set pin_edge_metal1_keep 0.5

set pin_layer_ver   Metal4
set pin_layer_hor   Metal3
set south_ports     {ph_*}

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl

# ============================================================================
# Design
# ============================================================================

read_physical
read_timing slow
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints $main_mode

# ============================================================================
# Outline and rows
# ============================================================================

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_margin $die_width [expr {$die_height - $row_margin}]]

# Metal3 tracks lie half a pitch off Metal1's; no cell has a pin on Metal3.
# The turned SRAMs' Metal2 pins, 0.51 um apart, are reached on Metal2 alone,
# and the jog of a pin's stub along the first track beside the pin edge ends
# on a horizontal track. On one 0.42 um grid that jog ran up to 0.21 um and
# came 0.10 um from the next pin's stub (Metal2 spacing 0.21 um). The two
# grids together leave no pin more than 0.105 um from a horizontal track.
make_cell_tracks [lsearch -all -inline -not $signal_layers Metal3]
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42

# ============================================================================
# Accumulator strips
# ============================================================================

# Two strips of two turned macros along the west and east edges. R90 puts
# the pin edge east and R270 west, so both face the middle column.
set accums [instances_of $accum_master]
if {[llength $accums] != 4} {
  error "expected 4 accumulator SRAMs, found [llength $accums]"
}
set strip_width [ord::dbu_to_microns [[[lindex $accums 0] getMaster] getHeight]]

place_macro_column [lrange $accums 0 1] 0.0 $strip_bottom $strip_gap R90
place_macro_column [lrange $accums 2 3] [expr {$die_width - $strip_width}] $strip_bottom $strip_gap R270

# ============================================================================
# Code table
# ============================================================================

# Centred in the south band and mirrored so that its pins face north into
# the window logic.
set codes [instances_of $code_master]
if {[llength $codes] != 1} {
  error "expected 1 code table SRAM, found [llength $codes]"
}
set code [lindex $codes 0]
set code_width [ord::dbu_to_microns [[$code getMaster] getWidth]]
set code_left  [expr {round(($die_width - $code_width) / 2.0 / 0.48) * 0.48}]
place_fixed_macro $code $code_left $code_bottom MX

# ============================================================================
# Rows and keep-outs
# ============================================================================

# Rows stop 2 um short of every SRAM. At 1 um the cells' NWell stood 1.2 um
# from the macro's, under the kit's 1.8 um PWell width between NWells of
# different nets (rule NW.b1).
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
foreach inst [concat $accums $codes] {
  block_pin_edge $inst $pin_edge_keep
}
foreach inst $accums {
  keep_metal1_off_pin_edge $inst $pin_edge_metal1_keep
}

# ============================================================================
# Pins
# ============================================================================

# Events enter on the south edge. The clock, controls, records, MBIST and
# scan ports face the top's north strip.
set south [port_names $south_ports]
set north {}
foreach name [port_names *] {
  if {$name ni $south} {
    lappend north $name
  }
}
pins_on_edge $south bottom
pins_on_edge $north top
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 20

# ============================================================================
# Checks and save
# ============================================================================

set block [ord::get_db_block]
set file [open $run_dir/reports/floorplan.txt w]
puts $file [format "%-24s %10.2f x %-10.2f um" die $die_width $die_height]
foreach inst [concat $accums $codes] {
  set box [$inst getBBox]
  puts $file [format "%-40s %-6s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $file

save_stage 1_floorplan
