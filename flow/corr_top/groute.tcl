# ============================================================================
# groute.tcl : top global routing settings and sector diodes
# ============================================================================

source flow/lib/floorplan.tcl
source flow/corr_top/adjustments.tcl

set diode_cell      sg13g2_antennanp
set antenna_margin  30

# ============================================================================
# Diodes at the sector edges
# ============================================================================

# The sector's abstract carries no antenna areas, so the check cannot see
# the gates behind its inputs nor the sector's drivers of the top's gates.
# Every sector input gets a diode beside its pin and every top gate that a
# sector drives one beside the gate.
proc add_diode {net x y} {
  global diode_cell diode_count
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set inst   [odb::dbInst_create $block $master sector_diode_$diode_count]
  incr diode_count
  set x [expr {max(0, $x - [$master getWidth] / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc prepare_global_route {} {
  global sector_master diode_cell diode_count run_dir
  set diode_count 0
  set height [[[ord::get_db] findMaster $diode_cell] getHeight]
  set inputs 0
  set gates  0
  foreach sector [instances_of $sector_master] {
    set box [$sector getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$sector getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMin] > $middle} {
          set y [$box yMax]
        } else {
          set y [expr {[$box yMin] - $height}]
        }
        add_diode $net $x $y
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
          }
          lassign [$inst getLocation] x y
          add_diode $net [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
          incr gates
        }
      }
    }
  }
  detailed_placement
  global_connect
  check_placement -verbose

  set file [open $run_dir/reports/6_groute_sector_diodes.txt w]
  puts $file [format "%-22s %12d" sector_inputs $inputs]
  puts $file [format "%-22s %12d" sector_loads $gates]
  close $file

  repair_on_global_routes
}

# ============================================================================
# Setup repair on a first global route
# ============================================================================

# Placement estimates miss the detours of the column and the channels, where
# long nets lost up to a nanosecond against the placed stage. Setup is
# therefore repaired once more on the wires of a first global route, and the
# final route below is made on the repaired netlist.
proc repair_on_global_routes {} {
  global layer_adjustments run_dir routing_layers clock_trunk_layers
  set_routing_layers -signal $routing_layers -clock $clock_trunk_layers
  foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set before [sta::worst_slack -max]
  run_hook place
  repair_design
  repair_timing -setup
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  set file [open $run_dir/reports/6_groute_repair.txt w]
  puts $file [format "%-30s %9.3f" setup_wns_first_route_ns $before]
  puts $file [format "%-30s %9d" cells_after_repair [llength [get_cells *]]]
  close $file
}

source flow/lib/groute.tcl
