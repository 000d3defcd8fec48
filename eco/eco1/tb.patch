--- a/tb/corr_tb.sv
+++ b/tb/corr_tb.sv
@@ -225,11 +225,19 @@
     end
   end
 
+  // tck runs free while tck_free is set. A run that stops it clears the
+  // flag at a falling edge, and the next edge on this grid after the flag
+  // is set again is a rising one. While it is clear, a run may drive tck
+  // itself, and leaves it at 0.
+  bit tck_free = 1'b1;
+
   initial begin
     #11.7;
     forever begin
       #(TCK_PERIOD_NS / 2.0);
-      tck = ~tck;
+      if (tck_free) begin
+        tck = ~tck;
+      end
     end
   end
 
@@ -1025,16 +1033,20 @@
     check_no_mbist("by an Update-DR under another instruction");
   endtask
 
-  // trst_n falls 0.1 ns after the tck edge that raises the start request,
-  // before clk_core can sample it. An edge inside that gap would let the
-  // request through legally, so it is reported as a fault of the bench.
+  // trst_n falls 0.1 ns after the falling tck edge in Update-DR, which
+  // raises the start request, before clk_core can sample it. An edge inside
+  // that gap would let the request through legally, so it is reported as a
+  // fault of the bench.
   task automatic tap_reset_race();
-    logic [63:0] ignored;
-    realtime     raised;
     bit          step;
+    realtime     raised;
     tap_instruction(IR_MBIST_START);
