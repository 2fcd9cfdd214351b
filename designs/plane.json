{
  "top": "ret_plane",
  "files": [
    "rtl/ret_sram_1024x64.sv",
    "rtl/ret_clock_gate.sv",
    "rtl/ret_window.sv",
    "rtl/ret_line_store.sv",
    "rtl/ret_edge_runs.sv",
    "rtl/ret_interp.sv",
    "rtl/ret_plane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 9.524, "target_ns": 9.524}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/sezana_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/plane/config.mk", "sdc": ["constraints/plane_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
