// ============================================================================
// corr_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module corr_tb;

  import corr_pkg::*;
  import corr_model_pkg::*;
  import corr_tb_pkg::*;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  localparam real REG_PERIOD_NS    = 40.0;
  localparam real TCK_PERIOD_NS    = 40.0;
  localparam int  REG_TIMEOUT      = 400;
  localparam int  RST_N_REG_CYCLES = 8;
  localparam int  RST_REG_CYCLES   = 4;
  localparam int  SECTOR_RESET     = 16;
  localparam int  DUMP_MIN         = 256;
  localparam int  ERROR_LIMIT      = 10;
  localparam int  STALL_REACH      = 8;
  localparam int  MARCH_CYCLES     = 10 * CODE_WORDS;
  localparam int  HELD_WAIT        = 40;
  localparam int  HELD_JUMP        = 20;
  localparam int  MBIST_JUMP       = 200;
  localparam int  MBIST_HOLD       = 2 * MARCH_CYCLES + 1000;
  localparam int  MBIST_QUIET      = 32;
  localparam int  RECORD_SETTLE    = 32;
  localparam int  PERIOD_FRAMES    = 12;

  typedef enum int {
    FRAME_WAIT,
    FRAME_COINCIDE,
    FRAME_HELD,
    FRAME_PERIODIC,
    FRAME_FORCE
  } frame_mode_t;

  typedef enum int {
    ECHO_ALWAYS,
    ECHO_RANDOM,
    ECHO_STALLED
  } echo_mode_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                   clk_core    = 1'b0;
  logic                   rst_n       = 1'b1;
  logic                   clk_reg     = 1'b0;
  logic                   rst_reg_n   = 1'b1;
  logic                   tck         = 1'b0;
  logic                   trst_n      = 1'b1;
  logic                   cor_pwr_req;
  logic                   cor_pwr_ack = 1'b0;

  logic [31:0]            ph_data  [SECTORS] = '{default: 32'd0};
  logic                   ph_valid [SECTORS] = '{default: 1'b0};
  logic                   ph_ready [SECTORS];
  logic                   frame_start = 1'b0;
  logic                   frame_ready;

  logic [63:0]            echo_data;
  logic                   echo_valid;
  logic                   echo_ready  = 1'b0;

  logic                   reg_req     = 1'b0;
  logic                   reg_we      = 1'b0;
  logic [15:0]            reg_addr    = '0;
  logic [31:0]            reg_wdata   = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;

  logic                   tms         = 1'b1;
  logic                   tdi         = 1'b0;
  logic                   tdo;
  logic                   scan_en     = 1'b0;
  logic                   test_mode   = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in     = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  corr_top dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .cor_pwr_req (cor_pwr_req),
    .cor_pwr_ack (cor_pwr_ack),
    .ph0_data    (ph_data[0]),
    .ph0_valid   (ph_valid[0]),
    .ph0_ready   (ph_ready[0]),
    .ph1_data    (ph_data[1]),
    .ph1_valid   (ph_valid[1]),
    .ph1_ready   (ph_ready[1]),
    .ph2_data    (ph_data[2]),
    .ph2_valid   (ph_valid[2]),
    .ph2_ready   (ph_ready[2]),
    .ph3_data    (ph_data[3]),
    .ph3_valid   (ph_valid[3]),
    .ph3_ready   (ph_ready[3]),
    .frame_start (frame_start),
    .frame_ready (frame_ready),
    .echo_data   (echo_data),
    .echo_valid  (echo_valid),
    .echo_ready  (echo_ready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  corr_model    model;
  corr_traffic  traffic;
  corr_random   random;
  corr_code     image     [SECTORS];
  corr_feed     feed      [SECTORS];
  corr_feed     next_feed [SECTORS];

  bit           bench_ready        = 1'b0;
  string        test_name;
  int unsigned  seed               = 1;
  real          period_ns          = 6.666;
  int           error_count        = 0;
  longint       cycle              = 0;

  // Event drivers
  bit           offering  [SECTORS] = '{default: 1'b0};
  bit           took      [SECTORS] = '{default: 1'b0};
  logic [31:0]  last_word [SECTORS] = '{default: 32'd0};

  // Frame start driver
  bit           frame_request      = 1'b0;
  frame_mode_t  frame_mode         = FRAME_WAIT;
  bit           frame_accepted     = 1'b0;
  bit           frame_load         = 1'b0;
  int           frame_results      = 0;
  longint       frame_start_cycle  = -10;
  int           held_sector        = 0;
  int           held_wait          = 0;
  int           held_hits [SECTORS] = '{default: 0};
  int           frame_period       = 0;
  bit           frame_late         = 1'b0;

  // Echo sink
  echo_mode_t   echo_mode          = ECHO_ALWAYS;
  int           echo_percent       = 100;
  bit           echo_held          = 1'b0;
  logic [63:0]  echo_held_data     = 64'd0;
  longint       last_record_cycle  = 0;
  bit           record_log         = 1'b0;
  longint       record_cycle [$];

  // Power controller
  int           ack_delay_min      = 60;
  int           ack_delay_max      = 400;
  longint       ack_high_cycles    = 0;
  realtime      ack_fall_time      = 0.0;

  // Throughput accounting per sector
  bit           await_dump    [SECTORS] = '{default: 1'b0};
  int           low_run       [SECTORS] = '{default: 0};
  bit           measuring     [SECTORS] = '{default: 1'b0};
  int           open_cycles   [SECTORS] = '{default: 0};
  int           open_photons  [SECTORS] = '{default: 0};
  int           open_lost     [SECTORS] = '{default: 0};
  int           open_drops    [SECTORS] = '{default: 0};
  bit           ready_before  [SECTORS] = '{default: 1'b0};
  longint       taken_count   [SECTORS] = '{default: 0};
  longint       stall_event   [SECTORS] = '{default: 0};
  int           frame_photons [SECTORS] = '{default: 0};

  // Throughput totals
  longint       total_open_cycles  = 0;
  longint       total_open_photons = 0;
  longint       whole_photons      = 0;
  longint       whole_cycles       = 0;
  longint       whole_start_cycle  = 0;
  bit           measure_whole      = 1'b0;
  int           frames_measured    = 0;
  int           lost_cycles_seen   = 0;
  int           extra_cycles_seen  = 0;
  int           drops_seen         = 0;
  int           longest_dump       = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.666;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The slow clocks start out of phase with the core clock and each other
  initial begin
    #3.1;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  initial begin
    #11.7;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    $display("[%0.1f ns] cycle %0d: ERROR %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (model.stream.size() != 0) begin
      fail($sformatf("%0d records never streamed", model.stream.size()));
    end
    if (error_count != 0) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // A hung run ends here with an error
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 4000.0;
    end
    #(limit_us * 1000.0);
    $display("watchdog: run %s still going after %0.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Power controller
  // ==========================================================================

  // The acknowledge follows the request after a delay, in both directions.
  initial begin
    wait (bench_ready);
    forever begin
      @(cor_pwr_req);
      #(random.range(ack_delay_min, ack_delay_max) * 1.0);
      cor_pwr_ack = cor_pwr_req;
      if (!cor_pwr_ack) begin
        ack_fall_time = $realtime;
      end
    end
  end

  // The request may rise only once the acknowledge has been low long enough
  // for the sequencer to have seen it. A gate-level run from a random state
  // can start with the request high, which the power-up reset then clears,
  // so rises before the first reset are not judged.
  bit first_reset_seen = 1'b0;
  always @(negedge rst_n) begin
    first_reset_seen = 1'b1;
  end

  always @(posedge cor_pwr_req) begin
    if (!first_reset_seen) begin
    end else if (cor_pwr_ack !== 1'b0) begin
      fail("cor_pwr_req rose while cor_pwr_ack was still high");
    end else if ($realtime - ack_fall_time < 2.0 * period_ns) begin
      fail("cor_pwr_req rose before a synchronized cor_pwr_ack could be low");
    end
  end

  // ==========================================================================
  // Core monitor
  // ==========================================================================

  realtime      core_edge_time     = 0.0;
  int           core_reset_edges   = 0;
  bit           core_reset_passed  = 1'b0;

  always @(posedge clk_core) begin : core_monitor
    cycle++;
    core_edge_time = $realtime;

    if (cor_pwr_ack === 1'b1) begin
      ack_high_cycles++;
    end else begin
      ack_high_cycles = 0;
    end

    // Outputs known and quiet in reset. At power-up a derived reset that
    // starts at its asserted value has no edge, so in a two-state run from a
    // random state its flops clear only at the first clock edge. The
    // power-up reset is checked from its second edge, every later one from
    // its first.
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
    end else begin
      core_reset_edges  = 0;
      core_reset_passed = 1'b1;
    end
    if (rst_n !== 1'b1 && (core_reset_passed || core_reset_edges > 1)) begin
      foreach (ph_ready[number]) begin
        if (ph_ready[number] !== 1'b0) begin
          fail($sformatf("ph%0d_ready high while rst_n is low", number));
        end
      end
      if (frame_ready !== 1'b0) begin
        fail("frame_ready high while rst_n is low");
      end
      if (echo_valid !== 1'b0) begin
        fail("echo_valid high while rst_n is low");
      end
      if (cor_pwr_req !== 1'b0 && test_mode !== 1'b1) begin
        fail("cor_pwr_req high while rst_n is low");
      end
    end

    // An always-on gate holds the request high in test mode
    if (test_mode === 1'b1 && cor_pwr_req !== 1'b1) begin
      fail("cor_pwr_req low in test mode");
    end
    if (rst_n !== 1'b1) begin
      echo_held = 0;
      foreach (took[number]) begin
        took[number] = 0;
      end
    end else begin
      check_known();
      check_ingress();
      take_events();
      take_frame_start();
      take_record();
      model.frame_ready = frame_ready;
    end
  end

  function automatic void check_known();
    foreach (ph_ready[number]) begin
      if ($isunknown(ph_ready[number])) begin
        fail($sformatf("ph%0d_ready unknown", number));
      end
    end
    if ($isunknown({frame_ready, echo_valid, cor_pwr_req})) begin
      fail("a control output is unknown");
    end
    if (echo_valid === 1'b1 && $isunknown(echo_data)) begin
      fail("echo_data unknown while valid");
    end
  endfunction

  // Ingress closed while parked, in MBIST or without a settled supply
  function automatic void check_ingress();
    foreach (ph_ready[number]) begin
      if (ph_ready[number] === 1'b1) begin
        if (cor_pwr_req !== 1'b1 || ack_high_cycles <= SECTOR_RESET) begin
          fail($sformatf("ph%0d_ready high without a settled supply", number));
        end
        if (model.power_phase == POWER_OFF) begin
          fail($sformatf("ph%0d_ready high while the sectors are off", number));
        end
        if (model.mbist_phase == MBIST_ACTIVE) begin
          fail($sformatf("ph%0d_ready high during MBIST", number));
        end
        if (frame_start_cycle == cycle - 1) begin
          fail($sformatf("ph%0d_ready high at the edge after a frame start", number));
        end
      end
    end
    if (frame_ready === 1'b1) begin
      if (model.power_phase == POWER_OFF) begin
        fail("frame_ready high while the sectors are off");
      end
      if (model.mbist_phase == MBIST_ACTIVE) begin
        fail("frame_ready high during MBIST");
      end
      if (frame_start_cycle == cycle - 1) begin
        fail("frame_ready high at the edge after an accepted frame start");
      end
    end
  endfunction

  function automatic void take_events();
    foreach (ph_valid[number]) begin
      bit accepted;
      accepted = ph_valid[number] === 1'b1 && ph_ready[number] === 1'b1;
      took[number] = accepted;
      if (accepted) begin
        int joined;
        joined = model.take_event(number, ph_data[number]);
        if (joined < 0) begin
          fail($sformatf("sector %0d accepted an event while it may not", number));
        end
        if (model.sector[number].window.used_unknown) begin
          fail($sformatf("bench fault: sector %0d decoded with code words never loaded", number));
          model.sector[number].window.used_unknown = 0;
        end
        if (!ph_data[number][EV_FLAG_TIMING] && model.sector[number].open) begin
          frame_photons[number]++;
        end
        taken_count[number]++;
        if (joined > 1) begin
          stall_event[number] = taken_count[number];
        end
      end
      account_cycle(number, accepted);
    end
  endfunction

  // Open-frame cycles start after the dump, at the first edge with ready high.
  // A ready drop there must follow an event that joined several emissions and
  // is still among the last few taken, since only such an event holds the head.
  function automatic void account_cycle(int number, bit accepted);
    if (await_dump[number]) begin
      if (ph_ready[number] !== 1'b1) begin
        low_run[number]++;
      end else if (low_run[number] >= DUMP_MIN) begin
        await_dump[number] = 0;
        measuring[number]  = 1;
        if (low_run[number] > longest_dump) begin
          longest_dump = low_run[number];
        end
      end else begin
        low_run[number] = 0;
      end
    end
    if (measuring[number]) begin
      open_cycles[number]++;
      if (accepted && !ph_data[number][EV_FLAG_TIMING]) begin
        open_photons[number]++;
      end
      if (ph_valid[number] === 1'b1 && !accepted) begin
        open_lost[number]++;
        if (ready_before[number]) begin
          open_drops[number]++;
          if (taken_count[number] - stall_event[number] > STALL_REACH) begin
            fail($sformatf("ph%0d_ready fell at full flood with no stall ahead of it", number));
          end
        end
      end
    end
    ready_before[number] = ph_ready[number] === 1'b1;
  endfunction

  function automatic void take_frame_start();
    if (frame_start !== 1'b1) begin
      return;
    end
    if (frame_ready === 1'b1) begin
      close_accounting();
      model.frame_start();
      frame_start_cycle = cycle;
      frame_accepted    = 1;
      frame_load        = 1;
    end else begin
      model.frame_start_ignored();
      frame_accepted = 0;
    end
    frame_results++;
  endfunction

  // Lost cycles may come only from events that join more than one emission,
  // since the receive buffer restarts without a gap
  function automatic void close_accounting();
    bit all_open = 1;
    int photons  = 0;
    foreach (measuring[number]) begin
      if (measuring[number]) begin
        lost_cycles_seen  += open_lost[number];
        extra_cycles_seen += model.sector[number].extra_cycles;
        drops_seen        += open_drops[number];
        if (open_lost[number] > model.sector[number].extra_cycles) begin
          fail($sformatf("sector %0d lost %0d cycles in a frame with %0d stall cycles",
                         number, open_lost[number], model.sector[number].extra_cycles));
        end
        if (model.sector[number].open) begin
          total_open_cycles  += open_cycles[number];
          total_open_photons += open_photons[number];
        end
      end
      if (!model.sector[number].open) begin
        all_open = 0;
      end
      photons += frame_photons[number];
    end
    if (measure_whole && all_open && whole_start_cycle > 0) begin
      whole_cycles  += cycle - whole_start_cycle;
      whole_photons += photons;
      frames_measured++;
    end
    whole_start_cycle = cycle;
    restart_accounting(1);
  endfunction

  function automatic void restart_accounting(bit after_frame_start);
    foreach (measuring[number]) begin
      measuring[number]     = 0;
      await_dump[number]    = after_frame_start;
      low_run[number]       = 0;
      open_cycles[number]   = 0;
      open_photons[number]  = 0;
      open_lost[number]     = 0;
      open_drops[number]    = 0;
      frame_photons[number] = 0;
    end
  endfunction

  // Parking, MBIST and resets close ingress outside any frame start
  function automatic void stop_accounting();
    restart_accounting(0);
    whole_start_cycle = 0;
  endfunction

  // Records in stream order; valid and data hold until taken
  function automatic void take_record();
    logic [63:0] expected;
    if (echo_held) begin
      if (echo_valid !== 1'b1) begin
        fail("echo_valid fell before the record was taken");
      end else if (echo_data !== echo_held_data) begin
        fail("echo_data changed before the record was taken");
      end
    end
    echo_held      = echo_valid === 1'b1 && echo_ready !== 1'b1;
    echo_held_data = echo_data;
    if (echo_valid === 1'b1 && echo_ready === 1'b1) begin
      last_record_cycle = cycle;
      if (record_log) begin
        record_cycle.push_back(cycle);
      end
      if (model.stream.size() == 0) begin
        fail($sformatf("unexpected record %s", record_text(echo_data)));
      end else if (!model.take_record(echo_data, expected)) begin
        fail($sformatf("record %s, expected %s", record_text(echo_data), record_text(expected)));
      end
    end
  endfunction

  // ==========================================================================
  // Drivers on the falling core edge
  // ==========================================================================

  always @(negedge clk_core) begin : core_drivers
    consume_events();
    drive_frame_start();
    offer_events();
    drive_echo_ready();
  end

  // The front end drops its queue but keeps offering the event at its port
  function automatic void flush_feeds();
    foreach (feed[number]) begin
      while (feed[number].size() > (offering[number] ? 1 : 0)) begin
        void'(feed[number].word.pop_back());
        void'(feed[number].gap.pop_back());
      end
    end
  endfunction

  function automatic bit feeds_idle();
    foreach (feed[number]) begin
      if (feed[number].size() != 0 || offering[number]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Every sector offers its last event, with ready high, at the coming edge
  function automatic bit last_events_ready();
    foreach (feed[number]) begin
      if (feed[number].size() != 1 || feed[number].gap[0] != 0 || ph_ready[number] !== 1'b1) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void drive_frame_start();
    bit go;
    frame_start = 1'b0;
    if (frame_load) begin
      foreach (feed[number]) begin
        feed[number].append(next_feed[number]);
        next_feed[number].clear();
        last_word[number] = '0;
      end
      frame_load = 0;
    end
    if (!frame_request || rst_n !== 1'b1) begin
      return;
    end
    case (frame_mode)
      FRAME_WAIT:     go = feeds_idle() && frame_ready === 1'b1;
      FRAME_COINCIDE: go = last_events_ready() && frame_ready === 1'b1;
      FRAME_HELD:     go = held_frame_start();
      FRAME_PERIODIC: go = periodic_frame_start();
      default:        go = 1;
    endcase
    if (go) begin
      frame_start   = 1'b1;
      frame_request = 0;
    end
  endfunction

  // The chosen port is closed with its last event still queued in the top,
  // so the marker joins that event while the sector holds its ready low.
  // A frame start goes out anyway once the wait runs out.
  function automatic bit held_frame_start();
    if (!feeds_idle() || frame_ready !== 1'b1) begin
      held_wait = 0;
      return 0;
    end
    if (ph_ready[held_sector] === 1'b0) begin
      held_hits[held_sector]++;
      return 1;
    end
    held_wait++;
    return held_wait > HELD_WAIT;
  endfunction

  // The start goes out frame_period cycles after the last one. If
  // frame_ready is low then, the start is noted as late and waits for it.
  function automatic bit periodic_frame_start();
    if (cycle - frame_start_cycle < frame_period - 1) begin
      return 0;
    end
    if (frame_ready !== 1'b1) begin
      frame_late = 1;
      return 0;
    end
    return 1;
  endfunction

  function automatic void consume_events();
    foreach (feed[number]) begin
      if (took[number]) begin
        last_word[number] = feed[number].word[0];
        feed[number].pop();
        offering[number] = 0;
        took[number]     = 0;
      end

      // While a frame start waits for the last events, a sector that is done
      // goes on offering photons at its last timestamp, so valid never falls.
      if (frame_request && frame_mode == FRAME_COINCIDE && !frame_load && feed[number].size() == 0) begin
        logic [31:0] filler;
        filler                 = last_word[number];
        filler[31:24]          = 8'(random.below(PIXELS));
        filler[EV_FLAG_TIMING] = 1'b0;
        feed[number].push(filler, 0);
      end
    end
  endfunction

  function automatic void offer_events();
    foreach (feed[number]) begin
      if (!offering[number] && feed[number].size() > 0) begin
        if (feed[number].gap[0] > 0) begin
          feed[number].gap[0]--;
        end else begin
          offering[number] = 1;
        end
      end
      ph_valid[number] = offering[number];
      ph_data[number]  = offering[number] ? feed[number].word[0] : random.next();
      if (offering[number] && $isunknown(ph_data[number])) begin
        fail($sformatf("bench fault: unknown event offered on sector %0d", number));
      end
    end
  endfunction

  function automatic void drive_echo_ready();
    case (echo_mode)
      ECHO_ALWAYS: echo_ready = 1'b1;
      ECHO_RANDOM: echo_ready = random.chance(echo_percent);
      default:     echo_ready = 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  always @(negedge rst_n) begin
    model.core_reset();
    model.core_in_reset = 1;
    stop_accounting();
  end

  always @(posedge rst_n) begin
    model.core_in_reset = 0;
  end

  // A master in the register reset domain drops its request at once
  always @(negedge rst_reg_n) begin
    reg_req = 1'b0;
  end

  // Each pulse lasts at least its minimum length and ends on its own clock
  task automatic core_reset_pulse(input int reg_cycles);
    rst_n = 1'b0;
    #(reg_cycles * REG_PERIOD_NS);
    @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit          transfer_aborted = 1'b0;
  int          transfer_cycles  = 0;
  int          transfer_worst   = 0;

  function automatic bit same_bits(logic [31:0] seen, logic [31:0] expected, logic [31:0] dont_care);
    return ((seen ^ expected) & ~dont_care) == 32'd0;
  endfunction

  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    logic [31:0] expect_early;
    logic [31:0] ignore_early;
    logic [31:0] expect_late;
    logic [31:0] ignore_late;
    logic [31:0] alternative;
    bit          has_alternative;
    bit          reset_at_start;
    bit          reset_seen;
    bit          answered;
    int          cycles;

    read_data        = '0;
    transfer_aborted = 0;
    @(negedge clk_reg);
    while (rst_reg_n !== 1'b1) begin
      @(negedge clk_reg);
    end

    // Request
    expect_early    = model.read_value(address, ignore_early);
    has_alternative = model.maybe_read(address, alternative);
    reset_at_start  = rst_n !== 1'b1;
    reset_seen      = reset_at_start;
    reg_we          = write;
    reg_addr        = address;
    reg_wdata       = data;
    reg_req         = 1'b1;

    // Acknowledge
    cycles   = 0;
    answered = 0;
    while (!answered) begin
      @(posedge clk_reg);
      cycles++;
      if (rst_n !== 1'b1) begin
        reset_seen = 1;
      end
      if (rst_reg_n !== 1'b1) begin
        transfer_aborted = 1;
        if (write) begin
          model.uncertain_write(address, data);
        end
        return;
      end
      if (reg_ack === 1'b1) begin
        answered = 1;
      end else if (cycles > REG_TIMEOUT) begin
        fail($sformatf("register request 0x%04h never answered", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data       = reg_rdata;
    expect_late     = model.read_value(address, ignore_late);
    transfer_cycles = cycles;
    if (!reset_seen && cycles > transfer_worst) begin
      transfer_worst = cycles;
    end

    // Release
    @(negedge clk_reg);
    reg_req = 1'b0;
    cycles  = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
      if (rst_reg_n !== 1'b1) begin
        transfer_aborted = 1;
        break;
      end
      if (cycles > REG_TIMEOUT) begin
        fail("reg_ack never fell");
        break;
      end
    end while (reg_ack !== 1'b0);

    // Score
    if (write) begin
      if (read_data !== 32'd0) begin
        fail($sformatf("write to 0x%04h answered with data 0x%08h", address, read_data));
      end
      if (!reset_seen) begin
        model.access(1, address, data);
      end
      return;
    end
    if (reset_at_start) begin
      if (read_data !== 32'd0) begin
        fail($sformatf("read of 0x%04h in core reset gave 0x%08h", address, read_data));
      end
      return;
    end
    if (same_bits(read_data, expect_early, ignore_early) || same_bits(read_data, expect_late, ignore_late)) begin
      model.settle_register(address, read_data);
    end else if (has_alternative && read_data === alternative) begin
      model.settle_register(address, read_data);
    end else if (!(reset_seen && read_data === 32'd0)) begin
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, read_data, expect_late, ~ignore_late));
    end
    if (!reset_seen) begin
      model.access(0, address, 0);
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_transfer(0, address, 0, data);
  endtask

  task automatic reg_check(input logic [15:0] address);
    logic [31:0] ignored;
    reg_transfer(0, address, 0, ignored);
  endtask

  // Register protocol: acknowledge only to a request, none in its own reset.
  // In test mode the port runs on clk_core, where the test mode phase
  // checks it.
  logic reg_ack_before = 1'b0;
  int   reg_reset_edges  = 0;
  bit   reg_reset_passed = 1'b0;
  always @(posedge clk_reg) begin
    if (rst_reg_n !== 1'b1) begin
      reg_reset_edges++;
    end else begin
      reg_reset_edges  = 0;
      reg_reset_passed = 1'b1;
    end
    if (test_mode === 1'b1) begin
    end else if (rst_reg_n !== 1'b1) begin
      if (reg_ack !== 1'b0 && (reg_reset_passed || reg_reset_edges > 1)) begin
        fail("reg_ack high while rst_reg_n is low");
      end
    end else if (reg_ack === 1'b1 && reg_ack_before !== 1'b1 && reg_req !== 1'b1) begin
      fail("reg_ack rose without a request");
    end else if ($isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end
    reg_ack_before = reg_ack;
  end

  // ==========================================================================
  // TAP
  // ==========================================================================

  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset();
    bit ignored;
    repeat (5) tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit ignored;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, instruction[index], captured[index]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // The register is captured at the tck edge that leaves Capture-DR
  longint tap_capture_cycle = 0;

  task automatic tap_dr(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    bit ignored;
    data_out = '0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    tap_capture_cycle = cycle;
    for (int index = 0; index < width; index++) begin
      tap_step(index == width - 1, data_in[index], data_out[index]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b", captured));
    end
  endtask

  task automatic check_idcode();
    logic [63:0] value;
    tap_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE 0x%08h, expected 0x%08h", value[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic check_bypass(input logic [3:0] instruction);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = {random.next(), random.next()};
    tap_instruction(instruction);
    tap_dr(17, pattern, value);
    if (value[0] !== 1'b0 || value[16:1] !== pattern[15:0]) begin
      fail($sformatf("BYPASS under %b shifted 0x%05h from 0x%04h", instruction, value[16:0], pattern[15:0]));
    end
  endtask

  task automatic mbist_status(output logic [31:0] status);
    logic [63:0] value;
    tap_instruction(IR_MBIST_STAT);
    tap_dr(32, 64'd0, value);
    status = value[31:0];
    if (status[31:27] !== 5'd0) begin
      fail($sformatf("MBIST status 0x%08h has bits above 26", status));
    end
  endtask

  task automatic mbist_request();
    tap_instruction(IR_MBIST_START);
    mbist_update();
  endtask

  // Update-DR with 1, with MBIST_START already selected
  task automatic mbist_update();
    logic [63:0] ignored;
    tap_dr(1, 64'd1, ignored);
  endtask

  // No run may have started since the last core reset
  task automatic check_no_mbist(input string when);
    logic [31:0] status;
    wait_core(200);
    mbist_status(status);
    if (status[MBIST_RUNNING] || status[MBIST_DONE]) begin
      fail($sformatf("MBIST started %s (status 0x%08h)", when, status));
    end
    reg_check(ADDR_STATUS);
  endtask

  // Update-DR with ones under every other instruction
  task automatic tap_update_others();
    logic [3:0]  others [4] = '{IR_BYPASS, IR_IDCODE, IR_MBIST_STAT, 4'b0110};
    logic [63:0] ignored;
    foreach (others[index]) begin
      tap_instruction(others[index]);
      tap_dr(32, '1, ignored);
    end
    check_no_mbist("by an Update-DR under another instruction");
  endtask

  // trst_n falls 0.1 ns after the tck edge that raises the start request,
  // before clk_core can sample it. An edge inside that gap would let the
  // request through legally, so it is reported as a fault of the bench.
  task automatic tap_reset_race();
    logic [63:0] ignored;
    realtime     raised;
    bit          step;
    tap_instruction(IR_MBIST_START);
    tap_dr(1, 64'd1, ignored);
    @(posedge tck);
    raised = $realtime;
    #0.1;
    trst_n = 1'b0;
    if (core_edge_time >= raised) begin
      fail("bench fault: clk_core sampled the start request before trst_n fell");
    end
    #(TCK_PERIOD_NS);
    @(negedge tck);
    trst_n = 1'b1;
    tap_step(0, 0, step);
    check_no_mbist("from a request cut by trst_n");
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_until_frame_ready(input int limit);
    int cycles = 0;
    while (frame_ready !== 1'b1) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail("frame_ready never rose");
        return;
      end
    end
  endtask

  task automatic wait_feeds_empty(input int limit);
    int cycles = 0;
    while (!feeds_idle()) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail("events never accepted");
        return;
      end
    end
  endtask

  task automatic wait_stream_empty(input int limit);
    int cycles = 0;
    while (model.stream.size() != 0) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0d records still owed", model.stream.size()));
        return;
      end
    end
  endtask

  // Sectors settled on or off, as STATUS shows it
  task automatic wait_power(input bit on, input bit code_lost);
    logic [31:0] status;
    int          polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (on && status[STATUS_SECTORS_ON] && !status[STATUS_SEQ_BUSY] && status[STATUS_CLEAR_LSB +: 4] == 4'hF) begin
        break;
      end
      if (!on && !status[STATUS_SECTORS_ON] && !status[STATUS_SEQ_BUSY] && cor_pwr_ack === 1'b0) begin
        break;
      end
      polls++;
      if (polls > 200) begin
        fail($sformatf("sectors never settled %s (STATUS 0x%02h)", on ? "on" : "off", status[7:0]));
        return;
      end
    end
    model.sector_resets(code_lost);
    if (on) begin
      model.clear_done  = 4'hF;
      model.power_phase = POWER_ON;
    end else begin
      model.power_phase = POWER_OFF;
    end
    model.enables_unsettled = 0;
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CONTROL);
  endtask

  task automatic power_up();
    model.power_phase       = POWER_MOVING;
    model.enables_unsettled = 1;
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    wait_power(1, 1);
  endtask

  task automatic power_down();
    stop_accounting();
    model.power_phase       = POWER_MOVING;
    model.enables_unsettled = 1;
    reg_write(ADDR_CONTROL, 32'h0000_0000);
    wait_power(0, 1);
  endtask

  // After rst_n the sequencer waits for the acknowledge to fall
  task automatic settle_after_core_reset();
    int cycles = 0;
    while (cor_pwr_ack !== 1'b0) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 100000) begin
        fail("cor_pwr_ack never fell after rst_n");
        return;
      end
    end
    model.power_phase = POWER_MOVING;
    wait_power(0, 1);
  endtask

  task automatic load_codes(input bit [3:0] mask);
    foreach (image[number]) begin
      if (!mask[number]) begin
        continue;
      end
      for (int word = 0; word < CODE_WORDS; word++) begin
        reg_write(ADDR_CODE + 16'(256 * number + word), image[number].read_word(word));
      end
    end
  endtask

  task automatic configure(input int offset, input int step, input int limit, input int threshold);
    reg_write(ADDR_WIN_OFFSET, offset);
    reg_write(ADDR_WIN_STEP, step);
    reg_write(ADDR_WIN_LIMIT, limit);
    reg_write(ADDR_THRESHOLD, threshold);
  endtask

  // Enables change only between dumps, so the model sees them where the design does
  task automatic enable_sectors(input bit [3:0] mask);
    wait_until_frame_ready(200000);
    reg_write(ADDR_CONTROL, {27'd0, 1'b1, mask});
  endtask

  task automatic prepare_frame(input corr_style style [SECTORS]);
    foreach (next_feed[number]) begin
      next_feed[number].clear();
      traffic.frame(model.sector[number].code, model.win_offset, style[number], next_feed[number]);
    end
  endtask

  task automatic same_style(input corr_style style, output corr_style styles [SECTORS]);
    foreach (styles[number]) begin
      styles[number] = style.copy();
    end
  endtask

  // Returns whether the pulse was accepted
  task automatic pulse_frame_start(input frame_mode_t mode, input int limit, output bit accepted);
    int results_before = frame_results;
    int cycles = 0;
    frame_mode    = mode;
    held_wait     = 0;
    frame_request = 1;
    while (frame_results == results_before) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail("frame start never issued");
        frame_request = 0;
        accepted      = 0;
        return;
      end
    end
    accepted = frame_accepted;
  endtask

  task automatic next_frame(input frame_mode_t mode, input corr_style style [SECTORS]);
    bit accepted;
    prepare_frame(style);
    pulse_frame_start(mode, 400000, accepted);
    if (!accepted) begin
      fail("frame start not accepted");
    end
  endtask

  task automatic run_frames(input int count, input frame_mode_t mode, input corr_style style [SECTORS]);
    for (int index = 0; index < count; index++) begin
      next_frame(mode, style);
    end
  endtask

  // Closes the frame in flight with an empty one
  task automatic close_frame();
    bit accepted;
    foreach (next_feed[number]) begin
      next_feed[number].clear();
    end
    pulse_frame_start(FRAME_WAIT, 400000, accepted);
    if (!accepted) begin
      fail("closing frame start not accepted");
    end
  endtask

  task automatic drain(input int limit);
    wait_feeds_empty(limit);
    wait_until_frame_ready(limit);
    wait_stream_empty(limit);
  endtask

  // Sectors on, codes loaded, window set, all enabled
  task automatic bring_up(input bit [3:0] mask);
    power_up();
    load_codes(4'hF);
    configure(40, 40, 200, 3);
    enable_sectors(mask);
  endtask

  function automatic void make_codes();
    image[0].fill(random, 24, 64);
    image[1].fill(random, 3, 12);
    image[2].fill(random, 60, 300);
    image[3].fill(random, 16, 400);
  endfunction

  // The resets fall after time 0, so that every asynchronous reset sees an edge
  task automatic start_up();
    #1.0;
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    trst_n    = 1'b0;
    repeat (RST_N_REG_CYCLES + 1) @(posedge clk_reg);
    @(negedge clk_core);
    rst_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    model.power_phase = POWER_OFF;
  endtask

  // Open cycles are summed over the sectors, so four sectors taking a photon
  // in every open cycle give 4000.
  function automatic void print_throughput();
    real rate_open;
    real rate_whole;
    rate_open  = (total_open_cycles == 0) ? 0.0 : 4000.0 * real'(total_open_photons) / real'(total_open_cycles);
    rate_whole = (whole_cycles == 0) ? 0.0 : 1000.0 * real'(whole_photons) / real'(whole_cycles);
    $display("FIGURE photons_per_kcycle %0.1f", rate_open);
    $display("FIGURE photons_per_kcycle_whole %0.1f", rate_whole);
    $display("FIGURE cycles %0d", cycle);
    $display("dump: ready low for at most %0d cycles after a frame start", longest_dump);
    $display("throughput: %0d photons in %0d open sector cycles, %0d frames; lost %0d cycles against %0d stalls",
             total_open_photons, total_open_cycles, frames_measured, lost_cycles_seen, extra_cycles_seen);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Shared styles
  // --------------------------------------------------------------------------

  function automatic corr_style flood_style(input int events);
    corr_style style = new();
    style.events         = events;
    style.signal_percent = 30;
    style.lit_pixels     = 16;
    return style;
  endfunction

  function automatic corr_style random_style();
    corr_style style = new();
    style.events         = random.range(200, 900);
    style.gap_percent    = 25;
    style.gap_max        = 6;
    style.jump_percent   = 2;
    style.burst_percent  = 3;
    style.timing_percent = 10;
    style.signal_percent = random.range(20, 60);
    style.lit_pixels     = random.range(4, 20);
    return style;
  endfunction

  task automatic check_registers();
    reg_check(ADDR_ID);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ERRORS);
    reg_check(ADDR_WIN_OFFSET);
    reg_check(ADDR_WIN_STEP);
    reg_check(ADDR_WIN_LIMIT);
    reg_check(ADDR_THRESHOLD);
    reg_check(ADDR_FRAME_COUNT);
    reg_check(16'h0009);
    reg_check(16'h0FFF);
    reg_check(16'h1400);
    reg_check(16'h2800);
  endtask

  // Records of a few pixels read back through the register port
  task automatic check_echo_reads(input int count);
    for (int index = 0; index < count; index++) begin
      int entry = random.range(0, ALL_PIXELS - 1);
      reg_check(ADDR_ECHO + 16'(2 * entry));
      reg_check(ADDR_ECHO + 16'(2 * entry + 1));
    end
  endtask

  task automatic clear_errors();
    reg_check(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 32'h0000_0007);
    reg_check(ADDR_ERRORS);
  endtask

  // --------------------------------------------------------------------------
  // Full flood on every sector
  // --------------------------------------------------------------------------

  task automatic test_workload();
    corr_style styles [SECTORS];
    bit        accepted;
    int        frames = 8;
    int        events = 3000;
    realtime   flood_start;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("events=%d", events));
    same_style(flood_style(events), styles);

    bring_up(4'hF);
    measure_whole = 1;
    next_frame(FRAME_WAIT, styles);
    flood_start = $realtime;
    run_frames(frames - 1, FRAME_COINCIDE, styles);
    foreach (next_feed[number]) begin
      next_feed[number].clear();
    end
    pulse_frame_start(FRAME_COINCIDE, 400000, accepted);
    if (!accepted) begin
      fail("last frame start not accepted");
    end
    measure_whole = 0;

    // Window of the flood, for the power analysis
    $display("FIGURE flood_start_ns %0d", longint'(flood_start));
    $display("FIGURE flood_end_ns %0d", longint'($realtime));
    drain(200000);
    check_registers();
    check_echo_reads(4);
    print_throughput();
    if (lost_cycles_seen != 0) begin
      fail($sformatf("full flood lost %0d cycles", lost_cycles_seen));
    end
  endtask

  // --------------------------------------------------------------------------
  // Random traffic, backpressure, bursts and double emissions
  // --------------------------------------------------------------------------

  task automatic test_random();
    corr_style styles [SECTORS];
    bit        traffic_done = 0;
    int        frames = 6;

    echo_mode    = ECHO_RANDOM;
    echo_percent = random.range(30, 80);
    power_up();
    load_codes(4'hF);
    configure(random.range(0, 60), random.range(1, 80), random.range(100, 400), random.range(2, 6));
    enable_sectors(4'hF);

    fork
      begin
        for (int index = 0; index < frames; index++) begin
          foreach (styles[number]) begin
            styles[number] = random_style();
          end
          next_frame(random.chance(50) ? FRAME_COINCIDE : FRAME_WAIT, styles);
        end
        close_frame();
        traffic_done = 1;
      end
      begin
        // Register traffic, and code words rewritten while the rebuild reads them
        while (!traffic_done) begin
          int number = random.range(0, SECTORS - 1);
          int word   = random.range(0, 15);
          case (random.range(0, 5))
            0: reg_check(ADDR_CODE + 16'(256 * number + word));
            1: reg_write(ADDR_CODE + 16'(256 * number + word), image[number].read_word(word));
            2: reg_check(ADDR_FRAME_COUNT);
            3: reg_check(ADDR_WIN_OFFSET);
            4: reg_check(ADDR_ECHO + 16'(random.range(0, 2 * ALL_PIXELS - 1)));
            default: reg_check(ADDR_STATUS);
          endcase
        end
      end
    join
    drain(400000);
    check_registers();
    check_echo_reads(8);
  endtask

  // --------------------------------------------------------------------------
  // Frame starts under full flood
  // --------------------------------------------------------------------------

  task automatic test_frames();
    corr_style styles [SECTORS];
    corr_style stall;
    corr_style tail;
    corr_style head;
    int        pixel;
    int        bin;

    bring_up(4'hF);

    // Frame starts at the edge of the last events
    same_style(flood_style(400), styles);
    run_frames(4, FRAME_COINCIDE, styles);

    // Stalls and restarts: after each one, one event a cycle again
    stall = flood_style(800);
    stall.jump_percent = 2;
    same_style(stall, styles);
    run_frames(3, FRAME_COINCIDE, styles);
    if (extra_cycles_seen == 0) begin
      fail("no multi-emission stall was exercised");
    end

    // Last photons of a frame and first of the next on one pixel and bin
    for (int index = 0; index < 3; index++) begin
      pixel = random.range(0, PIXELS - 1);
      bin   = random.range(0, BINS - 1);
      tail  = flood_style(300);
      tail.tail_pixel = pixel;
      tail.tail_bin   = bin;
      tail.tail_count = 4;
      same_style(tail, styles);
      next_frame(FRAME_COINCIDE, styles);
      head  = flood_style(300);
      head.head_pixel = pixel;
      head.head_bin   = bin;
      head.head_count = 4;
      same_style(head, styles);
      next_frame(FRAME_COINCIDE, styles);
    end

    // Multi-emission stall in the last cycles before the frame start
    for (int index = 0; index < 3; index++) begin
      tail = flood_style(300);
      tail.tail_jump  = 3;
      tail.tail_pixel = random.range(0, PIXELS - 1);
      tail.tail_bin   = random.range(0, BINS - 1);
      tail.tail_count = 3;
      same_style(tail, styles);
      next_frame(FRAME_COINCIDE, styles);
    end

    // Counts that saturate, then more photons on the same bins
    tail = flood_style(300);
    tail.tail_pixel = random.range(0, PIXELS - 1);
    tail.tail_bin   = random.range(0, BINS - 1);
    tail.tail_count = 320;
    same_style(tail, styles);
    next_frame(FRAME_COINCIDE, styles);

    same_style(flood_style(200), styles);
    next_frame(FRAME_COINCIDE, styles);
    held_frames();
    close_frame();
    drain(200000);
    check_registers();
    $display("stalls: %0d cycles lost at the ports, %0d extra emission cycles, %0d ready drops",
             lost_cycles_seen, extra_cycles_seen, drops_seen);
  endtask

  // One sector at a time: a long stall at the end of its frame closes the
  // port on a queued event, and the frame start comes while it waits. The
  // tail length that just fills the receive buffer is not known, so a range
  // of lengths is tried.
  task automatic held_frames();
    corr_style style;
    bit        accepted;
    int        target = -1;
    for (int number = 0; number < SECTORS; number++) begin
      for (int tail = 3; tail <= 10; tail++) begin
        style            = flood_style(2200);
        style.tail_jump  = HELD_JUMP;
        style.tail_pixel = random.range(0, PIXELS - 1);
        style.tail_bin   = random.range(0, BINS - 1);
        style.tail_count = tail;
        foreach (next_feed[other]) begin
          next_feed[other].clear();
        end
        traffic.frame(model.sector[number].code, model.win_offset, style, next_feed[number]);
        held_sector = (target < 0) ? 0 : target;
        pulse_frame_start((target < 0) ? FRAME_WAIT : FRAME_HELD, 400000, accepted);
        if (!accepted) begin
          fail("frame start not accepted");
        end
        target = number;
      end
    end
    foreach (next_feed[other]) begin
      next_feed[other].clear();
    end
    held_sector = target;
    pulse_frame_start(FRAME_HELD, 400000, accepted);
    if (!accepted) begin
      fail("frame start not accepted");
    end
    foreach (held_hits[number]) begin
      if (held_hits[number] == 0) begin
        fail($sformatf("no frame start met a queued event on sector %0d", number));
      end
    end
    $display("held frame starts: %0d %0d %0d %0d", held_hits[0], held_hits[1], held_hits[2], held_hits[3]);
  endtask

  // --------------------------------------------------------------------------
  // Echo backpressure and frame overrun
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    corr_style styles [SECTORS];
    bit        accepted;
    bit        traffic_done = 0;
    longint    count_before;

    bring_up(4'hF);
    same_style(flood_style(600), styles);

    // The SoC takes nothing: the second dump is held back
    echo_mode = ECHO_STALLED;
    next_frame(FRAME_WAIT, styles);
    prepare_frame(styles);
    pulse_frame_start(FRAME_WAIT, 400000, accepted);
    wait_feeds_empty(100000);
    foreach (next_feed[number]) begin
      next_feed[number].clear();
    end
    wait_core(3000);
    if (frame_ready !== 1'b0) begin
      fail("frame_ready high while the streamer is blocked");
    end

    // Records read while the dump waits on the streamer
    check_echo_reads(6);

    // Pulses while frame_ready is low are ignored and flagged
    count_before = model.frame_count;
    reg_check(ADDR_ERRORS);
    pulse_frame_start(FRAME_FORCE, 1000, accepted);
    if (accepted) begin
      fail("frame start accepted while frame_ready was low");
    end
    if (model.errors[ERROR_FRAME_OVERRUN] !== 1'b1) begin
      fail("bench fault: overrun not modelled");
    end
    reg_check(ADDR_FRAME_COUNT);
    clear_errors();
    if (model.frame_count != count_before) begin
      fail("ignored pulse counted");
    end

    // Long stalls and trickles while dumps run
    fork
      begin
        while (!traffic_done) begin
          echo_mode = ECHO_STALLED;
          wait_core(random.range(500, 3000));
          echo_mode    = ECHO_RANDOM;
          echo_percent = random.range(5, 60);
          wait_core(random.range(200, 1500));
        end
        echo_mode = ECHO_ALWAYS;
      end
      begin
        for (int index = 0; index < 4; index++) begin
          foreach (styles[number]) begin
            styles[number] = random_style();
          end
          next_frame(FRAME_WAIT, styles);
          pulse_frame_start(FRAME_FORCE, 1000, accepted);
          if (accepted) begin
            fail("forced frame start accepted while a dump was running");
          end
        end
        close_frame();
        traffic_done = 1;
      end
    join
    drain(400000);
    clear_errors();
    check_registers();
    check_echo_reads(8);
  endtask

  // --------------------------------------------------------------------------
  // Resets alone, in mid-traffic, at their minimum length
  // --------------------------------------------------------------------------

  // Register reset at each clk_reg cycle of a transfer, from the rise of
  // reg_req until one lands after the crossing is idle again. The reset
  // falls in the first half of a clk_reg cycle, so the access after it is
  // raised in the first cycle after the release.
  task automatic register_reset_sweep(input bit write, input logic [15:0] address, input int most);
    logic [31:0] data;
    bit          caught;
    for (int phase = 0; phase < most; phase++) begin
      logic [31:0] value = random.range(1, 65535);
      fork
        reg_transfer(write, address, write ? value : 32'd0, data);
        begin
          @(posedge reg_req);
          repeat (phase) @(posedge clk_reg);
          #(random.range(1, 19) * 1.0);
          register_reset_minimum();
        end
      join
      caught = transfer_aborted;

      // An access in the first cycle after the release
      reg_read(address, data);
      if (transfer_cycles > 8 + transfer_worst) begin
        fail($sformatf("first access after rst_reg_n took %0d cycles", transfer_cycles));
      end
      reg_check(ADDR_ID);
      if (!caught) begin
        if (phase < 4) begin
          fail("bench fault: a transfer ended before the register reset");
        end
        note($sformatf("rst_reg_n over %0d cycles of a transfer of 0x%04h", phase, address));
        return;
      end
    end
    fail($sformatf("bench fault: transfers of 0x%04h outlast %0d register reset points", address, most));
  endtask

  // Each reset held for exactly its minimum length
  task automatic core_reset_minimum();
    rst_n = 1'b0;
    #(RST_N_REG_CYCLES * REG_PERIOD_NS);
    rst_n = 1'b1;
  endtask

  task automatic register_reset_minimum();
    rst_reg_n = 1'b0;
    #(RST_REG_CYCLES * REG_PERIOD_NS);
    rst_reg_n = 1'b1;
  endtask

  // tms is low at the release, so the TAP leaves Test-Logic-Reset at the
  // first tck edge after it
  task automatic tap_reset_minimum();
    trst_n = 1'b0;
    #(TCK_PERIOD_NS);
    trst_n = 1'b1;
    tms    = 1'b0;
  endtask

  // Test-Logic-Reset from one falling tck edge to the next, then
  // Run-Test/Idle at the first rising edge after the release
  task automatic tap_reset_pulse();
    @(negedge tck);
    tap_reset_minimum();
    @(posedge tck);
  endtask

  // Delay from now after which a reset of the given length ends a quarter
  // period after a rising clk_core edge
  function automatic real core_release_delay(input real length);
    real phase;
    phase = $realtime + length - core_edge_time;
    phase = phase - period_ns * $floor(phase / period_ns);
    phase = period_ns / 4.0 - phase;
    if (phase < -0.05) begin
      phase += period_ns;
    end else if (phase < 0.0) begin
      phase = 0.0;
    end
    return phase;
  endfunction

  // rst_n at its minimum, ending a quarter clk_core period after a rising
  // edge. Every port offers an event and a frame start is driven from the
  // first clk_core cycle after the release; neither may be taken. The model
  // counts the frame start as an overrun, which the specification leaves
  // open here, so callers clear ERRORS before reading it.
  task automatic core_reset_offered();
    #(core_release_delay(RST_N_REG_CYCLES * REG_PERIOD_NS));
    rst_n = 1'b0;
    fork
      #(RST_N_REG_CYCLES * REG_PERIOD_NS);
      begin
        @(posedge clk_core);
        foreach (feed[number]) begin
          logic [31:0] word = random.next();
          word[EV_FLAG_TIMING] = 1'b0;
          feed[number].clear();
          feed[number].push(word, 0);
          offering[number] = 0;
        end
        frame_mode    = FRAME_FORCE;
        frame_request = 1;
      end
    join
    rst_n = 1'b1;

    // First clk_core edge after the release
    @(posedge clk_core);
    foreach (ph_valid[number]) begin
      if (ph_valid[number] !== 1'b1) begin
        fail($sformatf("bench fault: no event offered on sector %0d after rst_n", number));
      end else if (ph_ready[number] !== 1'b0) begin
        fail($sformatf("ph%0d_ready high in the first clk_core cycle after rst_n", number));
      end
    end
    if (frame_start !== 1'b1) begin
      fail("bench fault: no frame start offered after rst_n");
    end else if (frame_ready !== 1'b0) begin
      fail("frame_ready high in the first clk_core cycle after rst_n");
    end

    // Offers withdrawn before the next falling edge
    #(period_ns / 4.0);
    foreach (feed[number]) begin
      feed[number].clear();
      offering[number] = 0;
      took[number]     = 0;
    end
  endtask

  // One read of address with rst_n falling phase clk_reg cycles after
  // reg_req rises, in the first half of a clk_reg cycle. Returns whether the
  // reset fell before the crossing was idle again. Register reads follow in
  // the first clk_reg cycle after the release, once the transfer is over.
  task automatic core_reset_in_transfer(input logic [15:0] address, input int phase, output bit caught);
    bit      done     = 0;
    realtime fell     = 0.0;
    realtime finished = 0.0;
    fork
      begin
        reg_check(address);
        finished = $realtime;
        done     = 1;
      end
      begin
        @(posedge reg_req);
        repeat (phase) @(posedge clk_reg);
        #(random.range(1, 12) * 1.0);
        core_reset_offered();
      end
      begin
        @(negedge rst_n);
        fell = $realtime;
        @(posedge rst_n);
        wait (done);
        reg_check(ADDR_ID);
        reg_check(address);
      end
    join
    caught = fell < finished;
    reg_write(ADDR_ERRORS, 32'h0000_0007);
  endtask

  // Core reset at each clk_reg cycle of a transfer, from the rise of reg_req
  // until one lands after the crossing is idle again, with the sectors off.
  // The echo buffer stays powered, and its records answer later than a
  // register.
  task automatic core_reset_sweep(input logic [15:0] address, input int most);
    bit caught;
    for (int phase = 0; phase < most; phase++) begin
      if (address == ADDR_WIN_LIMIT) begin
        reg_write(ADDR_WIN_LIMIT, random.range(1, 65535));
      end
      core_reset_in_transfer(address, phase, caught);
      if (!caught) begin
        note($sformatf("rst_n over %0d cycles of a transfer of 0x%04h", phase, address));
        return;
      end
    end
    fail($sformatf("bench fault: transfers of 0x%04h outlast %0d core reset points", address, most));
  endtask

  // Sectors on and closed, so they take events and discard them without
  // code tables, while the frame's records stream out to a slow SoC.
  // Returns once every sector has taken an event.
  task automatic start_closed_traffic();
    corr_style styles [SECTORS];
    longint    taken  [SECTORS];
    int        cycles = 0;
    power_up();
    configure(40, 40, 200, 3);
    echo_mode    = ECHO_RANDOM;
    echo_percent = 30;
    same_style(flood_style(3000), styles);
    next_frame(FRAME_WAIT, styles);
    taken = taken_count;
    forever begin
      bit all_taken = 1;
      foreach (taken[number]) begin
        if (taken_count[number] == taken[number]) begin
          all_taken = 0;
        end
      end
      if (all_taken) begin
        break;
      end
      @(negedge clk_core);
      cycles++;
      if (cycles > 4000) begin
        fail("bench fault: closed sectors never took an event");
        break;
      end
    end
    if (feeds_idle() || model.stream.size() == 0) begin
      fail("bench fault: no events or records in flight");
    end
  endtask

  // Core reset at each clk_reg cycle of a register transfer in mid-traffic
  task automatic core_reset_traffic_sweep(input int most);
    bit caught;
    for (int phase = 0; phase < most; phase++) begin
      start_closed_traffic();
      core_reset_in_transfer(ADDR_FRAME_COUNT, phase, caught);
      echo_mode = ECHO_ALWAYS;
      settle_after_core_reset();
      if (!caught) begin
        note($sformatf("rst_n in mid-traffic over %0d cycles of a transfer", phase));
        return;
      end
    end
    fail($sformatf("bench fault: transfers outlast %0d core reset points in mid-traffic", most));
  endtask

  // rst_n, rst_reg_n and trst_n, each at its own minimum length and falling
  // at its own offset in ns; a negative offset leaves that reset out. The
  // TAP is accessed in the first tck cycle after trst_n rises, the register
  // port in the first clk_reg cycle after rst_reg_n rises (after rst_n
  // without it), and the core ports as core_reset_offered does. WIN_STEP
  // reads the same whether the port or the core answers, since rst_n
  // clears it.
  task automatic resets_together(input real core_at, input real register_at, input real tap_at);
    logic [31:0] data;
    reg_write(ADDR_WIN_STEP, random.range(1, 65535));
    @(posedge clk_reg);
    #(5.0);
    if (core_at >= 0.0) begin
      #(core_release_delay(core_at + RST_N_REG_CYCLES * REG_PERIOD_NS));
    end
    fork
      if (core_at >= 0.0) begin
        #(core_at);
        core_reset_offered();
      end
      if (register_at >= 0.0) begin
        #(register_at);
        register_reset_minimum();
      end
      if (tap_at >= 0.0) begin
        #(tap_at);
        tap_reset_minimum();
        @(posedge tck);
        check_idcode();
      end
      begin
        if (register_at >= 0.0) begin
          @(posedge rst_reg_n);
        end else begin
          @(posedge rst_n);
        end
        reg_read(ADDR_WIN_STEP, data);
        if (transfer_cycles > 8 + transfer_worst) begin
          fail($sformatf("first access after the resets took %0d cycles", transfer_cycles));
        end
        reg_check(ADDR_ID);
      end
    join
    if (core_at >= 0.0) begin
      reg_write(ADDR_ERRORS, 32'h0000_0007);
    end
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_WIN_STEP);
  endtask

  // Widths of the read-write registers; read-only and unlisted words ignore writes
  task automatic register_map_check();
    logic [15:0] writable [5] = '{ADDR_WIN_OFFSET, ADDR_WIN_STEP, ADDR_WIN_LIMIT, ADDR_THRESHOLD, ADDR_CONTROL};
    foreach (writable[index]) begin
      reg_write(writable[index], (writable[index] == ADDR_CONTROL) ? 32'hFFFF_FFEF : 32'hFFFF_FFFF);
      reg_check(writable[index]);
      reg_write(writable[index], 32'h0000_0000);
      reg_check(writable[index]);
    end
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    reg_write(16'h0009, 32'hFFFF_FFFF);
    reg_write(16'h1FFF, 32'hFFFF_FFFF);
    check_registers();
    model.enables_unsettled = 0;
  endtask

  // --------------------------------------------------------------------------
  // Resets in test mode
  // --------------------------------------------------------------------------

  // In test mode the register port runs on clk_core, so it is driven here on
  // falling clk_core edges and sampled half a cycle after each rising one.
  // Returns the rising edges from the request to reg_ack.
  task automatic test_mode_read(input logic [15:0] address, input logic [31:0] expected, output int edges);
    edges     = 0;
    reg_we    = 1'b0;
    reg_addr  = address;
    reg_wdata = '0;
    reg_req   = 1'b1;
    do begin
      @(negedge clk_core);
      edges++;
      if (edges > REG_TIMEOUT) begin
        fail($sformatf("test mode read of 0x%04h never answered", address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    if (reg_rdata !== expected) begin
      fail($sformatf("test mode read of 0x%04h gave 0x%08h, expected 0x%08h", address, reg_rdata, expected));
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_core);
    end
  endtask

  // reg_ack falls with rst_reg_n and stays low while it is
  task automatic test_mode_port_reset(input int cycles);
    rst_reg_n = 1'b0;
    #(0.1);
    repeat (cycles + 1) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high while rst_reg_n is low in test mode");
      end
      @(negedge clk_core);
    end
    rst_reg_n = 1'b1;
  endtask

  // Each asynchronous reset acts straight from its pin in test mode. After
  // rst_reg_n only the acknowledge synchronizer, which resets to 1, holds
  // back a request raised in the first cycle: it is answered exactly two
  // edges later than on an idle port. Through the reset synchronizer it
  // would take two edges more. The sectors are off at entry and at exit.
  task automatic test_mode_resets();
    int idle_edges;
    int edges;
    int reset_cycles = int'($ceil(RST_REG_CYCLES * REG_PERIOD_NS / period_ns));
    int core_cycles  = int'($ceil(RST_N_REG_CYCLES * REG_PERIOD_NS / period_ns));

    // Enter under both resets, with every clock gate opened by scan_en for
    // the length of a sector reset. Isolation is off in test mode, and in a
    // run from a random start state the sector reset may have been low since
    // time 0 with no edge, so the sector flops clear only at clock edges.
    @(negedge clk_core);
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    wait_core(2);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    wait_core(SECTOR_RESET);
    scan_en   = 1'b0;
    wait_core(core_cycles);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    wait_core(8);

    // Idle port
    test_mode_read(ADDR_ID, ID_VALUE, idle_edges);

    // rst_reg_n at its minimum, alone and over an answered transfer
    wait_core(4);
    test_mode_port_reset(reset_cycles);
    test_mode_read(ADDR_ID, ID_VALUE, edges);
    if (edges != idle_edges + 2) begin
      fail($sformatf("first read after rst_reg_n in test mode answered after %0d edges, expected %0d",
                     edges, idle_edges + 2));
    end
    wait_core(4);
    reg_addr = ADDR_WIN_STEP;
    reg_req  = 1'b1;
    edges    = 0;
    while (reg_ack !== 1'b1 && edges < REG_TIMEOUT) begin
      @(negedge clk_core);
      edges++;
    end
    test_mode_port_reset(reset_cycles);
    test_mode_read(ADDR_ID, ID_VALUE, edges);
    if (edges != idle_edges + 2) begin
      fail($sformatf("read after rst_reg_n over a transfer in test mode answered after %0d edges, expected %0d",
                     edges, idle_edges + 2));
    end

    // rst_n at its minimum: the port answers 0 meanwhile, then normally
    wait_core(4);
    rst_n = 1'b0;
    test_mode_read(ADDR_ID, 32'd0, edges);
    wait_core(core_cycles - edges);
    rst_n = 1'b1;
    test_mode_read(ADDR_ID, ID_VALUE, edges);

    note($sformatf("test mode: a read on an idle port answered after %0d edges", idle_edges));

    // Leave test mode under both resets
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    wait_core(2);
    test_mode = 1'b0;
    #(RST_N_REG_CYCLES * REG_PERIOD_NS);
    @(negedge clk_core);
    rst_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    settle_after_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // Resets over the MBIST start handshake
  // --------------------------------------------------------------------------

  // tck edges from the one that enters Update-DR to the one at which the TAP
  // sees the start handshake closed
  localparam int START_EDGES = 8;

  // A start must be taken; rst_n at its minimum then stops the run, and
  // MBIST_STAT reads RUNNING and DONE 0. The sectors are off after it.
  task automatic mbist_start_then_core_reset(input string after);
    logic [31:0] status;
    int          polls = 0;
    stop_accounting();
    model.mbist_phase       = MBIST_MOVING;
    model.enables_unsettled = 1;
    mbist_request();
    do begin
      mbist_status(status);
      polls++;
    end while (!status[MBIST_RUNNING] && polls < 4);
    if (!status[MBIST_RUNNING] || status[MBIST_REFUSED]) begin
      fail($sformatf("start %s not taken (status 0x%08h)", after, status));
    end
    core_reset_minimum();
    reg_check(ADDR_ID);
    mbist_status(status);
    if (status[MBIST_RUNNING] || status[MBIST_DONE]) begin
      fail($sformatf("status 0x%08h after rst_n stopped a run", status));
    end
    settle_after_core_reset();
  endtask

  // trst_n for one tck cycle over the edge_index-th tck edge of the window.
  // A start that was taken must run to a clean DONE that can be read after;
  // one that was dropped must leave MBIST_STAT as it was, and the next start
  // must then run. Returns whether the start was taken.
  task automatic mbist_tap_reset_point(input int edge_index, output bit taken);
    logic [31:0] earlier;
    logic [31:0] status;
    longint      request_cycle;
    mbist_status(earlier);
    tap_instruction(IR_MBIST_START);
    stop_accounting();
    model.mbist_phase       = MBIST_MOVING;
    model.enables_unsettled = 1;

    // Update-DR is entered at the fifth rising tck edge of the scan
    @(posedge tck);
    request_cycle = cycle;
    fork
      mbist_update();
      begin
        repeat (4 + edge_index) @(posedge tck);
        tap_reset_pulse();
      end
    join
    check_idcode();

    mbist_status(status);
    taken = status[MBIST_RUNNING];
    if (taken) begin
      mbist_result(request_cycle);
      return;
    end
    wait_core(200);
    mbist_status(status);
    if (status !== earlier) begin
      fail($sformatf("start dropped by trst_n at edge %0d changed MBIST_STAT from 0x%08h to 0x%08h",
                     edge_index, earlier, status));
    end
    model.mbist_phase       = MBIST_IDLE;
    model.enables_unsettled = 0;
    mbist_start_then_core_reset("after one dropped by trst_n");
    power_up();
  endtask

  // rst_n at its minimum, falling at a random point of the tck cycle that
  // ends at the edge_index-th edge of the window. No run may be left
  // running or done. The sectors are on at entry and at exit.
  task automatic mbist_core_reset_point(input int edge_index);
    logic [31:0] status;
    tap_instruction(IR_MBIST_START);
    stop_accounting();
    model.mbist_phase       = MBIST_MOVING;
    model.enables_unsettled = 1;
    @(posedge tck);
    fork
      mbist_update();
      begin
        repeat (4 + edge_index) @(posedge tck);
        @(negedge tck);
        #(random.range(0, 39) * 1.0);
        core_reset_minimum();
      end
      begin
        @(posedge rst_n);
        reg_check(ADDR_ID);
      end
    join
    mbist_status(status);
    if (status[MBIST_RUNNING] || status[MBIST_DONE]) begin
      fail($sformatf("status 0x%08h after rst_n at tck edge %0d of a start", status, edge_index));
    end
    settle_after_core_reset();
    power_up();
  endtask

  // Both resets over each tck edge of the window. The start of the trst_n
  // point is the next start after the rst_n point; where trst_n drops it, a
  // clean start follows and must run.
  task automatic mbist_handshake_resets();
    int starts_taken = 0;
    bit taken;
    power_up();
    for (int edge_index = 0; edge_index < START_EDGES; edge_index++) begin
      mbist_core_reset_point(edge_index);
      mbist_tap_reset_point(edge_index, taken);
      starts_taken += taken;
    end
    note($sformatf("trst_n over the start handshake: %0d of %0d starts taken", starts_taken, START_EDGES));
    mbist_start_then_core_reset("after the handshake sweeps");
  endtask

  // --------------------------------------------------------------------------
  // Resets over the MBIST status transfer
  // --------------------------------------------------------------------------

  // tck edges of the window, counted from the first one after frame_ready
  // rises at the end of a run, which is where DONE starts to cross to tck
  localparam int DONE_FIRST_EDGE = -2;
  localparam int DONE_LAST_EDGE  = 3;

  typedef enum int {
    RESET_REGISTER,
    RESET_TAP,
    RESET_CORE
  } reset_kind_t;

  // Cycle of the last rise of frame_ready, which marks the end of a run
  longint frame_ready_rise = 0;
  always @(posedge frame_ready) begin
    frame_ready_rise = cycle;
  end

  // A run requested on an idle top, with MBIST_STAT then selected. Returns
  // the cycle at which frame_ready fell.
  task automatic mbist_idle_start(output longint start);
    int cycles = 0;
    start = 0;
    wait_until_frame_ready(4000);
    stop_accounting();
    model.mbist_phase       = MBIST_MOVING;
    model.enables_unsettled = 1;
    fork
      mbist_request();
      while (frame_ready === 1'b1 && cycles < 4000) begin
        @(negedge clk_core);
        cycles++;
      end
    join
    if (frame_ready !== 1'b0) begin
      fail("frame_ready still high after an MBIST start");
      return;
    end
    start             = cycle;
    model.mbist_phase = MBIST_ACTIVE;
    tap_instruction(IR_MBIST_STAT);
  endtask

  // Cycle at which frame_ready rises again
  task automatic mbist_idle_end(input longint start, output longint finish);
    while (frame_ready !== 1'b1 && cycle - start < 4 * MARCH_CYCLES) begin
      @(negedge clk_core);
    end
    finish = cycle;
    if (frame_ready !== 1'b1) begin
      fail("frame_ready never rose at the end of the run");
    end
  endtask

  // One reset at its minimum length, falling at a random point of the tck
  // cycle that ends at the given edge of the window. rst_reg_n and trst_n
  // leave the run and its end as they were, and the result can be read
  // after them: IDCODE at once after trst_n, and a register access in the
  // first clk_reg cycle after rst_reg_n. rst_n stops the run or clears its
  // result, so that MBIST_STAT reads RUNNING and DONE 0.
  task automatic mbist_done_reset_point(input reset_kind_t kind, input int edge_index, input longint clean);
    logic [31:0] status;
    longint      start;
    longint      fell;
    realtime     end_time;
    realtime     tck_edge;
    realtime     first_edge;
    logic [31:0] data;

    if (model.power_phase != POWER_ON) begin
      power_up();
    end
    mbist_idle_start(start);

    // Edges of the window from the end of the clean run
    while (cycle < start + clean - 40) begin
      @(negedge clk_core);
    end
    model.mbist_phase = MBIST_MOVING;
    end_time = core_edge_time + (start + clean - cycle) * period_ns;
    @(posedge tck);
    tck_edge   = $realtime;
    first_edge = tck_edge + TCK_PERIOD_NS * ($floor((end_time - tck_edge) / TCK_PERIOD_NS) + 1);
    #(first_edge + (edge_index - 1) * TCK_PERIOD_NS + random.range(1, 38) * 1.0 - $realtime);
    fell = cycle;

    case (kind)
      RESET_REGISTER: begin
        register_reset_minimum();
        reg_read(ADDR_ID, data);
        if (transfer_cycles > 8 + transfer_worst) begin
          fail($sformatf("first access after rst_reg_n at the end of MBIST took %0d cycles", transfer_cycles));
        end
      end
      RESET_TAP: begin
        tap_reset_minimum();
        @(posedge tck);
        check_idcode();
      end
      default: begin
        fork
          core_reset_minimum();
          begin
            @(posedge rst_n);
            reg_check(ADDR_ID);
          end
        join
      end
    endcase

    if (kind == RESET_CORE) begin
      mbist_status(status);
      if (status !== 32'd0) begin
        fail($sformatf("status 0x%08h after rst_n at tck edge %0d of the DONE transfer", status, edge_index));
      end
      if (frame_ready_rise > start && frame_ready_rise < fell && frame_ready_rise != start + clean) begin
        fail($sformatf("MBIST ended %0d cycles after its start, %0d in the clean run", frame_ready_rise - start, clean));
      end
      settle_after_core_reset();
      return;
    end
    mbist_result(start);
    if (frame_ready_rise != start + clean) begin
      fail($sformatf("MBIST ended %0d cycles after its start with %s at tck edge %0d, %0d in the clean run",
                     frame_ready_rise - start, kind.name(), edge_index, clean));
    end
  endtask

  // Each reset over each tck cycle of the window, after a clean run that
  // gives the run's length from its start to its end at frame_ready
  task automatic mbist_done_resets();
    longint      start;
    longint      finish;
    reset_kind_t kinds [3] = '{RESET_REGISTER, RESET_TAP, RESET_CORE};
    power_up();
    mbist_idle_start(start);
    mbist_idle_end(start, finish);
    model.mbist_phase = MBIST_MOVING;
    mbist_result(start);
    foreach (kinds[index]) begin
      for (int edge_index = DONE_FIRST_EDGE; edge_index <= DONE_LAST_EDGE; edge_index++) begin
        mbist_done_reset_point(kinds[index], edge_index, finish - start);
      end
    end
    note($sformatf("resets over the DONE transfer: runs of %0d cycles from start to end", finish - start));
  endtask

  task automatic test_resets();
    corr_style   styles [SECTORS];
    logic [63:0] value;

    // Register traffic while rst_n is low is answered with 0
    rst_n = 1'b0;
    model.core_reset();
    model.core_in_reset = 1;
    reg_check(ADDR_ID);
    reg_write(ADDR_WIN_STEP, 32'h0000_1234);
    reg_check(ADDR_WIN_STEP);
    @(negedge clk_core);
    rst_n = 1'b1;
    reg_check(ADDR_WIN_STEP);
    reg_check(ADDR_ID);

    register_map_check();
    test_mode_resets();

    // Each reset alone with the sectors off, over every cycle of a transfer
    register_reset_sweep(1, ADDR_WIN_STEP, 24);
    core_reset_sweep(ADDR_WIN_LIMIT, 24);

    // TAP reset in the middle of a scan, IDCODE at once after it
    tap_reset();
    tap_instruction(IR_BYPASS);
    tap_step(1, 0, value[0]);
    tap_step(0, 0, value[0]);
    for (int index = 0; index < 9; index++) begin
      tap_step(0, 1, value[0]);
    end
    tap_reset_pulse();
    check_idcode();

    // In mid-traffic with the sectors on
    bring_up(4'hF);
    same_style(flood_style(500), styles);
    run_frames(2, FRAME_COINCIDE, styles);
    echo_mode    = ECHO_RANDOM;
    echo_percent = 30;
    same_style(flood_style(3000), styles);
    next_frame(FRAME_COINCIDE, styles);
    register_reset_sweep(1, ADDR_WIN_STEP, 24);
    register_reset_sweep(0, ADDR_CODE + 16'h0105, 24);
    register_reset_sweep(0, ADDR_ECHO + 16'h0203, 24);
    reg_check(ADDR_CODE + 16'h0105);
    tap_reset_pulse();
    check_idcode();
    reg_check(ADDR_FRAME_COUNT);

    // Core reset while events flow and records stream
    fork
      reg_check(ADDR_FRAME_COUNT);
      begin
        @(posedge reg_req);
        @(posedge clk_reg);
        core_reset_pulse(RST_N_REG_CYCLES);
      end
    join
    reg_check(ADDR_ID);
    reg_check(ADDR_CONTROL);
    wait_core(4);
    flush_feeds();
    echo_mode = ECHO_ALWAYS;
    settle_after_core_reset();

    // All three together, then both ports at once
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    trst_n    = 1'b0;
    #(RST_N_REG_CYCLES * REG_PERIOD_NS);
    @(negedge clk_core);
    rst_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    trst_n    = 1'b1;
    fork
      reg_check(ADDR_ID);
      begin
        bit ignored;
        tap_step(0, 0, ignored);
        check_idcode();
      end
    join
    model.power_phase = POWER_OFF;

    // Pairs, all three and staggered, each at its own minimum length
    resets_together(0.0, 0.0, 0.0);
    resets_together(0.0, 0.0, -1.0);
    resets_together(0.0, -1.0, 0.0);
    resets_together(-1.0, 0.0, 0.0);
    resets_together(0.0, 120.0, 280.0);
    resets_together(120.0, 0.0, 60.0);
    resets_together(0.0, 240.0, 200.0);
    resets_together(170.0, 0.0, 330.0);

    // Staggered in mid-traffic
    start_closed_traffic();
    resets_together(80.0, 0.0, 200.0);
    echo_mode = ECHO_ALWAYS;
    settle_after_core_reset();

    // Core reset over each cycle of a slow transfer and of one in
    // mid-traffic. The echo sweep runs only here, after frames have written
    // the record it reads, because an unwritten one reads unknown.
    core_reset_sweep(ADDR_ECHO + 16'h0203, 24);
    core_reset_traffic_sweep(24);

    // Each reset over each tck cycle of an MBIST start handshake, and of
    // the transfer of DONE at the end of a run
    mbist_handshake_resets();
    mbist_done_resets();

    // The block decodes again after the resets
    bring_up(4'hF);
    same_style(flood_style(600), styles);
    run_frames(2, FRAME_COINCIDE, styles);
    close_frame();
    drain(200000);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Power cycle, reload and first frame
  // --------------------------------------------------------------------------

  task automatic reload_and_decode(input int frames);
    corr_style styles [SECTORS];
    load_codes(4'hF);
    enable_sectors(4'hF);
    same_style(flood_style(500), styles);
    run_frames(frames, FRAME_WAIT, styles);
    close_frame();
    drain(200000);
  endtask

  task automatic test_power();
    corr_style   styles [SECTORS];
    bit          accepted;

    bring_up(4'hF);
    same_style(flood_style(600), styles);
    run_frames(2, FRAME_WAIT, styles);

    note("park in mid-frame");
    // Park in mid-frame: the event at each port stays offered
    same_style(flood_style(4000), styles);
    next_frame(FRAME_WAIT, styles);
    wait_core(300);
    power_down();
    flush_feeds();
    wait_stream_empty(200000);

    note("sectors off");
    // While off: frame starts ignored, code table closed, records kept
    pulse_frame_start(FRAME_FORCE, 1000, accepted);
    if (accepted) begin
      fail("frame start accepted while the sectors were off");
    end
    reg_check(ADDR_CODE + 16'h0003);
    reg_write(ADDR_CODE + 16'h0203, 32'h0001_0001);
    check_echo_reads(6);
    clear_errors();

    note("power up");
    // Power up with the enables written too: they are cleared
    model.power_phase       = POWER_MOVING;
    model.enables_unsettled = 1;
    reg_write(ADDR_CONTROL, 32'h0000_001F);
    wait_power(1, 1);
    configure(100, 50, 300, 2);

    note("reload with frame starts");
    // Frame starts during the reload open no frame
    for (int number = 0; number < SECTORS; number++) begin
      load_codes(4'(1 << number));
      close_frame();
    end
    reload_and_decode(2);

    note("park and unpark");
    // Park then unpark at once, with a slow power controller
    ack_delay_min = 300;
    ack_delay_max = 900;
    model.power_phase       = POWER_MOVING;
    model.enables_unsettled = 1;
    stop_accounting();
    reg_write(ADDR_CONTROL, 32'h0000_0000);
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    wait_power(1, 1);
    reload_and_decode(1);

    note("MBIST after power-up");
    // The TAP has sat in Test-Logic-Reset since start-up, and the TAP tasks
    // start from Run-Test/Idle, so it is moved there first.
    tap_reset();
    check_idcode();
    mbist_run(0, 0);

    // Nothing streamed after the run, then reload and decode
    wait_core(2000);
    reload_and_decode(1);

    note("rst_n while on");
    // rst_n while on, and a power-up request at once after it
    ack_delay_min = 1500;
    ack_delay_max = 2500;
    same_style(flood_style(3000), styles);
    next_frame(FRAME_WAIT, styles);
    wait_core(200);
    core_reset_pulse(RST_N_REG_CYCLES);
    flush_feeds();
    model.power_phase       = POWER_MOVING;
    model.enables_unsettled = 1;
    repeat (3) @(negedge clk_reg);
    if (cor_pwr_ack !== 1'b1) begin
      fail("bench fault: the acknowledge fell before the power-up request");
    end
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    wait_power(1, 1);
    configure(7, 33, 120, 2);
    reload_and_decode(2);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // MBIST through the TAP
  // --------------------------------------------------------------------------

  // FAIL bits that a run must report, set only by the mbistfault run
  logic [23:0] mbist_expected_fail = '0;

  // March C- makes ten accesses to every word, one a cycle at most
  function automatic void check_march_time(logic [31:0] status, longint request_cycle);
    if (status[MBIST_DONE] && cycle - request_cycle < MARCH_CYCLES) begin
      fail($sformatf("MBIST done %0d cycles after the request", cycle - request_cycle));
    end
  endfunction

  // With selected set, MBIST_START is already the TAP's instruction, so the
  // request reaches the core within a few tck cycles
  task automatic mbist_run(input bit under_traffic, input bit selected);
    logic [31:0] status;
    int          polls = 0;
    bit          accepted;
    longint      request_cycle;

    stop_accounting();
    model.mbist_phase       = MBIST_MOVING;
    model.enables_unsettled = 1;
    request_cycle           = cycle;
    if (selected) begin
      mbist_update();
    end else begin
      mbist_request();
    end

    // Wait for the run to show, then probe the block while it runs
    do begin
      mbist_status(status);
      check_march_time(status, request_cycle);
      polls++;
    end while (!status[MBIST_RUNNING] && !status[MBIST_DONE] && polls < 50);
    if (status[MBIST_REFUSED]) begin
      fail("MBIST refused with the sectors on");
    end
    if (status[MBIST_RUNNING]) begin
      model.mbist_phase = MBIST_ACTIVE;
      if (frame_ready !== 1'b0) begin
        fail("frame_ready high while MBIST runs");
      end
      reg_check(ADDR_STATUS);
      reg_check(ADDR_CODE + 16'h0042);
      reg_check(ADDR_ECHO + 16'h0101);
      pulse_frame_start(FRAME_FORCE, 1000, accepted);
      if (accepted) begin
        fail("frame start accepted during MBIST");
      end

      // A second start while the run goes on is ignored
      mbist_request();
      mbist_status(status);
      check_march_time(status, request_cycle);
      if (status[MBIST_REFUSED] || (!status[MBIST_RUNNING] && !status[MBIST_DONE])) begin
        fail($sformatf("start during a run gave status 0x%08h", status));
      end
      if (under_traffic) begin
        tap_reset_pulse();
        check_idcode();
      end
      reg_check(ADDR_ERRORS);
    end else begin
      fail("MBIST run never seen running");
    end

    // The run may end from here on, without the bench seeing the moment
    model.mbist_phase = MBIST_MOVING;
    mbist_result(request_cycle);
  endtask

  // Clean pass, then the sector resets and clears that end the run
  task automatic mbist_result(input longint request_cycle);
    logic [31:0] status;
    int          polls = 0;

    do begin
      mbist_status(status);
      check_march_time(status, request_cycle);
      polls++;
    end while (!status[MBIST_DONE] && polls < 400);
    if (!status[MBIST_DONE]) begin
      fail("MBIST never finished");
    end
    if (status[23:0] !== mbist_expected_fail || status[MBIST_REFUSED] || status[MBIST_RUNNING]) begin
      fail($sformatf("MBIST status 0x%08h, expected %s", status, mbist_expected_fail == '0 ?
                     "a clean pass" : $sformatf("FAIL 0x%06h", mbist_expected_fail)));
    end
    model.mbist_finished();
    model.mbist_phase = MBIST_MOVING;

    // Sector resets and clears after the run
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_MBIST] && status[STATUS_CLEAR_LSB +: 4] == 4'hF && status[STATUS_SECTORS_ON]) begin
        break;
      end
      polls++;
      if (polls > 200) begin
        fail("sectors never cleared after MBIST");
        break;
      end
    end
    model.clear_done        = 4'hF;
    model.mbist_phase       = MBIST_IDLE;
    model.enables_unsettled = 0;
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CONTROL);
    clear_errors();
  endtask

  // Requested while the sectors still clear after power-up, so the sector
  // engines start later than those of the echo buffer
  task automatic mbist_while_clearing();
    model.power_phase       = POWER_MOVING;
    model.enables_unsettled = 1;
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    while (cor_pwr_ack !== 1'b1) begin
      @(negedge clk_core);
    end
    wait_core(SECTOR_RESET + 24);
    model.sector_resets(1);
    model.power_phase = POWER_ON;
    mbist_run(0, 0);
  endtask

  task automatic test_mbist();
    corr_style   styles [SECTORS];
    logic [31:0] status;
    logic [3:0]  captured;
    longint      quiet_run;

    // IDCODE straight after the TAP reset, BYPASS
    tap_reset();
    check_idcode();
    check_bypass(IR_BYPASS);
    check_bypass(4'b0101);
    tap_instruction(IR_IDCODE);
    check_idcode();

    // Sectors off: refused
    mbist_request();
    wait_core(50);
    mbist_status(status);
    if (!status[MBIST_REFUSED] || status[MBIST_RUNNING]) begin
      fail($sformatf("MBIST with the sectors off gave status 0x%08h", status));
    end
    reg_check(ADDR_STATUS);

    // Sectors on: no start from other instructions or from a request cut by trst_n
    power_up();
    tap_update_others();
    tap_reset_race();

    // Sectors on and enabled, no traffic: passes, enables cleared, nothing streamed
    enable_sectors(4'hF);
    mbist_run(0, 0);
    wait_core(2000);

    // The block decodes after reload
    load_codes(4'hF);
    configure(16, 40, 160, 2);
    enable_sectors(4'hF);
    same_style(flood_style(500), styles);
    run_frames(2, FRAME_WAIT, styles);
    drain(200000);

    // Under traffic: ingress drained, then the run passes
    same_style(flood_style(20000), styles);
    next_frame(FRAME_WAIT, styles);
    wait_core(400);
    mbist_run(1, 0);
    flush_feeds();
    wait_core(100);

    // The power controller's delay moves the end of the clear by about a
    // clk_core cycle a step against the TAP
    for (int step = 0; step < 4; step++) begin
      power_down();
      ack_delay_min = 150 + 7 * step;
      ack_delay_max = ack_delay_min;
      mbist_while_clearing();
    end

    // Reload and decode again
    load_codes(4'hF);
    enable_sectors(4'hF);
    same_style(flood_style(500), styles);
    run_frames(2, FRAME_WAIT, styles);
    close_frame();
    drain(200000);
    mbist_stalled_soc(quiet_run);
    mbist_owed_frame(1, 0, quiet_run);
    mbist_owed_frame(0, 1, quiet_run);
    reload_and_decode(1);
    mbist_behind_stall();
    tap_instruction(IR_IDCODE);
    check_idcode();
    check_registers();
  endtask

  // The run is requested while sectors 0 and 1 still hold a join stall of
  // MBIST_JUMP and MBIST_JUMP + 1 emissions in their receive buffers, with
  // nothing left in the top. Each sector starts its engines once its own
  // receive buffer, pipeline and echo finder are empty, so the sectors'
  // engines start and finish at different cycles, and the two stalls one
  // emission apart keep sectors 0 and 1 apart too. The run must still
  // finish with every result clean. The frame is long enough for the
  // streamer to be idle before its end.
  task automatic mbist_behind_stall();
    corr_style styles [SECTORS];
    corr_style stalled;
    same_style(flood_style(2500), styles);
    for (int number = 0; number < 2; number++) begin
      stalled            = flood_style(2500);
      stalled.tail_jump  = MBIST_JUMP + number;
      stalled.tail_pixel = random.range(0, PIXELS - 1);
      stalled.tail_bin   = random.range(0, BINS - 1);
      stalled.tail_count = 2;
      styles[number]     = stalled;
    end
    tap_instruction(IR_MBIST_START);
    next_frame(FRAME_WAIT, styles);
    // The frame's events join the queues at the next falling edge
    wait_core(2);
    wait_feeds_empty(100000);
    mbist_run(0, 1);
  endtask

  // Two frames of records are owed to an SoC that holds echo_ready low when
  // the run is requested. The run must wait in RUNNING, with DONE low and
  // every SRAM untouched, for longer than a whole run would take. Once
  // echo_ready returns, every owed record must arrive as the model has it,
  // and DONE may not be seen before the 32 quiet cycles and both March
  // passes have followed the last record. Returns the cycles from the last
  // record to the rise of frame_ready at the end of the run.
  task automatic mbist_stalled_soc(output longint run_cycles);
    corr_style   styles [SECTORS];
    logic [31:0] status;
    longint      request_cycle;
    longint      hold_start;
    longint      hold_cycles;
    longint      earliest_done;
    int          polls = 0;
    bit          accepted;

    echo_mode = ECHO_STALLED;
    same_style(flood_style(600), styles);
    next_frame(FRAME_WAIT, styles);
    close_frame();
    wait_feeds_empty(100000);
    wait_core(400);
    if (model.stream.size() != 2 * ALL_PIXELS) begin
      fail($sformatf("bench fault: %0d records owed before MBIST, expected %0d",
                     model.stream.size(), 2 * ALL_PIXELS));
    end

    // Request with the records still owed
    stop_accounting();
    model.mbist_phase       = MBIST_MOVING;
    model.enables_unsettled = 1;
    request_cycle           = cycle;
    mbist_request();
    do begin
      mbist_status(status);
      polls++;
    end while (!status[MBIST_RUNNING] && !status[MBIST_DONE] && polls < 50);
    if (!status[MBIST_RUNNING] || status[MBIST_DONE] || status[MBIST_REFUSED]) begin
      fail($sformatf("MBIST with records owed gave status 0x%08h", status));
    end
    model.mbist_phase = MBIST_ACTIVE;

    // Held for longer than a run takes, with the block closed
    hold_start = cycle;
    while (cycle - hold_start < MBIST_HOLD) begin
      mbist_status(status);
      if (!status[MBIST_RUNNING] || status[MBIST_DONE] || status[MBIST_REFUSED] || status[23:0] !== 24'd0) begin
        fail($sformatf("MBIST status 0x%08h while echo_ready is held low", status));
      end
      if (frame_ready !== 1'b0) begin
        fail("frame_ready high while MBIST waits for the SoC");
      end
      case (polls % 4)
        0: reg_check(ADDR_STATUS);
        1: reg_check(ADDR_ECHO + 16'(random.range(0, 2 * ALL_PIXELS - 1)));
        2: reg_check(ADDR_CODE + 16'(256 * random.range(0, SECTORS - 1) + random.range(0, CODE_WORDS - 1)));
        default: reg_check(ADDR_ERRORS);
      endcase
      polls++;
    end
    hold_cycles = cycle - hold_start;
    pulse_frame_start(FRAME_FORCE, 1000, accepted);
    if (accepted) begin
      fail("frame start accepted while MBIST waits for the SoC");
    end
    if (model.stream.size() != 2 * ALL_PIXELS) begin
      fail("bench fault: records taken while echo_ready was low");
    end

    // The SoC takes the records again, then the run goes ahead
    echo_mode = ECHO_ALWAYS;
    wait_stream_empty(20000);
    earliest_done = last_record_cycle + MBIST_QUIET + 2 * MARCH_CYCLES;
    model.mbist_phase = MBIST_MOVING;
    polls = 0;
    do begin
      mbist_status(status);
      if (status[MBIST_DONE] && tap_capture_cycle < earliest_done) begin
        fail($sformatf("MBIST done %0d cycles after the last owed record",
                       tap_capture_cycle - last_record_cycle));
      end
      polls++;
    end while (!status[MBIST_DONE] && polls < 400);
    if (frame_ready_rise <= last_record_cycle) begin
      fail("frame_ready never rose at the end of the run");
    end
    run_cycles = frame_ready_rise - last_record_cycle;
    note($sformatf("MBIST held %0d cycles with %0d records owed; done captured %0d cycles and frame_ready rose %0d cycles after the last record",
                   hold_cycles, 2 * ALL_PIXELS, tap_capture_cycle - last_record_cycle, run_cycles));
    mbist_result(request_cycle);
  endtask

  // One empty frame's records are owed to a stalled SoC when the run is
  // requested. The test starts 32 cycles after the last of them leaves, so
  // the run ends exactly as many cycles after that record as the reference
  // run did, however the SoC took the records. A register read raised at
  // the last record keeps the top busy within those 32 cycles, so the end
  // moves by at least the time to the request and at most the time to the
  // answer.
  task automatic mbist_owed_frame(input bit trickle, input bit read_after, input longint reference);
    logic [31:0] status;
    longint      request_cycle;
    longint      read_request = 0;
    longint      read_answer  = 0;
    longint      run_cycles;
    longint      shift;
    int          polls = 0;

    echo_mode = ECHO_STALLED;
    close_frame();
    wait_core(400);
    if (model.stream.size() != ALL_PIXELS) begin
      fail($sformatf("bench fault: %0d records owed before MBIST, expected %0d", model.stream.size(), ALL_PIXELS));
    end

    stop_accounting();
    model.mbist_phase       = MBIST_MOVING;
    model.enables_unsettled = 1;
    request_cycle           = cycle;
    mbist_request();
    do begin
      mbist_status(status);
      polls++;
    end while (!status[MBIST_RUNNING] && !status[MBIST_DONE] && polls < 50);
    if (!status[MBIST_RUNNING] || status[MBIST_DONE] || status[MBIST_REFUSED]) begin
      fail($sformatf("MBIST with a frame owed gave status 0x%08h", status));
    end
    model.mbist_phase = MBIST_ACTIVE;
    wait_core(200);

    // Records taken at random or at once, then the read
    echo_mode    = trickle ? ECHO_RANDOM : ECHO_ALWAYS;
    echo_percent = 40;
    wait_stream_empty(20000);
    model.mbist_phase = MBIST_MOVING;
    if (read_after) begin
      fork
        reg_check(ADDR_ID);
        begin
          @(posedge reg_req);
          read_request = cycle;
          @(posedge reg_ack);
          read_answer = cycle;
        end
      join
      if (read_request - last_record_cycle > MBIST_QUIET / 2) begin
        fail($sformatf("bench fault: read raised %0d cycles after the last record", read_request - last_record_cycle));
      end
    end

    // End of the run
    while (frame_ready !== 1'b1) begin
      @(negedge clk_core);
      if (cycle - last_record_cycle > 2 * MBIST_HOLD) begin
        fail("frame_ready never rose at the end of the run");
        break;
      end
    end
    run_cycles = cycle - last_record_cycle;
    shift      = run_cycles - reference;
    if (!read_after && shift != 0) begin
      fail($sformatf("MBIST ended %0d cycles after the last record, %0d in the reference run", run_cycles, reference));
    end else if (read_after && (shift <= read_request - last_record_cycle || shift > read_answer - last_record_cycle)) begin
      fail($sformatf("a read %0d to %0d cycles after the last record moved the end of MBIST by %0d cycles",
                     read_request - last_record_cycle, read_answer - last_record_cycle, shift));
    end
    note($sformatf("MBIST with a frame owed ended %0d cycles after the last record", run_cycles));
    echo_mode = ECHO_ALWAYS;
    mbist_result(request_cycle);
  endtask

  // --------------------------------------------------------------------------
  // MBIST with read faults in the SRAM models
  // --------------------------------------------------------------------------

  // The run's +sram_fault names the faulty SRAMs to their models, and its
  // +mbist_fail gives their MBIST_STAT.FAIL bits, which must be exactly
  // those reported.
  task automatic test_mbistfault();
    if (!$value$plusargs("mbist_fail=%h", mbist_expected_fail) || mbist_expected_fail == '0) begin
      fail("the mbistfault run needs +mbist_fail with the faulty SRAMs' FAIL bits");
      return;
    end
    note($sformatf("faulty SRAMs at FAIL bits 0x%06h", mbist_expected_fail));
    tap_reset();
    power_up();
    enable_sectors(4'hF);
    mbist_run(0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Sectors enabled one frame apart
  // --------------------------------------------------------------------------

  task automatic test_stagger();
    corr_style styles [SECTORS];
    bit [3:0]  mask = 4'b0000;

    echo_mode    = ECHO_RANDOM;
    echo_percent = 70;
    power_up();
    load_codes(4'hF);
    configure(30, 17, 90, 2);
    same_style(flood_style(500), styles);
    for (int number = 0; number < SECTORS; number++) begin
      mask[number] = 1'b1;
      enable_sectors(mask);
      next_frame(FRAME_WAIT, styles);
    end
    next_frame(FRAME_WAIT, styles);
    enable_sectors(4'b1011);
    next_frame(FRAME_WAIT, styles);
    enable_sectors(4'b0100);
    next_frame(FRAME_WAIT, styles);

    // Offsets whose stepped sum needs the 17th bit
    configure(16'h3000, 16'hF000, 16'hFFFF, 2);
    enable_sectors(4'b1111);
    run_frames(3, FRAME_WAIT, styles);
    close_frame();
    drain(200000);
    check_registers();
    check_echo_reads(8);
  endtask

  // --------------------------------------------------------------------------
  // Dark gaps filled with timing-only events
  // --------------------------------------------------------------------------

  task automatic test_darkgap();
    corr_style styles [SECTORS];
    corr_style dark;

    foreach (image[number]) begin
      image[number].fill(random, 200 + 50 * number, 900);
    end
    bring_up(4'hF);
    dark = new();
    dark.events         = 1500;
    dark.signal_percent = 50;
    dark.lit_pixels     = 6;
    dark.dark_percent   = 2;
    dark.dark_bins      = 30000;
    dark.timing_percent = 20;
    same_style(dark, styles);
    run_frames(3, FRAME_WAIT, styles);
    close_frame();
    drain(200000);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Echo record rate with an SoC that never stalls
  // --------------------------------------------------------------------------

  // Records per 1,000 cycles between two entries of the record log
  function automatic real records_per_kcycle(int first, int last);
    if (last <= first) begin
      return 0.0;
    end
    return 1000.0 * real'(last - first) / real'(record_cycle[last] - record_cycle[first]);
  endfunction

  function automatic longint widest_gap(int first, int last);
    longint widest = 0;
    for (int index = first + 1; index <= last; index++) begin
      if (record_cycle[index] - record_cycle[index - 1] > widest) begin
        widest = record_cycle[index] - record_cycle[index - 1];
      end
    end
    return widest;
  endfunction

  // First logged record taken at or after the cycle
  function automatic int record_from(longint from_cycle, int first, int last);
    for (int index = first; index <= last; index++) begin
      if (record_cycle[index] >= from_cycle) begin
        return index;
      end
    end
    return last + 1;
  endfunction

  // One empty frame from an idle streamer, as a reference for the period
  task automatic lone_frame(output longint first_offset, output longint last_offset);
    longint start;
    int     base;
    drain(40000);
    base = record_cycle.size();
    close_frame();
    start = frame_start_cycle;
    drain(40000);
    first_offset = record_cycle[base] - start;
    last_offset  = record_cycle[base + ALL_PIXELS - 1] - start;
  endtask

  // Frame starts from an idle streamer, each a random period of period to
  // period_high cycles after the last. Returns whether frame_ready was low at
  // one of them, and each frame's records in cycles after the start that
  // dumped them.
  task automatic periodic_frames(input int period, input int period_high, input int count, output bit late,
                                 output longint offsets[$][$]);
    bit     accepted;
    longint starts[$];
    int     base;
    drain(40000);
    base = record_cycle.size();
    close_frame();
    starts.push_back(frame_start_cycle);
    frame_late = 0;
    for (int index = 0; index < count; index++) begin
      frame_period = $urandom_range(period_high, period);
      pulse_frame_start(FRAME_PERIODIC, 20 * period_high, accepted);
      if (!accepted) begin
        fail("periodic frame start not accepted");
      end
      starts.push_back(frame_start_cycle);
    end
    late = frame_late;
    drain(40000);
    offsets.delete();
    if (record_cycle.size() - base != starts.size() * ALL_PIXELS) begin
      fail($sformatf("bench fault: %0d records logged over %0d frame starts", record_cycle.size() - base,
                     starts.size()));
      return;
    end
    foreach (starts[frame]) begin
      longint frame_offsets[$];
      for (int record = 0; record < ALL_PIXELS; record++) begin
        frame_offsets.push_back(record_cycle[base + frame * ALL_PIXELS + record] - starts[frame]);
      end
      offsets.push_back(frame_offsets);
    end
  endtask

  // A period is clean when no start is held back and the last two frames
  // followed by a dump leave their records at the same cycles after their
  // starts, so that every later frame repeats them. Below the shortest such
  // period the last record leaves later frame by frame until a start is held
  // back. A run that shows neither has not settled, and fails.
  task automatic period_clean(input int period, output bit clean);
    longint offsets[$][$];
    bit     late;
    int     last;
    periodic_frames(period, period, SETTLE_FRAMES, late, offsets);
    last  = offsets.size() - 2;
    clean = !late && offsets[last] == offsets[last - 1];
    if (!late && !clean) begin
      for (int frame = last - 2; frame <= last; frame++) begin
        if (offsets[frame][ALL_PIXELS - 1] <= offsets[frame - 1][ALL_PIXELS - 1]) begin
          fail($sformatf("frame starts %0d cycles apart not settled after %0d frames", period, SETTLE_FRAMES));
        end
      end
    end
    $display("period %0d: last record %0d, %0d and %0d cycles after three starts, %s", period,
             offsets[last - 2][ALL_PIXELS - 1], offsets[last - 1][ALL_PIXELS - 1], offsets[last][ALL_PIXELS - 1],
             late ? "held back" : clean ? "settled" : "growing");
  endtask

  // Echo port figures of the interface specification (Echo port rate)
  localparam int  LONE_FIRST_CYCLES   = 276;
  localparam int  LONE_LAST_CYCLES    = 1299;
  localparam int  FRAME_CYCLES_STEADY = 1023;
  localparam int  FRAME_CYCLES_BEHIND = 2043;
  localparam int  RATE_TENTHS_STEADY  = 10000;
  localparam int  RATE_TENTHS_BEHIND  = 5007;
  localparam int  PERIOD_AT_READY     = 2044;
  localparam int  PERIOD_SHORTEST     = 1279;
  localparam int  SETTLE_FRAMES       = 16;
  localparam int  RANDOM_FRAMES       = 24;
  localparam int  RANDOM_SPREAD       = 400;

  function automatic void check_figure(string name, longint seen, longint expected);
    if (seen != expected) begin
      fail($sformatf("%s: %0d, expected %0d", name, seen, expected));
    end
  endfunction

  // Frames carry no events, since only the records matter here: every
  // powered sector dumps 256 records at each frame start. No register read
  // touches the echo buffer while records are logged.
  task automatic test_echorate();
    longint start_two;
    longint ready_two;
    longint previous_start;
    longint first_offset;
    longint last_offset;
    int     behind_first;
    int     steady_first;
    real    behind_rate;
    real    steady_rate;
    int     clean_period;
    int     held_period;
    bit     clean;
    bit     late;
    longint offsets[$][$];

    echo_mode = ECHO_ALWAYS;
    power_up();
    configure(1, 3, 1000, 1);
    wait_until_frame_ready(2000);
    record_log = 1;
    record_cycle.delete();

    // Frame one from an idle streamer, frame two as soon as frame_ready allows
    close_frame();
    close_frame();
    start_two = frame_start_cycle;
    wait_until_frame_ready(40000);
    ready_two = cycle;
    drain(40000);
    if (record_cycle.size() != 2 * ALL_PIXELS) begin
      fail($sformatf("bench fault: %0d records logged, expected %0d", record_cycle.size(), 2 * ALL_PIXELS));
      return;
    end

    // Frame one's records while frame two's dump follows the streamer
    behind_first = record_from(start_two + RECORD_SETTLE, 0, ALL_PIXELS - 1);
    behind_rate  = records_per_kcycle(behind_first, ALL_PIXELS - 1);
    $display("behind dump: records %0d to %0d, cycles %0d to %0d after frame start two",
             behind_first, ALL_PIXELS - 1, record_cycle[behind_first] - start_two,
             record_cycle[ALL_PIXELS - 1] - start_two);
    $display("FIGURE echo_records_per_kcycle_behind_dump %0.1f", behind_rate);
    $display("FIGURE echo_frame_cycles_behind_dump %0d", record_cycle[ALL_PIXELS - 1] - record_cycle[0]);
    check_figure("records a 1,000 cycles behind a dump, in tenths", longint'(behind_rate * 10.0),
                 RATE_TENTHS_BEHIND);
    check_figure("first to last record of a frame with a dump behind", record_cycle[ALL_PIXELS - 1] - record_cycle[0],
                 FRAME_CYCLES_BEHIND);
    if (ALL_PIXELS - behind_first < PIXELS) begin
      fail("bench fault: too few records behind the dump");
    end else if (widest_gap(behind_first, ALL_PIXELS - 1) > 2) begin
      fail($sformatf("%0d cycles between two records behind a dump", widest_gap(behind_first, ALL_PIXELS - 1)));
    end

    // Frame two's records, all written before the streamer reaches them
    steady_first = record_from(ready_two + RECORD_SETTLE, ALL_PIXELS, 2 * ALL_PIXELS - 1);
    steady_rate  = records_per_kcycle(steady_first, 2 * ALL_PIXELS - 1);
    $display("steady: records %0d to %0d, cycles %0d to %0d after frame start two",
             steady_first, 2 * ALL_PIXELS - 1, record_cycle[steady_first] - start_two,
             record_cycle[2 * ALL_PIXELS - 1] - start_two);
    $display("FIGURE echo_records_per_kcycle_steady %0.1f", steady_rate);
    $display("FIGURE echo_frame_cycles_steady %0d", record_cycle[2 * ALL_PIXELS - 1] - record_cycle[ALL_PIXELS]);
    check_figure("records a 1,000 cycles with no dump behind, in tenths", longint'(steady_rate * 10.0),
                 RATE_TENTHS_STEADY);
    check_figure("first to last record of a frame with no dump behind",
                 record_cycle[2 * ALL_PIXELS - 1] - record_cycle[ALL_PIXELS], FRAME_CYCLES_STEADY);
    if (2 * ALL_PIXELS - steady_first < 3 * PIXELS) begin
      fail("bench fault: too few records in the steady window");
    end else if (widest_gap(steady_first, 2 * ALL_PIXELS - 1) > 1) begin
      fail($sformatf("%0d cycles between two records with no dump running",
                     widest_gap(steady_first, 2 * ALL_PIXELS - 1)));
    end

    // Frame starts as soon as frame_ready allows: each dump then follows the
    // streamer through the frame before it
    drain(40000);
    close_frame();
    for (int index = 0; index < PERIOD_FRAMES / 2; index++) begin
      previous_start = frame_start_cycle;
      close_frame();
    end
    $display("FIGURE frame_period_at_frame_ready_cycles %0d", frame_start_cycle - previous_start);
    check_figure("frame period with each start at once on frame_ready", frame_start_cycle - previous_start,
                 PERIOD_AT_READY);

    // Shortest period at which frame_ready is high at every frame start, for
    // any number of starts. Starts one cycle after a lone frame's last record
    // always find the streamer idle, and 1,024 records at one a cycle bound it
    // from below.
    lone_frame(first_offset, last_offset);
    $display("lone frame: records %0d to %0d cycles after its frame start", first_offset, last_offset);
    check_figure("first record of a lone frame, cycles after its frame start", first_offset, LONE_FIRST_CYCLES);
    check_figure("last record of a lone frame, cycles after its frame start", last_offset, LONE_LAST_CYCLES);
    clean_period = int'(last_offset) + 1;
    held_period  = ALL_PIXELS - 1;
    period_clean(clean_period, clean);
    if (!clean) begin
      fail($sformatf("frame starts %0d cycles apart held back, after a lone frame's last record", clean_period));
    end
    while (clean_period - held_period > 1) begin
      int period = (clean_period + held_period) / 2;
      period_clean(period, clean);
      if (clean) begin
        clean_period = period;
      end else begin
        held_period = period;
      end
    end
    $display("FIGURE shortest_frame_period_cycles %0d", clean_period);
    check_figure("shortest frame period never held back", clean_period, PERIOD_SHORTEST);

    // Random periods from the shortest one up
    periodic_frames(clean_period, clean_period + RANDOM_SPREAD, RANDOM_FRAMES, late, offsets);
    if (late) begin
      fail($sformatf("a frame start held back with random periods of %0d to %0d cycles", clean_period,
                     clean_period + RANDOM_SPREAD));
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "frames":       test_frames();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "power":        test_power();
      "mbist":        test_mbist();
      "mbistfault":   test_mbistfault();
      "stagger":      test_stagger();
      "darkgap":      test_darkgap();
      "echorate":     test_echorate();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    model   = new();
    traffic = new(seed * 7919 + 13);
    random  = new(seed);
    foreach (image[number]) begin
      image[number] = new();
    end
    foreach (feed[number]) begin
      feed[number]      = new();
      next_feed[number] = new();
    end
    make_codes();
    bench_ready = 1;
    $display("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);

    start_up();
    run_test();
    finish_run();
  end

endmodule
