{
  "top": "cde_lane",
  "files": [
    "rtl/cde_pkg.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_sram_64x256.sv",
    "rtl/cde_sram_256x32.sv",
    "rtl/cde_lane_bank.sv",
    "rtl/cde_lane_link_store.sv",
    "rtl/cde_lane_multiplier.sv",
    "rtl/cde_lane_pretest.sv",
    "rtl/cde_lane_sat.sv",
    "rtl/cde_lane_transform.sv",
    "rtl/cde_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cde_tb",
    "files": [
      "rtl/cde_counters.sv",
      "rtl/cde_dispatch.sv",
      "rtl/cde_droop.sv",
      "rtl/cde_exit_combine.sv",
      "rtl/cde_job_queue.sv",
      "rtl/cde_node_store.sv",
      "rtl/cde_passthrough.sv",
      "rtl/cde_regs.sv",
      "rtl/cde_reset_sync.sv",
      "rtl/cde_result.sv",
      "rtl/cde_sensor_if.sv",
      "rtl/cde_sram_256x128.sv",
      "rtl/cde_store_bank.sv",
      "rtl/cde_store_crossbar.sv",
      "rtl/cde_store_load_path.sv",
      "rtl/cde_store_request_queue.sv",
      "rtl/cde_store_secded_decoder.sv",
      "rtl/cde_store_secded_encoder.sv",
      "rtl/cde_top.sv",
      "rtl/cde_tree_load.sv",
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
    ],
    "instance": "dut.u_lane_0"
  },
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "flow/cde_lane/config.mk",
    "sdc": [
      "flow/sdc/cde_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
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
