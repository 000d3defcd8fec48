# ============================================================================
# arcs.tcl : block arcs timed on the layout and on the model
# ============================================================================

# Name, port, clock, kind and output load (pF). The loads are those of the
# top's constraints.
set arcs {
  echo_ready_setup   echo_ready  clk_core  setup   0
  echo_ready_hold    echo_ready  clk_core  hold    0
  ph0_valid_setup    ph0_valid   clk_core  setup   0
  ph0_valid_hold     ph0_valid   clk_core  hold    0
  echo_valid_output  echo_valid  clk_core  output  0.050
  ph0_ready_output   ph0_ready   clk_core  output  0.020
  reg_req_setup      reg_req     clk_reg   setup   0
  reg_req_hold       reg_req     clk_reg   hold    0
  reg_ack_output     reg_ack     clk_reg   output  0.020
}

# The value that the model's arc holds: the setup or hold margin of an
# input against the clock's rising edge at the port, or the delay from
# that edge to an output. It is taken from the worst path, with the port
# delay at 0 and no uncertainty, so that the clock period drops out.
proc arc_value {port clock kind load} {
  set period [get_property [get_clocks $clock] period]
  if {$kind eq "output"} {
    set_load $load [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
    set ends [find_timing_paths -rise_from [get_clocks $clock] -to [get_ports $port] \
                -path_delay max -group_path_count 1]
  } else {
    set_input_delay 0 -clock $clock [get_ports $port]
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -from [get_ports $port] -rise_to [get_clocks $clock] \
                -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    if {$kind ne "output" && ![$end is_check]} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  switch $kind {
    setup   { return [format %.4f [expr {$period - $worst}]] }
    hold    { return [format %.4f [expr {-$worst}]] }
    output  { return [format %.4f [expr {$period - $worst}]] }
  }
}

proc report_arcs {source corner} {
  foreach {name port clock kind load} $::arcs {
    puts "ARC $source $corner $name [arc_value $port $clock $kind $load]"
  }
  flush stdout
}
