# ============================================================================
# flat_timing.tcl : top and sectors timed flat in one mode
# ============================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out_dir  $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros   $::env(SRAM_MACROS)
set sectors  {u_sector0 u_sector1 u_sector2 u_sector3}

set sdc constraints/corr_top/$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}

file mkdir $out_dir
source flow/lib/clock.tcl

# ============================================================================
# Libraries
# ============================================================================

# The SRAMs are characterised at -55 C for the fast corner, the standard
# cells at -40 C.
array set cell_corner {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m40C
}
array set sram_corner {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m55C
}

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

# No sector view is read, so every corr_sector instance takes the module of
# the sector netlist.
read_verilog $::env(SECTOR_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design corr_top

foreach sector $sectors {
  if {[llength [get_cells -quiet $sector/*]] == 0} {
    error "$sector is not linked to the sector netlist"
  }
}

read_spef $::env(TOP_SPEF)
foreach sector $sectors {
  read_spef -path $sector $::env(SECTOR_SPEF)
}
report_parasitic_annotation > $out_dir/annotation.txt

# ============================================================================
# Constraints
# ============================================================================

# Port budgets follow the mean register arrival of the built trees, which
# now includes the sector flops.
set ::clock_tree_built 1
set ::flat_timing 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Whole design
# ============================================================================

proc slack_value {value} {
  if {abs($value) > 1e20} {
    return none
  }
  format %.3f $value
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $out_dir/setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $out_dir/hold.txt

# ============================================================================
# Paths across a partition edge
# ============================================================================

# A path that enters or leaves a sector, or runs from one sector into
# another, passes one of their pins.
set edge_pins [get_pins -quiet [lmap sector $sectors {string cat $sector /*}]]

report_checks -path_delay max -through $edge_pins -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $out_dir/crossing_setup.txt
report_checks -path_delay min -through $edge_pins -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -digits 3 > $out_dir/crossing_hold.txt

proc crossing_slack {side} {
  set paths [find_timing_paths -path_delay $side -through $::edge_pins -group_path_count 1 -sort_by_slack]
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Clock pins behind the test clock mux, traced through the buffers and
# inverters of the clk_reg tree
proc pins_behind {driver} {
  set found {}
  set pending [list $driver]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if {[regexp {_(buf|inv)_} [get_property $inst ref_name]]} {
        lappend pending {*}[get_pins -of_objects $inst -filter "direction == output"]
      } else {
        lappend found [get_full_name $load]
      }
    }
  }
  return $found
}
set test_mux_pins [pins_behind [get_pins u_reg_clock_mux.u_cell/X]]

# Rising-edge flops of each clock, SRAMs and clock gates aside, split into
# the top's own and the sectors', and those behind the test clock mux.
set file [open $out_dir/clocks.txt w]
puts $file [format "%-10s %-8s %8s %9s %9s %9s %9s" clock part flops min_ns mean_ns max_ns skew_ns]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set arrivals [dict create top {} sectors {} test_mux {}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master in $macros || [string match *lgcp* $master] || $clock ni [clocks_at $pin]} {
      continue
    }
    set part [expr {[string match u_sector* [get_full_name $pin]] ? "sectors" : "top"}]
    dict lappend arrivals $part [clock_arrival $pin]
    if {[get_full_name $pin] in $test_mux_pins} {
      dict lappend arrivals test_mux [clock_arrival $pin]
    }
  }
  dict set arrivals flat [concat [dict get $arrivals top] [dict get $arrivals sectors]]
  foreach part {top sectors flat test_mux} {
    set values [dict get $arrivals $part]
    if {[llength $values] == 0} {
      puts $file [format "%-10s %-8s %8d %9s %9s %9s %9s" $clock $part 0 - - - -]
      continue
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $file [format "%-10s %-8s %8d %9.3f %9.3f %9.3f %9.3f" $clock $part [llength $values] \
      $low [mean_of $values] $high [expr {$high - $low}]]
  }
}
close $file

# ============================================================================
# Summary
# ============================================================================

set file [open $out_dir/summary.txt w]
puts $file [format "%-24s %12s" mode $mode]
puts $file [format "%-24s %12s" corner $corner]
puts $file [format "%-24s %12s" setup_wns_ns [slack_value [sta::worst_slack -max]]]
puts $file [format "%-24s %12.3f" setup_tns_ns [sta::total_negative_slack -max]]
puts $file [format "%-24s %12s" hold_wns_ns [slack_value [sta::worst_slack -min]]]
puts $file [format "%-24s %12.3f" hold_tns_ns [sta::total_negative_slack -min]]
puts $file [format "%-24s %12s" crossing_setup_wns_ns [slack_value [crossing_slack max]]]
puts $file [format "%-24s %12s" crossing_hold_wns_ns [slack_value [crossing_slack min]]]
puts $file [format "%-24s %12d" edge_pins [llength $edge_pins]]
puts $file [format "%-24s %12s" top_netlist $::env(TOP_NETLIST)]
puts $file [format "%-24s %12s" sector_netlist $::env(SECTOR_NETLIST)]
puts $file [format "%-24s %12s" top_spef $::env(TOP_SPEF)]
puts $file [format "%-24s %12s" sector_spef $::env(SECTOR_SPEF)]
puts $file [format "%-24s %12s" constraints $sdc]
close $file
