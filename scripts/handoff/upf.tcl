# ============================================================================
# upf.tcl : power intent read on the final netlist
# ============================================================================

source scripts/handoff/session.tcl
source scripts/handoff/isolation.tcl

set views $handoff/corr_top

read_kit_lefs
read_kit_libs slow
read_lef $handoff/corr_sector/corr_sector.lef
read_verilog $views/corr_top.v
link_design corr_top
set block [ord::get_db_block]

# ============================================================================
# Reader
# ============================================================================

# OpenROAD's UPF reader holds domains, isolation and level shifting but has
# no supply network: upf_version and the supply, state and PST commands are
# unknown to it, and so are -include_scope and -isolation_supply_set. These
# are recorded here and checked below.
set recorded {}
foreach command {upf_version create_supply_port create_supply_net connect_supply_net
                 set_domain_supply_net add_port_state create_pst add_pst_state} {
  proc $command {args} "lappend ::recorded \[list $command {*}\$args\]"
}

rename create_power_domain ::handoff_create_power_domain
proc create_power_domain {args} {
  set at [lsearch -exact $args -include_scope]
  if {$at >= 0} {
    set args [lreplace $args $at $at]
    lappend ::recorded [list include_scope [lindex $args end]]
  }
  ::handoff_create_power_domain {*}$args
}

rename set_isolation ::handoff_set_isolation
proc set_isolation {args} {
  set at [lsearch -exact $args -isolation_supply_set]
  if {$at >= 0} {
    lappend ::recorded [list isolation_supply_set [lindex $args 0] [lindex $args $at+1]]
    set args [lreplace $args $at $at+1]
  }
  ::handoff_set_isolation {*}$args
}

mark "quiet upf/corr_top"
set failed [catch {read_upf -file $views/corr_top.upf} message]
mark "end upf/corr_top"
set kinds [lsort -unique [lmap entry $recorded {lindex $entry 0}]]
item [expr {!$failed && [llength $recorded] > 0}] upf/read \
  "[expr {$failed ? "failed: $message" : "read"}], [llength $recorded] commands recorded ([join $kinds {, }])"

proc recorded {command} {
  return [lsearch -all -inline -index 0 $::recorded $command]
}

# ============================================================================
# Domains
# ============================================================================

set sectors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_sector"} {
    lappend sectors [$inst getName]
  }
}
set sectors [lsort $sectors]

set domains [dict create]
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] [lsort [$domain getElements]]
}
set scoped [lmap entry [recorded include_scope] {lindex $entry 1}]

set top_ok    [expr {[dict exists $domains PD_TOP] && [dict get $domains PD_TOP] eq {} && $scoped eq {PD_TOP}}]
set sector_ok [expr {[dict exists $domains PD_COR] && [dict get $domains PD_COR] eq $sectors && [llength $sectors] == 4}]
set details {}
dict for {name elements} $domains {
  lappend details "$name {[expr {$name in $scoped ? "scope" : [join $elements { }]}]}"
}
item [expr {$top_ok && $sector_ok && [dict size $domains] == 2}] upf/domains \
  "[join $details {, }]; corr_sector instances in the netlist: [join $sectors { }]"

# ============================================================================
# Supplies
# ============================================================================

set ports [lsort [lmap entry [recorded create_supply_port] {lindex $entry 1}]]
set nets  [lsort [lmap entry [recorded create_supply_net] {lindex $entry 1}]]

set open {}
foreach entry [recorded connect_supply_net] {
  set net  [lindex $entry 1]
  set port [lindex $entry [lsearch -exact $entry -ports]+1]
  if {$net ni $nets || $port ni $ports} {
    lappend open "$net to $port"
  }
}
foreach entry [recorded set_domain_supply_net] {
  set domain [lindex $entry 1]
  foreach {key net} [lrange $entry 2 end] {
    if {$net ni $nets || ![dict exists $domains $domain]} {
      lappend open "$domain $key $net"
    }
  }
}
set stated [lsort [lmap entry [recorded add_port_state] {lindex $entry 1}]]
foreach entry [recorded create_pst] {
  foreach supply [lindex $entry [lsearch -exact $entry -supplies]+1] {
    if {$supply ni $stated} {
      lappend open "PST supply $supply without states"
    }
  }
}
item [expr {[llength $ports] > 0 && $ports eq $nets && [llength $open] == 0}] upf/supplies \
  "ports [join $ports { }], nets [join $nets { }], [llength $open] unresolved [join $open {, }]"

# The block's supply pins in the abstract must be the UPF's supply ports
read_lef $views/corr_top.lef
set master [[ord::get_db] findMaster corr_top]
set pins {}
if {$master ne "NULL"} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
}
set pins [lsort $pins]
item [expr {[llength $pins] > 0 && $pins eq $ports}] upf/lef_supplies \
  "LEF supply pins [join $pins { }], UPF supply ports [join $ports { }]"

# ============================================================================
# Isolation
# ============================================================================

