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
  set at [lsearch -exact $args -elements]
  if {$at >= 0} {
    lappend ::recorded [list isolation_elements [lindex $args 0] [lindex $args $at+1]]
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

# Commands with their continued lines joined, comments left out
proc commands {path} {
  set handle [open $path]
  set text [regsub -all {\\\n} [read $handle] " "]
  close $handle
  set found {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend found $line
    }
  }
  return $found
}

proc option_word {line option} {
  if {[regexp "\\-$option\\s+(\\S+)" $line - word]} {
    return $word
  }
  return ""
}

# A strategy without its name, elements, signal and sense
proc plain_strategy {line} {
  regsub {^set_isolation \S+} $line {set_isolation} line
  regsub {\-elements \{[^\}]*\} ?} $line {} line
  return [string trim [regsub -all {\-isolation_(signal|sense) \S+ ?} $line {}]]
}

# The netlist UPF is the RTL UPF with the strategy repeated for each
# enable, each with its own name, elements, signal and sense
set rtl_commands     [commands $views/corr_top_rtl.upf]
set netlist_commands [commands $views/corr_top.upf]
set rtl_strategies     [lsearch -all -inline -regexp $rtl_commands {^set_isolation }]
set netlist_strategies [lsearch -all -inline -regexp $netlist_commands {^set_isolation }]
set rtl_rest     [lsearch -all -inline -not -regexp $rtl_commands {^set_isolation }]
set netlist_rest [lsearch -all -inline -not -regexp $netlist_commands {^set_isolation }]
set differ [expr {$rtl_rest ne $netlist_rest}]
foreach line $netlist_strategies {
  if {[llength $rtl_strategies] != 1 || [plain_strategy $line] ne [plain_strategy [lindex $rtl_strategies 0]]} {
    incr differ
  }
}
set rtl_signal [lmap line $rtl_strategies {option_word $line isolation_signal}]
set described [lmap line $netlist_strategies {
  format "%s (active %s)" [option_word $line isolation_signal] [option_word $line isolation_sense]
}]
set figures "[llength $netlist_commands] commands, [llength $netlist_strategies] strategies, $differ differ beyond"
append figures " the strategy's name, elements, signal and sense; [join $rtl_signal { }] in the RTL UPF,"
append figures " [join $described {, }] in the netlist UPF"
item [expr {[llength $rtl_commands] > 0 && [llength $rtl_strategies] == 1 && [llength $netlist_strategies] > 0
            && $differ == 0}] upf/rtl $figures

# Every signal that the reader took must be the output of a cell that
# gates the isolation register with test_mode, at the sense that test_mode
# holds off
set flops [isolation_register $block]
set gates {}
if {[llength $flops] == 1} {
  set gates [isolation_gates $block [lindex $flops 0]]
}
set registers [join [lmap flop $flops {$flop getName}] { }]
set gating [lmap gate $gates {
  lassign $gate inst output truth off
  format "%s on %s of %s (%s, Q and test_mode 00 01 10 11 give %s)" [[$output getNet] getName] \
    [[$output getMTerm] getName] [$inst getName] [[$inst getMaster] getName] [join $truth {}]
}]

