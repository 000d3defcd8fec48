{
  "top": "corr_sector",
  "files": [
    "rtl/corr_pkg.sv",
    "rtl/common/corr_clock_gate.sv",
    "rtl/common/corr_clock_mux.sv",
    "rtl/common/corr_march.sv",
    "rtl/common/corr_reset_sync.sv",
    "rtl/common/corr_rx_buffer.sv",
    "rtl/common/corr_sync.sv",
    "rtl/sector/corr_acc_slice.sv",
    "rtl/sector/corr_accumulator.sv",
    "rtl/sector/corr_bin_sum.sv",
    "rtl/sector/corr_code.sv",
    "rtl/sector/corr_echo.sv",
    "rtl/sector/corr_frame_control.sv",
    "rtl/sector/corr_lane.sv",
    "rtl/sector/corr_lanes.sv",
    "rtl/sector/corr_mbist.sv",
    "rtl/sector/corr_sector.sv",
    "rtl/sector/corr_sram_1p_256x32.sv",
    "rtl/sector/corr_sram_2p_256x32.sv",
    "rtl/sector/corr_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corr_tb",
    "files": [
      "rtl/top/corr_echo_buffer.sv",
      "rtl/top/corr_echo_streamer.sv",
      "rtl/top/corr_frame_ctrl.sv",
      "rtl/top/corr_ingress.sv",
      "rtl/top/corr_mbist_ctrl.sv",
      "rtl/top/corr_power_seq.sv",
      "rtl/top/corr_reg_block.sv",
      "rtl/top/corr_reg_port.sv",
      "rtl/top/corr_sector_clamp.sv",
      "rtl/top/corr_sram_1p_256x64.sv",
      "rtl/top/corr_tap.sv",
      "rtl/top/corr_top.sv",
      "model/corr_model.sv",
      "tb/corr_tb_pkg.sv",
      "tb/corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_sector0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=frames",
      "+test=backpressure",
      "+test=resets",
      "+test=power",
      "+test=mbist",
      "+test=mbistfault +mbist_fail=222200 +sram_fault=u_sector1.u_code:5,u_sector2.u_accumulator.u_sram3:30,u_sector3.u_accumulator.u_sram2:0,u_echo.g_sram[1]:63",
      "+test=stagger",
      "+test=darkgap",
      "+test=echorate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corr_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/corr_sector/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_photons_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
