# ============================================================================
# clock.tcl : clock pins of macros and register clock arrivals
# ============================================================================

# Clock pins of every instance of the level's SRAM masters.
proc macro_clock_pins {} {
  global macros
  set pins {}
  foreach master $macros {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Clock arrival of a pin's rising edge, midway between early and late.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Arrivals of the flops' clock pins. SRAMs, hardened partitions and clock
# gates are left out, because they are no sinks of the register tree. A
# level with several clocks names the one of its SRAMs and partitions in
# core_clock.
proc register_arrivals {} {
  global macros
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst   [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {$master in $macros || [get_property $inst is_macro] || [string match *lgcp* $master]} {
      continue
    }
    if {[info exists ::core_clock] && $::core_clock ni [clocks_at $pin]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [clock_arrival $pin]
  }
  return $arrivals
}

# Names of the clocks that reach a pin under the case analysis
proc clocks_at {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
