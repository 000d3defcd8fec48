# ============================================================================
# arcs.tcl : model arcs timed on the routed netlist with its SPEF
# ============================================================================

source scripts/handoff/session.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER)
set views  $handoff/$level

read_kit_lefs
if {$level eq "corr_top"} {
  read_lef $handoff/corr_sector/corr_sector.lef
}
read_kit_libs $corner
if {$level eq "corr_top"} {
  read_liberty $handoff/corr_sector/corr_sector_$corner.lib
}
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_$corner.spef

namespace eval flow {
  source flow/$::level/settings.tcl
}

# ============================================================================
# Constraints
# ============================================================================

# The constraints that the model was written in, as its session read them:
# the main mode's, or those of the mode and freed ports given. Without the
# built-tree flag the port budgets take no reference pin, so that their
# delays can be removed below. The model holds no driver, and it is written
# without the exceptions that the writer leaves out: those with -to or
# -through, and every max delay on ports or pins (with -ignore_clock_latency
# it would drop the launch clock's latency from an output's delay).
# Exceptions between clocks alone touch no port arc and are kept. The kept
# ones are called as a plain list, since the timer reads the calling line
# back for its messages.
set ::timing_view   1
set ::timing_corner $corner
rename set_driving_cell ::handoff_set_driving_cell
proc set_driving_cell {args} {}

proc names_pins {arguments} {
  return [regexp {_p_(Pin|Port|Net|Instance)\M} $arguments]
}

rename set_max_delay ::handoff_set_max_delay
proc set_max_delay {args} {
  if {![names_pins $args]} {
    uplevel 1 [linsert $args 0 ::handoff_set_max_delay]
  }
}

rename set_false_path ::handoff_set_false_path
proc set_false_path {args} {
  set ends [lsearch -regexp $args {^-(to|rise_to|fall_to|through|rise_through|fall_through)$}]
  if {$ends < 0 || ![names_pins $args]} {
    uplevel 1 [linsert $args 0 ::handoff_set_false_path]
  }
}

if {[info exists ::env(MODEL_MODE)]} {
  set model_mode $::env(MODEL_MODE)
  set freed      $::env(MODEL_FREE)
} else {
  set model_mode $flow::main_mode
  set freed      $flow::free_test_ports
}
read_sdc constraints/$level/$model_mode.sdc
set_propagated_clock [all_clocks]
foreach port $freed {
  unset_case_analysis [get_ports $port]
}

# The model's minimum period holds the setup uncertainty of the
# constraints, and its checks hold none. The path that sets a clock's
# period is its worst path between registers at the real period.
sta::find_timing 1
set periods {}
set period_paths {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [sta::find_clk_min_period $clock 0]
  set ends [find_timing_paths -from [all_registers -clock_pins -clock $clock] -to $clock \
              -path_delay max -group_path_count 100 -endpoint_path_count 1]
  set path none
  foreach end $ends {
    if {![$end is_output_delay]} {
      set path [$end path]
      set path "[get_full_name [[$path start_path] pin]] to [get_full_name [$path pin]]"
      break
    }
  }
  dict set period_paths [get_name $clock] $path
}
set_clock_uncertainty 0 [all_clocks]

# ============================================================================
# Conditions
# ============================================================================

# Every input is read at the slew that its driver in the delivered
# constraints gives, as the link session found it, and every output at the
# load of the constraints.
proc ps {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

source $::env(CONDITIONS)

# A pin that the constraints hold constant never switches, but the open
# timer still takes the slew of its arc into the cell's output slew, where
# the model writer does not. Each such input is given no slew. Behind the
# sector outputs' clamps in test mode, whose enable has a slew of 1.07 ns,
# this made the scan outputs 0.02 to 0.075 ns later than the model.
set constant_pins {}
foreach cell [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend constant_pins $pin
    }
  }
}
if {[llength $constant_pins]} {
  set_assigned_transition -rise -fall 0 $constant_pins
}
foreach port [all_outputs] {
  puts "CONDITION load [get_name $port] [format %.6f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]"
}

unset_input_delay [all_inputs]
unset_output_delay [all_outputs]

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_name $source] [get_name $clock]
  }
}

# ============================================================================
# Measures
# ============================================================================

# Setup and recovery ask how long before the clock edge at the block's
# clock pin a change at the input must arrive, hold and removal how long
# after it the input must stay. Every check reached from the port counts,
# those under a path delay exception too, because the model is written
# without such exceptions.
proc check_value {port clock capture side data} {
  set worst ""
  set ends [find_timing_paths -${data}_from [get_ports $port] -${capture}_to [get_clocks $clock] \
              -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end check_role] ni {setup hold recovery removal}} {
      continue
    }
    set clock_delay [$end target_clk_delay]
    if {$side eq "max"} {
      set value [expr {[$end data_arrival_time] - $clock_delay + [$end margin]}]
    } else {
      set value [expr {$clock_delay + [$end margin] - [$end data_arrival_time]}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "none" : [ps $worst]}]
}

# Delay from the clock edge at the clock pin to an output, and the output's
# slew, on the latest or the earliest path
proc edge_values {port clock launch side out} {
  set ends [find_timing_paths -${launch}_from [get_clocks $clock] -${out}_to [get_ports $port] \
              -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {none none}
  }
  set waveform [[get_clocks $clock] waveform]
  set edge_time [lindex $waveform [expr {$launch eq "rise" ? 0 : 1}]]
  set delay [expr {[[lindex $ends 0] data_arrival_time] - $edge_time}]
  return [list [ps $delay] [format %.6f [get_property [get_ports $port] slew_${side}_$out]]]
}

