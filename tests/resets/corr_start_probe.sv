// ============================================================================
// corr_start_probe.sv : register state before the first reset
// ============================================================================

`timescale 1ns / 1ps

module corr_start_probe (
  input logic        rst_n,
  input logic        rst_reg_n,
  input logic        trst_n,
  input logic [31:0] held_rdata,
  input logic [3:0]  synchronizers
);

  // held_rdata has no reset and keeps its drawn value until the first
  // access. The design's outputs are no witness at gate level, where a
  // synchronizer stage drawn as 0 clears its domain at time 0.
  initial begin
    #0.5;
    if (rst_n !== 1'b1 || rst_reg_n !== 1'b1 || trst_n !== 1'b1) begin
      $display("[%0.1f ns] ERROR start state probe: a reset fell before the sample", $realtime);
      $error("start state probe too late");
    end
    $display("start state: held_rdata 0x%08h, reset synchronizers %b", held_rdata, synchronizers);
    if ($isunknown({held_rdata, synchronizers})) begin
      $display("[%0.1f ns] ERROR start state unknown before the first reset", $realtime);
      $error("start state unknown");
    end
  end

endmodule
