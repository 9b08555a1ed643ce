{
  "top": "bisque_tf",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/tile/tau_tile.sv",
    "rtl/tile/tile_carry_save.sv",
    "rtl/tile/tile_column_sums.sv",
    "rtl/tile/tile_conflicts.sv",
    "rtl/tile/tile_edge_link.sv",
    "rtl/tile/tile_isolation.sv",
    "rtl/tile/tile_lane.sv",
    "rtl/tile/tile_lane_control.sv",
    "rtl/tile/tile_lane_slot.sv",
    "rtl/tile/tile_row_align.sv",
    "rtl/tile/tile_row_input.sv",
    "rtl/tile/tile_row_queue.sv",
    "rtl/tile/tile_top_four.sv",
    "rtl/tile/tile_window.sv",
    "rtl/top/align_buffer.sv",
    "rtl/top/apb_core.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/bisque_tf.sv",
    "rtl/top/calibration_control.sv",
    "rtl/top/calibration_lane.sv",
    "rtl/top/collector_stage.sv",
    "rtl/top/feeder.sv",
    "rtl/top/frame_output.sv",
    "rtl/top/read_scheduler.sv",
    "rtl/top/register_file.sv",
    "rtl/top/sorter.sv",
    "rtl/top/stream_input.sv",
    "rtl/top/table_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bisque_tf_tb",
    "files": [
      "tb/bisque_tf_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/frame_monitor.sv",
      "tb/stream_driver.sv",
      "tb/bisque_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase_sweep",
      "+test=overrun",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=handshake_reset",
      "+test=tables",
      "+test=ties",
      "+test=markers",
      "+test=registers",
      "+test=run_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bisque_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "tau_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bisque_tf/config.mk",
    "sdc": [
      "constraints/bisque_tf/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_interval_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "eFEX firmware documentation, processor FPGA top level: crossing framing and candidate merging"
    ]
  }
}
