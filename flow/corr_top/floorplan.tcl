# ============================================================================
# floorplan.tcl : sector row, keep-out, echo column and pins
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/corr_top/geometry.tcl

read_physical
read_timing slow
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints $main_mode

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ============================================================================
# Outline and rows
# ============================================================================

# The core starts one row above the south edge. With the core on the die
# edge, the grid's Metal4 stripes ended 0.22 um outside the die, past the
# lowest rail (110 router markers in run r17, and 219 with that row alone
# dropped in run r18). It ends a row below the north edge, where the rows'
# Metal4 stripes would otherwise reach under the north pins.
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]

# Metal3 tracks lie half a pitch off Metal1's, as in the sector, whose
# turned SRAMs have the same Metal2 pins 0.51 um apart. On one 0.42 um grid
# the stubs into a bit's mask and DOUT pins beside the echo SRAMs came
# under 0.21 um apart at two to four bits (runs r18 and r19).
make_cell_tracks [lsearch -all -inline -not $signal_layers Metal3]
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42

# ============================================================================
# Sector row
# ============================================================================

# Sectors stand in a row on the south strip, u_sector0 in the west. Origins
# are kept on the site and row grid so that the sector's pins stay on the
# top's tracks.
set sectors [instances_of $sector_master]
if {[llength $sectors] != 4} {
  error "expected 4 sectors, found [llength $sectors]"
}
set sector_width [ord::dbu_to_microns [[[lindex $sectors 0] getMaster] getWidth]]
set sector_y     [snap_up $south_strip $row_height]
set sector_pitch [expr {$sector_width + [snap_up $sector_channel $site_width]}]
set x            [snap_up $west_margin $site_width]
foreach sector $sectors {
  place_fixed_macro $sector $x $sector_y R0
  set x [expr {$x + $sector_pitch}]
}

set keepout_x [expr {$die_width - $keepout_size}]
lassign [box_um [lindex $sectors end]] - - row_east row_north
if {$row_east + $keepout_clearance > $keepout_x + 1e-3} {
  error "the sector row ends at $row_east um, closer than $keepout_clearance um to the keep-out"
}

# ============================================================================
# Keep-out
# ============================================================================

# A hard placement blockage keeps cells out and an obstruction on every
# routing layer, TopMetal2 included, keeps metal out.
create_blockage -region [list $keepout_x 0 $die_width $keepout_size]

set x1 [ord::microns_to_dbu $keepout_x]
set x2 [ord::microns_to_dbu $die_width]
set y2 [ord::microns_to_dbu $keepout_size]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x1 0 $x2 $y2
  }
}

# ============================================================================
# Echo column
# ============================================================================

# Four turned SRAMs above the keep-out, two side by side and two high. R90
# puts the west pair's pins east and R270 the east pair's west, so all four
# face the streamer channel between them.
set echo_srams [instances_of $echo_master]
if {[llength $echo_srams] != 4} {
  error "expected 4 echo buffer SRAMs, found [llength $echo_srams]"
}
set echo_cell   [[lindex $echo_srams 0] getMaster]
set echo_width  [ord::dbu_to_microns [$echo_cell getHeight]]
set echo_height [ord::dbu_to_microns [$echo_cell getWidth]]
set west_x  [snap_up [expr {$row_east + $echo_gap}] $site_width]
set east_x  [expr {floor(($die_width - $echo_east_margin - $echo_width) / $site_width) * $site_width}]
set lower_y [snap_up [expr {$keepout_size + $keepout_clearance}] $row_height]
set upper_y [snap_up [expr {$lower_y + $echo_height + $echo_stack_gap}] $row_height]

# The strip between the keep-out and the lower SRAMs lies under the VSS
# feed bar and gets no VDD strap, so cells stay out of it.
create_blockage -region [list $keepout_x $keepout_size $die_width $lower_y]

foreach sram $echo_srams slot [list [list $west_x $lower_y R90] [list $east_x $lower_y R270] \
                                    [list $west_x $upper_y R90] [list $east_x $upper_y R270]] {
  place_fixed_macro $sram {*}$slot
}

# ============================================================================
# Rows and pin edges
# ============================================================================

# Rows stop 2.5 um short of every SRAM and sector. The kit wants 1.8 um of
# PWell between NWells of different nets (rule NW.b1), and the NWell of a
# sector's edge cells reaches 0.24 um past its outline, as does the top's.
# cut_rows leaves the rows under the keep-out, which is no macro. Those
# rows are cut back to its west edge here.
cut_rows -halo_width_x 2.5 -halo_width_y 2.5
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y2 || [$box xMax] <= $x1} {
    continue
  }
  set sites [expr {($x1 - [$box xMin]) / [$row getSpacing]}]
  if {$sites > 0} {
    odb::dbRow_create $block [$row getName]_west [$row getSite] [$box xMin] [$box yMin] \
      [$row getOrient] [$row getDirection] $sites [$row getSpacing]
  }
  odb::dbRow_destroy $row
}
foreach sram $echo_srams {
  block_pin_edge $sram $pin_edge_keep
  keep_metal1_off_pin_edge $sram $pin_edge_metal1_keep
}

# ============================================================================
# Pins
# ============================================================================

# Each sector's events enter under it, the frame pins under the middle
# channel of the row, the echo records above the echo column and all other
# ports on the north edge over the sectors.
set placed {}
foreach sector $sectors index {0 1 2 3} {
  lassign [box_um $sector] west - east
  set names [port_names ph${index}_*]
  set_io_pin_constraint -pin_names $names -region bottom:$west-$east
  lappend placed {*}$names
}

lassign [box_um [lindex $sectors 0]] row_west
set middle [expr {($row_west + $row_east) / 2.0}]
set names  [port_names {frame_start frame_ready}]
set_io_pin_constraint -pin_names $names \
  -region bottom:[expr {$middle - $frame_pin_span / 2}]-[expr {$middle + $frame_pin_span / 2}]
lappend placed {*}$names

set_io_pin_constraint -pin_names rst_n -region top:[join $reset_pin_span -]
lappend placed rst_n

set names [port_names echo_*]
set_io_pin_constraint -pin_names $names -region top:$west_x-[expr {$die_width - $echo_east_margin}]
lappend placed {*}$names

set north {}
foreach name [port_names *] {
  if {$name ni $placed} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:$west_margin-$row_east

# Pins on the south edge stay clear of the cell grid's Metal4 stripes,
# which reach the edge there; pins placed on them shorted to VDD and VSS
# (23 router markers in run r18).
set stripe_excludes {}
for {set x $metal4_offset} {$x < $die_width} {set x [expr {$x + $metal4_pitch / 2}]} {
  set x1 [expr {max(0.0, $x - $metal4_width)}]
  set x2 [expr {min($die_width, $x + $metal4_width)}]
  lappend stripe_excludes -exclude bottom:$x1-$x2
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance $west_margin \
  {*}$stripe_excludes

# ============================================================================
# Report and save
# ============================================================================

set file [open $run_dir/reports/floorplan.txt w]
puts $file [format "%-44s %10.2f x %-10.2f um" die $die_width $die_height]
puts $file [format "%-44s %10.2f um" "south strip" $sector_y]
puts $file [format "%-44s %10.2f um" "north strip" [expr {$die_height - $row_north}]]
puts $file [format "%-44s %10.2f um" "keep-out clearance" [expr {$keepout_x - $row_east}]]
foreach inst [concat $sectors $echo_srams] {
  lassign [box_um $inst] x y
  puts $file [format "%-44s %-6s %9.2f %9.2f" [$inst getName] [$inst getOrient] $x $y]
}
close $file

save_stage 1_floorplan
