# ============================================================================
# top_flow_march_engines.patch : top flow for the changed March engines
# ============================================================================
#
# A full relayout of the top with the March engines' held BIST_EN needed
# these repair margins, input padding and scan output buffers to meet
# sign-off (run r41). The ECO keeps release 1.1's layout, so the build does
# not apply this patch. It applies to the flow of release 1.1 with
# patch -p1 and runs as committed at 5d82cca.
diff --git a/constraints/corr_top/common.sdc b/constraints/corr_top/common.sdc
index 0ab2997..327819a 100644
--- a/constraints/corr_top/common.sdc
+++ b/constraints/corr_top/common.sdc
@@ -105,14 +105,15 @@ set_input_delay  {*}$reg_side -max 16.0 $reg_inputs
 # 0.15 ns later than chip-level timing of the delivered constraints on the
 # test-mode model, and three inputs came out up to 0.009 ns short of hold
 # there (run r37). That session alone sets ::reg_hold_margin (ns) to pad
-# them further; sign-off, flat timing and the delivered constraints set none.
+# them, and rst_reg_n in capture, further; sign-off, flat timing and the
+# delivered constraints set none.
+set reg_hold_budget $core_hold_budget
+if {[info exists ::reg_hold_margin]} {
+  set reg_hold_budget [expr {$core_hold_budget - $::reg_hold_margin}]
+}
 if {$reg_clock} {
   set_input_delay  {*}$reg_side -min 0.0 $reg_inputs
 } else {
-  set reg_hold_budget $core_hold_budget
-  if {[info exists ::reg_hold_margin]} {
-    set reg_hold_budget [expr {$core_hold_budget - $::reg_hold_margin}]
-  }
   set_input_delay  {*}$reg_side -min $reg_hold_budget $reg_inputs
 }
 set_output_delay {*}$reg_side -max 16.0 $reg_outputs
@@ -135,8 +136,16 @@ set_output_delay {*}$tap_side -min 0.0  [get_ports tdo]
 set scan_inputs  [get_ports {scan_en test_mode scan_in[*]}]
 set scan_outputs [get_ports {scan_out[*]}]
 
+# The same session pads the scan data inputs by ::scan_hold_margin (ns),
+# since two sector chain inputs came out 0.023 ns short of hold at chip
+# level in every mode at the fast corner (trial r40d).
+set scan_hold_budget $core_hold_budget
+if {[info exists ::scan_hold_margin]} {
+  set scan_hold_budget [expr {$core_hold_budget - $::scan_hold_margin}]
+}
 set_input_delay  {*}$core_side -max $scan_budget $scan_inputs
-set_input_delay  {*}$core_side -min $core_hold_budget $scan_inputs
+set_input_delay  {*}$core_side -min $core_hold_budget [get_ports {scan_en test_mode}]
+set_input_delay  {*}$core_side -min $scan_hold_budget [get_ports {scan_in[*]}]
 set_output_delay {*}$core_side -max $scan_budget $scan_outputs
 set_output_delay {*}$core_side -min 0.0          $scan_outputs
 
@@ -158,7 +167,8 @@ if {[info exists reset_timed] && $reset_timed} {
   set reset_inputs [get_ports {rst_n rst_reg_n}]
   set async_inputs [get_ports {trst_n cor_pwr_ack}]
   set_input_delay {*}$core_side -max $scan_budget $reset_inputs
-  set_input_delay {*}$core_side -min $core_hold_budget $reset_inputs
+  set_input_delay {*}$core_side -min $core_hold_budget [get_ports rst_n]
+  set_input_delay {*}$core_side -min $reg_hold_budget [get_ports rst_reg_n]
 }
 set_max_delay 6.666 -ignore_clock_latency -from $async_inputs
 set_false_path -hold -from $async_inputs
