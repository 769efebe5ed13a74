{
  "top": "bfu",
  "files": [
    "rtl/bfu.sv",
    "rtl/bfu_clock_gate.sv",
    "rtl/bfu_const_mul.sv",
    "rtl/bfu_feed_buffer.sv",
    "rtl/bfu_fma.sv",
    "rtl/bfu_hub.sv",
    "rtl/bfu_hub_capture_station.sv",
    "rtl/bfu_hub_collector.sv",
    "rtl/bfu_hub_control.sv",
    "rtl/bfu_hub_dispatch.sv",
    "rtl/bfu_hub_dispatch_station.sv",
    "rtl/bfu_hub_input.sv",
    "rtl/bfu_hub_registers.sv",
    "rtl/bfu_hub_result_fifo.sv",
    "rtl/bfu_lane.sv",
    "rtl/bfu_lane_context.sv",
    "rtl/bfu_lane_feedthrough.sv",
    "rtl/bfu_lane_input.sv",
    "rtl/bfu_lane_operand.sv",
    "rtl/bfu_lane_result.sv",
    "rtl/bfu_lane_scheduler.sv",
    "rtl/bfu_lane_table.sv",
    "rtl/bfu_range_select.sv",
    "rtl/bfu_rsqrt_seed.sv",
    "rtl/bfu_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bfu_tb",
    "files": [
      "tb/bfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_gaps",
      "+test=backpressure",
      "+test=hold_phases",
      "+test=config",
      "+test=table2",
      "+test=directed",
      "+test=reset",
      "+test=min_reset",
      "+test=result_count",
      "+test=result_count_pressure",
      "+test=result_count_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram_256x64",
    "bfu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/top.mk",
    "sdc": [
      "constraints/bfu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_result",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}