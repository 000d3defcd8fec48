# ============================================================================
# place.tcl : top placement, design and timing repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/corr_top/geometry.tcl
load_stage 3_grid

set block [ord::get_db_block]

read_constraints $main_mode

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Test controls are freed from their case analysis while the layout is
# built, so that they get port buffers and a buffer tree like any input.
foreach port $free_test_ports {
  unset_case_analysis [get_ports $port]
}
buffer_ports

# Ports that the mode's constants tie off get no buffer above: the sectors'
# scan outputs are 0 in func through the clamp, so their AND gates drove
# the pins (sign-off's electrical check, run r18). Each output port whose
# driver is not a buffer gets one, between the driver's loads and the pin.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set block  [ord::get_db_block]
  set inner  [odb::dbNet_create $block "port_buffer_net_$added"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$added"]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch 1
  incr added
}
puts "port buffers added for tied-off outputs: $added"

# ============================================================================
# Placement regions
# ============================================================================

# A region keeps its group's cells inside. Legalization keeps all other
# cells out of it, so a region must leave the rest room. Regions are made
# here and not in the floorplan, because the scan swap replaces every flop.
proc make_region {name boxes insts} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}

# Instance names carry escaped brackets, so they are matched by prefix and
# not by glob pattern.
proc insts_with_prefix {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

set echo_srams [instances_of $echo_master]
lassign [box_um [lindex $echo_srams 0]] - - channel_west
lassign [box_um [lindex $echo_srams 1]] channel_east

# ============================================================================
# Echo SRAM pins
# ============================================================================

# The SRAMs' clock-to-output leaves under 1 ns, so every cell that DOUT
# drives sits in the channel beside the pins, and with it the SRAM's
# wrapper. The registers that drive the SRAM's inputs and its whole March
# engine go there too, so that only the launch word, the merged read word
# and the engine's run and result climb the channel. Left free, the input
# registers were placed up to 1 mm west of the column, in the north strip.
set channel_middle [expr {round(($channel_west + $channel_east) / 2.0 / $site_width) * $site_width}]
foreach sram $echo_srams {
  lassign [box_um $sram] - y1 - y2
  if {[$sram getOrient] eq "R90"} {
    set box [list $channel_west $y1 $channel_middle $y2]
  } else {
    set box [list $channel_middle $y1 $channel_east $y2]
  }
  set wrapper [join [lrange [split [$sram getName] .] 0 end-1] .]
  set engine  [string map {u_sram u_march} $wrapper]
  set members [insts_with_prefix [list $wrapper. $engine.]]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $guide_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        lappend members [$other getInst]
      }
    }
  }
  make_region pins_[$sram getId] [list $box] [lsort -unique $members]
  puts [format "%-40s %5d cells in its pin region" [$sram getName] [llength [lsort -unique $members]]]
}

# ============================================================================
# Global placement
# ============================================================================

# Placement is not timing driven. Timing-driven placement draws registers
# along the long paths into the 30 um channels and the strip west of the
# echo column, from where their nets cross the sectors, which have no
# horizontal capacity for the top. Without it the global-route overflow
# fell by a third over three seeds, at about 0.1 ns of setup behind the tree.
global_placement -routability_driven -density $place_density

# The pin regions are fences, which keep every other cell out of the
# channel. Held to the end, they pushed the buffers of repair, the tree's
# leaf buffers and the hold cells of the channel's registers into the 20 um
# strip west of the column and the gap between the SRAM pairs, and each of
# their nets crossed a macro on Metal5, the only horizontal layer over it
# (global route of run r18: up to 14 tracks over in a gcell there). The
# regions therefore shape the global placement only and are lifted here:
# the members keep their places, and later cells may sit beside them.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ============================================================================
# Scan chains
# ============================================================================

source flow/lib/stitch.tcl

source flow/lib/ports.tcl
hold_port_buffers sg13g2_buf_2 {clk_core clk_reg tck}

# ============================================================================
# Repair and legalisation
# ============================================================================

run_hook place
estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

save_stage 4_place
