# ============================================================================
# setup.tcl : libraries, stage databases and hooks
# ============================================================================

set level    $::env(LEVEL)
set run_dir  $::env(RUN_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros   $::env(SRAM_MACROS)

file mkdir $run_dir/reports

source flow/$level/settings.tcl

# ============================================================================
# Libraries
# ============================================================================

# Liberty suffixes by corner. The SRAMs are characterised at -55 C for the
# fast corner, the standard cells at -40 C.
array set cell_corner {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
array set sram_corner {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}

proc read_physical {} {
  global platform sram_dir macros
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  foreach lef [level_lefs] {
    read_lef $lef
  }
}

# One corner per session, so that no view or report mixes corners.
proc read_timing {corner} {
  global platform sram_dir macros cell_corner sram_corner
  # The session's corner, for constraints that depend on it
  set ::timing_corner $corner
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
  foreach lib [level_libs $corner] {
    read_liberty $lib
  }
}

# Views of hardened blocks that a level instantiates, none by default
if {[info commands level_lefs] eq ""} {
  proc level_lefs {} { return {} }
}
if {[info commands level_libs] eq ""} {
  proc level_libs {corner} { return {} }
}

# ============================================================================
# Constraints and wires
# ============================================================================

proc read_constraints {mode} {
  global level platform
  read_sdc constraints/$level/$mode.sdc
  source $platform/setRC.tcl
}

# Every mode of the level in one session, each with its own constraints,
# propagated clocks and, in the main mode, the free test ports, and each
# timed in a scene of its own on the session's libraries; the main mode is
# then the mode of later commands. Slacks and repairs count over all
# scenes. A mode without a scene is not timed: with set_mode alone, only
# the last mode read was (runs r25 to r28).
proc read_timing_modes {} {
  global main_mode timing_modes free_test_ports
  set libraries [lmap library [get_libs *] {get_name $library}]
  foreach mode $timing_modes {
    set_mode $mode
    read_constraints $mode
    set_propagated_clock [all_clocks]
    if {$mode eq $main_mode} {
      foreach port $free_test_ports {
        unset_case_analysis [get_ports $port]
      }
    }
    define_scene $mode -mode $mode -liberty $libraries
  }
  set_mode $main_mode
}

# ============================================================================
# Stage databases
# ============================================================================

# A layout is saved as a database for the next stage and as DEF for the
# open tools, which cannot read the router's database.
proc save_stage {stage} {
  global run_dir
  write_db  $run_dir/$stage.odb
  write_def $run_dir/$stage.def
}

proc load_stage {stage {corner slow}} {
  global run_dir
  read_db $run_dir/$stage.odb
  read_timing $corner
}

# ============================================================================
# Hooks
# ============================================================================

# Steps of one tool alone stand in files that make names by HOOK_<NAME>.
proc run_hook {name} {
  set key HOOK_[string toupper $name]
  if {[info exists ::env($key)] && [file exists $::env($key)]} {
    uplevel #0 [list source $::env($key)]
  }
}
