// ============================================================================
// corr_start_rtl.sv : start state probe on the RTL
// ============================================================================

bind corr_tb corr_start_probe u_start_probe (
  .rst_n         (rst_n),
  .rst_reg_n     (rst_reg_n),
  .trst_n        (trst_n),
  .held_rdata    (dut.u_reg_port.held_rdata),
  .synchronizers ({dut.u_core_reset.stage1, dut.u_core_reset.stage2,
                   dut.u_reg_reset.stage1, dut.u_reg_reset.stage2})
);
