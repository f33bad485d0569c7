{
  "top": "demapper",
  "files": ["build/8ch/src/base/rtl/demapper_pkg.sv", "build/8ch/src/base/rtl/clock_gate.sv", "build/8ch/src/base/rtl/sync_2ff.sv",
            "build/8ch/src/base/rtl/sram_64x256.sv", "build/8ch/src/base/rtl/regfile_64x64.sv", "build/8ch/src/base/rtl/regfile_32x46.sv", "build/8ch/src/base/rtl/sram_256x128.sv",
            "build/8ch/src/base/rtl/level_lookup.sv", "build/8ch/src/base/rtl/branch_metric.sv", "build/8ch/src/base/rtl/forward_recursion.sv", "build/8ch/src/base/rtl/backward_recursion.sv",
            "build/8ch/src/base/rtl/llr_combiner.sv", "build/8ch/src/base/rtl/engine_lane.sv", "build/8ch/src/base/rtl/engine.sv",
            "build/8ch/src/base/rtl/control_registers.sv", "build/8ch/src/base/rtl/ingress.sv", "build/8ch/src/base/rtl/dispatch.sv", "build/8ch/src/base/rtl/table_store.sv",
            "build/8ch/src/base/rtl/egress_group_last.sv", "build/8ch/src/base/rtl/egress_slot.sv", "build/8ch/src/base/rtl/egress_packer.sv", "build/8ch/src/base/rtl/egress_output.sv", "build/8ch/src/base/rtl/egress.sv",
            "build/8ch/src/base/rtl/demapper.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "ctrl_clk", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "demapper_tb",
            "files": ["model/demapper_model_pkg.sv", "build/8ch/src/base/tb/demapper_tb.sv"],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=mode35", "+test=malformed", "+test=backpressure",
                         "+test=tables", "+test=table_race", "+test=axil", "+test=core_reset",
                         "+test=ctrl_reset", "+test=reset_min", "+test=stall_reset", "+test=soak +seed=7"]},
  "spec": "doc/plan.rst",
  "model": "model/demapper_model_pkg.sv",
  "macros": ["fakeram_256x128", "engine", "fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "derivative.mk", "sdc": ["constraints/demapper_1g.sdc"]},
  "goal": {"figure": "llrs_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
