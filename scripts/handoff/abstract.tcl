# ============================================================================
# abstract.tcl : delivered abstract held to the routed layout
# ============================================================================

source scripts/handoff/session.tcl

set level $::env(LEVEL)
set lef   $::env(LEF)
set def   $::env(DEF)

read_kit_lefs
if {$level eq "corr_top"} {
  read_lef $handoff/corr_sector/corr_sector.lef
}

# ============================================================================
# Abstract and layout
# ============================================================================

mark "quiet lef/$level"
set failed [catch {read_lef $lef} message]
mark "end lef/$level"
if {$failed} {
  item 0 lef/$level "$lef does not load: $message"
  exit 1
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  item 0 lef/$level "$lef holds no macro $level"
  exit 1
}
item [expr {[$master getType] eq "BLOCK"}] lef/$level \
  "CLASS [$master getType], [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"

read_def $def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

item [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
  size/$level "LEF [um [$master getWidth]] x [um [$master getHeight]] um, DEF die [box_text $die]"

# ============================================================================
# Pins
# ============================================================================

proc layer_name {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return none
  }
  return [$layer getName]
}

proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [layer_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc bterm_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [layer_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc shapes_text {shapes} {
  set parts {}
  foreach shape [lrange $shapes 0 1] {
    lassign $shape layer x1 y1 x2 y2
    lappend parts "$layer ([um $x1] [um $y1]) ([um $x2] [um $y2])"
  }
  if {[llength $shapes] > 2} {
    lappend parts "and [expr {[llength $shapes] - 2}] more"
  }
  return [join $parts ", "]
}

# Every pin of the layout against the abstract's pin of that name, then
# the abstract's pins that the layout lacks
proc compare_pins {kind} {
  global master block level
  set count 0
  set matched 0
  set seen {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply != ($kind eq "supply")} {
      continue
    }
    incr count
    set name  [$bterm getName]
    lappend seen $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      item 0 $kind/$level/$name "in the DEF, not in the LEF"
      continue
    }
    set lef_shapes [mterm_shapes $mterm]
    set def_shapes [bterm_shapes $bterm]
    if {$lef_shapes ne $def_shapes} {
      item 0 $kind/$level/$name "LEF [shapes_text $lef_shapes]; DEF [shapes_text $def_shapes]"
    } elseif {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
      item 0 $kind/$level/$name "LEF [$mterm getIoType] [$mterm getSigType], DEF [$bterm getIoType] [$bterm getSigType]"
    } else {
      incr matched
    }
  }
  set extra 0
  foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {$supply == ($kind eq "supply") && [$mterm getName] ni $seen} {
      item 0 $kind/$level/[$mterm getName] "in the LEF, not in the DEF"
      incr extra
    }
  }
  item [expr {$count > 0 && $matched == $count && $extra == 0}] $kind/$level \
    "$matched of $count DEF pins at the same place, layer and direction in the LEF, $extra LEF pins beyond them"
}

compare_pins signal
compare_pins supply

foreach name {VDD VDD_COR VSS} use {POWER POWER GROUND} {
  if {$level ne "corr_top" && $name eq "VDD"} {
    continue
  }
  set mterm [$master findMTerm $name]
  set found [expr {$mterm ne "NULL" ? "[$mterm getSigType], [llength [$mterm getMPins]] ports" : "missing"}]
  item [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use}] supply_pin/$level/$name "$found, $use expected"
}

# ============================================================================
# Keep-out
# ============================================================================

# Area of box (x1 y1 x2 y2) that no rectangle of the list covers
proc uncovered {box rects} {
  lassign $box x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach rect $rects {
    lassign $rect a b c d
    foreach x [list $a $c] {
      if {$x > $x1 && $x < $x2} {
        lappend xs $x
      }
    }
    foreach y [list $b $d] {
      if {$y > $y1 && $y < $y2} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set x [expr {($xa + $xb) / 2.0}]
      set y [expr {($ya + $yb) / 2.0}]
      set inside 0
      foreach rect $rects {
        lassign $rect a b c d
        if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set open [expr {$open + double($xb - $xa) * ($yb - $ya)}]
      }
    }
  }
  return $open
}

# Area of box that the rectangles of the list cover, in um2
proc covered {box rects} {
  lassign $box x1 y1 x2 y2
  return [expr {(double($x2 - $x1) * ($y2 - $y1) - [uncovered $box $rects]) / 1e6}]
}

