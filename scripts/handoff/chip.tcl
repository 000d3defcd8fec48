# ============================================================================
# chip.tcl : the top's model under a chip wrapper, one mode
# ============================================================================

source scripts/handoff/session.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set model  $::env(MODEL)
set views  $handoff/corr_top

read_kit_lefs
read_kit_libs $corner
mark "quiet views/corr_top/$mode/$corner"
read_lef $views/corr_top.lef
read_liberty $views/${model}_$corner.lib
read_verilog scripts/handoff/chip.v
link_design chip
mark "end views/corr_top/$mode/$corner"

# ============================================================================
# Block in the wrapper
# ============================================================================

set cell [get_lib_cells -quiet ${model}_$corner/corr_top]
set lib_ports {}
if {$cell ne ""} {
  set names [lmap port [get_lib_pins -quiet ${model}_$corner/corr_top/*] {get_name $port}]
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend lib_ports $name
    }
  }
  set lib_ports [lsort $lib_ports]
}
# The binding is the same in every mode, so the first mode on each model
# tells it
set told [expr {$::env(BINDING) eq "1"}]
if {$told} {
  item [expr {[llength $lib_ports] > 0}] lib/$model/$corner "cell corr_top with [llength $lib_ports] pins"
}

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
if {$told} {
  item [expr {$master eq "corr_top" && $signal_pins eq $lib_ports && $connected == [llength $lib_ports]}] \
    chip_link/$model/$corner \
    "u_block is $master, [llength $signal_pins] LEF signal pins, [llength $lib_ports] Liberty pins, $connected connected"
}

# ============================================================================
# Port paths
# ============================================================================

# The worst setup and hold slack of every port's paths; none where the
# mode gives the port no constrained path
proc worst_slack {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

mark "quiet chip/$mode/$corner"
set failed [catch {read_sdc $::env(CHIP_SDC)} message]
mark "end chip/$mode/$corner"
if {$failed} {
  item 0 chip_sdc/$mode/$corner "read failed: $message"
  exit 1
}
sta::find_timing 1

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
foreach port [all_inputs] {
  puts "PORT timed [get_name $port] in [worst_slack max -from $port] [worst_slack min -from $port]"
}
foreach port [all_outputs] {
  puts "PORT timed [get_name $port] out [worst_slack max -to $port] [worst_slack min -to $port]"
}
puts "PORT clocks [join $clock_ports { }]"

mark "session done"
