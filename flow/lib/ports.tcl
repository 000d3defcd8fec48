# ============================================================================
# ports.tcl : one buffer at each input port, held through the later stages
# ============================================================================

# buffer_ports runs before the scan chains are stitched, and skips the scan
# inputs, which have no load until then; the stitch joins a chain's first
# flop straight to its port net, ahead of any buffer (scan_in[17] to [21]
# at the top and scan_in[0] to [3] in the sector, runs r21 to r24). This
# proc runs after the stitch. Each input port whose net meets anything but
# one buffer gets a buffer at its pin, with every other load moved behind
# it, or the port's existing buffer takes the other loads. Every port
# buffer, of inputs and of outputs, and every port net is then kept from
# later repair, which otherwise removed the buffers or rebuilt them as
# inverter pairs (scan_in[16] and [21] on sg13g2_inv_2, trst_n on
# sg13g2_inv_8 after the global-route repair, run r24). The clock ports are
# left to the trees.
proc hold_port_buffers {master_name clock_ports} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added  0
  set moved  0
  set held   0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set buffer ""
    set others {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$buffer eq "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set buffer $inst
      } else {
        lappend others $iterm
      }
    }
    if {[$bterm getIoType] eq "INPUT" && [llength $others] > 0} {
      if {$buffer eq ""} {
        set inner  [odb::dbNet_create $block "port_load_net_$added"]
        set buffer [odb::dbInst_create $block $master "port_in_buffer_$added"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
      }
      set behind [[$buffer findITerm X] getNet]
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $behind
        incr moved
      }
    }
    if {$buffer ne ""} {
      $buffer setDoNotTouch 1
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "port buffers: $added added after the stitch, $moved loads moved behind them, $held held"
}
