# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)
set sram_dir  $::env(SRAM_DIR)
set macros    $::env(SRAM_MACROS)

set black_boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set black_boxes $::env(SYNTH_BLACKBOX)
}

# ============================================================================
# Libraries, slow corner
# ============================================================================

# The standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech    $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $sram_dir/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ============================================================================
# Settings
# ============================================================================

set_thread_count $::env(SYNTH_THREADS)

# Scan flops are left for the scan swap after the floorplan, and clock gates,
# latches, delay cells and three-state drivers appear only where the RTL or
# the layout places them. The kit's own flow settings bar sg13g2_dfrbp_2 too.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_dlygate*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}

# Registers are kept as written, with their own polarity, so that the RTL
# check of sign-off pairs every flop with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Modules keep their names as path prefixes, which the floorplan uses to
# draw units together.
set_keep_hierarchy -all -across
set_reset_inputs $::env(SYNTH_RESETS)

# ============================================================================
# Design and constraints
# ============================================================================

set rtl_options {}
foreach box $black_boxes {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Nets that a view names (the isolation enable of the netlist UPF) stay as
# one net from one driver.
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
  set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}

# Instantiated clock gates stay even where an enable turns out constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ============================================================================
# Synthesis
# ============================================================================

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v

report_results                > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_self_check             > $out_dir/self_check.txt
write_register_record -flat   $out_dir/registers.tsv

# ============================================================================
# Cell counts
# ============================================================================

# Buffers and tie cells are left out of the logic count, as the size check
# of sign-off counts it.
set counts [dict create total 0 buffers 0 ties 0 flops 0 gates 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_*df* $master]} {
    dict incr counts flops
  } elseif {[string match sg13g2_*gcp* $master]} {
    dict incr counts gates
  }
}
dict set counts logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]

set file [open $out_dir/counts.txt w]
foreach key {logic total buffers ties flops gates macros} {
  puts $file [format "%-10s %8d" $key [dict get $counts $key]]
}
puts $file [format "%-10s %8.0f" area_um2 $area]
close $file
