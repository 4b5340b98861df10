{
  "top": "xbar_plane",
  "files": [
    "rtl/xbar_ram_32x46.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_tile*.sv",
    "rtl/xbar_rr_arbiter.sv",
    "rtl/xbar_sched*.sv",
    "rtl/xbar_cfg.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_plane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xbar_tb",
    "files": ["tb/xbar_tb_pkg.sv", "tb/xbar_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=single_vc",
      "+test=idle_latency",
      "+test=slow_downstream",
      "+test=port_enable",
      "+test=config",
      "+test=reset",
      "+test=alloc_races",
      "+test=credit_edge",
      "+test=fairness",
      "+test=drain",
      "+test=arbitration"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    {"name": "fakeregfile_32x46", "model": ["tb/models/fakeregfile_32x46.sv"]},
    {"name": "xbar_tile"},
    {"name": "xbar_sched"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/xbar_plane/config.mk", "sdc": ["constraints/xbar_plane_func.sdc", "constraints/xbar_plane_shift.sdc"]},
  "goal": {"figure": "bench_output_busy_min_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
