# ============================================================================
# netlist_upf.tcl : power intent with the netlist's isolation enables
# ============================================================================

source scripts/handoff/session.tcl
source scripts/handoff/isolation.tcl

read_kit_lefs
read_kit_libs slow
read_lef $handoff/corr_sector/corr_sector.lef
read_verilog $::env(NETLIST)
link_design corr_top
set block [ord::get_db_block]

# ============================================================================
# Isolation enables
# ============================================================================

set flops [isolation_register $block]
if {[llength $flops] != 1} {
  puts "ERROR: [llength $flops] registers named $isolation_prefix* in $::env(NETLIST), one expected"
  exit 1
}
set flop [lindex $flops 0]

set gates [isolation_gates $block $flop]
if {[llength $gates] == 0} {
  puts "ERROR: no cell gates [$flop getName] with test_mode"
  exit 1
}

# Each enable takes the bits that its fan-out clamps. test_mode clamps the
# scan outputs under every enable, so a bit goes to the enable that clamps
# the most bits of all those that clamp it.
set enables {}
foreach gate $gates {
  lassign $gate inst output truth off
  set active [expr {$off ? 0 : 1}]
  set bits {}
  dict for {bit open} [clamped_by $block $output $active] {
    if {$open eq ""} {
      lappend bits $bit
    }
  }
  lappend enables [list $inst $output $active $bits]
}
set enables [lsort -decreasing -command {apply {{a b} {
  expr {[llength [lindex $a 3]] - [llength [lindex $b 3]]}}}} $enables]

set taken [dict create]
set groups {}
foreach enable $enables {
  set own {}
  foreach bit [lindex $enable 3] {
    if {![dict exists $taken $bit]} {
      dict set taken $bit 1
      lappend own $bit
    }
  }
  if {[llength $own] > 0} {
    lappend groups [lreplace $enable 3 3 $own]
  }
}

# Bits that no enable clamps stay with the first strategy, so that the
# power intent still isolates them. The read-back fails on each of them.
set loose {}
foreach bit [sector_bits $block] {
  set name [lindex $bit 0]
  if {![dict exists $taken $name]} {
    lappend loose $name
  }
}
if {[llength $groups] == 0} {
  set groups [list [lreplace [lindex $enables 0] 3 3 {}]]
}
set groups [lmap group $groups {linsert $group end {}}]
lset groups 0 4 $loose

# ============================================================================
# Rewrite
# ============================================================================

# A generated name may hold characters that Tcl reads, so it is braced
# unless it is a plain word.
proc word {name} {
  return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "{$name}"}]
}

set handle [open $::env(UPF_IN)]
set lines [split [read $handle] "\n"]
close $handle

# The RTL strategy, as its lines from set_isolation to the last one
# continued
set first -1
set last -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {$first < 0 && [regexp {^set_isolation\s} [lindex $lines $index]]} {
    set first $index
  }
  if {$first >= 0 && $last < 0 && ![regexp {\\\s*$} [lindex $lines $index]]} {
    set last $index
  }
}
set strategy [lrange $lines $first $last]
set signals [llength [lsearch -all -regexp $strategy {-isolation_signal\s}]]
set senses  [llength [lsearch -all -regexp $strategy {-isolation_sense\s}]]
if {$first < 0 || $signals != 1 || $senses != 1 || [llength [lsearch -all -regexp $lines {^set_isolation\s}]] != 1} {
  puts "ERROR: one set_isolation with one isolation signal and sense expected in $::env(UPF_IN)"
  exit 1
}
regexp {^set_isolation\s+(\S+)} [lindex $strategy 0] - rtl_name
regexp {\-isolation_signal\s+(\S+)} [join $strategy] - rtl_signal

set written {}
set index 0
foreach group $groups {
  lassign $group inst output active bits kept
  set net [[$output getNet] getName]
  set name [expr {$index == 0 ? $rtl_name : "${rtl_name}_$index"}]
  set sense [expr {$active ? "high" : "low"}]
  lappend written "# Netlist: net $net on [[$output getMTerm] getName] of [$inst getName]\
([[$inst getMaster] getName]), which gates register [$flop getName] with test_mode,\
clamps [llength $bits] sector output bits[expr {[llength $kept] ? ", [llength $kept] more that no enable clamps are listed with it" : ""}]"
  foreach line $strategy {
    regsub {^set_isolation\s+\S+} $line "set_isolation $name" line
    if {[regexp {^(.*-isolation_signal\s+)(\S+)(.*)$} $line - head - tail]} {
      set line "$head[word $net]$tail"
    }
    if {[regexp {^(.*-isolation_sense\s+)(\S+)(.*)$} $line - head - tail]} {
      set line "$head$sense$tail"
    }
    lappend written $line
    if {[regexp {^set_isolation\s} $line]} {
      set elements [lsort -dictionary [concat $bits $kept]]
      lappend written "  -elements            \{[join [lrange $elements 0 3] { }] \\"
      for {set at 4} {$at < [llength $elements]} {incr at 4} {
        set tail [expr {$at + 4 >= [llength $elements] ? "\}" : ""}]
        lappend written "                        [join [lrange $elements $at [expr {$at + 3}]] { }]$tail \\"
      }
    }
  }
  puts "strategy $name: net $net of [$inst getName], active $sense, [llength $bits] bits clamped, [llength $kept] listed unclamped"
  incr index
}
if {[llength $loose] > 0} {
  puts "WARNING: [llength $loose] bits clamped by no enable, kept under $rtl_name: [lrange $loose 0 3]"
}

set out [concat [lrange $lines 0 [expr {$first - 1}]] $written [lrange $lines [expr {$last + 1}] end]]
set handle [open $::env(UPF_OUT) w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts "isolation signal $rtl_signal replaced in [llength $groups] strategies"
