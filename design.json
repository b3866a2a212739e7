{
  "top": "reorder_buffer",
  "files": [
    "rtl/pkg/reorder_pkg.sv",
    "rtl/common/*.sv",
    "rtl/channel/*.sv",
    "rtl/regs/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "clk_stk0", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "clk_stk1", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "clk_stk2", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "clk_stk3", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_stk0_n", "active": "low", "sync": true},
    {"port": "rst_stk1_n", "active": "low", "sync": true},
    {"port": "rst_stk2_n", "active": "low", "sync": true},
    {"port": "rst_stk3_n", "active": "low", "sync": true},
    {"port": "ahb_hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "reorder_buffer_tb",
    "files": ["tb/reorder_tb_pkg.sv", "tb/ahb_master.sv", "tb/context_scheduler.sv", "tb/egress_sink.sv", "tb/stack_driver.sv", "tb/reorder_buffer_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=aligned",
      "+test=errors",
      "+test=contexts",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_stack",
      "+test=reset_core",
      "+test=reset_all",
      "+test=latency",
      "+test=hazards"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference_model.py",
  "macros": ["stack_channel", "fakeram7_64x256", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/reorder_buffer/config.mk",
    "sdc": ["flow/constraints/reorder_buffer.func.sdc"]
  },
  "goal": {"figure": "bench_release_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