proc command_lines {path} {
  set handle [open $path]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

proc option_word {line option} {
  if {[regexp "\\-$option\\s+(\\S+)" $line - word]} {
    return $word
  }
  return ""
}

proc option_words {lines option} {
  set words {}
  foreach line $lines {
    set word [option_word $line $option]
    if {$word ne ""} {
      lappend words $word
    }
  }
  return $words
}

# The netlist UPF is the RTL UPF with only the isolation signal and its
# sense changed
set rtl_lines     [command_lines $views/corr_top_rtl.upf]
set netlist_lines [command_lines $views/corr_top.upf]
set differ {}
foreach rtl_line $rtl_lines netlist_line $netlist_lines {
  set plain_rtl     [regsub -all {\-isolation_(signal|sense)\s+\S+} $rtl_line {}]
  set plain_netlist [regsub -all {\-isolation_(signal|sense)\s+\S+} $netlist_line {}]
  if {$plain_rtl ne $plain_netlist} {
    lappend differ $netlist_line
  }
}
set rtl_signal     [option_words $rtl_lines isolation_signal]
set netlist_signal [option_words $netlist_lines isolation_signal]
set netlist_sense  [option_words $netlist_lines isolation_sense]
set figures "[llength $netlist_lines] command lines, [llength $differ] differ beyond the isolation signal and sense"
append figures ", [join $rtl_signal { }] in the RTL UPF, [join $netlist_signal { }] (active $netlist_sense) in the netlist UPF"
item [expr {[llength $rtl_lines] > 0 && [llength $rtl_signal] == 1 && [llength $differ] == 0}] upf/rtl $figures

# The signal that the reader took must be the output of the one cell that
# gates the isolation register with test_mode, and test_mode must hold it
# at the level that the sense calls off
set isolations [$block getIsolations]
set signal ""
set sense ""
if {[llength $isolations] == 1} {
  set signal [string trim [[lindex $isolations 0] getIsolationSignal] "{}"]
  set sense [string tolower [[lindex $isolations 0] getIsolationSense]]
}
set flops [isolation_register $block]
set gates {}
if {[llength $flops] == 1} {
  set gates [isolation_gates $block [lindex $flops 0]]
}
set iso_net [expr {$signal eq "" ? "NULL" : [$block findNet $signal]}]
set driver ""
if {$iso_net ne "NULL"} {
  foreach iterm [$iso_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
}
set described {}
set matched 0
foreach gate $gates {
  lassign $gate inst output truth off
  set name "[[$output getNet] getName] on [[$output getMTerm] getName] of [$inst getName] ([[$inst getMaster] getName],\
Q and test_mode 00 01 10 11 give [join $truth {}])"
  lappend described $name
  if {$output eq $driver && $sense eq [expr {$off ? "low" : "high"}]} {
    set matched 1
  }
}
set registers [join [lmap flop $flops {$flop getName}] { }]
if {[llength $isolations] != 1} {
  item 0 upf/isolation_signal "[llength $isolations] isolation strategies read, one expected"
} elseif {$iso_net eq "NULL"} {
  item 0 upf/isolation_signal "$signal is not a net of the netlist; registers $isolation_prefix*: $registers"
} else {
  set from [expr {$driver eq "" ? "no cell" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  item [expr {$matched && [llength $gates] == 1}] upf/isolation_signal \
    "net $signal (active $sense) driven by $from; cells gating $registers with test_mode: [expr {[llength $described] ? [join $described {; }] : {none}}]"
}

# Clamps. Synthesis has merged the clamp AND gates into the logic that the
# sector outputs feed, so no gate keeps the name u_clamp. With the named
# signal at its active level and test_mode at 0, every path from a sector
# output bit must instead meet a cell of the signal's combinational fan-out
# whose arcs from that input the timer's logic values disable, before it
# reaches a register, a macro or a port. The scan outputs are the exception: their
# clamp, isolation off and test_mode on, reduces to test_mode alone, so
# they are held to the fan-out of the test_mode port.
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

set test_port [$block findBTerm test_mode]
if {$driver eq ""} {
  item 0 upf/isolation_clamps "not traced, since no cell of the netlist drives the isolation signal"
} elseif {$test_port eq "NULL" || [$test_port getNet] eq "NULL"} {
  item 0 upf/isolation_clamps "not traced, since the netlist has no port test_mode"
} else {
  set active [expr {$sense eq "low" ? 0 : 1}]
  set_case_analysis $active [timer_pin $driver]
  set_case_analysis 0 [get_ports test_mode]
  fanout $iso_net cone_isolate
  fanout [$test_port getNet] cone_test
  array set memo_isolate {}
  array set memo_test {}
  array set meets_isolate {}
  array set meets_test {}
  set counts {}
  set scan 0
  set unloaded 0
  set open {}
  foreach sector $sectors {
    set bits 0
    foreach iterm [[$block findInst $sector] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {![loaded [$iterm getNet]]} {
        incr unloaded
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match {scan_out*} $pin]} {
        set kind test
        incr scan
      } else {
        set kind isolate
        incr bits
      }
      set reached [escapes [$iterm getNet] $kind]
      if {[llength $reached] > 0} {
        lappend open "$sector/$pin to [lindex $reached 0]"
      }
    }
    lappend counts $bits
  }
  set total [expr {[tcl::mathop::+ 0 {*}$counts] + $scan}]
  set figures "[expr {$total - [llength $open]}] of $total loaded sector output bits clamped with $signal at $active:"
  append figures " [join $counts {, }] meet the isolation fan-out ([array size cone_isolate] cells) at [array size meets_isolate] clamping gates,"
  append figures " $scan scan outputs meet the test_mode fan-out at [array size meets_test] held gates; $unloaded bits without load"
  if {[llength $open] > 0} {
    append figures "; open: [join [lrange $open 0 2] {, }]"
  }
  item [expr {[llength $sectors] == 4 && 0 ni $counts && [llength $open] == 0}] upf/isolation_clamps $figures
}

mark "session done"
