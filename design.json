{
  "top": "odp_slice",
  "files": [
    "rtl/odp_clock_gate.sv",
    "rtl/odp_clock_mux.sv",
    "rtl/odp_reset_sync.sv",
    "rtl/odp_sram_256x64.sv",
    "rtl/odp_sync_2ff.sv",
    "rtl/odp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "oclk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "mclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "pclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "oclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "odp_slice_tb",
    "files": [],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=tables",
      "+test=back_to_back",
      "+test=pauses",
      "+test=resets +seed=1",
      "+test=clock_stops +seed=2",
      "+test=long_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/odp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/odp_slice_func.sdc",
      "constraints/odp_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_excess_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
