# ============================================================================
# grid.tcl : top power grid, supply taps and IR estimate
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/grid.tcl
source flow/lib/floorplan.tcl
source flow/corr_top/geometry.tcl
load_stage 2_scan

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set reports $run_dir/reports

# ============================================================================
# Supply nets
# ============================================================================

set sectors    [instances_of $sector_master]
set echo_srams [instances_of $echo_master]

connect_supplies $power_net $ground_net
foreach sector $sectors {
  add_global_connection -net $sector_power_net -inst_pattern "^[$sector getName]$" \
    -pin_pattern "^$sector_power_net$" -power
}
global_connect

set vdd     [$block findNet $power_net]
set vdd_cor [$block findNet $sector_power_net]
set vss     [$block findNet $ground_net]

# ============================================================================
# Outline
# ============================================================================

lassign [box_um [lindex $sectors 0]]   row_west row_south
lassign [box_um [lindex $sectors end]] - - row_east row_north
set echo_west  $die_width
set echo_south $die_height
foreach sram $echo_srams {
  lassign [box_um $sram] x y
  set echo_west  [expr {min($echo_west, $x)}]
  set echo_south [expr {min($echo_south, $y)}]
}
set keepout_x [expr {$die_width - $keepout_size}]

# Collectors: a VDD bar, VDD_COR and VSS from the south edge up, VDD and VSS
# along the north edge. The cell grid's Metal5 rails alternate VDD and VSS
# at half the south edge's VDD to VSS distance, so that every VDD and VSS
# bar has a rail of its own net underneath at both edges.
set half        [expr {$collector_width / 2}]
set south_half  [expr {$south_collector_width / 2}]
set ground_half [expr {$south_ground_width / 2}]
set south_vdd   [expr {$top_metal_clearance + $vdd_bar_width / 2}]
set south_cor   [expr {$south_vdd + $vdd_bar_width / 2 + $top_metal_clearance + $south_half}]
set south_vss   [expr {$south_cor + $south_half + $top_metal_clearance + $ground_half}]
set rail_pitch  [expr {2 * ($south_vss - $south_vdd)}]
set steps       [expr {floor(($die_height - $top_metal_clearance - $half - $rail_pitch / 2 - $south_vdd) / $rail_pitch)}]
set north_vdd   [expr {$south_vdd + $steps * $rail_pitch}]
set north_vss   [expr {$north_vdd + $rail_pitch / 2}]

set strap_south [expr {$south_vss + $ground_half + $top_metal_clearance}]
set strap_north [expr {$north_vdd - $half - $top_metal_clearance}]
if {$strap_south > $row_south} {
  error "the south collectors need $strap_south um, the south strip has $row_south um"
}

# ============================================================================
# Cell grid and echo SRAMs
# ============================================================================

set_voltage_domain -name CORE -power $power_net -ground $ground_net \
  -secondary_power $sector_power_net

define_pdn_grid -name cells -voltage_domains CORE -starts_with POWER
add_pdn_stripe  -grid cells -layer Metal1 -width $rail_width -followpins
add_pdn_stripe  -grid cells -layer Metal4 -width $metal4_width -pitch $metal4_pitch \
  -spacing [expr {$metal4_pitch / 2 - $metal4_width}] -offset $metal4_offset \
  -nets [list $power_net $ground_net]
