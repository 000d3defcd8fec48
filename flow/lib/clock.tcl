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

# The net that drives a buffer's input
proc buffer_input_net {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend nets [$term getNet]
    }
  }
  if {[llength $nets] != 1} {
    return ""
  }
  return [lindex $nets 0]
}

# Moves an instance's clock input up its chain of clock buffers to the
# net whose arrival is nearest to target, and removes the buffers that
# are left without load. The walk stops at an inverter, whose input carries
# the other edge.
proc move_clock_pin {inst_name pin_name target} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set old_net [$iterm getNet]
  set net $old_net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match *buf* [[$buffer getMaster] getName]]} {
      break
    }
    set arrival [clock_arrival [get_pins [$buffer getName]/[[$driver getMTerm] getName]]]
    set upstream [buffer_input_net $buffer]
    puts [format "  %-36s %.3f ns" [$net getName] $arrival]
    if {$arrival <= $target} {
      if {$net ne $old_net && $target - $arrival > $later - $target} {
        set net $later_net
      }
      break
    }
    if {$upstream eq ""} {
      break
    }
    set later     $arrival
    set later_net $net
    set net $upstream
  }
  puts [format "%s/%s moved from %s to %s (target %.3f ns)" $inst_name $pin_name \
          [$old_net getName] [$net getName] $target]
  if {$net eq $old_net} {
    return
  }
  $iterm disconnect
  $iterm connect $net

  # Buffers of the old chain left without load
  set chosen $net
  set net $old_net
  while {$net ne $chosen && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set buffer [[$net getFirstOutput] getInst]
    set upstream [buffer_input_net $buffer]
    puts "removed [$buffer getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
}
