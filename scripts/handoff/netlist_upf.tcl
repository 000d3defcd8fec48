# ============================================================================
# netlist_upf.tcl : power intent with the netlist's isolation net
# ============================================================================

source scripts/handoff/session.tcl

set prefix u_power_seq.isolate

read_kit_lefs
read_kit_libs slow
read_lef $handoff/corr_sector/corr_sector.lef
read_verilog $::env(NETLIST)
link_design corr_top
set block [ord::get_db_block]

# ============================================================================
# Isolation register
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 1} {
  puts "ERROR: [llength $flops] registers named $prefix* in $::env(NETLIST), one expected"
  exit 1
}
set flop [lindex $flops 0]

set outputs {}
foreach iterm [$flop getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend outputs $iterm
  }
}
if {[llength $outputs] != 1} {
  puts "ERROR: [$flop getName] drives [llength $outputs] nets, one expected"
  exit 1
}
set net [[lindex $outputs 0] getNet]
set name [$net getName]

# ============================================================================
# Rewrite
# ============================================================================

# A generated name may hold characters that Tcl reads, so it is braced
# unless it is a plain word.
set word [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "{$name}"}]

set handle [open $::env(UPF_IN)]
set lines [split [read $handle] "\n"]
close $handle

set replaced 0
set out {}
foreach line $lines {
  if {[regexp {^set_isolation\s} $line]} {
    lappend out "# Netlist: net $name, [[[lindex $outputs 0] getMTerm] getName] of register [$flop getName]"
  }
  if {[regexp {^(.*-isolation_signal\s+)(\S+)(.*)$} $line - head signal tail]} {
    set line "$head$word$tail"
    incr replaced
  }
  lappend out $line
}
if {$replaced != 1} {
  puts "ERROR: $replaced isolation signals in $::env(UPF_IN), one expected"
  exit 1
}

set handle [open $::env(UPF_OUT) w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts "isolation signal $signal replaced by net $name of [$flop getName]"
