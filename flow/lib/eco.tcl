# ============================================================================
# eco.tcl : functional ECO on a routed level
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/steps.tcl

set stage   8_eco
set reports $run_dir/reports
file mkdir $reports

read_db $::env(ECO_START)
read_timing slow
set block [ord::get_db_block]

# ============================================================================
# Edit commands
# ============================================================================

# Nets whose pins change are rerouted, and nets that lose a load are
# checked for logic left without any.
set touched_nets {}
set lost_load_nets {}
set eco_cells {}

# Names from hierarchical RTL keep their brackets escaped, as the rest of
# the database has them; a port's bus bits do not.
proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [eco_escape $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst [eco_escape $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_add_net {name} {
  odb::dbNet_create $::block [eco_escape $name]
}

proc eco_add_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master [eco_escape $name]]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $inst_name/$pin"
  }
  set net [eco_find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      return
    }
    $iterm disconnect
    lappend ::touched_nets $old
    lappend ::lost_load_nets $old
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

proc eco_rename {old_name new_name} {
  [eco_find_inst $old_name] rename [eco_escape $new_name]
}

# A new scan flop enters its chain between a kept flop and the flop that
# followed it.
proc eco_stitch {parent_name inst_name} {
  set parent [eco_find_inst $parent_name]
  set inst   [eco_find_inst $inst_name]
  set q_net  [[$parent findITerm Q] getNet]
  set next ""
  foreach iterm [$q_net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    error "ECO: no chain successor on the Q net of $parent_name"
  }
  [$inst findITerm SCD] connect $q_net
  [$inst findITerm SCE] connect [[$parent findITerm SCE] getNet]
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  lappend ::touched_nets $q_net [[$inst findITerm Q] getNet] [[$parent findITerm SCE] getNet]
  puts "ECO: [$inst getName] stitched between $parent_name and [[$next getInst] getName]"
}

# ============================================================================
# Edits
# ============================================================================

remove_fillers
global_route -start_incremental
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

timed edits {
  source $::env(ECO_EDITS)
}

# ============================================================================
# Scan chains
# ============================================================================

# Each chain of the start's table is followed from its first flop to its
# last through the scan data pins, lockup latches passed over, and its
# length counted again.
# Repair may have put buffers, delay cells or an inverter pair between two
# links.
proc chain_next {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin    [[$iterm getMTerm] getName]
      set next   [$iterm getInst]
      set master [[$next getMaster] getName]
      if {$pin eq "SCD"} {
        return [list $next 1]
      }
      if {$pin eq "D" && [string match "scan_lockup_latch_*" [$next getName]]} {
        return [list $next 0]
      }
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
        lappend nets [[$next findITerm X] getNet]
      } elseif {[string match "sg13g2_inv_*" $master]} {
        lappend nets [[$next findITerm Y] getNet]
      }
    }
  }
  error "ECO: the chain ends at [$inst getName]"
}

set table_in  [open $::env(ECO_CHAINS)]
set table_out [open $reports/scan_chains.tsv w]
puts $table_out [gets $table_in]
while {[gets $table_in line] >= 0} {
  lassign [split $line \t] chain scan_in scan_out length first last
  set inst  [eco_find_inst $first]
  set count 1
  while {[$inst getName] ne $last} {
    lassign [chain_next $inst] inst counted
    incr count $counted
    if {$count > 10 * $length} {
      error "ECO: chain $chain does not reach $last"
    }
  }
  puts "ECO: chain $chain of $scan_in, $length flops before and $count after"
  puts $table_out [join [list $chain $scan_in $scan_out $count $first $last] \t]
}
close $table_in
close $table_out

# ============================================================================
# Dead logic
# ============================================================================

# Cells whose every output has lost its last load are removed, back along
# their inputs. Antenna diodes count as no load. Registers and macros stay.
proc functional_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL"} {
      if {[[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
        incr count
      }
    }
  }
  return $count
}

set removed_cells {}
set work $lost_load_nets
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[functional_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [lsearch $eco_cells $driver] >= 0} {
    continue
  }
  set outputs_dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [functional_loads [$iterm getNet]] > 0} {
      set outputs_dead 0
    }
  }
  if {!$outputs_dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal]} {
      lappend work $input_net
      lappend touched_nets $input_net
    }
  }
  lappend removed_cells "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
}

# Diodes and nets left with no driver or no load go too
set removed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[functional_loads $net] == 0} {
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {$driven && [lsearch -exact $lost_load_nets $net] < 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $diode_cell} {
        lappend removed_cells "[$inst getName] $diode_cell"
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }
}
puts "ECO: [llength $eco_cells] cells added, [llength $removed_cells] removed, $removed_nets nets removed"
set file [open $reports/${stage}_removed.txt w]
puts $file [join $removed_cells \n]
close $file

# ============================================================================
# Placement
# ============================================================================

# Only the new cells move: every other cell is locked while they are
# legalized and repaired, and placed again afterwards.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set unlocked {}
foreach inst [$block getInsts] {
  if {[lsearch $eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
global_connect
if {[info exists tie_cells]} {
  set_placement_padding -masters $tie_cells -left $tie_padding -right $tie_padding
}
timed legalize {
  detailed_placement
}

# The new cells carry the drive strengths of synthesis, so their nets are
# repaired for slew, capacitance and fanout on the placed estimate.
set ::clock_tree_built 1
read_constraints $main_mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement
# The cones that the ECO builds anew come without the setup repair that
# the rest of the layout had, so setup is repaired with the margin that
# sign-off's extraction takes beyond the placed estimate.
timed repair {
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  detailed_placement
}
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized and moved cells are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new_cell [expr {![dict exists $masters $name]}]
  if {$new_cell || [dict get $masters $name] ne [[$inst getMaster] getName] || [lsearch $eco_cells $inst] >= 0} {
    if {!$new_cell && [lsearch $eco_cells $inst] < 0} {
      incr changed
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
}
puts "ECO: $changed existing cells resized by the repair"

# ============================================================================
# Routing
# ============================================================================

set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $rerouted nets rerouted"

timed global_route {
  global_route -end_incremental
}

set drc_report $reports/${stage}_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1]
run_hook route
timed detailed_route {
  detailed_route {*}$route_options
}

set antennas [check_antennas -report_file $reports/${stage}_antenna_first.rpt]
set round 0
while {$antennas > 0 && $round < $antenna_rounds} {
  incr round
  timed antenna_round_$round {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route {*}$route_options
  }
  set antennas [check_antennas -report_file $reports/${stage}_antenna_round$round.rpt]
}

# ============================================================================
# Fill and save
# ============================================================================

set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added_cells
  }
}

timed fill {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

timed save {
  save_stage $stage
  write_verilog -remove_cells $fill_cells $run_dir/$stage.v
}

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
set file [open $reports/${stage}_summary.txt w]
puts $file [format "%-22s %12s" cells_added $added_cells]
puts $file [format "%-22s %12s" cells_of_edits [llength $eco_cells]]
puts $file [format "%-22s %12s" cells_resized $changed]
puts $file [format "%-22s %12s" cells_removed [llength $removed_cells]]
puts $file [format "%-22s %12s" nets_rerouted $rerouted]
puts $file [format "%-22s %12s" antenna_violations $antennas]
puts $file [format "%-22s %12s" drc_violations $violations]
close $file
write_step_times $reports/${stage}_times.txt
