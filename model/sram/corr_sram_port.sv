// ============================================================================
// corr_sram_port.sv : read fault and MEN rule of one SRAM port
// ============================================================================

`timescale 1ns / 1ps

module corr_sram_port #(
  parameter int    WIDTH = 32,
  parameter string KIND  = "",
  parameter string PORT  = "A"
) (
  input  wire             clk,
  input  wire             bist_clk,
  input  wire             bist_en,
  input  wire             men,
  input  wire             wen,
  input  wire             ren,
  input  wire             bist_men,
  input  wire             bist_wen,
  input  wire             bist_ren,
  input  wire [WIDTH-1:0] core_dout,
  output wire [WIDTH-1:0] dout
);

  string            path;
  logic [WIDTH-1:0] fault_mask;

  // ==========================================================================
  // Fault selection
  // ==========================================================================

  // +sram_fault=SCOPE:BIT[,SCOPE:BIT...] inverts data bit BIT of every read
  // from the SRAMs that SCOPE names. SCOPE is a macro name, or instance names
  // that must all appear in the SRAM's path, in order (u_sector1.u_code).
  // Instance path without a netlist's escapes
  function automatic string plain(string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") begin
        result = {result, text.substr(i, i)};
      end
    end
    return result;
  endfunction

  // Fields between separators
  function automatic void split(string text, byte separator, ref string parts[$]);
    int start = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == separator) begin
        parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // A netlist that is flattened for simulation may put a prefix ending in
  // an underscore before an instance name (u_code becomes u_u_code).
  function automatic bit same_name(string name, string wanted);
    int extra = name.len() - wanted.len();
    if (name == wanted) begin
      return 1'b1;
    end
    return extra > 0 && name[extra - 1] == "_" && name.substr(extra, name.len() - 1) == wanted;
  endfunction

  function automatic bit in_scope(string scope);
    string names[$];
    string wanted[$];
    int    next = 0;
    if (scope == KIND) begin
      return 1'b1;
    end
    split(path, ".", names);
    split(scope, ".", wanted);
    foreach (names[i]) begin
      if (next < wanted.size() && same_name(names[i], wanted[next])) begin
        next++;
      end
    end
    return next == wanted.size();
  endfunction

  // Decimal digits only
  function automatic bit is_number(string text);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Path of the macro, taken where %m names this module and no inner block
  function automatic string parent(string text);
    for (int i = text.len() - 1; i > 0; i--) begin
      if (text[i] == ".") begin
        return text.substr(0, i - 1);
      end
    end
    return text;
  endfunction

  function automatic logic [WIDTH-1:0] fault_bits();
    string faults;
    string entries[$];
    logic [WIDTH-1:0] bits = '0;
    if (!$value$plusargs("sram_fault=%s", faults)) begin
      return bits;
    end
    split(faults, ",", entries);
    foreach (entries[index]) begin
      string entry = entries[index];
      int    colon = -1;
      string number;
      for (int i = 0; i < entry.len(); i++) begin
        if (entry[i] == ":") begin
          colon = i;
        end
      end
      number = (colon > 0) ? entry.substr(colon + 1, entry.len() - 1) : "";
      if (!is_number(number)) begin
        $error("sram_fault entry '%s' is not SCOPE:BIT", entry);
        $finish;
      end else if (in_scope(entry.substr(0, colon - 1))) begin
        if (number.atoi() >= WIDTH) begin
          $error("%s: sram_fault bit %s beyond the %0d-bit word", path, number, WIDTH);
          $finish;
        end
        bits[number.atoi()] = 1'b1;
        $display("sram fault: %s port %s reads bit %s inverted", path, PORT, number);
      end
    end
    return bits;
  endfunction

  initial begin
    path       = parent(plain($sformatf("%m")));
    fault_mask = fault_bits();
  end

  // ==========================================================================
  // Read fault
  // ==========================================================================

  // The output register holds either read data or write-through data. Only
  // read data is faulty, so a check that compares a write with itself passes.
  wire  selected_clk = bist_en ? bist_clk : clk;
  wire  selected_men = bist_en ? bist_men : men;
  wire  selected_wen = bist_en ? bist_wen : wen;
  wire  selected_ren = bist_en ? bist_ren : ren;
  logic read_held    = 1'b0;

  always @(posedge selected_clk) begin
    if (selected_men && selected_ren) begin
      read_held <= !selected_wen;
    end
  end

  assign dout = read_held ? (core_dout ^ fault_mask) : core_dout;

  // ==========================================================================
  // MEN rule around BIST_EN
  // ==========================================================================

  // Rule of the macro's datasheet, section Operation Tables: no read, write
  // or write-through one cycle before and after BIST_EN changes, with MEN
  // and BIST_MEN at 0. Both must be 0 at the functional clock's last edge
  // before the change and at its first edge after it. A change to or from
  // an unknown BIST_EN is not judged, since the sectors are unknown while
  // their supply is off.
  //
  // From a random start state an engine can hold BIST_EN high until its
  // reset acts at a clock edge, so a fall is judged only when BIST_EN has
  // been seen low before.
  //
  // A change between clock edges comes from an asynchronous reset that
  // aborts a run. It is reported and not judged, because the model cannot
  // see the reset, unless +sram_men_resets asks for it to be judged too.
  bit      judge_resets = 1'b0;
  bit      judged       = 1'b0;
  logic    last_en      = 1'b0;
  bit      last_quiet   = 1'b0;
  bit      between      = 1'b0;
  bit      seen_low     = 1'b0;
  realtime edge_time    = 0.0;
  string   side;
  string   when;
  wire     quiet        = (men === 1'b0) && (bist_men === 1'b0);

  // Scan shift drives the macro pins with chain data, for which the rule
  // has no meaning, so the scan runs switch the check off.
  bit judge_off;

  initial begin
    judged       = 1'b0;
    seen_low     = 1'b0;
    judge_resets = $test$plusargs("sram_men_resets");
    judge_off    = $test$plusargs("sram_men_off");
  end

  always @(bist_en) begin
    if ($realtime != edge_time) begin
      between = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (judged && !judge_off && !$isunknown(bist_en) && !$isunknown(last_en) && bist_en != last_en) begin
      if (between && !judge_resets) begin
        $display("sram note: %s port %s: BIST_EN went to %b between clock edges, not judged",
                 path, PORT, bist_en);
      end else if (!seen_low) begin
        $display("sram note: %s port %s: BIST_EN fell from its start state, not judged", path, PORT);
      end else if (!(last_quiet && quiet)) begin
        side = last_quiet ? "after" : "before";
        when = between ? " between clock edges" : "";
        $error("%s port %s: MEN or BIST_MEN high in the cycle %s BIST_EN went to %b%s",
               path, PORT, side, bist_en, when);
        $finish;
      end
    end
    edge_time  = $realtime;
    between    = 1'b0;
    seen_low   = seen_low || (bist_en === 1'b0);
    last_en    = bist_en;
    last_quiet = quiet;
    judged     = 1'b1;
  end

endmodule
