{
  "top": "demapper",
  "files": ["build/eco/src/rtl/demapper_pkg.sv", "build/eco/src/rtl/clock_gate.sv", "build/eco/src/rtl/sync_2ff.sv",
            "build/eco/src/rtl/sram_64x256.sv", "build/eco/src/rtl/regfile_64x64.sv", "build/eco/src/rtl/regfile_32x46.sv", "build/eco/src/rtl/sram_256x128.sv",
            "build/eco/src/rtl/level_lookup.sv", "build/eco/src/rtl/branch_metric.sv", "build/eco/src/rtl/forward_recursion.sv", "build/eco/src/rtl/backward_recursion.sv",
            "build/eco/src/rtl/llr_combiner.sv", "build/eco/src/rtl/engine_lane.sv", "build/eco/src/rtl/engine.sv",
            "build/eco/src/rtl/control_registers.sv", "build/eco/src/rtl/ingress.sv", "build/eco/src/rtl/dispatch.sv", "build/eco/src/rtl/table_store.sv",
            "build/eco/src/rtl/egress_group_last.sv", "build/eco/src/rtl/egress_slot.sv", "build/eco/src/rtl/egress_packer.sv", "build/eco/src/rtl/egress_output.sv", "build/eco/src/rtl/egress.sv",
            "build/eco/src/rtl/demapper.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "ctrl_clk", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "demapper_tb",
            "files": ["build/eco/src/model/demapper_model_pkg.sv", "build/eco/src/tb/demapper_tb.sv"],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=mode35", "+test=malformed", "+test=backpressure",
                         "+test=tables", "+test=table_race", "+test=axil", "+test=core_reset",
                         "+test=ctrl_reset", "+test=reset_min", "+test=stall_reset", "+test=soak +seed=7"]},
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/demapper_model_pkg.sv",
  "macros": ["fakeram_256x128", "engine", "fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/demapper_1g.sdc"]},
  "goal": {"figure": "llrs_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
