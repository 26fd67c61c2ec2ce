{
  "top": "engine",
  "files": [
    "build/release/src/rtl/common/clock_gate.sv",
    "build/release/src/rtl/common/reset_synchronizer.sv",
    "build/release/src/rtl/common/sram_256x32.sv",
    "build/release/src/rtl/common/sram_256x64.sv",
    "build/release/src/rtl/common/synchronizer.sv",
    "build/release/src/rtl/lane/bit_packer.sv",
    "build/release/src/rtl/lane/buffer_pool.sv",
    "build/release/src/rtl/lane/drain_sequencer.sv",
    "build/release/src/rtl/lane/lane.sv",
    "build/release/src/rtl/lane/lane_clock_control.sv",
    "build/release/src/rtl/lane/line_buffer.sv",
    "build/release/src/rtl/lane/offset_table.sv",
    "build/release/src/rtl/lane/page_control.sv",
    "build/release/src/rtl/lane/slot_allocator.sv",
    "build/release/src/rtl/lane/word_coder.sv",
    "build/release/src/rtl/top/apb_registers.sv",
    "build/release/src/rtl/top/command_queue.sv",
    "build/release/src/rtl/top/completion_merge.sv",
    "build/release/src/rtl/top/engine.sv",
    "build/release/src/rtl/top/error_toggles.sv",
    "build/release/src/rtl/top/event_counters.sv",
    "build/release/src/rtl/top/free_router.sv",
    "build/release/src/rtl/top/lane_config.sv",
    "build/release/src/rtl/top/lane_wake.sv",
    "build/release/src/rtl/top/line_fanout.sv",
    "build/release/src/rtl/top/round_robin.sv",
    "build/release/src/rtl/top/skid_buffer.sv",
    "build/release/src/rtl/top/write_column.sv",
    "build/release/src/rtl/top/write_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "engine_tb",
    "files": [
      "build/release/src/tb/engine_scoreboard.sv",
      "build/release/src/tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/release/src/tests/cases",
      "+test=raw4 +cases=build/release/src/tests/cases",
      "+test=mixed +cases=build/release/src/tests/cases",
      "+test=alloc +cases=build/release/src/tests/cases",
      "+test=backpressure +cases=build/release/src/tests/cases",
      "+test=core_reset +cases=build/release/src/tests/cases",
      "+test=apb_reset +cases=build/release/src/tests/cases",
      "+test=disable +cases=build/release/src/tests/cases",
      "+test=latency +cases=build/release/src/tests/cases",
      "+test=error_bits +cases=build/release/src/tests/cases",
      "+test=no_slot_reset +cases=build/release/src/tests/cases",
      "+test=event_reset +cases=build/release/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "lane"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_intake_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
