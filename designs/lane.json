{
  "top": "lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/synchronizer.sv",
    "rtl/lane/bit_packer.sv",
    "rtl/lane/buffer_pool.sv",
    "rtl/lane/drain_sequencer.sv",
    "rtl/lane/lane.sv",
    "rtl/lane/lane_clock_control.sv",
    "rtl/lane/line_buffer.sv",
    "rtl/lane/offset_table.sv",
    "rtl/lane/page_control.sv",
    "rtl/lane/slot_allocator.sv",
    "rtl/lane/word_coder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "top": "engine_tb",
    "files": [
      "rtl/top/apb_registers.sv",
      "rtl/top/command_queue.sv",
      "rtl/top/completion_merge.sv",
      "rtl/top/engine.sv",
      "rtl/top/error_toggles.sv",
      "rtl/top/event_counters.sv",
      "rtl/top/free_router.sv",
      "rtl/top/lane_config.sv",
      "rtl/top/lane_wake.sv",
      "rtl/top/line_fanout.sv",
      "rtl/top/round_robin.sv",
      "rtl/top/skid_buffer.sv",
      "rtl/top/write_column.sv",
      "rtl/top/write_merge.sv",
      "tb/engine_scoreboard.sv",
      "tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=raw4",
      "+test=mixed",
      "+test=alloc",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=disable",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/setup.tcl",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_alloc_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
