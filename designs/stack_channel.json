{
  "top": "stack_channel",
  "files": [
    "rtl/pkg/reorder_pkg.sv",
    "rtl/common/*.sv",
    "rtl/channel/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "clk_stk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_stk_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "reorder_buffer_tb",
    "files": ["rtl/regs/*.sv", "rtl/top/*.sv", "tb/reorder_tb_pkg.sv", "tb/ahb_master.sv", "tb/context_scheduler.sv", "tb/egress_sink.sv", "tb/stack_driver.sv", "tb/reorder_buffer_tb.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_channel0",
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
  "macros": ["fakeregfile_64x64", "fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "flow/stack_channel/config.mk",
    "sdc": ["flow/constraints/stack_channel.func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