# Offsets count from the core, which starts a row above the die edge; the
# Metal5 rails must lie under the collectors, which count from the die.
set core_south [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
add_pdn_stripe  -grid cells -layer Metal5 -width $metal5_width -pitch $rail_pitch \
  -spacing [expr {$rail_pitch / 2 - $metal5_width}] \
  -offset [expr {$south_vdd - $core_south}] \
  -nets [list $power_net $ground_net]
add_pdn_connect -grid cells -layers {Metal1 Metal4}
add_pdn_connect -grid cells -layers {Metal4 Metal5}

# Turned a quarter, the echo SRAMs' supply pins run east-west on Metal4,
# VDD at 4.26 um and VSS at 9.88 um from either long edge, every 11.24 um.
# A Metal5 stripe covers every second pair and takes the TopMetal1 straps
# above; the rest of Metal5 stays free for the wires over the macros.
define_pdn_grid -macro -name echo_sram -cells $echo_master -grid_over_boundary \
  -voltage_domains CORE -starts_with POWER
add_pdn_stripe  -grid echo_sram -layer Metal5 -width 2.0 -pitch 22.48 \
  -spacing 3.62 -offset 4.665 -nets [list $power_net $ground_net]
add_pdn_connect -grid echo_sram -layers {Metal4 Metal5}

# The cell grid in the channels joins the rest only through the straps that
# are drawn below, so this pass must keep its pieces that look cut off.
pdngen -dont_add_pins -skip_trim
pdngen -reset

# ============================================================================
# Collectors
# ============================================================================

# TopMetal1 runs north-south by preference, so these east-west collectors
# are drawn as special wires. They join the taps along the edges. The VDD
# bar on the south edge takes VDD from the channels' TopMetal2 straps to the
# south strip's cells, as the collectors leave TopMetal1 no other room there.
set south_end [expr {$keepout_x - $top_metal_clearance}]
set east_end  [expr {$die_width - $top_metal_clearance}]
draw $vdd     TopMetal1 $top_metal_clearance [expr {$south_vdd - $vdd_bar_width / 2}] $south_end [expr {$south_vdd + $vdd_bar_width / 2}]
draw $vdd_cor TopMetal1 $top_metal_clearance [expr {$south_cor - $south_half}] $south_end [expr {$south_cor + $south_half}]
draw $vss     TopMetal1 $top_metal_clearance [expr {$south_vss - $ground_half}] $south_end [expr {$south_vss + $ground_half}]
draw $vss     TopMetal1 $top_metal_clearance [expr {$north_vss - $half}] $east_end [expr {$north_vss + $half}]
draw $vdd     TopMetal1 $top_metal_clearance [expr {$north_vdd - $half}] $east_end [expr {$north_vdd + $half}]

# ============================================================================
# Straps over the sectors
# ============================================================================

# TopMetal2 runs east-west by preference. Each sector supply strap on
# TopMetal1 gets a TopMetal2 strap on top, joined along its whole length and
# as wide as the neighbours allow with 4 um between them.
set sector_pins {}
foreach sector $sectors {
  if {[$sector getOrient] ne "R0"} {
    error "[$sector getName] must be placed R0"
  }
  set origin [ord::dbu_to_microns [lindex [$sector getOrigin] 0]]
  foreach term [[$sector getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$sector findITerm [$term getName]] getNet]
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
          set center [expr {$origin + [ord::dbu_to_microns [expr {[$shape xMin] + [$shape xMax]}]] / 2}]
          lappend sector_pins [list $center $net]
        }
      }
    }
  }
}
set sector_pins [lsort -real -index 0 -unique $sector_pins]

set sector_straps {}
for {set i 0} {$i < [llength $sector_pins]} {incr i} {
  lassign [lindex $sector_pins $i] center net
  set width $sector_strap_width
  foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
    if {$j >= 0 && $j < [llength $sector_pins]} {
      set width [expr {min($width, abs([lindex $sector_pins $j 0] - $center) - 4.0)}]
    }
  }
  lappend sector_straps [list $center $net $width]
}

set tap_candidates($sector_power_net) {}
set tap_candidates($ground_net)       {}
foreach strap $sector_straps {
  lassign $strap center net width
  set top [expr {$net eq $vss ? $die_height : $row_north}]
  draw $net TopMetal2 [expr {$center - $width / 2}] 0.0 [expr {$center + $width / 2}] $top
  lappend tap_candidates([$net getName]) $center
}

# ============================================================================
# Straps over the north strip
# ============================================================================

# Most of the top's cells stand in the north strip. Above each sector strap
# a TopMetal1 strap of the same net takes the cell grid's Metal5 rails, and
# VDD takes over the TopMetal2 track where VDD_COR ends at the sector edge.
set north_bottom [expr {$row_north + $top_metal_clearance}]
set half_width   [expr {$north_strap_width / 2}]
foreach strap $sector_straps {
  lassign $strap center net width
  if {$net eq $vdd_cor} {
    draw $vdd TopMetal2 [expr {$center - $width / 2}] $north_bottom [expr {$center + $width / 2}] $die_height
    set net $vdd
  }
  draw $net TopMetal1 [expr {$center - $half_width}] $north_bottom [expr {$center + $half_width}] $strap_north
}

# ============================================================================
# Straps in the channels
# ============================================================================

# The west margin, the channels and the gap beside the keep-out each carry
# one VDD and one VSS strap on both top metals, VDD to the west. They bring
# VDD from the north taps down to the south strip.
set gaps [list [list 0.0 $row_west]]
for {set s 1} {$s < [llength $sectors]} {incr s} {
  lassign [box_um [lindex $sectors [expr {$s - 1}]]] - - west
  lassign [box_um [lindex $sectors $s]] east
  lappend gaps [list $west $east]
}
lappend gaps [list $row_east [expr {min($echo_west, $keepout_x)}]]

