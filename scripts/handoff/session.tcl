# ============================================================================
# session.tcl : kit views and result lines of the read-back
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set macros   $::env(SRAM_MACROS)
set handoff  $::env(HANDOFF_DIR)

# Liberty suffixes by corner, as the flow reads them. The SRAMs are
# characterised at -55 C for the fast corner.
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

proc read_kit_lefs {} {
  global platform sram_dir macros
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
  }
}

proc read_kit_libs {corner} {
  global platform sram_dir macros cell_corner sram_corner
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
}

# ============================================================================
# Results
# ============================================================================

# The driver reads these lines from the session's output. Every line is
# flushed at once, so that it stands in order with the tools' warnings.
proc item {ok name figures} {
  puts [format "%s  %-36s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figures]
  flush stdout
}

proc mark {text} {
  puts "-- $text"
  flush stdout
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_text {box} {
  return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
}
