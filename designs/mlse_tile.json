{
  "top": "mlse_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/add_compare_select.sv",
    "rtl/modular_minimum.sv",
    "rtl/branch_metric.sv",
    "rtl/sample_fetch.sv",
    "rtl/mlse_engine.sv",
    "rtl/sample_buffer.sv",
    "rtl/buffer_read_arbiter.sv",
    "rtl/level_bank.sv",
    "rtl/result_select.sv",
    "rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "portree_mlse_tb",
    "files": [
      "rtl/burst_tracker.sv",
      "rtl/channel_memory.sv",
      "rtl/config_crossing.sv",
      "rtl/config_decoder.sv",
      "rtl/config_unit.sv",
      "rtl/fine_shifter.sv",
      "rtl/group_shifter.sv",
      "rtl/input_aligner.sv",
      "rtl/output_reorder.sv",
      "rtl/portree_mlse.sv",
      "rtl/preamble_estimator.sv",
      "rtl/reorder_buffer.sv",
      "rtl/reset_control.sv",
      "rtl/reset_sync.sv",
      "rtl/staging_slot.sv",
      "rtl/start_scheduler.sv",
      "rtl/sync_cell.sv",
      "tb/portree_mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=back_to_back",
      "+test=gaps",
      "+test=payload_change",
      "+test=crossing_reset",
      "+test=long_bursts",
      "+test=lanes",
      "+test=noisy",
      "+test=preamble_zero",
      "+test=resets",
      "+test=row_timing"
    ],
    "seconds": 10
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/mlse_tile.tcl",
    "sdc": [
      "constraints/mlse_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}