set strategies {}
set wrong {}
foreach isolation [$block getIsolations] {
  set name   [$isolation getName]
  set signal [string trim [$isolation getIsolationSignal] "{}"]
  set sense  [string tolower [$isolation getIsolationSense]]
  set net    [expr {$signal eq "" ? "NULL" : [$block findNet $signal]}]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  set matched 0
  foreach gate $gates {
    lassign $gate inst output truth off
    if {$output eq $driver && $sense eq [expr {$off ? "low" : "high"}]} {
      set matched 1
    }
  }
  set from [expr {$driver eq "" ? "no cell" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  if {!$matched} {
    lappend wrong "$name: net $signal (active $sense) driven by $from"
  }
  set elements [lindex [lsearch -inline -index 1 [recorded isolation_elements] $name] 2]
  lappend strategies [list $name $signal $sense $driver $matched $elements]
}
set figures "[llength $strategies] strategies, [expr {[llength $strategies] - [llength $wrong]}] on a gating cell's output"
if {[llength $wrong] > 0} {
  append figures ", wrong: [join $wrong {; }]"
}
append figures "; cells gating $registers with test_mode: [expr {[llength $gating] ? [join $gating {; }] : {none}}]"
item [expr {[llength $strategies] > 0 && [llength $wrong] == 0}] upf/isolation_signal $figures

# Each loaded sector output bit must be listed in exactly one strategy,
# and that strategy's signal at its active level must clamp it
set bits [lmap bit [sector_bits $block] {lindex $bit 0}]
set listed [dict create]
foreach strategy $strategies {
  foreach element [lindex $strategy 5] {
    dict lappend listed $element [lindex $strategy 0]
  }
}
set missing [lmap bit $bits {expr {[dict exists $listed $bit] ? [continue] : $bit}}]
set twice {}
set foreign {}
dict for {element names} $listed {
  if {[llength $names] > 1} {
    lappend twice $element
  }
  if {$element ni $bits} {
    lappend foreign $element
  }
}

set open {}
set held 0
set summary {}
foreach strategy $strategies {
  lassign $strategy name signal sense driver matched elements
  if {$driver eq ""} {
    foreach element $elements {
      lappend open "$element under $name, whose signal no cell drives"
    }
    lappend summary "$name none"
    continue
  }
  set clamped [clamped_by $block $driver [expr {$sense eq "low" ? 0 : 1}]]
  set count 0
  foreach element $elements {
    if {![dict exists $clamped $element]} {
      continue
    }
    set reached [dict get $clamped $element]
    if {$reached eq ""} {
      incr count
    } else {
      lappend open "$element to $reached"
    }
  }
  incr held $count
  lappend summary "$name $count of [llength $elements] with $signal at [expr {$sense eq "low" ? 0 : 1}]"
}

# Where a bit is open, the register itself at its isolating value, with
# test_mode at 0, tells whether a cell that gates the register with
# test_mode on its own clamps it
set merged ""
if {[llength $open] > 0 && [llength $flops] == 1 && [llength $gates] > 0} {
  lassign [lindex $gates 0 2] q0t0 q0t1 q1t0 q1t1
  set q_value [expr {$q0t0 ne $q0t1 ? 0 : 1}]
  set by_register [dict create]
  set q_nets {}
  foreach iterm [[lindex $flops 0] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set by_register [clamped_by $block $iterm $q_value]
      set q_nets [copies [$iterm getNet]]
    }
  }
  set test_nets [copies [[$block findBTerm test_mode] getNet]]
  set count 0
  foreach entry $open {
    set element [lindex $entry 0]
    if {[dict exists $by_register $element] && [dict get $by_register $element] eq ""} {
      incr count
    }
  }
  set gated {}
  foreach id [array names meets_isolate] {
    set inst [odb::dbInst_getInst $block $id]
    set in_q 0
    set in_test 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[$iterm getNet] in $q_nets} {
          set in_q 1
        }
        if {[$iterm getNet] in $test_nets} {
          set in_test 1
        }
      }
    }
    if {$in_q && $in_test} {
      lappend gated "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set merged "; $count of the open bits are clamped with the register $registers at $q_value itself,\
through cells that gate it with test_mode on their own: [join [lsort $gated] {, }]"
}

set total [llength $bits]
set figures "$held of $total loaded sector output bits clamped by the strategy that lists them ([join $summary {, }]);"
append figures " [llength $missing] listed in none, [llength $twice] in more than one, [llength $foreign] listed but not loaded outputs"
if {[llength $missing] > 0} {
  append figures ", unlisted: [join [lrange $missing 0 2] {, }]"
}
if {[llength $open] > 0} {
  append figures "; [llength $open] open: [join [lrange $open 0 2] {, }]$merged"
}
item [expr {$total > 0 && $held == $total && [llength $missing] == 0 && [llength $twice] == 0
            && [llength $foreign] == 0}] upf/isolation_clamps $figures

mark "session done"
