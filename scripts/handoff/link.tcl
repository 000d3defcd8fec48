# ============================================================================
# link.tcl : netlist, parasitics and constraints of one level and corner
# ============================================================================

source scripts/handoff/session.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER)
set modes  $::env(MODES)
set views  $handoff/$level

namespace eval flow {
  source flow/$::level/settings.tcl
}

# ============================================================================
# Views and netlist
# ============================================================================

read_kit_lefs
read_kit_libs $corner
if {$level eq "corr_top"} {
  mark "quiet views/corr_sector/$corner"
  read_lef $handoff/corr_sector/corr_sector.lef
  read_liberty $handoff/corr_sector/corr_sector_$corner.lib
  mark "end views/corr_sector/$corner"
}

mark "quiet link/$level/$corner"
read_verilog $views/$level.v
link_design $level
mark "end link/$level/$corner"

# Every cell of the netlist must have a timing view at this corner
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set untimed {}
dict for {name count} $masters {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    lappend untimed "$name ($count)"
  }
}
set instances [tcl::mathop::+ 0 {*}[dict values $masters]]
item [expr {$instances > 0 && [llength $untimed] == 0}] link/$level/$corner \
  "$instances instances of [dict size $masters] cells, [llength $untimed] without Liberty [join $untimed {, }]"

# ============================================================================
# Parasitics
# ============================================================================

mark "quiet spef/$level/$corner"
read_spef $views/${level}_$corner.spef
mark "end spef/$level/$corner"

# A driver may stay unannotated only where its pin drives nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report - unannotated]} {
  set unannotated -1
}
set loaded {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
regexp {Found (\d+) partially unannotated drivers} $report - partial
item [expr {$unannotated >= 0 && [llength $loaded] == 0 && $partial == 0}] spef/$level/$corner \
  "$unannotated drivers unannotated, [llength $loaded] of them with a load [lrange $loaded 0 3], $partial partly"

# ============================================================================
# Constraints
# ============================================================================

foreach mode $modes {
  set sdc $views/${level}_${mode}_$corner.sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  set sourced [regexp -all -line {^\s*source\s} $text]

  set_mode $mode
  mark "quiet sdc/$level/$mode/$corner"
  set failed [catch {read_sdc $sdc} message]
  mark "end sdc/$level/$mode/$corner"

  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  item [expr {!$failed && $sourced == 0 && [llength $clocks] > 0}] sdc/$level/$mode/$corner \
    "[expr {$failed ? "read failed: $message" : "read"}], $sourced source lines, clocks [join $clocks { }]"

  if {$failed} {
    continue
  }
  sta::redirect_string_begin
  report_wns
  sta::redirect_string_end

  # The slews that the main mode's drivers give at the ports, at which the
  # model arcs are read
  if {$mode eq $flow::main_mode} {
    foreach port [all_inputs] {
      foreach edge {rise fall} {
        puts "CONDITION slew [get_name $port] $edge [get_property $port slew_max_$edge]"
      }
    }
  }

  # Ports that the mode holds constant, for the chip-level run on the model
  foreach port [concat [all_inputs] [all_outputs]] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      puts "PORT constant $mode [get_name $port] $value"
    }
  }
}

mark "session done"