diff --git a/flow/corr_top/groute.tcl b/flow/corr_top/groute.tcl
index a491687..5c0bf49 100644
--- a/flow/corr_top/groute.tcl
+++ b/flow/corr_top/groute.tcl
@@ -95,8 +95,18 @@ proc repair_on_global_routes {} {
   estimate_parasitics -global_routing
   set before [sta::worst_slack -max]
   run_hook place
-  repair_design
-  repair_timing -setup
+  # Sign-off's extraction gives the wires up to 10% more capacitance than
+  # the flow's. A receive buffer path whose sg13g2_a21oi_2 drove 670 um of
+  # wire (142 fF, 0.98 ns of slew) met setup by 0.098 ns in the flow's
+  # routed timing and missed it by 0.175 ns in sign-off (run r39), and a
+  # sector output pin drove 303.6 fF against its limit of 300 in sign-off
+  # (trial r40a). Repair here keeps 15% of capacitance and slew and
+  # 0.3 ns of setup in hand. On the longest nets the difference is larger:
+  # a top scan chain's output gate drove 1,227 um of wire, 186 fF in the
+  # flow and 319 fF in sign-off (trial r40c), so nets over 1,000 um are
+  # buffered as well.
+  repair_design -cap_margin 15 -slew_margin 15 -max_wire_length 1000
+  repair_timing -setup -setup_margin 0.3
   detailed_placement
   check_placement -verbose
   estimate_parasitics -placement
diff --git a/flow/corr_top/groute_hold.tcl b/flow/corr_top/groute_hold.tcl
index b5e9eca..1469a44 100644
--- a/flow/corr_top/groute_hold.tcl
+++ b/flow/corr_top/groute_hold.tcl
@@ -21,9 +21,11 @@ set ::clock_tree_built 1
 # At the fast corner the register port's inputs in the scan modes take
 # 0.15 ns more margin through the constraints' ::reg_hold_margin: this
 # session's global-route estimate saw them 0.10 to 0.15 ns later than
-# chip-level timing of the delivered constraints did (run r37).
+# chip-level timing of the delivered constraints did (run r37), and so
+# did rst_reg_n's removal paths in capture (trial r40a).
 if {$corner eq "fast"} {
-  set ::reg_hold_margin 0.15
+  set ::reg_hold_margin  0.15
+  set ::scan_hold_margin 0.10
 }
 read_timing_modes
 
diff --git a/flow/corr_top/place.tcl b/flow/corr_top/place.tcl
index 4d1300b..dc10189 100644
--- a/flow/corr_top/place.tcl
+++ b/flow/corr_top/place.tcl
@@ -101,6 +101,51 @@ set echo_srams [instances_of $echo_master]
 lassign [box_um [lindex $echo_srams 0]] - - channel_west
 lassign [box_um [lindex $echo_srams 1]] channel_east
 
+# ============================================================================
+# Sector scan outputs
+# ============================================================================
+
+# A sector's scan outputs leave it unregistered and cross the top to its
+# scan_out ports, through the isolation clamps, which the placer puts near
+# the ports. The sector's weak output then drove about 0.085 pF at a slew
+# of 0.44 ns at the slow corner, and the top's test-mode model put the
+# earliest fall at scan_out[0] 0.013 ns after the routed timing, over the
+# model tolerance (trial on the changed RTL). A buffer that stays beside
+# each sector pin, in a region of its own, drives the long wire instead.
+set scan_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
+foreach sector [lsort [lmap inst [[ord::get_db_block] getInsts] {
+    expr {[[$inst getMaster] isBlock] && [string match u_sector* [$inst getName]] ? $inst : [continue]}
+  }]] {
+  set buffers {}
+  set xs {}
+  set top_edge [ord::dbu_to_microns [[$sector getBBox] yMax]]
+  foreach iterm [$sector getITerms] {
+    set net [$iterm getNet]
+    if {![string match scan_out* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
+      continue
+    }
+    set name  "[$sector getName]_[[$iterm getMTerm] getName]"
+    set name  [string map {[ _ ] {}} $name]
+    set inner [odb::dbNet_create $block "scan_buffer_net_$name"]
+    $iterm disconnect
+    $iterm connect $inner
+    set buffer [odb::dbInst_create $block $scan_buffer_master "scan_buffer_$name"]
+    [$buffer findITerm A] connect $inner
+    [$buffer findITerm X] connect $net
+    $buffer setDoNotTouch 1
+    lappend buffers $buffer
+    lassign [$iterm getAvgXY] - x
+    lappend xs [ord::dbu_to_microns $x]
+  }
+  if {[llength $buffers] == 0} {
+    continue
+  }
+  set x1 [expr {round(([tcl::mathfunc::min {*}$xs] - 8.0) / $site_width) * $site_width}]
+  set x2 [expr {round(([tcl::mathfunc::max {*}$xs] + 8.0) / $site_width) * $site_width}]
+  make_region scan_[$sector getName] [list [list $x1 [expr {$top_edge + 1.0}] $x2 [expr {$top_edge + 12.0}]]] $buffers
+  puts [format "%-40s %5d scan output buffers beside its pins" [$sector getName] [llength $buffers]]
+}
+
 # ============================================================================
 # Echo SRAM pins
 # ============================================================================
