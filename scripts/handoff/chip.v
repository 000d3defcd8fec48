// ============================================================================
// chip.v : chip-level wrapper with the block as a black box
// ============================================================================

module chip (
  clk_core,
  clk_reg,
  cor_pwr_ack,
  cor_pwr_req,
  echo_ready,
  echo_valid,
  frame_ready,
  frame_start,
  ph0_ready,
  ph0_valid,
  ph1_ready,
  ph1_valid,
  ph2_ready,
  ph2_valid,
  ph3_ready,
  ph3_valid,
  reg_ack,
  reg_req,
  reg_we,
  rst_n,
  rst_reg_n,
  scan_en,
  tck,
  tdi,
  tdo,
  test_mode,
  tms,
  trst_n,
  echo_data,
  ph0_data,
  ph1_data,
  ph2_data,
  ph3_data,
  reg_addr,
  reg_rdata,
  reg_wdata,
  scan_in,
  scan_out
);
  input           clk_core;
  input           clk_reg;
  input           cor_pwr_ack;
  output          cor_pwr_req;
  input           echo_ready;
  output          echo_valid;
  output          frame_ready;
  input           frame_start;
  output          ph0_ready;
  input           ph0_valid;
  output          ph1_ready;
  input           ph1_valid;
  output          ph2_ready;
  input           ph2_valid;
  output          ph3_ready;
  input           ph3_valid;
  output          reg_ack;
  input           reg_req;
  input           reg_we;
  input           rst_n;
  input           rst_reg_n;
  input           scan_en;
  input           tck;
  input           tdi;
  output          tdo;
  input           test_mode;
  input           tms;
  input           trst_n;
  output [63:0]   echo_data;
  input  [31:0]   ph0_data;
  input  [31:0]   ph1_data;
  input  [31:0]   ph2_data;
  input  [31:0]   ph3_data;
  input  [15:0]   reg_addr;
  output [31:0]   reg_rdata;
  input  [31:0]   reg_wdata;
  input  [21:0]   scan_in;
  output [21:0]   scan_out;

  corr_top u_block (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .cor_pwr_ack(cor_pwr_ack),
    .cor_pwr_req(cor_pwr_req),
    .echo_ready(echo_ready),
    .echo_valid(echo_valid),
    .frame_ready(frame_ready),
    .frame_start(frame_start),
    .ph0_ready(ph0_ready),
    .ph0_valid(ph0_valid),
    .ph1_ready(ph1_ready),
    .ph1_valid(ph1_valid),
    .ph2_ready(ph2_ready),
    .ph2_valid(ph2_valid),
    .ph3_ready(ph3_ready),
    .ph3_valid(ph3_valid),
    .reg_ack(reg_ack),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .tck(tck),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .tms(tms),
    .trst_n(trst_n),
    .echo_data(echo_data),
    .ph0_data(ph0_data),
    .ph1_data(ph1_data),
    .ph2_data(ph2_data),
    .ph3_data(ph3_data),
    .reg_addr(reg_addr),
    .reg_rdata(reg_rdata),
    .reg_wdata(reg_wdata),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
