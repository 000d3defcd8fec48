# ============================================================================
# routed.tcl : block arcs on the routed top with its extracted wires
# ============================================================================

source scripts/handoff/session.tcl
source scripts/handoff/arcs.tcl

set corner $::env(CORNER)

read_kit_lefs
read_lef $handoff/corr_sector/corr_sector.lef
read_def $::env(DEF)
read_kit_libs $corner
read_liberty $handoff/corr_sector/corr_sector_$corner.lib
read_spef $handoff/corr_top/corr_top_$corner.spef

namespace eval flow {
  source flow/corr_top/settings.tcl
}

# The constraints are read as for the timing views. Without the built-tree
# flag the port budgets take no reference pin, which the port delays below
# could not replace.
set ::timing_view   1
set ::timing_corner $corner

# The model holds no port driver, so the top's drivers are left out here.
# Its arcs then start at ideal port edges, as in the model's session.
rename set_driving_cell ::handoff_set_driving_cell
proc set_driving_cell {args} {}

read_sdc constraints/corr_top/$flow::main_mode.sdc
set_propagated_clock [all_clocks]
foreach port $flow::free_test_ports {
  unset_case_analysis [get_ports $port]
}

# The model's checks carry the derates and its delays do not, so the
# model's session applies the same derates. Uncertainty is left to the chip.
set_clock_uncertainty 0 [all_clocks]

set constraints [file rootname $::env(CONDITIONS)].sdc
write_sdc -no_timestamp $constraints
set file [open $constraints]
set derates [lsearch -all -inline -regexp [split [read $file] \n] {^set_timing_derate }]
close $file

set file [open $::env(CONDITIONS) w]
puts $file [join $derates \n]
set ports {}
foreach {name port clock kind load} $arcs {
  lappend ports $port $clock
}
foreach port [lsort -unique $ports] {
  foreach side {min max} {
    foreach edge {rise fall} {
      set slew [get_property [get_ports $port] slew_${side}_$edge]
      puts $file "set_input_transition -$edge -$side $slew \[get_ports $port\]"
    }
  }
}
close $file

report_arcs routed $corner
mark "session done"
