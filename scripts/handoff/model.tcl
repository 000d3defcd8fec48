# ============================================================================
# model.tcl : the block's abstract and model under a chip wrapper
# ============================================================================

source scripts/handoff/session.tcl
source scripts/handoff/arcs.tcl

set corner $::env(CORNER)
set views  $handoff/corr_top

read_lef $platform/lef/sg13g2_tech.lef
mark "quiet views/corr_top/$corner"
read_lef $views/corr_top.lef
read_liberty $views/corr_top_$corner.lib
read_verilog scripts/handoff/chip.v
link_design chip
mark "end views/corr_top/$corner"

# ============================================================================
# Block in the wrapper
# ============================================================================

set cell [get_lib_cells -quiet corr_top_$corner/corr_top]
set lib_ports {}
if {$cell ne ""} {
  set names [lmap port [get_lib_pins -quiet corr_top_$corner/corr_top/*] {get_name $port}]
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend lib_ports $name
    }
  }
  set lib_ports [lsort $lib_ports]
}
item [expr {[llength $lib_ports] > 0}] lib/corr_top/$corner "cell corr_top with [llength $lib_ports] pins"

set inst   [[ord::get_db_block] findInst u_block]
set master [expr {$inst eq "NULL" ? "none" : [[$inst getMaster] getName]}]
set signal_pins {}
if {$inst ne "NULL"} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signal_pins [$mterm getName]
    }
  }
}
set signal_pins [lsort $signal_pins]
set connected 0
foreach pin [get_pins -quiet u_block/*] {
  if {[get_nets -quiet -of_objects $pin] ne ""} {
    incr connected
  }
}
item [expr {$master eq "corr_top" && $signal_pins eq $lib_ports && $connected == [llength $lib_ports]}] \
  chip_link/$corner \
  "u_block is $master, [llength $signal_pins] LEF signal pins, [llength $lib_ports] Liberty pins, $connected connected"

# ============================================================================
# Model arcs
# ============================================================================

# The period drops out of the arc values. Derates and port slews are those
# of the routed session.
foreach clock {clk_core clk_reg tck} {
  create_clock -name $clock -period 10.0 [get_ports $clock]
}
set_propagated_clock [all_clocks]
source $::env(CONDITIONS)

report_arcs model $corner
mark "session done"