# Clock arrivals at every register and macro clock pin, by the pin's edge
# and the clock's edge at the port: {clock pin_edge port_edge side}
# latencies. Clock gates pass the clock on and are no sinks. A hardened
# block's own insertion delay lies in its model, so its pins are printed
# with their slews, and the driver adds that delay.
proc clock_arrivals {blocks} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} {
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] - clock mark]} {
            continue
          }
          set source [expr {$mark eq "^" ? "rise" : "fall"}]
          set waveform [[get_clocks $clock] waveform]
          set edge_time [lindex $waveform [expr {$source eq "rise" ? 0 : 1}]]
          set latency [expr {[$path arrival] - $edge_time}]
          if {$cell in $blocks} {
            puts "PATH sink $clock $edge $source $side [ps $latency] [get_property $pin slew_${side}_$edge] $cell [get_property $pin lib_pin_name]"
          } else {
            dict lappend arrivals [list $clock $edge $source $side] $latency
          }
        }
        $paths finish
      }
    }
  }
  return $arrivals
}

proc tree_value {arrivals clock edge source side} {
  set key [list $clock $edge $source $side]
  if {![dict exists $arrivals $key]} {
    return none
  }
  return [ps [tcl::mathfunc::$side {*}[dict get $arrivals $key]]]
}

# ============================================================================
# Requests
# ============================================================================

set handle [open $::env(REQUESTS)]
set requests {}
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend requests $line
  }
}
close $handle

# Clock arrivals at the reference pins of the delivered port budgets, for
# the chip-level run on the model. A register's clock tree is the same in
# every mode, so the main mode's session serves them all.
if {[info exists ::env(REFERENCES)]} {
  sta::find_timing 1
  set handle [open $::env(REFERENCES)]
  foreach name [split [string trim [read $handle]] \n] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "PATH reference $name none none"
    } else {
      puts "PATH reference $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
  }
  close $handle
}

proc answer {index quantity value} {
  puts "ARC $index $quantity $value"
}

# Checks carry the derates of the constraints
mark "quiet checks/$level/$corner"
foreach request $requests {
  lassign $request index kind pin related sense early
  if {![regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $kind - check capture]} {
    continue
  }
  if {![dict exists $clock_of $related]} {
    answer $index all "no clock on $related"
    continue
  }
  set clock [dict get $clock_of $related]
  set side [expr {$check in {setup recovery} ? "max" : "min"}]
  set_input_delay 0 -clock $clock [get_ports $pin]
  foreach data {rise fall} {
    answer $index ${data}_constraint [check_value $pin $clock [dict get {rising rise falling fall} $capture] $side $data]
  }
  unset_input_delay -clock $clock [get_ports $pin]
}
mark "end checks/$level/$corner"

# Delays carry none
set_timing_derate -early 1.0
set_timing_derate -late 1.0

mark "quiet delays/$level/$corner"
create_clock -name arcs_virtual -period 1000.0
sta::find_timing 1
set arrivals [clock_arrivals [expr {$level eq "corr_top" ? "corr_sector" : ""}]]
foreach request $requests {
  lassign $request index kind pin related sense early
  set side [expr {$early ? "min" : "max"}]
  if {$kind in {rising_edge falling_edge}} {
    if {![dict exists $clock_of $related]} {
      answer $index all "no clock on $related"
      continue
    }
    set clock [dict get $clock_of $related]
    set_output_delay 0 -clock $clock [get_ports $pin]
    foreach out {rise fall} {
      lassign [edge_values $pin $clock [dict get {rising_edge rise falling_edge fall} $kind] $side $out] delay slew
      answer $index cell_$out $delay
      answer $index ${out}_transition $slew
    }
    unset_output_delay -clock $clock [get_ports $pin]
  } elseif {$kind eq "combinational"} {
    set_input_delay 0 -clock arcs_virtual [get_ports $related]
    set_output_delay 0 -clock arcs_virtual [get_ports $pin]
    foreach out {rise fall} {
      set inverse [expr {$out eq "rise" ? "fall" : "rise"}]
      set starts [dict get {positive_unate same negative_unate inverse non_unate both} $sense]
      set values {}
      foreach start [dict get {same {same} inverse {inverse} both {same inverse}} $starts] {
        set from [expr {$start eq "same" ? $out : $inverse}]
        set ends [find_timing_paths -${from}_from [get_ports $related] -${out}_to [get_ports $pin] \
                    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          lappend values [$end data_arrival_time]
        }
      }
      answer $index cell_$out [expr {[llength $values] ? [ps [tcl::mathfunc::$side {*}$values]] : "none"}]
      answer $index ${out}_transition [format %.6f [get_property [get_ports $pin] slew_${side}_$out]]
    }
    unset_input_delay -clock arcs_virtual [get_ports $related]
    unset_output_delay -clock arcs_virtual [get_ports $pin]
  } elseif {[regexp {^(min|max)_clock_tree_path$} $kind - side]} {
    if {![dict exists $clock_of $pin]} {
      answer $index all "no clock on $pin"
      continue
    }
    set clock [dict get $clock_of $pin]
    foreach out {rise fall} {
      set inverse [expr {$out eq "rise" ? "fall" : "rise"}]
      set source [expr {$sense eq "negative_unate" ? $inverse : $out}]
      answer $index cell_$out [tree_value $arrivals $clock $out $source $side]
    }
  } elseif {$kind eq "minimum_period" && [dict exists $clock_of $pin]} {
    answer $index layout [ps [dict get $periods [dict get $clock_of $pin]]]
    answer $index path [dict get $period_paths [dict get $clock_of $pin]]
  }
}
mark "end delays/$level/$corner"

mark "session done"
