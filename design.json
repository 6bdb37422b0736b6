{
  "top": "portree_mlse",
  "files": [
    "rtl/add_compare_select.sv",
    "rtl/branch_metric.sv",
    "rtl/buffer_read_arbiter.sv",
    "rtl/burst_tracker.sv",
    "rtl/channel_memory.sv",
    "rtl/clock_gate.sv",
    "rtl/config_crossing.sv",
    "rtl/config_decoder.sv",
    "rtl/config_unit.sv",
    "rtl/fine_shifter.sv",
    "rtl/group_shifter.sv",
    "rtl/input_aligner.sv",
    "rtl/level_bank.sv",
    "rtl/mlse_engine.sv",
    "rtl/mlse_tile.sv",
    "rtl/modular_minimum.sv",
    "rtl/output_reorder.sv",
    "rtl/portree_mlse.sv",
    "rtl/preamble_estimator.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/result_select.sv",
    "rtl/sample_buffer.sv",
    "rtl/sample_fetch.sv",
    "rtl/staging_slot.sv",
    "rtl/start_scheduler.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "portree_mlse_tb",
    "files": [
      "tb/portree_mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/portree_mlse.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/portree_mlse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoded_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}