# ============================================================================
# sectors.tcl : sector clock pins against the top's flops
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

# Arrival of a sector's flops, its pin's latency plus its view's insertion
# delay, against the mean arrival of the top's own flops
proc sector_offset {inst} {
  set pin [get_pins [get_full_name $inst]/clk_core]
  set inside [view_insertion [get_property $pin slew_max]]
  expr {[clock_arrival $pin] + $inside - [mean_of [dict values [register_arrivals]]]}
}

# ============================================================================
# Balance at the hold corner
# ============================================================================

# The tree builder balances the sector clock pins at the slow corner, where
# a sector's own insertion delay is 1.52 ns. That delay shrinks more from
# slow to fast than the top's tree (0.44 against 0.50 times), so at the
# fast corner the sectors' flops were clocked 0.10 to 0.14 ns ahead of the
# top's, and hold repair padded 2,100 paths out of the sectors. In the fast
# hold session each sector pin that leads by more than sector_lead_allowed
# gets clock buffers in front of it until it no longer does.
proc balance_sectors {} {
  global sector_master sector_delay_cell sector_lead_allowed
  foreach inst [get_cells -filter "ref_name == $sector_master" *] {
    set name [get_full_name $inst]
    set added 0
    while {[set offset [sector_offset $inst]] < -$sector_lead_allowed && $added < 4} {
      insert_buffer -buffer_cell $sector_delay_cell -load_pins [get_pins $name/clk_core] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      estimate_parasitics -placement
      incr added
    }
    puts [format "%s: %d clock buffers, %+.3f ns against the top's flops" $name $added $offset]
  }
}
