{
  "top": "engine",
  "files": [
    "rtl/demapper_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/level_lookup.sv",
    "rtl/branch_metric.sv",
    "rtl/forward_recursion.sv",
    "rtl/backward_recursion.sv",
    "rtl/llr_combiner.sv",
    "rtl/engine_lane.sv",
    "rtl/engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "demapper_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/sram_256x128.sv",
      "rtl/control_registers.sv",
      "rtl/ingress.sv",
      "rtl/dispatch.sv",
      "rtl/table_store.sv",
      "rtl/egress_group_last.sv",
      "rtl/egress_slot.sv",
      "rtl/egress_packer.sv",
      "rtl/egress_output.sv",
      "rtl/egress.sv",
      "rtl/demapper.sv",
      "model/demapper_model_pkg.sv",
      "tb/demapper_tb.sv"
    ],
    "instance": "dut.u_engine_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mode35",
      "+test=malformed",
      "+test=backpressure",
      "+test=tables",
      "+test=table_race",
      "+test=axil",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=reset_min",
      "+test=stall_reset",
      "+test=soak +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/demapper_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/engine_1g.sdc"
    ]
  },
  "goal": {
    "figure": "llrs_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
