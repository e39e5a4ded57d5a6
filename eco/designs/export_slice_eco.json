{
  "top": "export_slice",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/bit_synchronizer.v",
    "build/eco/src/rtl/sram_32x46.v",
    "build/eco/src/rtl/sram_256x128.v",
    "build/eco/src/rtl/regfile_64x64.v",
    "build/eco/src/rtl/slice_ingress.sv",
    "build/eco/src/rtl/template_table.sv",
    "build/eco/src/rtl/byte_compactor.sv",
    "build/eco/src/rtl/offset_tracker.sv",
    "build/eco/src/rtl/byte_rotator.sv",
    "build/eco/src/rtl/collector_merge.sv",
    "build/eco/src/rtl/collector_state.sv",
    "build/eco/src/rtl/message_buffer.sv",
    "build/eco/src/rtl/drain_engine.sv",
    "build/eco/src/rtl/export_queue.sv",
    "build/eco/src/rtl/export_slice.v",
    "build/eco/src/rtl/macros/fakeram_32x46.v",
    "build/eco/src/rtl/macros/fakeram_256x128.v",
    "build/eco/src/rtl/macros/fakeregfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_inj",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_core",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_inj",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "flow_exporter_tb",
    "files": [
      "build/eco/src/rtl/reset_sync.v",
      "build/eco/src/rtl/record_ingress.sv",
      "build/eco/src/rtl/record_distributor.sv",
      "build/eco/src/rtl/top_config.v",
      "build/eco/src/rtl/export_arbiter.sv",
      "build/eco/src/rtl/flow_exporter.v",
      "build/eco/src/model/flow_model_pkg.sv",
      "build/eco/src/tb/flow_bench_pkg.sv",
      "build/eco/src/tb/flow_exporter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ipfix_two_sets.hex",
      "tests/cases/udp_zero_checksum.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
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
  "model": "build/eco/src/model/flow_model_pkg.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/export_slice/settings.tcl",
    "sdc": [
      "constraints/export_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
