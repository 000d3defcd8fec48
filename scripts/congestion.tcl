# ============================================================================
# congestion.tcl : saved global route of a stage as tables
# ============================================================================

source flow/lib/setup.tcl

set stage $::env(STAGE)
set out   $::env(CONGESTION_OUT)
read_db $run_dir/$stage.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$stage.odb holds no gcell grid, so it was saved without a global route"
}

# ============================================================================
# Guides
# ============================================================================

set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr routed
  }
}
if {$routed == 0} {
  error "$stage.odb holds no route guides"
}
write_guides $out.guide

# ============================================================================
# Grid, layers and blocks
# ============================================================================

set file [open $out.gcells w]
set die [$block getDieArea]
puts $file "dbu [$block getDbUnitsPerMicron]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $file "grid_x [$grid getGridX]"
puts $file "grid_y [$grid getGridY]"
puts $file "routed_nets $routed"

# Tracks along the preferred direction of each routing layer
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend layers $layer
  set direction [$layer getDirection]
  set tracks [$block findTrackGrid $layer]
  set coordinates {}
  if {$tracks ne "NULL"} {
    if {$direction eq "HORIZONTAL"} {
      set coordinates [$tracks getGridY]
    } else {
      set coordinates [$tracks getGridX]
    }
  }
  puts $file "layer [$layer getName] $direction [$layer getPitch]"
  puts $file "tracks [$layer getName] $coordinates"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $file "block [$inst getName] [$master getName] $corners"
  }
}

foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts $file "rule [$net getName]"
  }
}

# ============================================================================
# Capacity and usage
# ============================================================================

# The router keeps, for each gcell and layer, the tracks of the edge to the
# next gcell along the layer's direction as capacity, and the wires on that
# edge together with the tracks that blockages and layer adjustments take
# as usage.
set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]
foreach layer $layers {
  set name [$layer getName]
  for {set y 0} {$y < $rows} {incr y} {
    set capacity {}
    set usage {}
    for {set x 0} {$x < $columns} {incr x} {
      lappend capacity [$grid getCapacity $layer $x $y]
      lappend usage [$grid getUsage $layer $x $y]
    }
    puts $file "capacity $name $y $capacity"
    puts $file "usage $name $y $usage"
  }
}
close $file
