--- a/rtl/common/corr_march.sv
+++ b/rtl/common/corr_march.sv
@@ -36,6 +36,10 @@
 
   phase_t               phase;
 
+  // BIST_EN as the sequencer sets it, and a copy held through a reset
+  logic                 bist_on;
+  logic                 bist_held;
+
   // Next operation to issue
   logic [2:0]           element;
   logic                 step;
@@ -142,7 +146,7 @@
       address     <= '0;
       background  <= 1'b0;
       finished    <= 1'b0;
-      bist_en     <= 1'b0;
+      bist_on     <= 1'b0;
       mem_men     <= 1'b0;
       mem_wen     <= 1'b0;
       mem_ren     <= 1'b0;
@@ -156,7 +160,7 @@
           done <= 1'b0;
           if (run) begin
             phase      <= OPEN;
-            bist_en    <= 1'b1;
+            bist_on    <= 1'b1;
             element    <= '0;
             step       <= 1'b0;
             address    <= '0;
@@ -189,7 +193,7 @@
 
         // BIST_EN falls one cycle after the last access
         CLOSE: begin
-          bist_en <= 1'b0;
+          bist_on <= 1'b0;
           phase   <= (run && finished) ? DRAIN : IDLE;
         end
 
@@ -217,6 +221,25 @@
     end
   end
 
+  // BIST_EN hold under reset
+  //
+  // A reset clears bist_on at once, together with MEN. Past OPEN, bist_held
+  // keeps BIST_EN high until the first clock edge in reset, so that the
+  // macro sees MEN low at an edge on each side of the fall (SRAM datasheet,
+  // Operation Tables). In OPEN no access has been made yet, and BIST_EN
+  // falls with the reset. It is not held there because a sector clock can
+  // stop while its reset is held, and a BIST_EN raised at the last edge
+  // would then stay high until the clock starts again.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bist_held <= 1'b0;
+    end else begin
+      bist_held <= bist_on && phase != CLOSE;
+    end
+  end
+
+  assign bist_en = bist_on || bist_held;
+
   // ==========================================================================
   // Read check
   // ==========================================================================
--- a/rtl/top/corr_mbist_ctrl.sv
+++ b/rtl/top/corr_mbist_ctrl.sv
@@ -57,21 +57,21 @@
   // Start handshake
   // ==========================================================================
 
+  // No reset on the synchronizer and the acknowledge. tck can stop before the
+  // TAP sees the acknowledge, so the request level can stay high through
+  // rst_n. Both follow it while rst_n is low, so a start that was taken is
+  // not taken again, and one that rst_n meets before it is taken is dropped.
   corr_sync u_req_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (start_req),
     .q     (req_sync)
   );
 
   assign start = req_sync && !start_ack;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      start_ack <= 1'b0;
-    end else begin
-      start_ack <= req_sync;
-    end
+  always_ff @(posedge clk) begin
+    start_ack <= req_sync;
   end
 
   // ==========================================================================
@@ -108,7 +108,6 @@
       running     <= 1'b0;
       refused     <= 1'b0;
       done        <= 1'b0;
-      fail        <= 24'h0;
     end else begin
       echo_clear <= 1'b0;
       seq_reset  <= 1'b0;
@@ -119,7 +118,6 @@
             running     <= 1'b1;
             refused     <= 1'b0;
             done        <= 1'b0;
-            fail        <= 24'h0;
             quiet_count <= 6'd0;
             state       <= DRAIN;
           end else if (start) begin
@@ -141,7 +139,6 @@
 
         RUN: begin
           if (sector_done_q == 4'b1111 && echo_done_q == 4'b1111) begin
-            fail       <= {echo_fail_q, sector_fail_q[3], sector_fail_q[2], sector_fail_q[1], sector_fail_q[0]};
             sector_run <= 4'b0000;
             echo_run   <= 1'b0;
             state      <= RESET_START;
@@ -169,4 +166,20 @@
     end
   end
 