-    tap_dr(1, 64'd1, ignored);
-    @(posedge tck);
+    tap_step(1, 0, step);
+    tap_step(0, 0, step);
+    tap_step(0, 0, step);
+    tap_step(1, 1, step);
+    tap_step(1, 0, step);
+    @(negedge tck);
     raised = $realtime;
     #0.1;
     trst_n = 1'b0;
@@ -2651,11 +2663,16 @@
       fail($sformatf("MBIST status 0x%08h, expected %s", status, mbist_expected_fail == '0 ?
                      "a clean pass" : $sformatf("FAIL 0x%06h", mbist_expected_fail)));
     end
+    mbist_settle();
+  endtask
+
+  // Sector resets and clears after a run whose result has been read
+  task automatic mbist_settle();
+    logic [31:0] status;
+    int          polls = 0;
+
     model.mbist_finished();
     model.mbist_phase = MBIST_MOVING;
-
-    // Sector resets and clears after the run
-    polls = 0;
     forever begin
       reg_read(ADDR_STATUS, status);
       if (!status[STATUS_MBIST] && status[STATUS_CLEAR_LSB +: 4] == 4'hF && status[STATUS_SECTORS_ON]) begin
@@ -2985,6 +3002,946 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // MBIST_STAT and MBIST_START with tck stopped or polled
+  // --------------------------------------------------------------------------
+
+  // MBIST_STAT is captured at Capture-DR, and a change of the run's status
+  // at a clk_core edge shows in a word captured at the third rising tck
+  // edge after it or later, whenever those edges come (interface
+  // specification, Section 5). The runs below count rising tck edges from
+  // the end of a run, which is the clk_core edge before the one at which
+  // frame_ready rises again: the run clears RUNNING and sets DONE there,
+  // and frame_ready follows one edge later.
+
+  // FAIL, DONE, REFUSED and RUNNING are bits 0 to 26 of the status word
+  localparam int STAT_BITS    = 27;
+
+  // A poll: Select-DR-Scan, Capture-DR, STAT_BITS cycles in Shift-DR,
+  // Exit1-DR, Update-DR and one cycle in Run-Test/Idle
+  localparam int POLL_PERIOD  = STAT_BITS + 5;
+
+  // Runs that the polled run may add to its POLL_PERIOD runs to meet a
+  // phase still missing
+  localparam int POLL_SPARE   = 8;
+
+  // Rising clk_core edges from the falling tck edge in Update-DR of
+  // MBIST_START to the one at which frame_ready and every ph<s>_ready are
+  // low: the start request leaves on that falling tck edge, the first and
+  // second edges take it through the two stages of the core's synchronizer,
+  // at the third the run control takes the start and sets RUNNING, which
+  // closes the sequencer's ingress at once, and at the fourth the
+  // registers of frame_ready and of each port's ready take it.
+  localparam int START_FALL_EDGES  = 4;
+
+  // Phases of that falling tck edge against clk_core, in equal steps, and
+  // the clk_core edges after it over which the start run watches the falls
+  localparam int START_PHASES      = 7;
+  localparam int START_WATCH_EDGES = 24;
+
+  // Rising tck edges so far, and the count at the clk_core edge at which
+  // the last run ended. No rising tck edge of these runs falls on a
+  // clk_core edge, so the counts are exact.
+  longint tck_rises       = 0;
+  longint end_rises       = 0;
+  longint end_cycle       = 0;
+  longint rises_at_edge   = 0;
+  longint rises_at_before = 0;
+  logic   ready_sampled   = 1'b0;
+
+  always @(posedge tck) begin
+    tck_rises++;
+  end
+
+  // frame_ready as read at a clk_core edge is the value set at the edge
+  // before, so its rise is seen one edge late, and the run ended one edge
+  // before the rise
+  always @(posedge clk_core) begin
+    if (frame_ready === 1'b1 && ready_sampled !== 1'b1) begin
+      end_rises = rises_at_before;
+      end_cycle = cycle;
+    end
+    ready_sampled   = frame_ready;
+    rises_at_before = rises_at_edge;
+    rises_at_edge   = tck_rises;
+  end
+
+  // tck stops at 0 after its next falling edge. TMS is set for the first
+  // rising edge after it starts again.
+  task automatic tck_stop(input bit mode_select);
+    @(negedge tck);
+    tck_free = 1'b0;
+    tms      = mode_select;
+  endtask
+
+  // tck starts again on its grid; returns after the first rising edge
+  task automatic tck_resume();
+    tck_free = 1'b1;
+    @(posedge tck);
+  endtask
+
+  // While tck_locked is set and tck_free clear, tck runs at six clk_core
+  // periods, rising a fixed part of a period after a rising clk_core edge.
+  // The free tck drifts against clk_core by a few ps a cycle, which moves
+  // the end of a run against tck from one run to the next; this one keeps
+  // that relation fixed, so that a run's end lies at the same place among
+  // the tck edges that follow its start every time.
+  localparam real TCK_LOCK_PHASE = 0.3;
+
+  bit tck_locked = 1'b0;
+
+  initial begin
+    forever begin
+      wait (tck_locked);
+      @(posedge clk_core);
+      #(TCK_LOCK_PHASE * period_ns);
+      while (tck_locked) begin
+        tck = 1'b1;
+        #(3.0 * period_ns);
+        tck = 1'b0;
+        #(3.0 * period_ns);
+      end
+    end
+  end
+
+  // One tck cycle driven here while tck_free is clear, starting with tck
+  // at 0: TMS and TDI set, the rising edge half a period later, and tck
+  // back at 0 after another half period
+  task automatic tck_cycle(input bit mode_select, input bit data_in);
+    tms = mode_select;
+    tdi = data_in;
+    #(TCK_PERIOD_NS / 2.0);
+    tck = 1'b1;
+    #(TCK_PERIOD_NS / 2.0);
+    tck = 1'b0;
+  endtask
+
+  // From Run-Test/Idle with MBIST_START selected, Select-DR-Scan to
+  // Update-DR with a 1 shifted and tck driven here. The falling tck edge in
+  // Update-DR comes (step + 0.5) / START_PHASES of a clk_core period after
+  // a rising edge, and tck stays at 0 after it.
+  task automatic stopped_update(input int step);
+    tck_stop(1);
+    tck_cycle(1, 0);
+    tck_cycle(0, 0);
+    tck_cycle(0, 0);
+    tck_cycle(1, 1);
+    tms = 1'b1;
+    tdi = 1'b0;
+    #(TCK_PERIOD_NS / 2.0);
+    tck = 1'b1;
+    #(TCK_PERIOD_NS / 2.0);
+    @(posedge clk_core);
+    #(period_ns * (real'(step) + 0.5) / real'(START_PHASES));
+    tck = 1'b0;
+    tms = 1'b0;
+  endtask
+
+  // A status word that the block may show: bits 31 to 27 zero, RUNNING
+  // and DONE never both set, FAIL 0 while DONE is 0
+  function automatic bit stat_legal(logic [31:0] status);
+    return !$isunknown(status) && status[31:27] == 5'd0 && !(status[MBIST_RUNNING] && status[MBIST_DONE])
+           && (status[MBIST_DONE] || status[23:0] == 24'd0);
+  endfunction
+
+  // DR scan of MBIST_STAT from Run-Test/Idle back to it, reading width
+  // bits. With selected set, the rising edge into Select-DR-Scan has
+  // already been taken. Returns the count of rising tck edges at the
+  // capture edge, the one that leaves Capture-DR.
+  task automatic stat_scan(input int width, input bit selected, output logic [31:0] status,
+                           output longint capture_rise);
+    logic [63:0] value = '0;
+    bit          ignored;
+    if (!selected) begin
+      tap_step(1, 0, ignored);
+    end
+    tap_step(0, 0, ignored);
+    tap_step(0, 0, ignored);
+    #(1.0);
+    capture_rise = tck_rises;
+    for (int index = 0; index < width; index++) begin
+      tap_step(index == width - 1, 0, value[index]);
+    end
+    tap_step(1, 0, ignored);
+    tap_step(0, 0, ignored);
+    status = value[31:0];
+  endtask
+
+  // The runs with a faulty SRAM take its FAIL bit from +mbist_fail
+  function automatic bit fault_given(string run);
+    if (!$value$plusargs("mbist_fail=%h", mbist_expected_fail) || mbist_expected_fail == '0) begin
+      fail($sformatf("the %s run needs +mbist_fail with the faulty SRAM's FAIL bit", run));
+      return 0;
+    end
+    note($sformatf("faulty SRAM at FAIL bits 0x%06h", mbist_expected_fail));
+    return 1;
+  endfunction
+
+  // Power-up as in the MBIST procedure of the integration notes (Section
+  // 12.2), then a start with ten tck cycles in Run-Test/Idle after
+  // Update-DR, MBIST_STAT selected, and tck stopped at 0 in Run-Test/Idle
+  // until the run has ended. A single DR scan then captures at the third
+  // rising tck edge after the end, and must show the run's result whole.
+  task automatic test_tappark();
+    logic [31:0] status;
+    longint      capture_rise;
+    longint      start_cycle;
+    bit          ignored;
+
+    if (!fault_given("tappark")) begin
+      return;
+    end
+    tap_reset();
+    power_up();
+    wait_until_frame_ready(4000);
+    stop_accounting();
+    model.mbist_phase       = MBIST_MOVING;
+    model.enables_unsettled = 1;
+
+    // Update-DR with 1, the edge into Run-Test/Idle and nine more there
+    tap_instruction(IR_MBIST_START);
+    mbist_update();
+    repeat (9) begin
+      tap_step(0, 0, ignored);
+    end
+    tap_instruction(IR_MBIST_STAT);
+    tck_stop(1);
+    start_cycle = cycle;
+    if (frame_ready !== 1'b0) begin
+      fail("frame_ready still high when tck stopped after the start");
+      return;
+    end
+
+    // The run ends with tck stopped
+    while (frame_ready !== 1'b1 && cycle - start_cycle < 4 * MARCH_CYCLES) begin
+      @(negedge clk_core);
+    end
+    if (frame_ready !== 1'b1) begin
+      fail("frame_ready never rose at the end of the run");
+      return;
+    end
+    wait_core(8);
+
+    // One DR scan, whose first rising edge enters Select-DR-Scan
+    tck_resume();
+    stat_scan(32, 1, status, capture_rise);
+    note($sformatf("MBIST_STAT 0x%08h captured at rising tck edge %0d after the end of the run",
+                   status, capture_rise - end_rises));
+    if (end_cycle <= start_cycle || capture_rise - end_rises != 3) begin
+      fail($sformatf("bench fault: capture at tck edge %0d after the end of the run, expected the third",
+                     capture_rise - end_rises));
+    end
+    if (status !== {5'd0, 3'b001, mbist_expected_fail}) begin
+      fail($sformatf("MBIST_STAT 0x%08h at the first capture after the run ended with tck stopped, expected 0x%08h",
+                     status, {5'd0, 3'b001, mbist_expected_fail}));
+    end
+    mbist_settle();
+  endtask
+
+  // One MBIST run read by polling: trst_n, the start, the given number of
+  // tck cycles in Run-Test/Idle, MBIST_STAT selected and polled back to
+  // back until DONE, and once more. Every word must be one the block may show:
+  // RUNNING before the end of the run and from the third rising tck edge
+  // after it DONE with the fault's FAIL bits, either in between. Returns
+  // the rising tck edge after the end, counted from 1, of the first
+  // capture at or after the end's first edge, or 0 where none was found.
+  task automatic polled_run(input int run, input int idle_cycles, output int phase);
+    logic [31:0] words  [$];
+    longint      rises  [$];
+    logic [31:0] status;
+    longint      capture_rise;
+    longint      start_cycle;
+    longint      edge_index;
+    int          first_done = -1;
+    int          polls      = 0;
+    int          problems   = 0;
+    string       problem;
+    bit          ignored;
+
+    phase = 0;
+    tap_reset_pulse();
+    wait_until_frame_ready(4000);
+    stop_accounting();
+    model.mbist_phase       = MBIST_MOVING;
+    model.enables_unsettled = 1;
+    tap_instruction(IR_MBIST_START);
+    mbist_update();
+    repeat (idle_cycles) begin
+      tap_step(0, 0, ignored);
+    end
+    tap_instruction(IR_MBIST_STAT);
+    start_cycle = cycle;
+    if (frame_ready !== 1'b0) begin
+      fail($sformatf("run %0d: frame_ready still high after the start", run));
+      return;
+    end
+
+    do begin
+      stat_scan(STAT_BITS, 0, status, capture_rise);
+      words.push_back(status);
+      rises.push_back(capture_rise);
+      polls++;
+    end while (!status[MBIST_DONE] && cycle - start_cycle < 4 * MARCH_CYCLES);
+    if (!status[MBIST_DONE]) begin
+      fail($sformatf("run %0d: DONE never read", run));
+      return;
+    end
+    stat_scan(STAT_BITS, 0, status, capture_rise);
+    words.push_back(status);
+    rises.push_back(capture_rise);
+    if (end_cycle <= start_cycle) begin
+      fail($sformatf("run %0d: DONE read before frame_ready rose", run));
+      return;
+    end
+
+    foreach (words[index]) begin
+      string why = "";
+      edge_index = rises[index] - end_rises;
+      status     = words[index];
+      if (phase == 0 && edge_index >= 1) begin
+        phase = int'(edge_index);
+      end
+      if (first_done < 0 && status[MBIST_DONE]) begin
+        first_done = index;
+      end
+      if ($isunknown(status) || status[31:27] != 5'd0) begin
+        why = "unknown or reserved bits";
+      end else if (status[MBIST_RUNNING] && status[MBIST_DONE]) begin
+        why = "RUNNING and DONE both set";
+      end else if (!status[MBIST_DONE] && status[23:0] != 24'd0) begin
+        why = "FAIL set while DONE is 0";
+      end else if (status[MBIST_REFUSED]) begin
+        why = "REFUSED set";
+      end else if (!status[MBIST_RUNNING] && !status[MBIST_DONE]) begin
+        why = "neither RUNNING nor DONE";
+      end else if (edge_index <= 0 && !status[MBIST_RUNNING]) begin
+        why = "RUNNING expected before the end of the run";
+      end else if (edge_index >= 3 && !status[MBIST_DONE]) begin
+        why = "DONE expected from the third edge after the end of the run";
+      end else if (status[MBIST_DONE] && status[23:0] !== mbist_expected_fail) begin
+        why = $sformatf("FAIL 0x%06h expected%s", mbist_expected_fail,
+                        (index == first_done) ? " at the first capture with DONE" : "");
+      end
+      if (why != "") begin
+        if (problems == 0) begin
+          problem = $sformatf("MBIST_STAT 0x%08h at tck edge %0d from the end of the run: %s",
+                              status, edge_index, why);
+        end
+        problems++;
+      end
+    end
+    if (problems > 0) begin
+      fail($sformatf("run %0d: %s%s", run, problem,
+                     (problems > 1) ? $sformatf(", and %0d more words wrong", problems - 1) : ""));
+    end
+    note($sformatf("run %0d: %0d idle tck cycles, %0d polls, first capture at tck edge %0d after the end, first DONE at edge %0d",
+                   run, idle_cycles, words.size(), phase, rises[first_done] - end_rises));
+    mbist_settle();
+  endtask
+
+  // The run of polled_run repeated on a locked tck, the polling moved by
+  // one tck period from one run to the next, so that over a poll period of
+  // runs the capture edge meets every rising tck edge of a poll period
+  // after the end of the run. A phase that is still missing then gets a
+  // run of its own, aimed from the phase and idle cycles of the run before.
+  task automatic test_tappoll();
+    bit seen [POLL_PERIOD + 1];
+    int idle_cycles = 0;
+    int met         = 0;
+    int runs        = 0;
+    int phase;
+    int target;
+
+    if (!fault_given("tappoll")) begin
+      return;
+    end
+    tap_reset();
+    power_up();
+    tck_stop(0);
+    tck_locked = 1'b1;
+    while (met < POLL_PERIOD && runs < POLL_PERIOD + POLL_SPARE) begin
+      polled_run(runs, idle_cycles, phase);
+      runs++;
+      if (phase < 1 || phase > POLL_PERIOD) begin
+        fail($sformatf("no capture within %0d tck edges after the end of run %0d", POLL_PERIOD, runs - 1));
+        break;
+      end
+      if (!seen[phase]) begin
+        seen[phase] = 1;
+        met++;
+      end
+      if (runs < POLL_PERIOD) begin
+        idle_cycles = runs;
+      end else begin
+        target = 1;
+        while (target < POLL_PERIOD && seen[target]) begin
+          target++;
+        end
+        idle_cycles = (idle_cycles + target - phase + POLL_PERIOD) % POLL_PERIOD;
+      end
+    end
+    note($sformatf("MBIST_STAT polled over %0d runs: the capture met %0d of the %0d tck phases of a poll period after the end of the run",
+                   runs, met, POLL_PERIOD));
+    if (met < POLL_PERIOD) begin
+      fail($sformatf("the capture met only %0d of %0d tck phases after the end of the run", met, POLL_PERIOD));
+    end
+  endtask
+
+  // One start with tck stopped: Update-DR with 1 whose falling edge comes
+  // at the given phase after a rising clk_core edge, tck held at 0 in
+  // Update-DR for START_FALL_EDGES + 2 clk_core edges, one cycle in
+  // Run-Test/Idle, then tck held at 0 until the run has ended. The falls
+  // of frame_ready and every ph<s>_ready are watched over
+  // START_WATCH_EDGES clk_core edges. Returns the clk_core edges from the
+  // falling tck edge to each fall (index SECTORS for frame_ready), 0 where
+  // none was seen, and the times of the falls in clk_core periods.
+  task automatic start_point(input int step, output int edges [SECTORS + 1], output real periods [SECTORS + 1]);
+    logic [31:0] status;
+    longint      capture_rise;
+    longint      update_rises;
+    longint      start_cycle;
+    longint      fall_rises [SECTORS + 1];
+    realtime     update_time;
+    int          count = 0;
+    int          polls = 0;
+    bit          all_low;
+
+    foreach (edges[index]) begin
+      edges[index]   = 0;
+      periods[index] = 0.0;
+    end
+    wait_until_frame_ready(4000);
+    wait_core(2);
+    if (frame_ready !== 1'b1 || ph_ready[0] !== 1'b1 || ph_ready[1] !== 1'b1 || ph_ready[2] !== 1'b1 ||
+        ph_ready[3] !== 1'b1) begin
+      fail("bench fault: ingress not open before the start");
+      return;
+    end
+    if (model.stream.size() != 0) begin
+      fail("bench fault: records owed before the start");
+      return;
+    end
+    stop_accounting();
+    model.mbist_phase       = MBIST_MOVING;
+    model.enables_unsettled = 1;
+    tap_instruction(IR_MBIST_START);
+
+    stopped_update(step);
+    update_time  = $realtime;
+    update_rises = tck_rises;
+    start_cycle  = cycle;
+
+    fork
+      begin
+        repeat (START_FALL_EDGES + 2) begin
+          @(posedge clk_core);
+        end
+        #(1.0);
+        tck_cycle(0, 0);
+      end
+      while (count < START_WATCH_EDGES) begin
+        @(posedge clk_core);
+        count++;
+        #(0.1);
+        all_low = 1;
+        foreach (edges[index]) begin
+          logic ready = frame_ready;
+          if (index < SECTORS) begin
+            ready = ph_ready[index];
+          end
+          if (ready === 1'b0 && edges[index] == 0) begin
+            edges[index]      = count;
+            periods[index]    = ($realtime - 0.1 - update_time) / period_ns;
+            fall_rises[index] = tck_rises - update_rises;
+          end
+          all_low &= ready === 1'b0;
+        end
+      end
+    join
+    foreach (edges[index]) begin
+      string name = (index == SECTORS) ? "frame_ready" : $sformatf("ph%0d_ready", index);
+      if (edges[index] == 0) begin
+        fail($sformatf("phase %0d/%0d: %s still high %0d clk_core edges after the falling tck edge in Update-DR, with one Run-Test/Idle cycle and tck then held at 0 (bound %0d edges)",
+                       step, START_PHASES, name, count, START_FALL_EDGES));
+      end else if (edges[index] > START_FALL_EDGES || fall_rises[index] != 0) begin
+        fail($sformatf("phase %0d/%0d: %s fell at clk_core edge %0d after the falling tck edge in Update-DR, after %0d more rising tck edges (bound %0d edges, none)",
+                       step, START_PHASES, name, edges[index], fall_rises[index], START_FALL_EDGES));
+      end
+    end
+    if (!all_low) begin
+      return;
+    end
+
+    // tck stays at 0 until the run ends
+    while (frame_ready !== 1'b1 && cycle - start_cycle < 4 * MARCH_CYCLES) begin
+      @(negedge clk_core);
+    end
+    if (frame_ready !== 1'b1) begin
+      fail("frame_ready never rose at the end of the run with tck stopped");
+      return;
+    end
+    wait_core(8);
+
+    // The result, once tck runs again
+    tck_free = 1'b1;
+    tap_instruction(IR_MBIST_STAT);
+    do begin
+      stat_scan(32, 0, status, capture_rise);
+      if (!stat_legal(status)) begin
+        fail($sformatf("MBIST_STAT 0x%08h after the run with tck stopped", status));
+      end
+      polls++;
+    end while (!status[MBIST_DONE] && polls < 3);
+    if (status !== {5'd0, 3'b001, mbist_expected_fail}) begin
+      fail($sformatf("phase %0d/%0d: MBIST_STAT 0x%08h after the run with tck stopped, expected 0x%08h",
+                     step, START_PHASES, status, {5'd0, 3'b001, mbist_expected_fail}));
+    end
+    mbist_settle();
+  endtask
+
+  // The start with tck stopped, its falling tck edge in Update-DR swept
+  // over a clk_core period
+  task automatic test_tapstart();
+    int  edges   [SECTORS + 1];
+    real periods [SECTORS + 1];
+    int  least   [SECTORS + 1];
+    int  most    [SECTORS + 1];
+    real shortest [SECTORS + 1];
+    real longest  [SECTORS + 1];
+
+    void'($value$plusargs("mbist_fail=%h", mbist_expected_fail));
+    foreach (least[index]) begin
+      least[index]    = 1 << 30;
+      most[index]     = 0;
+      shortest[index] = 1.0e9;
+      longest[index]  = 0.0;
+    end
+    tap_reset();
+    power_up();
+    for (int step = 0; step < START_PHASES; step++) begin
+      start_point(step, edges, periods);
+      if (error_count != 0) begin
+        return;
+      end
+      foreach (edges[index]) begin
+        least[index]    = (edges[index] < least[index]) ? edges[index] : least[index];
+        most[index]     = (edges[index] > most[index]) ? edges[index] : most[index];
+        shortest[index] = (periods[index] < shortest[index]) ? periods[index] : shortest[index];
+        longest[index]  = (periods[index] > longest[index]) ? periods[index] : longest[index];
+      end
+      note($sformatf("phase %0d/%0d: frame_ready fell at clk_core edge %0d (%0.3f periods), ph<s>_ready at %0d %0d %0d %0d",
+                     step, START_PHASES, edges[SECTORS], periods[SECTORS], edges[0], edges[1], edges[2], edges[3]));
+    end
+    foreach (least[index]) begin
+      $display("start with tck stopped: %s fell at clk_core edge %0d to %0d after the falling tck edge in Update-DR (%0.3f to %0.3f periods), bound %0d",
+               (index == SECTORS) ? "frame_ready" : $sformatf("ph%0d_ready", index), least[index], most[index],
+               shortest[index], longest[index], START_FALL_EDGES);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // MBIST_STAT and MBIST_START across rst_n
+  // --------------------------------------------------------------------------
+
+  // rst_n falls RESET_READ_GAP ns after the first clk_core edge after the
+  // rising tck edge into Select-DR-Scan, at most RESET_READ_REACH ns after
+  // that tck edge, and the capture is the second rising tck edge after the
+  // fall
+  localparam real RESET_READ_GAP     = 0.3;
+  localparam real RESET_READ_REACH   = 7.0;
+  localparam int  RESET_READ_CAPTURE = 2;
+
+  // clk_core cycles from the end of a run to the DR scan
+  localparam int  RESET_READ_DELAYS [5] = '{20, 61, 150, 290, 400};
+
+  // One run with the faulty SRAM, started and left as in the tappark run.
+  // delay clk_core cycles after its end a DR scan of MBIST_STAT starts,
+  // and rst_n at its minimum falls between its first tck edge and the
+  // capture. A capture that shows DONE must carry the run's FAIL bits,
+  // and the next one must read 0. Returns whether DONE was shown, and
+  // whether the attempt got as far as the scan.
+  task automatic reset_read_point(input int delay, output bit done_seen, output bit scanned);
+    logic [31:0] status;
+    logic [31:0] after;
+    logic [31:0] expected;
+    longint      capture_rise;
+    longint      next_rise;
+    longint      reset_rises;
+    longint      start_cycle;
+    longint      reset_cycle;
+    realtime     select_time;
+    realtime     reset_time;
+    bit          ignored;
+
+    done_seen = 0;
+    scanned   = 0;
+    wait_until_frame_ready(4000);
+    stop_accounting();
+    model.mbist_phase       = MBIST_MOVING;
+    model.enables_unsettled = 1;
+
+    // Start, ten Run-Test/Idle cycles, MBIST_STAT, tck stopped
+    tap_instruction(IR_MBIST_START);
+    mbist_update();
+    repeat (9) begin
+      tap_step(0, 0, ignored);
+    end
+    tap_instruction(IR_MBIST_STAT);
+    tck_stop(1);
+    start_cycle = cycle;
+    if (frame_ready !== 1'b0) begin
+      fail("frame_ready still high when tck stopped after the start");
+      return;
+    end
+
+    // End of the run
+    while (frame_ready !== 1'b1 && cycle - start_cycle < 4 * MARCH_CYCLES) begin
+      @(negedge clk_core);
+    end
+    if (frame_ready !== 1'b1) begin
+      fail("frame_ready never rose at the end of the run");
+      return;
+    end
+    wait_core(delay);
+
+    // Select-DR-Scan, then rst_n with the scan going on
+    tck_resume();
+    select_time = $realtime;
+
+    // rst_n falls just after the clk_core edge rather than with it. In the
+    // edge's time step the core monitor could sample rst_n low before the
+    // reset has cleared the outputs, depending on the simulator's order of
+    // evaluation.
+    @(posedge clk_core);
+    #(RESET_READ_GAP);
+    reset_time  = $realtime;
+    reset_rises = tck_rises;
+    reset_cycle = cycle;
+    fork
+      core_reset_minimum();
+      stat_scan(32, 1, status, capture_rise);
+    join
+    stat_scan(32, 0, after, next_rise);
+    scanned = 1;
+
+    if (reset_time - select_time > RESET_READ_REACH || capture_rise - reset_rises != RESET_READ_CAPTURE) begin
+      fail($sformatf("bench fault: rst_n fell %0.3f ns after the tck edge into Select-DR-Scan and %0d rising tck edges before the capture",
+                     reset_time - select_time, capture_rise - reset_rises));
+    end
+    note($sformatf("MBIST_STAT 0x%08h captured across rst_n, which fell %0d clk_core cycles after the end of the run and %0.3f ns after the tck edge into Select-DR-Scan",
+                   status, reset_cycle - end_cycle, reset_time - select_time));
+    done_seen = status[MBIST_DONE] === 1'b1;
+    expected  = done_seen ? {5'd0, 3'b001, mbist_expected_fail} : 32'd0;
+    if (status !== expected) begin
+      fail($sformatf("MBIST_STAT 0x%08h at the capture across rst_n, expected DONE with FAIL 0x%06h (0x%08h) or 0x00000000, %0d clk_core cycles after the end of the run",
+                     status, mbist_expected_fail, {5'd0, 3'b001, mbist_expected_fail}, reset_cycle - end_cycle));
+    end
+    if (after !== 32'd0) begin
+      fail($sformatf("MBIST_STAT 0x%08h at the next capture after rst_n, expected 0x00000000", after));
+    end
+  endtask
+
+  // The capture across rst_n over several delays from the end of a run
+  task automatic test_tapresetread();
+    int shown = 0;
+    bit done_seen;
+    bit scanned;
+
+    if (!fault_given("tapresetread")) begin
+      return;
+    end
+    tap_reset();
+    foreach (RESET_READ_DELAYS[index]) begin
+      power_up();
+      reset_read_point(RESET_READ_DELAYS[index], done_seen, scanned);
+      if (!scanned) begin
+        return;
+      end
+      shown += done_seen;
+      settle_after_core_reset();
+    end
+    note($sformatf("the capture across rst_n showed DONE in %0d of %0d runs", shown, $size(RESET_READ_DELAYS)));
+
+    // A run with no DONE shown would leave the FAIL bits unjudged
+    if (shown == 0) begin
+      fail("no capture across rst_n showed DONE");
+    end
+  endtask
+
+  // Starts stopped by rst_n: Run-Test/Idle cycles after Update-DR (0 or
+  // 1), falling clk_core edges from the fall of frame_ready to rst_n,
+  // rst_n length in clk_reg cycles, clk_core cycles from its release to
+  // the reads. The phase of the falling tck edge in Update-DR steps with
+  // the row.
+  localparam int RESET_STARTS [6][4] = '{
+    '{0,    6,  8,  10},
+    '{1,    6, 11, 200},
+    '{0, 3000, 11, 200},
+    '{1, 3000,  8,  10},
+    '{0,  417,  9,  64},
+    '{1, 1650, 10, 131}
+  };
+
+  // One start with tck stopped after Update-DR and idle_cycles cycles in
+  // Run-Test/Idle, which must be taken at the fourth clk_core edge after
+  // the falling tck edge in Update-DR. rst_n then stops the run with the
+  // request still held by the stopped tck, and two reads of MBIST_STAT
+  // after it must both give 0. Returns whether rst_n was reached.
+  task automatic reset_start_point(input int row, output bit reached);
+    int          idle_cycles  = RESET_STARTS[row][0];
+    int          delay        = RESET_STARTS[row][1];
+    int          reset_cycles = RESET_STARTS[row][2];
+    int          settle       = RESET_STARTS[row][3];
+    logic [31:0] status [2];
+    longint      capture_rise;
+    realtime     fall_time;
+    real         reset_delay;
+    int          edges = 0;
+
+    reached = 0;
+    wait_until_frame_ready(4000);
+    wait_core(2);
+    if (frame_ready !== 1'b1 || model.stream.size() != 0) begin
+      fail("bench fault: ingress not open or records owed before the start");
+      return;
+    end
+    stop_accounting();
+    model.mbist_phase       = MBIST_MOVING;
+    model.enables_unsettled = 1;
+    tap_instruction(IR_MBIST_START);
+
+    stopped_update(row % START_PHASES);
+
+    // Run-Test/Idle cycles, the fall of frame_ready and the wait for rst_n
+    fork
+      repeat (idle_cycles) begin
+        tck_cycle(0, 0);
+      end
+      begin
+        while (frame_ready !== 1'b0 && edges < START_WATCH_EDGES) begin
+          @(posedge clk_core);
+          fall_time = $realtime;
+          edges++;
+          #(0.1);
+        end
+        wait_core(delay);
+      end
+    join
+    if (frame_ready !== 1'b0) begin
+      fail($sformatf("frame_ready still high %0d clk_core edges after the falling tck edge in Update-DR, %0d Run-Test/Idle cycles",
+                     edges, idle_cycles));
+    end else if (edges > START_FALL_EDGES) begin
+      fail($sformatf("frame_ready fell at clk_core edge %0d after the falling tck edge in Update-DR, bound %0d",
+                     edges, START_FALL_EDGES));
+    end else begin
+      model.mbist_phase = MBIST_ACTIVE;
+    end
+
+    // rst_n with tck stopped, then two reads
+    reset_delay = ($realtime - fall_time) / period_ns;
+    core_reset_pulse(reset_cycles);
+    reached = 1;
+    wait_core(settle);
+    tck_free = 1'b1;
+    tap_instruction(IR_MBIST_STAT);
+    foreach (status[index]) begin
+      stat_scan(32, 0, status[index], capture_rise);
+    end
+    note($sformatf("MBIST_STAT 0x%08h and 0x%08h after rst_n: %0d Run-Test/Idle cycles, frame_ready fell at clk_core edge %0d, rst_n %0.1f cycles later for %0d clk_reg cycles, reads from %0d cycles after",
+                   status[0], status[1], idle_cycles, edges, reset_delay, reset_cycles, settle));
+    if (status[0] !== 32'd0 || status[1] !== 32'd0) begin
+      fail($sformatf("MBIST_STAT 0x%08h and 0x%08h at the two reads after rst_n stopped a start held by a stopped tck, expected 0x00000000 with REFUSED, RUNNING and DONE clear (%0d Run-Test/Idle cycles)",
+                     status[0], status[1], idle_cycles));
+    end
+  endtask
+
+  // Starts that rst_n meets before the core takes them. Attempt a has a / 8
+  // Run-Test/Idle cycles after Update-DR, and rst_n falls past (a / 2) % 4
+  // rising clk_core edges after the falling tck edge in Update-DR,
+  // EARLY_EDGE_GAP ns after the last of them (or after the tck edge) where
+  // a is even and as far before the next where it is odd. The rst_n lengths
+  // in clk_reg cycles and the clk_core cycles from the release to the reads
+  // are taken in turn.
+  localparam int  EARLY_RESETS      = 16;
+  localparam real EARLY_EDGE_GAP    = 0.3;
+  localparam int  EARLY_LENGTHS [5] = '{8, 12, 9, 11, 10};
+  localparam int  EARLY_DELAYS  [4] = '{10, 200, 47, 133};
+
+  // clk_core cycles after the sectors are on again by which frame_ready
+  // must be high and over which it must stay so
+  localparam int  EARLY_QUIET       = 1000;
+
+  // One start with tck stopped after Update-DR that rst_n meets before the
+  // core takes it. Two reads of MBIST_STAT after the release and a third
+  // with the sectors on again must give 0, and frame_ready must stay high
+  // in between. The start after it must be taken and show RUNNING, and is
+  // then stopped by rst_n. Returns whether rst_n was reached.
+  task automatic early_reset_point(input int attempt, output bit reached);
+    int          idle_cycles  = attempt / 8;
+    int          edges        = (attempt / 2) % 4;
+    bit          late         = attempt % 2;
+    int          reset_cycles = EARLY_LENGTHS[attempt % $size(EARLY_LENGTHS)];
+    int          settle       = EARLY_DELAYS[attempt % $size(EARLY_DELAYS)];
+    int          step         = attempt % START_PHASES;
+    logic [31:0] status [3];
+    logic [31:0] running;
+    longint      capture_rise;
+    longint      update_cycle;
+    longint      release_cycle;
+    realtime     update_time;
+    realtime     reset_time;
+    realtime     next_edge;
+    logic        ready_at_reset;
+    int          passed;
+    int          quiet      = 0;
+    int          opened     = 0;
+    int          fall_edges = 0;
+    string       point;
+
+    reached = 0;
+    wait_until_frame_ready(4000);
+    wait_core(2);
+    if (frame_ready !== 1'b1 || model.stream.size() != 0) begin
+      fail("bench fault: ingress not open or records owed before the start");
+      return;
+    end
+    stop_accounting();
+    model.mbist_phase       = MBIST_MOVING;
+    model.enables_unsettled = 1;
+    tap_instruction(IR_MBIST_START);
+    stopped_update(step);
+    update_time  = $realtime;
+    update_cycle = cycle;
+    next_edge    = update_time + period_ns * (1.0 - (real'(step) + 0.5) / real'(START_PHASES));
+
+    // Run-Test/Idle cycles, and rst_n with tck stopped
+    fork
+      repeat (idle_cycles) begin
+        tck_cycle(0, 0);
+      end
+      begin
+        repeat (edges) begin
+          @(posedge clk_core);
+          next_edge = $realtime + period_ns;
+        end
+        if (late) begin
+          #(next_edge - EARLY_EDGE_GAP - $realtime);
+        end else begin
+          #(EARLY_EDGE_GAP);
+        end
+        reset_time     = $realtime;
+        passed         = int'(cycle - update_cycle);
+        ready_at_reset = frame_ready;
+        core_reset_pulse(reset_cycles);
+      end
+    join
+    reached       = 1;
+    release_cycle = cycle;
+    point         = $sformatf("%0d Run-Test/Idle cycles, rst_n past %0d clk_core edges after the falling tck edge in Update-DR, just %s",
+                              idle_cycles, edges, late ? "before the next" : (edges == 0) ? "after the tck edge" : "after the last");
+    if (passed != edges) begin
+      fail($sformatf("bench fault: rst_n fell past %0d clk_core edges after the falling tck edge in Update-DR, expected %0d",
+                     passed, edges));
+    end
+    if (ready_at_reset !== 1'b1) begin
+      fail($sformatf("frame_ready low before the fourth clk_core edge after the falling tck edge in Update-DR, when rst_n fell (%s)",
+                     point));
+    end
+
+    // Two reads once tck runs again
+    wait_core(settle);
+    tck_free = 1'b1;
+    tap_instruction(IR_MBIST_STAT);
+    stat_scan(32, 0, status[0], capture_rise);
+    stat_scan(32, 0, status[1], capture_rise);
+    if (status[0] !== 32'd0 || status[1] !== 32'd0) begin
+      fail($sformatf("MBIST_STAT 0x%08h and 0x%08h after rst_n met a start not yet taken, expected 0x00000000 with REFUSED, RUNNING and DONE clear (%s)",
+                     status[0], status[1], point));
+    end
+
+    // No run once the sectors are on again
+    power_up();
+    while (frame_ready !== 1'b1 && quiet < EARLY_QUIET) begin
+      @(negedge clk_core);
+      quiet++;
+    end
+    opened = quiet;
+    while (frame_ready === 1'b1 && quiet < EARLY_QUIET) begin
+      @(negedge clk_core);
+      quiet++;
+    end
+    if (frame_ready !== 1'b1) begin
+      fail($sformatf("frame_ready low at clk_core cycle %0d of %0d with the sectors on again after rst_n met a start not yet taken (%s)",
+                     quiet, EARLY_QUIET, point));
+    end
+    stat_scan(32, 0, status[2], capture_rise);
+    if (status[2] !== 32'd0) begin
+      fail($sformatf("MBIST_STAT 0x%08h with the sectors on again after rst_n met a start not yet taken, expected 0x00000000 (%s, %0d clk_core cycles after the release)",
+                     status[2], point, cycle - release_cycle));
+    end
+
+    // The next start is taken
+    stop_accounting();
+    model.mbist_phase       = MBIST_MOVING;
+    model.enables_unsettled = 1;
+    tap_instruction(IR_MBIST_START);
+    stopped_update((step + 3) % START_PHASES);
+    if (frame_ready !== 1'b1) begin
+      fail($sformatf("frame_ready low at the falling tck edge in Update-DR of the start after rst_n met one not yet taken (%s)",
+                     point));
+    end
+    while (frame_ready !== 1'b0 && fall_edges < START_WATCH_EDGES) begin
+      @(posedge clk_core);
+      fall_edges++;
+      #(0.1);
+    end
+    if (frame_ready !== 1'b0) begin
+      fail($sformatf("frame_ready still high %0d clk_core edges after the falling tck edge in Update-DR of the start after rst_n met one not yet taken (%s)",
+                     fall_edges, point));
+    end else if (fall_edges > START_FALL_EDGES) begin
+      fail($sformatf("frame_ready fell at clk_core edge %0d after the falling tck edge in Update-DR of the start after rst_n met one not yet taken, bound %0d (%s)",
+                     fall_edges, START_FALL_EDGES, point));
+    end else begin
+      model.mbist_phase = MBIST_ACTIVE;
+    end
+    tck_free = 1'b1;
+    tap_instruction(IR_MBIST_STAT);
+    stat_scan(32, 0, running, capture_rise);
+    if (running !== 32'h0400_0000) begin
+      fail($sformatf("MBIST_STAT 0x%08h during the start after rst_n met one not yet taken, expected RUNNING alone (%s)",
+                     running, point));
+    end
+    core_reset_pulse(RST_N_REG_CYCLES);
+
+    note($sformatf("MBIST_STAT 0x%08h, 0x%08h and 0x%08h after rst_n met a start not yet taken: %s, %0.2f ns after the tck edge for %0d clk_reg cycles, reads from %0d cycles after, frame_ready high from cycle %0d of %0d with the sectors on; next start: frame_ready fell at edge %0d, MBIST_STAT 0x%08h",
+                   status[0], status[1], status[2], point, reset_time - update_time, reset_cycles, settle, opened,
+                   EARLY_QUIET, fall_edges, running));
+  endtask
+
+  task automatic test_tapresetstart();
+    bit reached;
+
+    tap_reset();
+    for (int row = 0; row < $size(RESET_STARTS); row++) begin
+      power_up();
+      reset_start_point(row, reached);
+      if (!reached) begin
+        return;
+      end
+      settle_after_core_reset();
+    end
+
+    // rst_n before the start is taken
+    for (int attempt = 0; attempt < EARLY_RESETS; attempt++) begin
+      power_up();
+      early_reset_point(attempt, reached);
+      if (!reached) begin
+        return;
+      end
+      settle_after_core_reset();
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Sectors enabled one frame apart
   // --------------------------------------------------------------------------
 
@@ -3295,18 +4252,23 @@
 
   task automatic run_test();
     case (test_name)
-      "workload":     test_workload();
-      "random":       test_random();
-      "frames":       test_frames();
-      "backpressure": test_backpressure();
-      "resets":       test_resets();
-      "power":        test_power();
-      "mbist":        test_mbist();
-      "mbistfault":   test_mbistfault();
-      "stagger":      test_stagger();
-      "darkgap":      test_darkgap();
-      "echorate":     test_echorate();
-      default:        fail($sformatf("unknown run %s", test_name));
+      "workload":      test_workload();
+      "random":        test_random();
+      "frames":        test_frames();
+      "backpressure":  test_backpressure();
+      "resets":        test_resets();
+      "power":         test_power();
+      "mbist":         test_mbist();
+      "mbistfault":    test_mbistfault();
+      "tappark":       test_tappark();
+      "tappoll":       test_tappoll();
+      "tapstart":      test_tapstart();
+      "tapresetread":  test_tapresetread();
+      "tapresetstart": test_tapresetstart();
+      "stagger":       test_stagger();
+      "darkgap":       test_darkgap();
+      "echorate":      test_echorate();
+      default:         fail($sformatf("unknown run %s", test_name));
     endcase
   endtask
 
