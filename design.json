{
  "top": "cde_top",
  "files": [
    "rtl/cde_pkg.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_counters.sv",
    "rtl/cde_dispatch.sv",
    "rtl/cde_droop.sv",
    "rtl/cde_exit_combine.sv",
    "rtl/cde_job_queue.sv",
    "rtl/cde_lane.sv",
    "rtl/cde_lane_bank.sv",
    "rtl/cde_lane_link_store.sv",
    "rtl/cde_lane_multiplier.sv",
    "rtl/cde_lane_pretest.sv",
    "rtl/cde_lane_sat.sv",
    "rtl/cde_lane_transform.sv",
    "rtl/cde_node_store.sv",
    "rtl/cde_passthrough.sv",
    "rtl/cde_regs.sv",
    "rtl/cde_reset_sync.sv",
    "rtl/cde_result.sv",
    "rtl/cde_sensor_if.sv",
    "rtl/cde_sram_256x128.sv",
    "rtl/cde_sram_256x32.sv",
    "rtl/cde_sram_64x256.sv",
    "rtl/cde_store_bank.sv",
    "rtl/cde_store_crossbar.sv",
    "rtl/cde_store_load_path.sv",
    "rtl/cde_store_request_queue.sv",
    "rtl/cde_store_secded_decoder.sv",
    "rtl/cde_store_secded_encoder.sv",
    "rtl/cde_top.sv",
    "rtl/cde_tree_load.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cde_tb",
    "files": [
      "tb/cde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=free",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_min +seed=3",
      "+test=conflicts +seed=2",
      "+test=tree_load +seed=4",
      "+test=early_exit +seed=5",
      "+test=deep",
      "+test=errors",
      "+test=droop",
      "+test=axi +seed=6"
    ]
  },
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x128",
    "droop_thermal_sensor",
    "cde_lane",
    "cde_node_store"
  ],
  "flow": {
    "config": "flow/cde_top/config.mk",
    "sdc": [
      "flow/sdc/cde_top.sdc"
    ]
  },
  "goal": {
    "figure": "pair_tests_per_kcycle_at_12_columns",
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "model/cde_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
