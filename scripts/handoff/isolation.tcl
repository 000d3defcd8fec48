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

# ============================================================================
# Clamps
# ============================================================================

# Synthesis has merged the clamp AND gates into the logic that the sector
# outputs feed, so no gate keeps the name u_clamp. With an enable at its
# active level and test_mode at 0, every path from a sector output bit must
# instead meet a cell of the enable's combinational fan-out whose arcs from
# that input the timer's logic values disable, before it reaches a
# register, a macro or a port. The scan outputs are the exception: their
# clamp, isolation off and test_mode on, reduces to test_mode alone, so
# they are held to the fan-out of the test_mode port, which every enable
# holds at 0 when active.
proc stops {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [string match BLOCK* [$master getType]]}]
}

proc driven_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Cells in the combinational fan-out of a net, as keys of an array
proc fanout {net name} {
  upvar #0 $name cone
  array set cone {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [info exists cone([$inst getId])] || [stops $inst]} {
        continue
      }
      set cone([$inst getId]) 1
      lappend stack {*}[driven_nets $inst]
    }
  }
}

# Endpoints that a net reaches without passing a cell of the fan-out; the
# cells where it meets the fan-out are kept in the array meets_KIND.
proc escapes {net kind} {
  upvar #0 cone_$kind cone memo_$kind memo meets_$kind meets
  set id [$net getId]
  if {[info exists memo($id)]} {
    return $memo($id)
  }
  set memo($id) {}
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists cone([$inst getId])] && [held $iterm]} {
      set meets([$inst getId]) 1
    } elseif {[stops $inst]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      foreach out [driven_nets $inst] {
        lappend found {*}[escapes $out $kind]
      }
    }
  }
  set memo($id) [lsort -unique $found]
  return $memo($id)
}

# An input is clamped when the timer's logic values disable every arc from
# it through its cell
proc held {iterm} {
  set vertex [lindex [[timer_pin $iterm] vertices] 0]
  set arcs 0
  set disabled 0
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    incr arcs
    if {[$edge is_disabled_constant]} {
      incr disabled
    }
  }
  $edges finish
  return [expr {$arcs > 0 && $arcs == $disabled}]
}

# A bit has a load when a cell with an output, a register, a macro or a
# port takes it; antenna diodes do not count.
proc loaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([stops [$iterm getInst]] || [llength [driven_nets [$iterm getInst]]] > 0)} {
      return 1
    }
  }
  return 0
}

proc sector_instances {block} {
  set sectors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_sector"} {
      lappend sectors [$inst getName]
    }
  }
  return [lsort $sectors]
}

# Sector output bits with a load, as {sector/pin iterm}
proc sector_bits {block} {
  set bits {}
  foreach sector [sector_instances $block] {
    foreach iterm [[$block findInst $sector] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loaded [$iterm getNet]]} {
        lappend bits [list "$sector/[[$iterm getMTerm] getName]" $iterm]
      }
    }
  }
  return $bits
}

# The bits that one enable clamps, with its driver pin at the active level
# and test_mode at 0, as a dict of bit to the first endpoint that the bit
# reaches unclamped ({} where it is clamped). The cone and memo arrays are
# cleared, so that enables can be traced one after another.
proc clamped_by {block driver active} {
  global cone_isolate cone_test memo_isolate memo_test meets_isolate meets_test
  foreach name {cone_isolate cone_test memo_isolate memo_test meets_isolate meets_test} {
    array unset $name
    array set $name {}
  }
  set_case_analysis $active [timer_pin $driver]
  set_case_analysis 0 [get_ports test_mode]
  fanout [$driver getNet] cone_isolate
  fanout [[[ord::get_db_block] findBTerm test_mode] getNet] cone_test

  set result [dict create]
  foreach bit [sector_bits $block] {
    lassign $bit name iterm
    set kind [expr {[string match {*/scan_out*} $name] ? "test" : "isolate"}]
    dict set result $name [lindex [escapes [$iterm getNet] $kind] 0]
  }
  unset_case_analysis [timer_pin $driver]
  unset_case_analysis [get_ports test_mode]
  return $result
}
