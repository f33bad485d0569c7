{
  "top": "demapper",
  "files": ["build/8ch/src/eco/rtl/demapper_pkg.sv", "build/8ch/src/eco/rtl/clock_gate.sv", "build/8ch/src/eco/rtl/sync_2ff.sv",
            "build/8ch/src/eco/rtl/sram_64x256.sv", "build/8ch/src/eco/rtl/regfile_64x64.sv", "build/8ch/src/eco/rtl/regfile_32x46.sv", "build/8ch/src/eco/rtl/sram_256x128.sv",
            "build/8ch/src/eco/rtl/level_lookup.sv", "build/8ch/src/eco/rtl/branch_metric.sv", "build/8ch/src/eco/rtl/forward_recursion.sv", "build/8ch/src/eco/rtl/backward_recursion.sv",
            "build/8ch/src/eco/rtl/llr_combiner.sv", "build/8ch/src/eco/rtl/engine_lane.sv", "build/8ch/src/eco/rtl/engine.sv",
            "build/8ch/src/eco/rtl/control_registers.sv", "build/8ch/src/eco/rtl/ingress.sv", "build/8ch/src/eco/rtl/dispatch.sv", "build/8ch/src/eco/rtl/table_store.sv",
            "build/8ch/src/eco/rtl/egress_group_last.sv", "build/8ch/src/eco/rtl/egress_slot.sv", "build/8ch/src/eco/rtl/egress_packer.sv", "build/8ch/src/eco/rtl/egress_output.sv", "build/8ch/src/eco/rtl/egress.sv",
            "build/8ch/src/eco/rtl/demapper.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "ctrl_clk", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "demapper_tb",
            "files": ["build/8ch/src/eco/model/demapper_model_pkg.sv", "build/8ch/src/eco/tb/demapper_tb.sv"],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=mode35", "+test=malformed", "+test=backpressure",
                         "+test=tables", "+test=table_race", "+test=axil", "+test=core_reset",
                         "+test=ctrl_reset", "+test=reset_min", "+test=stall_reset", "+test=soak +seed=7"]},
  "spec": "doc/plan.rst",
  "model": "build/8ch/src/eco/model/demapper_model_pkg.sv",
  "macros": ["fakeram_256x128", "engine", "fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "derivative.mk", "sdc": ["constraints/demapper_1g.sdc"]},
  "goal": {"figure": "llrs_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
