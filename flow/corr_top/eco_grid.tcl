# ============================================================================
# eco_grid.tcl : top ECO stage, TopMetal2 straps kept to the wide-line space
# ============================================================================
#
# The frozen grid leaves 2 um, TopMetal2's main spacing rule, between the
# VDD and VSS straps of each channel, over the whole die height. Beside a
# TopMetal2 line wider than 5 um over a parallel run of more than 50 um the
# kit's recommended rule TM2.bR asks for 5 um. This stage works on the
# routed database before the functional ECO: each VDD strap on TopMetal2
# gives way to its neighbour of another net, and every VDD via between
# TopMetal1 and TopMetal2 that reaches into the strip it gives up is made
# again with the columns of cuts that fit. A supply pin that a narrowed
# line leaves uncovered keeps a patch of its own shape. TopMetal2 carries no
# signal wire, and a via made again keeps its rows and height, with its
# TopMetal1 shape inside the old one, so no signal wire sees a change.
# The supply pins themselves stay as they are.

source flow/lib/setup.tcl

set stage   7_grid
set reports $run_dir/reports
file mkdir $reports

# The kit's recommended rule TM2.bR: its width, run and space (um)
set wide_width 5.00
set wide_run   50.00
set wide_space 5.00

read_db $::env(GRID_START)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set top2  [$tech findLayer TopMetal2]
set top1  [$tech findLayer TopMetal1]
set via2  [$tech findLayer TopVia2]
set rule  [$tech findViaGenerateRule viagen67]
if {$rule eq "NULL"} {
  error "grid: no via rule viagen67 for TopVia2"
}

set width_limit [ord::microns_to_dbu $wide_width]
set run_limit   [ord::microns_to_dbu $wide_run]
set space       [ord::microns_to_dbu $wide_space]
set min_width   [$top2 getWidth]
set vdd         [$block findNet $power_net]

# The smallest enclosures of a TopVia2 cut by either metal, from the rule
proc rule_enclosure {rule} {
  set enclosure 0
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    set layer_rule [$rule getViaLayerRule $i]
    if {[$layer_rule hasEnclosure]} {
      foreach value [$layer_rule getEnclosure] {
        set enclosure [expr {max($enclosure, $value)}]
      }
    }
  }
  if {$enclosure == 0} {
    error "grid: the via rule gives no enclosure"
  }
  return $enclosure
}
set enclosure [rule_enclosure $rule]

# ============================================================================
# TopMetal2 lines
# ============================================================================

