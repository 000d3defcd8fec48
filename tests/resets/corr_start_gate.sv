// ============================================================================
// corr_start_gate.sv : start state probe on the top netlist
// ============================================================================

// The register names survive synthesis as the names of the flops' output nets
bind corr_tb corr_start_probe u_start_probe (
  .rst_n         (rst_n),
  .rst_reg_n     (rst_reg_n),
  .trst_n        (trst_n),
  .held_rdata    ({dut.\u_reg_port.held_rdata[31] , dut.\u_reg_port.held_rdata[30] ,
                   dut.\u_reg_port.held_rdata[29] , dut.\u_reg_port.held_rdata[28] ,
                   dut.\u_reg_port.held_rdata[27] , dut.\u_reg_port.held_rdata[26] ,
                   dut.\u_reg_port.held_rdata[25] , dut.\u_reg_port.held_rdata[24] ,
                   dut.\u_reg_port.held_rdata[23] , dut.\u_reg_port.held_rdata[22] ,
                   dut.\u_reg_port.held_rdata[21] , dut.\u_reg_port.held_rdata[20] ,
                   dut.\u_reg_port.held_rdata[19] , dut.\u_reg_port.held_rdata[18] ,
                   dut.\u_reg_port.held_rdata[17] , dut.\u_reg_port.held_rdata[16] ,
                   dut.\u_reg_port.held_rdata[15] , dut.\u_reg_port.held_rdata[14] ,
                   dut.\u_reg_port.held_rdata[13] , dut.\u_reg_port.held_rdata[12] ,
                   dut.\u_reg_port.held_rdata[11] , dut.\u_reg_port.held_rdata[10] ,
                   dut.\u_reg_port.held_rdata[9] , dut.\u_reg_port.held_rdata[8] ,
                   dut.\u_reg_port.held_rdata[7] , dut.\u_reg_port.held_rdata[6] ,
                   dut.\u_reg_port.held_rdata[5] , dut.\u_reg_port.held_rdata[4] ,
                   dut.\u_reg_port.held_rdata[3] , dut.\u_reg_port.held_rdata[2] ,
                   dut.\u_reg_port.held_rdata[1] , dut.\u_reg_port.held_rdata[0] }),
  .synchronizers ({dut.\u_core_reset.stage1 , dut.\u_core_reset.stage2 ,
                   dut.\u_reg_reset.stage1 , dut.\u_reg_reset.stage2 })
);