+  // ==========================================================================
+  // Fail bits
+  // ==========================================================================
+
+  // The fail bits have no reset and change only at a start and at the end of
+  // a run. The TAP reads DONE through a synchronizer, a tck edge or two late,
+  // and the fail bits directly, so a reset must not clear them under a DONE
+  // that the TAP still shows.
+  always_ff @(posedge clk) begin
+    if (state == IDLE && start && may_start) begin
+      fail <= 24'h0;
+    end else if (state == RUN && sector_done_q == 4'b1111 && echo_done_q == 4'b1111) begin
+      fail <= {echo_fail_q, sector_fail_q[3], sector_fail_q[2], sector_fail_q[1], sector_fail_q[0]};
+    end
+  end
+
 endmodule
--- a/rtl/top/corr_tap.sv
+++ b/rtl/top/corr_tap.sv
@@ -111,8 +111,11 @@
   logic        running_sync;
   logic        refused_sync;
   logic        done_sync;
+  logic        running_seen;
   logic        done_seen;
   logic [23:0] fail_held;
+  logic        stat_running;
+  logic [23:0] stat_fail;
 
   corr_sync u_running_sync (
     .clk   (tck),
@@ -139,16 +142,39 @@
   // synchronized copy rises
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
-      done_seen <= 1'b0;
-      fail_held <= 24'h0;
+      running_seen <= 1'b0;
+      done_seen    <= 1'b0;
+      fail_held    <= 24'h0;
     end else begin
-      done_seen <= done_sync;
+      running_seen <= running_sync;
+      done_seen    <= done_sync;
       if (done_sync && !done_seen) begin
         fail_held <= status_fail;
       end
     end
   end
 
+  // Status word of one moment
+  //
+  // RUNNING falls and DONE rises at one clk_core edge, but they cross in
+  // separate synchronizers, so for one tck edge both can read 0 or both 1.
+  // DONE wins, and RUNNING is held one edge longer, so that a capture shows
+  // only a state that the controller passes through. A capture on the edge
+  // at which DONE is first seen takes the fail bits straight from clk_core,
+  // where they have been stable since before DONE rose and a reset of
+  // clk_core leaves them.
+  assign stat_running = (running_sync || running_seen) && !done_sync;
+
+  always_comb begin
+    if (!done_sync) begin
+      stat_fail = 24'h0;
+    end else if (!done_seen) begin
+      stat_fail = status_fail;
+    end else begin
+      stat_fail = fail_held;
+    end
+  end
+
   // ==========================================================================
   // Data registers
   // ==========================================================================
@@ -166,7 +192,7 @@
         CAPTURE_DR: begin
           case (ir)
             IR_IDCODE:     dr <= IDCODE_VALUE;
-            IR_MBIST_STAT: dr <= {5'b00000, running_sync, refused_sync, done_sync, fail_held};
+            IR_MBIST_STAT: dr <= {5'b00000, stat_running, refused_sync, done_sync, stat_fail};
             default:       dr <= 32'h0;
           endcase
         end
@@ -191,6 +217,7 @@
   // ==========================================================================
 
   logic ack_sync;
+  logic start_update;
   logic start_pending;
 
   // Reset value 1: a request waits until the last handshake is seen closed
@@ -201,12 +228,17 @@
     .q     (ack_sync)
   );
 
-  always_ff @(posedge tck or negedge trst_n) begin
+  assign start_update = state == UPDATE_DR && ir == IR_MBIST_START && dr[0];
+
+  // The update is taken on the falling edge of tck in Update-DR, as IEEE
+  // 1149.1 has it, so that the request leaves with no further tck edge. An
+  // update while the last handshake is still closing waits in start_pending.
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       start_pending <= 1'b0;
       start_req     <= 1'b0;
     end else begin
-      if (state == UPDATE_DR && ir == IR_MBIST_START && dr[0]) begin
+      if (start_update && (start_req || ack_sync)) begin
         start_pending <= 1'b1;
       end else if (!start_req && !ack_sync) begin
         start_pending <= 1'b0;
@@ -215,7 +247,7 @@
       if (start_req) begin
         start_req <= !ack_sync;
       end else begin
-        start_req <= start_pending && !ack_sync;
+        start_req <= (start_pending || start_update) && !ack_sync;
       end
     end
   end