# On TopMetal2 the VDD strap of a channel between sectors widens west over
# the sector edge, up to the clearance from that sector's outer strap, and
# east to the clearance from the channel's VSS strap. These straps carry
# VDD two millimetres down to the south strip, whose ingress slots and
# clock buffers gave the worst VDD drop of the top (sign-off of run r17:
# 0.962 % at a clock buffer in the south strip, over the 0.8 % share).
set tap_candidates($power_net) {}
foreach gap $gaps {
  lassign $gap west east
  set width [expr {min($channel_strap_width, ($east - $west - 9.0) / 2)}]
  set vdd_x [expr {$west + 3.0}]
  set vss_x [expr {$east - 3.0 - $width}]
  foreach {net x} [list $vdd $vdd_x $vss $vss_x] {
    draw $net TopMetal1 $x $strap_south [expr {$x + $width}] $strap_north
  }
  set top_x1 $vdd_x
  foreach strap $sector_straps {
    lassign $strap center - strap_width
    set strap_east [expr {$center + $strap_width / 2}]
    if {$center < $west && $strap_east + $top_metal_clearance > $west - $channel_strap_width} {
      set top_x1 [expr {min($top_x1, $strap_east + $top_metal_clearance)}]
    }
  }
  set top_x2 [expr {$vss_x - $top_metal_clearance}]
  draw $vdd TopMetal2 $top_x1 0.0 $top_x2 $die_height
  draw $vss TopMetal2 $vss_x 0.0 [expr {$vss_x + $width}] $die_height
  puts [format "channel %8.2f %8.2f: VDD TopMetal2 %8.2f to %8.2f (%.2f um)" $west $east $top_x1 $top_x2 [expr {$top_x2 - $top_x1}]]
  lappend tap_candidates($power_net) [expr {$vdd_x + $width / 2}]
}
set feed_x1 $vss_x

# ============================================================================
# Straps over the echo column
# ============================================================================

# VDD and VSS straps alternate over the whole column on both top metals and
# take the SRAMs' Metal5 stripes and the streamer channel's cell grid.
set echo_bottom [expr {$echo_south - 4.0}]
set echo_straps {}
set x [expr {$echo_west + $top_metal_clearance}]
set index 0
while {$x + $echo_strap_width <= $die_width - $top_metal_clearance} {
  lappend echo_straps [list [expr {$index % 2 ? $vss : $vdd}] $x]
  set x [expr {$x + $echo_strap_pitch / 2}]
  incr index
}

# VSS has its taps in the south only. A TopMetal2 bar just above the
# keep-out feeds the column's VSS straps from the gap strap beside it, and
# the column's VDD straps start above the bar.
set bar_y1 [expr {$keepout_size + $top_metal_clearance}]
set bar_y2 [expr {$bar_y1 + $keepout_bar_width}]
draw $vss TopMetal2 $feed_x1 $bar_y1 [expr {$die_width - $top_metal_clearance}] $bar_y2

# TopMetal1 carries the signals over the SRAMs and keeps narrow straps.
# TopMetal2 carries power alone, so its straps are wider and centred on
# them, short of the column edges.
set column_west [expr {$echo_west + $top_metal_clearance}]
set column_east [expr {$die_width - $top_metal_clearance}]
foreach strap $echo_straps {
  lassign $strap net x
  set bottom [expr {$net eq $vss ? $bar_y1 : $bar_y2 + $top_metal_clearance}]
  set middle [expr {$x + $echo_strap_width / 2}]
  set x1     [expr {max($column_west, $middle - $echo_top_strap_width / 2)}]
  set x2     [expr {min($column_east, $middle + $echo_top_strap_width / 2)}]
  draw $net TopMetal1 $x $echo_bottom [expr {$x + $echo_strap_width}] $strap_north
  draw $net TopMetal2 $x1 $bottom $x2 $die_height
}

# ============================================================================
# Vias
# ============================================================================

set_voltage_domain -name CORE -power $power_net -ground $ground_net \
  -secondary_power $sector_power_net

define_pdn_grid -macro -name sector_pins -cells $sector_master -grid_over_pg_pins \
  -voltage_domains CORE
add_pdn_connect -grid sector_pins -layers {TopMetal1 TopMetal2}
define_pdn_grid -existing -name drawn
add_pdn_connect -grid drawn -layers {Metal5 TopMetal1}
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins -failed_via_report $reports/grid_failed_vias.txt


# ============================================================================
# Supply taps
# ============================================================================