# First names of a list, after a colon, or nothing
proc listing {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set more [expr {[llength $names] > 3 ? " and [expr {[llength $names] - 3}] more" : ""}]
  return ": [join [lrange $names 0 2] { }]$more"
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Whether a box reaches into the keep-out with some area
proc intrudes {box} {
  lassign $::keepout x1 y1 x2 y2
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

proc obstructions_on {layer} {
  global master
  set rects {}
  foreach box [$master getObstructions] {
    if {[layer_name $box] eq $layer} {
      lappend rects [box_list $box]
    }
  }
  return $rects
}

proc pin_shapes_on {layer} {
  global master
  set rects {}
  foreach mterm [$master getMTerms] {
    foreach shape [mterm_shapes $mterm] {
      if {[lindex $shape 0] eq $layer} {
        lappend rects [lrange $shape 1 end]
      }
    }
  }
  return $rects
}

if {$level eq "corr_top"} {
  namespace eval flow {
    source flow/corr_top/settings.tcl
  }

  # The keep-out is the layout's placement blockage in the die's south-east
  # corner.
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      set keepout [box_list $box]
    }
  }
  set size [ord::microns_to_dbu $flow::keepout_size]
  if {$keepout eq ""} {
    item 0 keepout/$level "no placement blockage in the south-east corner of the DEF"
  } else {
    lassign $keepout x1 y1 x2 y2
    item [expr {$x2 - $x1 == $size && $y2 - $y1 == $size}] keepout/$level \
      "([um $x1] [um $y1]) ([um $x2] [um $y2]), $flow::keepout_size um square expected"
  }

  # Routing and cut layers from Metal1 to TopMetal2, in the kit's order
  set layers {}
  set routing {}
  set overlap {}
  set inside 0
  foreach layer [$tech getLayers] {
    if {[$layer getName] eq "Metal1"} {
      set inside 1
    }
    if {$inside && [$layer getType] in {ROUTING CUT}} {
      lappend layers [$layer getName]
    }
    if {$inside && [$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
    if {[$layer getName] eq "TopMetal2"} {
      set inside 0
    }
    if {[$layer getType] eq "OVERLAP"} {
      set overlap [$layer getName]
    }
  }
  item [expr {[llength $layers] == 13 && [llength $routing] == 7}] keepout_layers/$level \
    "[llength $layers] layers: [join $layers { }]"

  if {$keepout ne ""} {
    # Abstract: the keep-out open on every layer
    foreach layer $layers {
      set rects [obstructions_on $layer]
      set closed [covered $keepout $rects]
      item [expr {$closed == 0}] keepout/$level/$layer \
        [format "%d obstructions on the layer, %.2f um2 of the keep-out obstructed" [llength $rects] $closed]
    }
    set others 0
    set intruding {}
    foreach box [$master getObstructions] {
      set name [layer_name $box]
      if {$name ni $layers && $name ne $overlap} {
        incr others
        if {[intrudes $box]} {
          lappend intruding $name
        }
      }
    }
    item [expr {[llength $intruding] == 0}] keepout/$level/other \
      "$others obstructions on other layers, [llength $intruding] in the keep-out[listing [lsort -unique $intruding]]"

    # Abstract: the rest of the die obstructed on every routing layer. Pin
    # shapes count as covered, in case a writer cuts the obstruction there.
    set die_box [box_list $die]
    foreach layer $routing {
      set rects [concat [obstructions_on $layer] [list $keepout]]
      set open [expr {[uncovered $die_box $rects] / 1e6}]
      if {$open > 0} {
        set open [expr {[uncovered $die_box [concat $rects [pin_shapes_on $layer]]] / 1e6}]
      }
      item [expr {$open == 0}] cover/$level/$layer \
        [format "%.2f um2 of the die outside the keep-out left open" $open]
    }

    # Abstract: the block's shape is the die without the keep-out
    set rects [obstructions_on $overlap]
    set open [expr {[uncovered $die_box [concat $rects [list $keepout]]] / 1e6}]
    set closed [covered $keepout $rects]
    set outside 0
    foreach rect $rects {
      lassign $rect a b c d
      if {$a < [$die xMin] || $b < [$die yMin] || $c > [$die xMax] || $d > [$die yMax]} {
        incr outside
      }
    }
    set name [expr {$overlap eq "" ? "no OVERLAP layer" : $overlap}]
    item [expr {$overlap ne "" && [llength $rects] > 0 && $open == 0 && $closed == 0 && $outside == 0}] shape/$level \
      [format "%d rectangles on %s, %.2f um2 of the die outside the keep-out left out, %.2f um2 of the keep-out taken in, %d beyond the die" \
         [llength $rects] $name $open $closed $outside]

    # Layout: nothing of the routed DEF in the keep-out
    set count 0
    set found {}
    foreach inst [$block getInsts] {
      incr count
      if {[intrudes [$inst getBBox]]} {
        lappend found [$inst getName]
      }
    }
    item [expr {$count > 0 && [llength $found] == 0}] keepout_def/$level/components \
      "[llength $found] of $count components in the keep-out[listing $found]"

    set count 0
    set found {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr count
          if {[intrudes $box]} {
            lappend found [$bterm getName]
          }
        }
      }
    }
    item [expr {$count > 0 && [llength $found] == 0}] keepout_def/$level/pins \
      "[llength $found] of $count pin shapes in the keep-out[listing [lsort -unique $found]]"

    set count 0
    set routed 0
    set found {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      incr routed
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
          incr count
          if {[intrudes [$step cget -shape]]} {
            lappend found [$net getName]
          }
        }
      }
    }
    set found [lsort -unique $found]
    item [expr {$count > 0 && [llength $found] == 0}] keepout_def/$level/wires \
      "$count wire and via shapes of $routed routed nets read, [llength $found] nets in the keep-out[listing $found]"

    set count 0
    set found {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          incr count
          if {[intrudes $box]} {
            lappend found [$net getName]
          }
        }
      }
    }
    set found [lsort -unique $found]
    item [expr {$count > 0 && [llength $found] == 0}] keepout_def/$level/special \
      "$count special wire and via shapes read, [llength $found] special nets in the keep-out[listing $found]"
  }
}

mark "session done"
