{
  "top": "trf_slice",
  "files": [
    "rtl/trf_pkg.sv",
    "rtl/fit_schedule_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_handshake.sv",
    "rtl/cfg_regs.sv",
    "rtl/chi2_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/const_ram.sv",
    "rtl/const_store.sv",
    "rtl/dup_window.sv",
    "rtl/fit_engine.sv",
    "rtl/fit_lane.sv",
    "rtl/fit_multiplier.sv",
    "rtl/param_tree.sv",
    "rtl/queue_ram.sv",
    "rtl/reset_sync.sv",
    "rtl/stub_buffer.sv",
    "rtl/stub_fetch.sv",
    "rtl/stub_ram.sv",
    "rtl/stub_store.sv",
    "rtl/sync_cell.sv",
    "rtl/track_output.sv",
    "rtl/track_quality.sv",
    "rtl/track_queue.sv",
    "rtl/trf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.188,
      "target_ns": 1.188
    },
    {
      "port": "clk_fab",
      "period_ns": 4.158,
      "target_ns": 4.158
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trf_slice_tb",
    "files": [
      "tb/trf_tb_pkg.sv",
      "tb/trf_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=duplicates",
      "+test=dup_chain,class_off",
      "+test=framing",
      "+test=markers,lost_last",
      "+test=pointers,two_events_buffered",
      "+test=reload",
      "+test=contract,contract_late,contract_bus",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=registers,sparse_backpressure",
      "+test=random_1,random_2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trf_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_track_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
