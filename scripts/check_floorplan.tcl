# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================
# From the project root, in openroad or the router:
#   CHECK_LEVEL=corr_top CHECK_DEF=build/corr_top/base/4_place.def \
#     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

set level  $::env(CHECK_LEVEL)
set def    $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ============================================================================
# Targets
# ============================================================================

# Figures of the floorplan plan, kept apart from the flow's own settings so
# that the settings are held to them too. The sectors are planned near 69 %
# density and the top lighter; the ceilings leave room for the clock tree
# and repair.
array set target {
  corr_top,aspect             1.3333
  corr_top,keepout            300.0
  corr_top,keepout_clearance  20.0
  corr_top,max_channel        40.0
  corr_top,south_strip        40.0
  corr_top,north_strip        150.0
  corr_top,frame_span         100.0
  corr_top,density_max        0.65
  corr_top,supply_layer       TopMetal2
  corr_top,scan_exempt        {u_tap.* u_tap/*}
  corr_sector,density_max     0.75
  corr_sector,supply_layer    TopMetal1
  corr_sector,scan_exempt     {}
}

set sector_master corr_sector
set echo_master   RM_IHPSG13_1P_256x64_c2_bm_bist
set accum_master  RM_IHPSG13_2P_256x32_c2_bm_bist
set code_master   RM_IHPSG13_1P_256x32_c2_bm_bist

# The locked limits give the highest signal layer of each level.
proc limit_value {level key} {
  set file [open signoff/$level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line "^$key\\s*=\\s*\"?(\[^\"\\s\]+)\"?" $text - value]} {
    error "no $key in signoff/$level.limits.toml"
  }
  return $value
}
set top_layer [limit_value $level top_layer]

proc die_area_limit {} {
  set file [open signoff/corr_top.limits.toml]
  set text [read $file]
  close $file
  if {![regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([\d.]+)} $text - value]} {
    error "no die_area_um2 goal in signoff/corr_top.limits.toml"
  }
  return $value
}

# ============================================================================
# Results
# ============================================================================

set passed 0
set failed 0

proc check {item ok detail} {
  if {$ok} {
    puts [format "PASS  %-34s %s" $item $detail]
    incr ::passed
  } else {
    puts [format "FAIL  %-34s %s" $item $detail]
    incr ::failed
  }
}

# ============================================================================
# Layout and settings
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master [list $echo_master $accum_master $code_master] {
  read_lef $sram_dir/lef/$master.lef
}
if {$level eq "corr_top"} {
  set sector_views build/corr_sector/views
  if {[info exists ::env(TOP_SECTOR_VIEWS)]} {
    set sector_views $::env(TOP_SECTOR_VIEWS)
  }
  read_lef $sector_views/corr_sector.lef
}
read_def $def

# The flow's settings of this level; they may define procedures too.
namespace eval flow {
  source flow/$::level/settings.tcl
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc layer_index {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Wire and via pieces of a signal net: {layer x1 y1 x2 y2} in microns
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set pieces {}
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set shape    [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      lappend pieces [list [[$shape cget -layer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $pieces
}

set die [box_um [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

set insts_by_master [dict create]
foreach inst [$block getInsts] {
  dict lappend insts_by_master [[$inst getMaster] getName] $inst
}
proc instances {master} {
  if {[dict exists $::insts_by_master $master]} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [dict get $::insts_by_master $master]]
  }
  return {}
}

# ============================================================================
# Utilization and density
# ============================================================================

set core [box_um [$block getCoreArea]]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
    set blocked_area [expr {$blocked_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
}
set free_area [expr {$core_area - $macro_area - $blocked_area}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set density [expr {$cell_area / $free_area}]

check placed [expr {$unplaced == 0}] "$unplaced unplaced instances"
check utilization 1 [format "%.1f %% of the core (cells %.0f um2, macros %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area]
check density [expr {$density <= $target($level,density_max)}] \
  [format "%.1f %% of the free area, at most %.0f %%" [expr {100 * $density}] [expr {100 * $target($level,density_max)}]]

# ============================================================================
# Routing layers
# ============================================================================

set setting_top [lindex [split $flow::routing_layers -] end]
check routing_layers_setting [expr {$setting_top eq $top_layer}] \
  "flow routes signals up to $setting_top, the limit is $top_layer"

set top_index [layer_index $top_layer]
set high_pins {}
set supply_layers {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[layer_index $layer] > $top_index} {
        lappend high_pins [$term getName]
      }
    }
  }
}
check signal_pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"
set supply_layers [lsort -unique $supply_layers]
check supply_pin_layer [expr {$supply_layers eq $target($level,supply_layer)}] \
  "supply pins on [expr {$supply_layers eq {} ? {no layer} : $supply_layers}], target $target($level,supply_layer)"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach piece [wire_pieces $net] {
    if {[layer_index [lindex $piece 0]] > $top_index} {
      incr high_wires
    }
  }
}
check signal_wire_layers [expr {$high_wires == 0}] "$high_wires signal wire pieces above $top_layer"

# ============================================================================
# Scan
# ============================================================================

set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_*df* $name]} {
    set exempt 0
    foreach pattern $target($level,scan_exempt) {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      lappend plain [$inst getName]
    }
  }
}
check scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
  "$scan scan flops, [llength $plain] plain flops off the chains [lrange $plain 0 2]"

set settings_exempt [expr {[info exists flow::scan_exclude] ? $flow::scan_exclude : {}}]
check scan_exclusion_setting [expr {[lsort $settings_exempt] eq [lsort $target($level,scan_exempt)]}] \
  "flow leaves {$settings_exempt} off the chains, target {$target($level,scan_exempt)}"

# ============================================================================
# Pins by side
# ============================================================================

proc pin_side {term} {
  global die_x1 die_y1 die_x2 die_y2
  set box [box_um [[lindex [$term getBPins] 0] getBBox]]
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  if {$y1 <= $die_y1 + 1e-3} { return [list south $x] }
  if {$y2 >= $die_y2 - 1e-3} { return [list north $x] }
  if {$x1 <= $die_x1 + 1e-3} { return [list west $x] }
  if {$x2 >= $die_x2 - 1e-3} { return [list east $x] }
  return [list inside $x]
}

# expect_side NAME returns {side x_min x_max} for a signal pin
proc check_pins {expect} {
  set wrong {}
  foreach term [$::block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_side $term] side x
    lassign [{*}$expect [$term getName]] want x_min x_max
    if {$side ne $want || $x < $x_min - 1e-3 || $x > $x_max + 1e-3} {
      lappend wrong "[$term getName] ($side [format %.1f $x], wants $want [format %.0f $x_min]..[format %.0f $x_max])"
    }
  }
  check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their side [lrange $wrong 0 3]"
}

# ============================================================================
# Port buffers
# ============================================================================

# Every signal input port meets one buffer and nothing else, and every
# signal output port is driven by a buffer that drives nothing else, so
# that the level's edge sees one buffer pin on each port. Antenna diodes on
# a port net are no load. The clock ports are left to the trees, whose
# roots may be inverters or the clock mux. An unloaded input passes.
set clock_ports {clk_core clk_reg tck}
proc is_buffer {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}
proc cell_names {iterms} {
  set names [lsort -unique [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]]
  return "[llength $iterms] pins on [join [lrange $names 0 2] {, }]"
}
set wrong {}
set ports 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $net eq "NULL" || $name in $clock_ports} {
    continue
  }
  incr ports
  set iterms {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend iterms $iterm
    }
  }
  if {[$term getIoType] eq "INPUT"} {
    if {[llength $iterms] > 1 || ([llength $iterms] == 1 && ![is_buffer [lindex $iterms 0]])} {
      lappend wrong "$name meets [cell_names $iterms]"
    }
  } elseif {[llength $iterms] != 1 || ![is_buffer [lindex $iterms 0]]} {
    lappend wrong "$name on [cell_names $iterms]"
  }
}
check port_buffers [expr {$ports > 0 && [llength $wrong] == 0}] \
  "[llength $wrong] of $ports ports not on a buffer of their own [lrange $wrong 0 5]"

# ============================================================================
# Top level
# ============================================================================

if {$level eq "corr_top"} {
  set area_max [die_area_limit]
  check die_area [expr {$die_width * $die_height <= $area_max}] \
    [format "%.2f mm2, at most %.2f" [expr {$die_width * $die_height / 1e6}] [expr {$area_max / 1e6}]]
  check aspect [expr {abs($die_width / $die_height - $target(corr_top,aspect)) < 0.01}] \
    [format "%.0f x %.0f um (%.3f)" $die_width $die_height [expr {$die_width / $die_height}]]

  # Sector row
  set sectors [instances $sector_master]
  set names {}
  set wrong {}
  foreach sector $sectors {
    lappend names [$sector getName]
    if {[$sector getOrient] ne "R0"} {
      lappend wrong "[$sector getName] [$sector getOrient]"
    }
  }
  check sector_instances [expr {$names eq {u_sector0 u_sector1 u_sector2 u_sector3}}] $names
  check sector_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] turned [lrange $wrong 0 3]"

  set boxes {}
  foreach sector $sectors {
    lappend boxes [box_um [$sector getBBox]]
  }
  set boxes [lsort -real -index 0 $boxes]
  set gaps [list [lindex $boxes 0 0]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lappend gaps [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 2]}]
  }
  set widest 0.0
  foreach gap $gaps {
    set widest [expr {max($widest, $gap)}]
  }
  check channel_widths [expr {$widest <= $target(corr_top,max_channel) + 1e-3}] \
    "west margin and channels [lmap gap $gaps {format %.2f $gap}] um, at most $target(corr_top,max_channel)"
  set south [lindex [lsort -real -index 1 $boxes] 0 1]
  set north [expr {$die_y2 - [lindex [lsort -real -index 3 $boxes] end 3]}]
  check south_strip [expr {$south >= $target(corr_top,south_strip) - 1e-3}] [format "%.2f um" $south]
  check north_strip [expr {$north >= $target(corr_top,north_strip) - 1e-3}] [format "%.2f um" $north]

  # Keep-out in the south-east corner
  set size $target(corr_top,keepout)
  set keepout [list [expr {$die_x2 - $size}] $die_y1 $die_x2 [expr {$die_y1 + $size}]]
  set row_east [lindex $boxes end 2]
  check keepout_clearance [expr {[lindex $keepout 0] - $row_east >= $target(corr_top,keepout_clearance) - 1e-3}] \
    [format "%.2f um from the sector row" [expr {[lindex $keepout 0] - $row_east}]]

  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
    if {![$blockage isSoft] && $x1 <= [lindex $keepout 0] && $y1 <= [lindex $keepout 1]
        && $x2 >= [lindex $keepout 2] && $y2 >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  check keepout_placement_blockage $covered "hard placement blockage over the keep-out"

  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      lassign [box_um [$obstruction getBBox]] x1 y1 x2 y2
      if {[[$obstruction getBBox] getTechLayer] eq $layer && $x1 <= [lindex $keepout 0]
          && $y1 <= [lindex $keepout 1] && $x2 >= [lindex $keepout 2] && $y2 >= [lindex $keepout 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers [$layer getName]
    }
  }
  check keepout_routing_obstructions [expr {[llength $open_layers] == 0}] \
    "layers without an obstruction over the keep-out: [expr {$open_layers eq {} ? {none} : $open_layers}]"

  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keepout]} {
      lappend intruders "row [$row getName]"
    }
  }
  check keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] in the keep-out [lrange $intruders 0 3]"

  set metal {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[overlaps [box_um $shape] $keepout]} {
          lappend metal "[$net getName] special wire"
        }
      }
    }
    foreach piece [wire_pieces $net] {
      if {[overlaps [lrange $piece 1 4] $keepout]} {
        lappend metal "[$net getName] wire"
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      if {[overlaps [box_um [$pin getBBox]] $keepout]} {
        lappend metal "[$term getName] pin"
      }
    }
  }
  check keepout_metal [expr {[llength $metal] == 0}] "[llength $metal] shapes in the keep-out [lrange [lsort -unique $metal] 0 3]"

  # Echo column: four turned SRAMs above the keep-out, pins facing the
  # channel between the two columns (R90 on the west, R270 on the east)
  set srams [instances $echo_master]
  set wrong {}
  set xs {}
  foreach sram $srams {
    lassign [box_um [$sram getBBox]] x1 y1 x2 y2
    lappend xs $x1
    if {$x1 < $row_east || $y1 < [lindex $keepout 3]} {
      lappend wrong "[$sram getName] outside the column"
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  foreach sram $srams {
    lassign [box_um [$sram getBBox]] x1
    set want [expr {$x1 < $middle ? "R90" : "R270"}]
    if {[$sram getOrient] ne $want} {
      lappend wrong "[$sram getName] [$sram getOrient], wants $want"
    }
  }
  check echo_sram_count [expr {[llength $srams] == 4}] "[llength $srams] echo SRAMs"
  check echo_sram_orientation [expr {[llength $wrong] == 0}] [expr {$wrong eq {} ? "two R90 west, two R270 east" : $wrong}]

  # Pins: events under their sector, frame pins at the middle of the row,
  # echo records above the echo column, all others on the north edge
  set sector_span {}
  foreach sector $sectors {
    lassign [box_um [$sector getBBox]] x1 - x2
    lappend sector_span [list $x1 $x2]
  }
  set row_middle [expr {([lindex $boxes 0 0] + $row_east) / 2}]
  proc top_pin_side {name} {
    global sector_span row_middle row_east die_x1 die_x2 target
    if {[regexp {^ph([0-3])_} $name - s]} {
      return [list south {*}[lindex $sector_span $s]]
    }
    if {$name in {frame_start frame_ready}} {
      set span $target(corr_top,frame_span)
      return [list south [expr {$row_middle - $span}] [expr {$row_middle + $span}]]
    }
    if {[string match echo_* $name]} {
      return [list north $row_east $die_x2]
    }
    return [list north $die_x1 $row_east]
  }
  check_pins top_pin_side

  # Supply taps: VDD on the north edge, VDD_COR and VSS on the south edge
  # west of the keep-out
  set wrong {}
  foreach net {VDD VDD_COR VSS} {
    set term [$block findBTerm $net]
    if {$term eq "NULL"} {
      lappend wrong "$net has no pins"
      continue
    }
    foreach pin [$term getBPins] {
      lassign [box_um [$pin getBBox]] x1 y1 x2 y2
      if {$net eq "VDD" ? $y2 < $die_y2 - 1e-3 : ($y1 > $die_y1 + 1e-3 || $x2 > [lindex $keepout 0])} {
        lappend wrong "$net at [format %.1f $x1] [format %.1f $y1]"
      }
    }
    if {[llength [$term getBPins]] != 5} {
      lappend wrong "$net has [llength [$term getBPins]] taps"
    }
  }
  check supply_taps [expr {[llength $wrong] == 0}] [expr {$wrong eq {} ? "five a rail on their edges" : $wrong}]

  # Sign-off feeds the IR check at its [power] sources, which must be
  # these taps.
  set file [open signoff/corr_top.toml]
  set text [read $file]
  close $file
  set wrong {}
  set count 0
  foreach {- net points} [regexp -all -inline -line {^sources\.(\w+)\s*=\s*(.*)$} $text] {
    set term [$block findBTerm $net]
    foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([\d.]+),\s*([\d.]+)\]} $points] {
      incr count
      set found 0
      if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
          lassign [box_um [$pin getBBox]] x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set found 1
          }
        }
      }
      if {!$found || $layer ne $target(corr_top,supply_layer)} {
        lappend wrong "$net $layer $x $y"
      }
    }
  }
  check power_sources [expr {$count == 15 && [llength $wrong] == 0}] \
    [expr {$wrong eq {} ? "$count sources on the taps" : "$count sources, off the taps: [lrange $wrong 0 3]"}]
}

# ============================================================================
# Sector level
# ============================================================================

if {$level eq "corr_sector"} {
  # Accumulators turned a quarter, pins facing the middle column; the code
  # table unturned with its pins to the north
  set wrong {}
  foreach accum [instances $accum_master] {
    lassign [box_um [$accum getBBox]] x1 - x2
    set want [expr {($x1 + $x2) / 2 < $die_width / 2 ? "R90" : "R270"}]
    if {[$accum getOrient] ne $want} {
      lappend wrong "[$accum getName] [$accum getOrient], wants $want"
    }
  }
  foreach code [instances $code_master] {
    if {[$code getOrient] ni {MX R180}} {
      lappend wrong "[$code getName] [$code getOrient], wants MX"
    }
  }
  check sram_count [expr {[llength [instances $accum_master]] == 4 && [llength [instances $code_master]] == 1}] \
    "[llength [instances $accum_master]] accumulators, [llength [instances $code_master]] code table"
  check sram_orientation [expr {[llength $wrong] == 0}] [expr {$wrong eq {} ? "accumulators face the middle, code table north" : $wrong}]

  proc sector_pin_side {name} {
    global die_x1 die_x2
    if {[string match ph_* $name]} {
      return [list south $die_x1 $die_x2]
    }
    return [list north $die_x1 $die_x2]
  }
  check_pins sector_pin_side
}

# ============================================================================
# Verdict
# ============================================================================

puts "$level: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
