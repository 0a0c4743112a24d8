{
  "top": "mve_engine",
  "files": [
    "build/eco2/src/rtl/lanes4/mve_pkg.sv",
    "build/eco2/src/rtl/mve_sync.sv",
    "build/eco2/src/rtl/mve_crossing.sv",
    "build/eco2/src/rtl/mve_clear_crossing.sv",
    "build/eco2/src/rtl/mve_clock_gate.sv",
    "build/eco2/src/rtl/mve_bank_ram.sv",
    "build/eco2/src/rtl/mve_codebook_ram.sv",
    "build/eco2/src/rtl/mve_lane_adder.sv",
    "build/eco2/src/rtl/mve_lane.sv",
    "build/eco2/src/rtl/mve_event_counter.sv",
    "build/eco2/src/rtl/mve_drain.sv",
    "build/eco2/src/rtl/mve_mac.sv",
    "build/eco2/src/rtl/mve_codebook.sv",
    "build/eco2/src/rtl/mve_revision_cells.sv",
    "build/eco2/src/rtl/mve_ring_node.sv",
    "build/eco2/src/rtl/mve_tile.sv",
    "build/eco2/src/rtl/mve_operand_buffer.sv",
    "build/eco2/src/rtl/mve_codebook_fanout.sv",
    "build/eco2/src/rtl/mve_station.sv",
    "build/eco2/src/rtl/mve_result_collector.sv",
    "build/eco2/src/rtl/mve_ring_master.sv",
    "build/eco2/src/rtl/mve_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mve_tb",
    "files": [
      "build/eco2/src/tb/mve_port_checker.sv",
      "build/eco2/src/tb/mve_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases/lanes4"
    ],
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=smalln",
      "+test=boundary",
      "+test=special +cases=build/eco2/src/tests/cases/lanes4",
      "+test=backpressure",
      "+test=cblate",
      "+test=largen",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_overflows",
      "+test=clears +cases=build/eco2/src/tests/cases/lanes4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mve_model.py",
  "macros": [
    "mve_tile",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mve_engine/config.mk",
    "sdc": [
      "constraints/mve_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 28nm 97.23 TFLOPS/W Pipelined Two-Stage-Aggregation Compute-in-Memory Macro for Edge-LLM Inference and Fine-tuning"
    ]
  }
}
