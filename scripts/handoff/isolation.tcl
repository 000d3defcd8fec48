# ============================================================================
# isolation.tcl : isolation enable of the netlist, found by structure
# ============================================================================

# The isolation register keeps its RTL name. Synthesis may rename or merge
# every gate behind it, so the enable is found as the one cell whose inputs
# come from the register's Q and from the test_mode port, through buffers
# and inverters at most, and which test_mode holds at one value while the
# register sets it otherwise.
set isolation_prefix u_power_seq.isolate

proc isolation_register {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string first $::isolation_prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc passes_through {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[sta::LibertyCell_is_buffer $cell] || [sta::LibertyCell_is_inverter $cell]}]
}

# The timer's pin of a database pin. The database keeps a bracket of a name
# escaped, and every bracket must be, or the timer reads a pattern.
proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  regsub -all {\\([][])} $name {\1} name
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Nets that carry a signal through buffers and inverters alone
proc copies {net} {
  set found [list $net]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [passes_through $inst]} {
        foreach out [output_nets $inst] {
          if {$out ni $found} {
            lappend found $out
            lappend stack $out
          }
        }
      }
    }
  }
  return $found
}

# The value of a pin for each of the four states of the register's Q and
# test_mode, as {q0t0 q0t1 q1t0 q1t1}
proc truth {q_pin test_port pin} {
  set values {}
  foreach q {0 1} {
    foreach test {0 1} {
      set_case_analysis $q $q_pin
      set_case_analysis $test $test_port
      lappend values [sta::pin_sim_logic_value $pin]
    }
  }
  unset_case_analysis $q_pin
  unset_case_analysis $test_port
  return $values
}

# Every cell that gates the register's output with test_mode, as
# {instance pin truth off_value}; the off value is the one that test_mode
# holds, and the register must set the other when test_mode is 0.
proc isolation_gates {block flop} {
  set q_iterm ""
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set q_iterm $iterm
    }
  }
  set test_bterm [$block findBTerm test_mode]
  if {$q_iterm eq "" || $test_bterm eq "NULL" || [$test_bterm getNet] eq "NULL"} {
    return {}
  }
  set q_nets [copies [$q_iterm getNet]]
  set test_nets [copies [$test_bterm getNet]]
  set q_pin [timer_pin $q_iterm]
  set test_port [get_ports test_mode]

  set gates {}
  foreach net $q_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [passes_through $inst]} {
        continue
      }
      set tested 0
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] in $test_nets} {
          set tested 1
        }
      }
      if {!$tested} {
        continue
      }
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        set pin [timer_pin $out]
        lassign [truth $q_pin $test_port $pin] q0t0 q0t1 q1t0 q1t1
        if {$q0t1 eq $q1t1 && $q0t1 in {0 1} && $q0t0 ne $q1t0 && $q0t0 in {0 1} && $q1t0 in {0 1}} {
          lappend gates [list $inst $out [list $q0t0 $q0t1 $q1t0 $q1t1] $q0t1]
        }
      }
    }
  }
  return $gates
}
