# ============================================================================
# cts_report.tcl : top clock tree figures of one corner
# ============================================================================

source flow/lib/cts_report.tcl

# ============================================================================
# Trees by clock
# ============================================================================

# Arrival of every rising-edge register of each clock, clock gates and
# SRAMs aside, and the worst clock slew at those pins.
proc clock_registers {clock} {
  global macros sector_master
  set arrivals {}
  set slew 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master in $macros || $master eq $sector_master || [string match *lgcp* $master]} {
      continue
    }
    if {$clock ni [clocks_at $pin]} {
      continue
    }
    lappend arrivals [clock_arrival $pin]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $arrivals $slew]
}

set file [open ${prefix}_clocks.txt w]
puts $file [format "%-10s %8s %9s %9s %9s %9s %9s" clock flops min_ns mean_ns max_ns spread_ns slew_ps]
set clock_rows {}
foreach clock {clk_core clk_reg tck} {
  lassign [clock_registers $clock] arrivals slew
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $file [format "%-10s %8d %9.3f %9.3f %9.3f %9.3f %9.1f" $clock [llength $arrivals] \
    $low [mean_of $arrivals] $high [expr {$high - $low}] [expr {1000.0 * $slew}]]
  lappend clock_rows [list $clock [expr {$high - $low}] [expr {1000.0 * $slew}]]
}
close $file

# ============================================================================
# Sector clock pins
# ============================================================================

# First quoted number list at or after a place in a Liberty text
proc table_row {text start} {
  set first [string first \" $text $start]
  set last  [string first \" $text [expr {$first + 1}]]
  split [string range $text [expr {$first + 1}] [expr {$last - 1}]] ,
}

# The sector's own insertion delay is the max_clock_tree_path table of its
# clk_core pin in the view, read at the slew that the pin sees.
proc view_insertion {slew} {
  global corner
  set stream [open [lindex [level_libs $corner] 0]]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk_core")} $text]
  set start [string first {max_clock_tree_path} $text $start]
  set start [string first {cell_rise(} $text $start]
  regexp -start $start {cell_rise\((\w+)\)} $text - template
  set values [table_row $text [string first {values(} $text $start]]
  set index  [table_row $text [string first index_1 $text [string first "lu_table_template($template)" $text]]]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$slew <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

set file [open ${prefix}_sectors.txt w]
puts $file [format "%-20s %10s %10s %10s %10s %12s" pin latency_ns slew_ns view_ns flops_ns against_top_ns]
set offsets {}
foreach inst [get_cells -filter "ref_name == $sector_master" *] {
  set pin     [get_pins [get_full_name $inst]/clk_core]
  set latency [clock_arrival $pin]
  set slew    [get_property $pin slew_max]
  set inside  [view_insertion $slew]
  set offset  [expr {$latency + $inside - $mean}]
  lappend offsets $offset
  puts $file [format "%-20s %10.3f %10.3f %10.3f %10.3f %12.3f" [get_full_name $pin] $latency $slew \
    $inside [expr {$latency + $inside}] $offset]
}
close $file

# ============================================================================
# Summary
# ============================================================================

set leads {}
foreach pin [macro_clock_pins] {
  lappend leads [expr {$mean - [clock_arrival $pin]}]
}
set sram_hold 1e30
foreach master $macros {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        set sram_hold [expr {min($sram_hold, [get_property $pin slack_min])}]
      }
    }
  }
}

set file [open ${prefix}_summary.txt a]
puts $file [format "%-24s %12.3f" sram_lead_min_ns [tcl::mathfunc::min {*}$leads]]
puts $file [format "%-24s %12.3f" sram_lead_max_ns [tcl::mathfunc::max {*}$leads]]
puts $file [format "%-24s %12.3f" sram_hold_wns_ns $sram_hold]
puts $file [format "%-24s %12.3f" sector_offset_min_ns [tcl::mathfunc::min {*}$offsets]]
puts $file [format "%-24s %12.3f" sector_offset_max_ns [tcl::mathfunc::max {*}$offsets]]
foreach row $clock_rows {
  lassign $row clock spread slew
  puts $file [format "%-24s %12.3f" ${clock}_spread_ns $spread]
  puts $file [format "%-24s %12.1f" ${clock}_slew_ps $slew]
}
close $file
