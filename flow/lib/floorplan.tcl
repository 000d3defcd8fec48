# ============================================================================
# floorplan.tcl : queries and placement of macros, pins, tracks
# ============================================================================

# ============================================================================
# Queries
# ============================================================================

# Instances of one master, sorted by name so that runs repeat.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Port names that match any of the patterns.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary -unique $names]
}

# ============================================================================
# Tracks
# ============================================================================

# Tracks on the cells' own grid: 0.48 um across the sites and 0.42 um along
# the 3.78 um rows, so that every pin of a cell lies on a track.
proc make_cell_tracks {layers} {
  foreach layer $layers {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
}

# ============================================================================
# Macros
# ============================================================================

proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# A column of macros from y upwards, each the next one's height plus gap.
proc place_macro_column {insts x y gap orientation} {
  foreach inst $insts {
    place_fixed_macro $inst $x $y $orientation
    set box [$inst getBBox]
    set y [expr {[ord::dbu_to_microns [$box yMax]] + $gap}]
  }
}

# Placement blockage of a given depth along the pin edge of a macro, so
# that cells leave room for the router to reach the pins. It reaches 3 um
# past both ends of the edge: a cell diagonal to the macro's corner left
# less than the kit's 1.8 um of PWell between its NWell and the macro's
# (rule NW.b1).
proc block_pin_edge {inst depth} {
  set overhang 3.0
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set ya [expr {$y0 - $overhang}]
  set yb [expr {$y1 + $overhang}]
  set xa [expr {$x0 - $overhang}]
  set xb [expr {$x1 + $overhang}]
  switch -- [$inst getOrient] {
    R90     { set region [list $x1 $ya [expr {$x1 + $depth}] $yb] }
    R270    { set region [list [expr {$x0 - $depth}] $ya $x0 $yb] }
    MX      { set region [list $xa $y1 $xb [expr {$y1 + $depth}]] }
    default { set region [list $xa [expr {$y0 - $depth}] $xb $y0] }
  }
  create_blockage -region $region
}

# Metal1 obstruction along the pin edge of a turned SRAM, outside the
# macro. The router kept its Metal1 jogs to the pins 0.18 um from the
# macro's edge, the LEF's spacing, but the macro's own Metal1 runs along
# that edge, and a 2.3 um run broke the kit's 0.22 um spacing for lines
# over 0.15 um wide and 1 um long (rule M1.e, top sign-off of run r23).
proc keep_metal1_off_pin_edge {inst width} {
  set box   [$inst getBBox]
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal1]
  set depth [ord::microns_to_dbu $width]
  switch -- [$inst getOrient] {
    R90     { odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax] }
    R270    { odb::dbObstruction_create $block $layer [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax] }
    default { error "[$inst getName]: Metal1 keep-off is for turned SRAMs" }
  }
}

# ============================================================================
# Pins
# ============================================================================

proc pins_on_edge {names edge} {
  set_io_pin_constraint -pin_names $names -region $edge:*
}