# Five taps a rail on TopMetal2: VDD_COR and VSS spread evenly along the
# south edge of the sector row, on the sector strap nearest to each point,
# and VDD on the five channel straps at the north edge. Each is a pin of its
# net, 4 um wide at the die edge, and a source of the IR estimate.
proc nearest {candidates target} {
  set best [lindex $candidates 0]
  foreach x $candidates {
    if {abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  return $best
}

set span [expr {($row_east - $row_west) / $supply_taps}]
foreach net [list $sector_power_net $ground_net] {
  set taps($net) {}
  for {set i 0} {$i < $supply_taps} {incr i} {
    set x [nearest $tap_candidates($net) [expr {$row_west + ($i + 0.5) * $span}]]
    lappend taps($net) [list $x 4.0]
  }
}
set taps($power_net) {}
foreach x [lrange [lsort -real $tap_candidates($power_net)] 0 [expr {$supply_taps - 1}]] {
  lappend taps($power_net) [list $x [expr {$die_height - 4.0}]]
}

set top2 [$tech findLayer TopMetal2]
set file [open $reports/grid_taps.txt w]
puts $file [format "%-8s %-10s %10s %10s" net layer x_um y_um]
foreach net [list $power_net $sector_power_net $ground_net] {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $term setSigType [expr {$net eq $ground_net ? "GROUND" : "POWER"}]
  $term setIoType INOUT
  foreach tap $taps($net) {
    lassign $tap x y
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $top2 \
      [ord::microns_to_dbu [expr {$x - 2.0}]] [ord::microns_to_dbu [expr {$y - 4.0}]] \
      [ord::microns_to_dbu [expr {$x + 2.0}]] [ord::microns_to_dbu [expr {$y + 4.0}]]
    $pin setPlacementStatus FIRM
    puts $file [format "%-8s %-10s %10.2f %10.2f" $net TopMetal2 $x $y]
  }
}
close $file

# ============================================================================
# Pin access at the sector edges
# ============================================================================

# The sectors' pins are Metal4 shapes on their north and south edges, and
# the cell grid's Metal4 stripes ended at the same edges every 12.6 um. The
# router found no access point for 114 sector pins under those ends, so
# every Metal4 stripe and every via stack stops 5 um short of a sector.
set pin_clearance 5.0
set clearance [ord::microns_to_dbu $pin_clearance]
set metal4    [[ord::get_db_tech] findLayer Metal4]
set zones {}
foreach sector $sectors {
  set box [$sector getBBox]
  lappend zones [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}]]
  lappend zones [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]]
}

proc in_zone {box} {
  global zones
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return $zone
    }
  }
  return ""
}

set trimmed 0
set removed_vias 0
foreach net [list $vdd $vss] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set zone [in_zone $sbox]
      if {$zone eq ""} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getRoutingLevel] <= [$metal4 getRoutingLevel]} {
          odb::dbSBox_destroy $sbox
          incr removed_vias
        }
        continue
      }
      if {[$sbox getTechLayer] ne $metal4} {
        continue
      }
      lassign $zone x0 y0 x1 y1
      set low  [$sbox yMin]
      set high [$sbox yMax]
      if {$high > $y0 && $low < $y0} {
        set high $y0
      } elseif {$low < $y1 && $high > $y1} {
        set low $y1
      } else {
        set low $high
      }
      if {$high > $low} {
        odb::dbSBox_create $swire $metal4 [$sbox xMin] $low [$sbox xMax] $high STRIPE
      }
      odb::dbSBox_destroy $sbox
      incr trimmed
    }
  }
}
puts [format "sector edges: %d Metal4 stripe ends trimmed, %d vias removed" $trimmed $removed_vias]

# ============================================================================
# Checks and IR estimate
# ============================================================================

check_grid [list $power_net $sector_power_net $ground_net] $reports/grid.txt

# Only the macros draw current at the floorplan: the sectors share the
# assumed VDD_COR current and the echo SRAMs the assumed VDD current. The
# placement report repeats the estimate with the cells.
source flow/corr_top/ir.tcl
set sector_power [expr {$assumed_current(VDD_COR) * $supply_voltage / [llength $sectors]}]
foreach sector $sectors {
  set_pdnsim_inst_power -inst [$sector getName] -power $sector_power
}
set sram_power [expr {$assumed_current(VDD) * $supply_voltage / [llength $echo_srams]}]
foreach sram $echo_srams {
  set_pdnsim_inst_power -inst [$sram getName] -power $sram_power
}
estimate_ir $reports/grid_ir.txt

save_stage 3_grid
