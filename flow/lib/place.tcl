# ============================================================================
# place.tcl : global placement, design repair, detailed placement
# ============================================================================

source flow/lib/setup.tcl
load_stage 3_grid
read_constraints $main_mode

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Test controls are freed from their case analysis while the layout is
# built, so that they get port buffers and a buffer tree like any input.
foreach port $free_test_ports {
  unset_case_analysis [get_ports $port]
}
buffer_ports

# ============================================================================
# Global placement
# ============================================================================

set_placement_padding -masters $tie_cells -left $tie_padding -right $tie_padding
global_placement -timing_driven -routability_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

if {[info exists scan_chains]} {
  source flow/lib/stitch.tcl
}
source flow/lib/ports.tcl
hold_port_buffers sg13g2_buf_2 {clk_core}

# ============================================================================
# Port buffers
# ============================================================================

# Each port buffer is drawn to its pin and held there, so that the partition
# edge sees one buffer's pin and the long wire behind it is repaired inside.
proc pull_port_buffers {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set pin    [$bterm getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    $inst setLocation $x $y
    lappend moved $inst
  }
  return $moved
}
set port_buffers [pull_port_buffers]
detailed_placement
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Repair and legalisation
# ============================================================================

estimate_parasitics -placement
repair_design

# ============================================================================
# Shared ties at macro pins
# ============================================================================

# Repair gives every tied macro pin its own tie cell. Where two tied pins of
# one macro lie closer than a track apart, the two stubs broke the Metal2
# spacing at the pins, so the second pin joins the first one's net and its
# tie cell is removed.
proc merge_macro_ties {limit} {
  set block  [ord::get_db_block]
  set limit  [ord::microns_to_dbu $limit]
  set merged 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set tied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        if {[string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
          set box [$iterm getBBox]
          lappend tied [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                             [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $other]
        }
      }
    }
    # Runs of neighbouring tied pins, in order along the edge, share the
    # net of the run's first pin.
    set tied [lsort -integer -index 1 [lsort -integer -index 0 $tied]]
    set previous ""
    foreach entry $tied {
      lassign $entry x y pin tie
      if {$previous ne ""} {
        lassign $previous px py ppin ptie
        set same_kind [expr {[[[$tie getInst] getMaster] getName] eq [[[$ptie getInst] getMaster] getName]}]
        if {$same_kind && abs($x - $px) + abs($y - $py) < $limit} {
          set old_net [$pin getNet]
          $pin disconnect
          $pin connect [$ppin getNet]
          odb::dbInst_destroy [$tie getInst]
          odb::dbNet_destroy $old_net
          incr merged
          set entry [list $x $y $pin $ptie]
        }
      }
      set previous $entry
    }
  }
  return $merged
}
if {[info exists tie_merge_distance]} {
  puts [format "%d tied macro pins joined a neighbour" [merge_macro_ties $tie_merge_distance]]
}

detailed_placement
improve_placement
check_placement -verbose

save_stage 4_place
