{
  "top": "rnc",
  "files": ["rtl/rnc_pkg.sv", "rtl/rnc_sync.sv", "rtl/rnc_reset_sync.sv", "rtl/rnc_clock_gate.sv",
            "rtl/rnc_sram_256x256.sv", "rtl/rnc_sram_256x32.sv", "rtl/rnc_sram_64x21.sv",
            "rtl/rnc_cache.sv", "rtl/rnc_fetch.sv", "rtl/rnc_fill.sv", "rtl/rnc_fp_add_align.sv",
            "rtl/rnc_fp_add_normalize.sv", "rtl/rnc_fp_adder.sv", "rtl/rnc_fp_align_shift.sv", "rtl/rnc_fp_carry_tree.sv",
            "rtl/rnc_fp_compare.sv", "rtl/rnc_fp_key.sv", "rtl/rnc_fp_lzc.sv", "rtl/rnc_fp_mul.sv",
            "rtl/rnc_fp_pack.sv", "rtl/rnc_fp_round.sv", "rtl/rnc_fp_unpack.sv", "rtl/rnc_fp_window_shift.sv",
            "rtl/rnc_miss_queue.sv", "rtl/rnc_tester.sv", "rtl/rnc_tester_axis.sv",
            "rtl/rnc_tester_offset.sv", "rtl/rnc_tester_plane.sv", "rtl/rnc_tester_plane_sum.sv",
            "rtl/rnc_tester_slab.sv", "rtl/rnc_window.sv",
            "rtl/rnc_launch.sv", "rtl/rnc_ray_state.sv", "rtl/rnc_stack_unit.sv",
            "rtl/rnc_result.sv", "rtl/rnc_regs.sv", "rtl/rnc_reg_bridge.sv", "rtl/rnc.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
             {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "rnc_tb", "files": ["tb/rnc_tb.sv"], "inc": ["tb"], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=basic", "+test=workload", "+test=latency", "+test=misses +seed=3",
                         "+test=errors", "+test=core_reset +seed=5", "+test=reg_reset +seed=7",
                         "+test=protocol", "+test=random +seed=11", "+test=random +seed=12",
                         "+test=order", "+test=resets +seed=1"]},
  "spec": "doc/specification.rst",
  "model": "model/rnc_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_256x32", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rnc_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_node_test", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
