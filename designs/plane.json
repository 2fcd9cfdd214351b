{
  "top": "ret_plane",
  "files": [
    "rtl/ret_pkg.sv",
    "rtl/ret_sram_1024x64.sv",
    "rtl/ret_clock_gate.sv",
    "rtl/ret_window.sv",
    "rtl/ret_line_store.sv",
    "rtl/ret_edge_runs.sv",
    "rtl/ret_interp.sv",
    "rtl/ret_plane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.524,
      "target_ns": 9.524
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sezana_tb",
    "files": [
      "rtl/ret_pkg.sv",
      "rtl/ret_clock_mux.sv",
      "rtl/ret_code_port.sv",
      "rtl/ret_code_read.sv",
      "rtl/ret_code_write.sv",
      "rtl/ret_dispatch.sv",
      "rtl/ret_fclk_delay.sv",
      "rtl/ret_fifo_store.sv",
      "rtl/ret_registers.sv",
      "rtl/ret_reset_sync.sv",
      "rtl/ret_spi_port.sv",
      "rtl/ret_sync.sv",
      "rtl/ret_video_capture.sv",
      "rtl/ret_video_fifo.sv",
      "rtl/sezana_chip.sv",
      "tb/sezana_tb_clock.sv",
      "tb/sezana_tb_raster.sv",
      "tb/sezana_tb_spi.sv",
      "tb/sezana_tb_receiver.sv",
      "tb/sezana_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_plane_c",
    "plusargs": [
      "+test=workload",
      "+test=pclk_fast",
      "+test=pclk_slow",
      "+test=cases",
      "+test=config",
      "+test=spi",
      "+test=reset",
      "+test=soft_reset",
      "+test=fifo",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sezana_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/plane/config.mk",
    "sdc": [
      "constraints/plane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
