{
  "top": "flow_exporter",
  "files": [
    "rtl/clock_gate.v",
    "rtl/bit_synchronizer.v",
    "rtl/sram_32x46.v",
    "rtl/sram_256x128.v",
    "rtl/regfile_64x64.v",
    "rtl/slice_ingress.sv",
    "rtl/template_table.sv",
    "rtl/byte_compactor.sv",
    "rtl/offset_tracker.sv",
    "rtl/byte_rotator.sv",
    "rtl/collector_merge.sv",
    "rtl/collector_state.sv",
    "rtl/message_buffer.sv",
    "rtl/drain_engine.sv",
    "rtl/export_queue.sv",
    "rtl/export_slice.v",
    "rtl/reset_sync.v",
    "rtl/record_ingress.sv",
    "rtl/record_distributor.sv",
    "rtl/top_config.v",
    "rtl/export_arbiter.sv",
    "rtl/flow_exporter.v",
    "rtl/macros/fakeram_32x46.v",
    "rtl/macros/fakeram_256x128.v",
    "rtl/macros/fakeregfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_inj",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_inj_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flow_exporter_tb",
    "files": [
      "model/flow_model_pkg.sv",
      "tb/flow_bench_pkg.sv",
      "tb/flow_exporter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ipfix_two_sets.hex",
      "tests/cases/udp_zero_checksum.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sets",
      "+test=closes",
      "+test=backpressure",
      "+test=core_reset",
      "+test=inject_reset",
      "+test=timer_flush",
      "+test=config",
      "+test=append_rate",
      "+test=contention",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/flow_model_pkg.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "export_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow_exporter/settings.tcl",
    "sdc": [
      "constraints/flow_exporter_1100.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_export_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
