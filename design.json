{
  "top": "odp_slice",
  "files": [
    "rtl/odp_activity_toggle.sv",
    "rtl/odp_async_fifo.sv",
    "rtl/odp_clock_gate.sv",
    "rtl/odp_clock_monitor.sv",
    "rtl/odp_clock_mux.sv",
    "rtl/odp_drive_pack.sv",
    "rtl/odp_event_capture.sv",
    "rtl/odp_fetch.sv",
    "rtl/odp_filter.sv",
    "rtl/odp_frame_ctrl.sv",
    "rtl/odp_luminance.sv",
    "rtl/odp_output_port.sv",
    "rtl/odp_pclk_regs.sv",
    "rtl/odp_pixel_path.sv",
    "rtl/odp_predict.sv",
    "rtl/odp_read_port.sv",
    "rtl/odp_register_handshake.sv",
    "rtl/odp_register_port.sv",
    "rtl/odp_reset_ctrl.sv",
    "rtl/odp_reset_sync.sv",
    "rtl/odp_revision_bit.sv",
    "rtl/odp_solver.sv",
    "rtl/odp_solver_iteration.sv",
    "rtl/odp_spare_cluster.sv",
    "rtl/odp_sram_256x64.sv",
    "rtl/odp_sync_2ff.sv",
    "rtl/odp_tables.sv",
    "rtl/odp_write_port.sv",
    "rtl/odp_writeback.sv",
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
      "period_ns": 40.0,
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
    "files": [
      "tb/odp_slice_tb.sv"
    ],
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
      "+test=geometry",
      "+test=back_to_back",
      "+test=pauses",
      "+test=resets",
      "+test=reset_handshake",
      "+test=clock_stops",
      "+test=mclk_outage",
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
    "config": "flow/flow.mk",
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
