{
  "top": "hcu",
  "files": [
    "rtl/hcu_pkg.sv",
    "rtl/hcu_clock_gate.sv",
    "rtl/hcu_sync.sv",
    "rtl/hcu_sram_128x64.sv",
    "rtl/hcu_ingress.sv",
    "rtl/hcu_egress.sv",
    "rtl/hcu_completion.sv",
    "rtl/hcu_replicate.sv",
    "rtl/hcu_reg_port.sv",
    "rtl/hcu_regs.sv",
    "rtl/hcu_tag_match.sv",
    "rtl/hcu_accum_lane.sv",
    "rtl/hcu_accum.sv",
    "rtl/hcu_psum_buffer.sv",
    "rtl/hcu.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hcu_tb",
    "files": ["tb/macro/fakeregfile_128x64.sv", "tb/hcu_ref_model.sv", "tb/hcu_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=table_full",
      "+test=credits",
      "+test=errors",
      "+test=tag_base",
      "+test=two_hop",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=3",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hcu_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
