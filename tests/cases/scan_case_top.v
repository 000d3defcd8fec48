// ============================================================================
// scan_case_top.v : top netlist with six short scan chains
// ============================================================================

module corr_top (clk_core, rst_n, clk_reg, rst_reg_n, tck, trst_n, cor_pwr_req, cor_pwr_ack,
    ph0_data, ph0_valid, ph0_ready, ph1_data, ph1_valid, ph1_ready, ph2_data, ph2_valid, ph2_ready,
    ph3_data, ph3_valid, ph3_ready, frame_start, frame_ready, echo_data, echo_valid, echo_ready,
    reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, tms, tdi, tdo, scan_en, test_mode,
    scan_in, scan_out);
 input clk_core;
 input rst_n;
 input clk_reg;
 input rst_reg_n;
 input tck;
 input trst_n;
 output cor_pwr_req;
 input cor_pwr_ack;
 input [31:0] ph0_data;
 input ph0_valid;
 output ph0_ready;
 input [31:0] ph1_data;
 input ph1_valid;
 output ph1_ready;
 input [31:0] ph2_data;
 input ph2_valid;
 output ph2_ready;
 input [31:0] ph3_data;
 input ph3_valid;
 output ph3_ready;
 input frame_start;
 output frame_ready;
 output [63:0] echo_data;
 output echo_valid;
 input echo_ready;
 input reg_req;
 input reg_we;
 input [15:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 input tms;
 input tdi;
 output tdo;
 input scan_en;
 input test_mode;
 input [21:0] scan_in;
 output [21:0] scan_out;

 wire [3:0] sector0_scan_out;
 wire [3:0] sector1_scan_out;
 wire [3:0] sector2_scan_out;
 wire [3:0] sector3_scan_out;
 wire [2:0] chain16_q;
 wire [1:0] chain17_q;
 wire [2:0] chain18_q;
 wire [1:0] chain19_q;
 wire [2:0] chain20_q;
 wire [1:0] chain21_q;
 wire tie_low;

 sg13g2_tielo tie (.L_LO(tie_low));
 sg13g2_or2_1 request (.X(cor_pwr_req), .A(test_mode), .B(tie_low));

 corr_sector u_sector0 (.clk_core(clk_core), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in[3:0]), .scan_out(sector0_scan_out));
 corr_sector u_sector1 (.clk_core(clk_core), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in[7:4]), .scan_out(sector1_scan_out));
 corr_sector u_sector2 (.clk_core(clk_core), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in[11:8]), .scan_out(sector2_scan_out));
 corr_sector u_sector3 (.clk_core(clk_core), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in[15:12]), .scan_out(sector3_scan_out));

 sg13g2_and2_1 clamp0_0 (.X(scan_out[0]), .A(sector0_scan_out[0]), .B(test_mode));
 sg13g2_and2_1 clamp0_1 (.X(scan_out[1]), .A(sector0_scan_out[1]), .B(test_mode));
 sg13g2_and2_1 clamp0_2 (.X(scan_out[2]), .A(sector0_scan_out[2]), .B(test_mode));
 sg13g2_and2_1 clamp0_3 (.X(scan_out[3]), .A(sector0_scan_out[3]), .B(test_mode));
 sg13g2_and2_1 clamp1_0 (.X(scan_out[4]), .A(sector1_scan_out[0]), .B(test_mode));
 sg13g2_and2_1 clamp1_1 (.X(scan_out[5]), .A(sector1_scan_out[1]), .B(test_mode));
 sg13g2_and2_1 clamp1_2 (.X(scan_out[6]), .A(sector1_scan_out[2]), .B(test_mode));
 sg13g2_and2_1 clamp1_3 (.X(scan_out[7]), .A(sector1_scan_out[3]), .B(test_mode));
 sg13g2_and2_1 clamp2_0 (.X(scan_out[8]), .A(sector2_scan_out[0]), .B(test_mode));
 sg13g2_and2_1 clamp2_1 (.X(scan_out[9]), .A(sector2_scan_out[1]), .B(test_mode));
 sg13g2_and2_1 clamp2_2 (.X(scan_out[10]), .A(sector2_scan_out[2]), .B(test_mode));
 sg13g2_and2_1 clamp2_3 (.X(scan_out[11]), .A(sector2_scan_out[3]), .B(test_mode));
 sg13g2_and2_1 clamp3_0 (.X(scan_out[12]), .A(sector3_scan_out[0]), .B(test_mode));
 sg13g2_and2_1 clamp3_1 (.X(scan_out[13]), .A(sector3_scan_out[1]), .B(test_mode));
 sg13g2_and2_1 clamp3_2 (.X(scan_out[14]), .A(sector3_scan_out[2]), .B(test_mode));
 sg13g2_and2_1 clamp3_3 (.X(scan_out[15]), .A(sector3_scan_out[3]), .B(test_mode));

 sg13g2_sdfrbpq_1 chain16_0 (.Q(chain16_q[0]), .CLK(clk_core), .D(chain16_q[0]), .RESET_B(rst_n), .SCD(scan_in[16]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain16_1 (.Q(chain16_q[1]), .CLK(clk_core), .D(chain16_q[1]), .RESET_B(rst_n), .SCD(chain16_q[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain16_2 (.Q(chain16_q[2]), .CLK(clk_core), .D(chain16_q[2]), .RESET_B(rst_n), .SCD(chain16_q[1]), .SCE(scan_en));
 assign scan_out[16] = chain16_q[2];

 sg13g2_sdfrbpq_1 chain17_0 (.Q(chain17_q[0]), .CLK(clk_core), .D(chain17_q[0]), .RESET_B(rst_n), .SCD(scan_in[17]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain17_1 (.Q(chain17_q[1]), .CLK(clk_core), .D(chain17_q[1]), .RESET_B(rst_n), .SCD(chain17_q[0]), .SCE(scan_en));
 assign scan_out[17] = chain17_q[1];

 sg13g2_sdfrbpq_1 chain18_0 (.Q(chain18_q[0]), .CLK(clk_core), .D(chain18_q[0]), .RESET_B(rst_n), .SCD(scan_in[18]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain18_1 (.Q(chain18_q[1]), .CLK(clk_core), .D(chain18_q[1]), .RESET_B(rst_n), .SCD(chain18_q[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain18_2 (.Q(chain18_q[2]), .CLK(clk_core), .D(chain18_q[2]), .RESET_B(rst_n), .SCD(chain18_q[1]), .SCE(scan_en));
 assign scan_out[18] = chain18_q[2];

 sg13g2_sdfrbpq_1 chain19_0 (.Q(chain19_q[0]), .CLK(clk_core), .D(chain19_q[0]), .RESET_B(rst_n), .SCD(scan_in[19]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain19_1 (.Q(chain19_q[1]), .CLK(clk_core), .D(chain19_q[1]), .RESET_B(rst_n), .SCD(chain19_q[0]), .SCE(scan_en));
 assign scan_out[19] = chain19_q[1];

 sg13g2_sdfrbpq_1 chain20_0 (.Q(chain20_q[0]), .CLK(clk_core), .D(chain20_q[0]), .RESET_B(rst_n), .SCD(scan_in[20]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain20_1 (.Q(chain20_q[1]), .CLK(clk_core), .D(chain20_q[1]), .RESET_B(rst_n), .SCD(chain20_q[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain20_2 (.Q(chain20_q[2]), .CLK(clk_core), .D(chain20_q[2]), .RESET_B(rst_n), .SCD(chain20_q[1]), .SCE(scan_en));
 assign scan_out[20] = chain20_q[2];

 sg13g2_sdfrbpq_1 chain21_0 (.Q(chain21_q[0]), .CLK(clk_core), .D(chain21_q[0]), .RESET_B(rst_n), .SCD(scan_in[21]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain21_1 (.Q(chain21_q[1]), .CLK(clk_core), .D(chain21_q[1]), .RESET_B(rst_n), .SCD(chain21_q[0]), .SCE(scan_en));
 assign scan_out[21] = chain21_q[1];


 assign ph0_ready = 1'b0;
 assign ph1_ready = 1'b0;
 assign ph2_ready = 1'b0;
 assign ph3_ready = 1'b0;
 assign frame_ready = 1'b0;
 assign echo_data = 64'd0;
 assign echo_valid = 1'b0;
 assign reg_ack = 1'b0;
 assign reg_rdata = 32'd0;
 assign tdo = 1'b0;
endmodule