proc top2_wires {} {
  global block top2
  set wires {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $top2} {
          lappend wires [list $net $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $wires
}

# Two lines of different nets side by side that break the rule: the
# space between them, or -1 where the rule does not apply to the pair.
proc wide_gap {a b} {
  global width_limit run_limit space
  lassign $a net_a - ax1 ay1 ax2 ay2
  lassign $b net_b - bx1 by1 bx2 by2
  if {$net_a eq $net_b} {
    return -1
  }
  set run [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$run <= $run_limit} {
    return -1
  }
  if {$ax2 - $ax1 <= $width_limit && $bx2 - $bx1 <= $width_limit} {
    return -1
  }
  set gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  if {$gap <= 0 || $gap >= $space} {
    return -1
  }
  return $gap
}

set wires [top2_wires]
array set cut_east {}
array set cut_west {}
set pairs 0
foreach a $wires {
  foreach b $wires {
    set gap [wide_gap $a $b]
    if {$gap < 0} {
      continue
    }
    lassign $a net_a sbox_a ax1 - ax2 -
    lassign $b net_b - bx1 - bx2 -
    if {$net_a ne $vdd} {
      if {$net_b ne $vdd} {
        error "grid: [$net_a getName] and [$net_b getName] on TopMetal2 are [ord::dbu_to_microns $gap] um apart"
      }
      continue
    }
    incr pairs
    if {$bx1 >= $ax2} {
      set limit [expr {$bx1 - $space}]
      if {![info exists cut_east($sbox_a)] || $limit < $cut_east($sbox_a)} {
        set cut_east($sbox_a) $limit
      }
    } else {
      set limit [expr {$bx2 + $space}]
      if {![info exists cut_west($sbox_a)] || $limit > $cut_west($sbox_a)} {
        set cut_west($sbox_a) $limit
      }
    }
  }
}

# Each VDD line that gives way, with its strip given up
set file [open $reports/${stage}.txt w]
puts $file [format "%-8s %10s %10s %10s %10s %10s" net x1_um x2_um new_x1_um new_x2_um width_um]
set strips {}
set trimmed 0
foreach wire $wires {
  lassign $wire net sbox x1 y1 x2 y2
  if {![info exists cut_east($sbox)] && ![info exists cut_west($sbox)]} {
    continue
  }
  set new_x1 [expr {[info exists cut_west($sbox)] ? $cut_west($sbox) : $x1}]
  set new_x2 [expr {[info exists cut_east($sbox)] ? $cut_east($sbox) : $x2}]
  if {$new_x2 - $new_x1 < $min_width} {
    error "grid: the VDD line at [ord::dbu_to_microns $x1] um would keep [ord::dbu_to_microns [expr {$new_x2 - $new_x1}]] um"
  }
  set swire [$sbox getSWire]
  odb::dbSBox_create $swire $top2 $new_x1 $y1 $new_x2 $y2 [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  if {$new_x1 > $x1} {
    lappend strips [list $x1 $y1 $new_x1 $y2 $new_x1 $new_x2]
  }
  if {$new_x2 < $x2} {
    lappend strips [list $new_x2 $y1 $x2 $y2 $new_x1 $new_x2]
  }
  incr trimmed
  puts $file [format "%-8s %10.2f %10.2f %10.2f %10.2f %10.2f" [$net getName] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $new_x1] \
    [ord::dbu_to_microns $new_x2] [ord::dbu_to_microns [expr {$new_x2 - $new_x1}]]]
}

# A supply pin that the narrowed line no longer covers gets a patch of its
# own shape on TopMetal2, which the router needs to see the pin drawn. The
# patch runs 8 um, far under the rule's run.
set patches 0
foreach term [$vdd getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $top2} {
        continue
      }
      set covered 0
      set under ""
      foreach swire [$vdd getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $top2} {
            continue
          }
          if {[$sbox xMin] <= [$box xMin] && [$sbox xMax] >= [$box xMax] &&
              [$sbox yMin] <= [$box yMin] && [$sbox yMax] >= [$box yMax]} {
            set covered 1
          }
          if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] &&
              [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
            set under $sbox
          }
        }
      }
      if {$covered} {
        continue
      }
      if {$under eq ""} {
        error "grid: the VDD pin at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) um has no line under it"
      }
      odb::dbSBox_create [$under getSWire] $top2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$under getWireShapeType]
      incr patches
      puts $file [format "%-8s pin patch %8.2f %8.2f %8.2f %8.2f" [$vdd getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

# ============================================================================
# Vias under the strips given up
# ============================================================================

proc via_name {width height rows cols} {
  global block
  set base [format "via6_7_%d_%d_%d_%d_eco" $width $height $rows $cols]
  set name $base
  set index 1
  while {[$block findVia $name] ne "NULL"} {
    set name "${base}_$index"
    incr index
  }
  return $name
}

set remade 0
set removed 0
foreach swire [$vdd getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} {
      continue
    }
    set via [$sbox getBlockVia]
    if {$via eq "NULL" || [$via getTopLayer] ne $top2} {
      if {$via eq "NULL" && [[$sbox getTechVia] getTopLayer] eq $top2} {
        error "grid: a TopVia2 cut of VDD at ([$sbox xMin], [$sbox yMin]) is no via array"
      }
      continue
    }
    set vx1 [$sbox xMin]
    set vx2 [$sbox xMax]
    set vy1 [$sbox yMin]
    set vy2 [$sbox yMax]
    set keep_x1 $vx1
    set keep_x2 $vx2
    foreach strip $strips {
      lassign $strip sx1 sy1 sx2 sy2 line_x1 line_x2
      if {$vx2 > $sx1 && $vx1 < $sx2 && $vy2 > $sy1 && $vy1 < $sy2} {
        set keep_x1 [expr {max($keep_x1, $line_x1)}]
        set keep_x2 [expr {min($keep_x2, $line_x2)}]
      }
    }
    if {$keep_x1 == $vx1 && $keep_x2 == $vx2} {
      continue
    }
    set params [$via getViaParams]
    set cut     [$params getXCutSize]
    set spacing [$params getXCutSpacing]
    set pitch   [expr {$cut + $spacing}]
    set width   [expr {$keep_x2 - $keep_x1}]
    set cols    [expr {int(floor(($width - 2 * $enclosure - $cut) / double($pitch))) + 1}]
    set type    [$sbox getWireShapeType]
    set via_y   [lindex [$sbox getViaXY] 1]
    odb::dbSBox_destroy $sbox
    if {$cols < 1} {
      incr removed
      continue
    }
    set core [expr {$cols * $pitch - $spacing}]
    set side [expr {($width - $core) / 2}]
    $params setNumCutCols $cols
    $params setXBottomEnclosure $side
    $params setXTopEnclosure $side
    set height [expr {$vy2 - $vy1}]
    set new_via [odb::dbVia_create $block [via_name [expr {$core + 2 * $side}] $height [$params getNumCutRows] $cols]]
    $new_via setViaGenerateRule $rule
    $new_via setViaParams $params
    odb::dbSBox_create $swire $new_via [expr {$keep_x1 + ($core + 2 * $side) / 2}] $via_y $type
    incr remade
  }
}

# ============================================================================
# Check and save
# ============================================================================

# No pair of TopMetal2 lines may still break the rule here; the kit's deck
# judges the streamed layout.
set left 0
set wires [top2_wires]
foreach a $wires {
  foreach b $wires {
    if {[wide_gap $a $b] >= 0} {
      incr left
    }
  }
}
puts $file ""
puts $file [format "%-34s %6d" "pairs closer than the rule" $pairs]
puts $file [format "%-34s %6d" "VDD lines narrowed" $trimmed]
puts $file [format "%-34s %6d" "VDD pins patched" $patches]
puts $file [format "%-34s %6d" "VDD via arrays made again" $remade]
puts $file [format "%-34s %6d" "VDD via arrays removed" $removed]
puts $file [format "%-34s %6d" "pairs left closer than the rule" $left]
close $file
puts "grid: $pairs pairs closer than the rule, $trimmed VDD lines narrowed, $patches pins patched, $remade via arrays made again, $removed removed"
if {$left > 0} {
  error "grid: $left pairs of TopMetal2 lines are still closer than the rule"
}
if {$pairs > 0 && $trimmed == 0} {
  error "grid: no line was narrowed"
}

save_stage $stage
