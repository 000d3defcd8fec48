# ============================================================================
# netlist_upf.tcl : power intent with the netlist's isolation enable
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
# Isolation enable
# ============================================================================

set flops [isolation_register $block]
if {[llength $flops] != 1} {
  puts "ERROR: [llength $flops] registers named $isolation_prefix* in $::env(NETLIST), one expected"
  exit 1
}
set flop [lindex $flops 0]

set gates [isolation_gates $block $flop]
if {[llength $gates] != 1} {
  set names [lmap gate $gates {[lindex $gate 0] getName}]
  puts "ERROR: [llength $gates] cells gate [$flop getName] with test_mode ([join $names { }]), one expected"
  exit 1
}
lassign [lindex $gates 0] gate output truth off

# test_mode holds the enable at its off value, so the other one isolates
set net   [[$output getNet] getName]
set sense [expr {$off ? "low" : "high"}]

# ============================================================================
# Rewrite
# ============================================================================

# A generated name may hold characters that Tcl reads, so it is braced
# unless it is a plain word.
set word [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $net] ? $net : "{$net}"}]

set handle [open $::env(UPF_IN)]
set lines [split [read $handle] "\n"]
close $handle

set signals 0
set senses 0
set out {}
foreach line $lines {
  if {[regexp {^set_isolation\s} $line]} {
    lappend out "# Netlist: net $net on [[$output getMTerm] getName] of [$gate getName]\
([[$gate getMaster] getName]), which gates register [$flop getName] with test_mode"
  }
  if {[regexp {^(.*-isolation_signal\s+)(\S+)(.*)$} $line - head signal tail]} {
    set line "$head$word$tail"
    incr signals
  }
  if {[regexp {^(.*-isolation_sense\s+)(\S+)(.*)$} $line - head - tail]} {
    set line "$head$sense$tail"
    incr senses
  }
  lappend out $line
}
if {$signals != 1 || $senses != 1} {
  puts "ERROR: $signals isolation signals and $senses senses in $::env(UPF_IN), one of each expected"
  exit 1
}

set handle [open $::env(UPF_OUT) w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts "isolation signal $signal replaced by net $net of [$gate getName], active $sense"
