{
  "top": "bfu",
  "files": [
    "build/r13/src/rtl/bfu.sv",
    "build/r13/src/rtl/bfu_clock_gate.sv",
    "build/r13/src/rtl/bfu_const_mul.sv",
    "build/r13/src/rtl/bfu_feed_buffer.sv",
    "build/r13/src/rtl/bfu_fma.sv",
    "build/r13/src/rtl/bfu_hub.sv",
    "build/r13/src/rtl/bfu_hub_capture_station.sv",
    "build/r13/src/rtl/bfu_hub_collector.sv",
    "build/r13/src/rtl/bfu_hub_control.sv",
    "build/r13/src/rtl/bfu_hub_dispatch.sv",
    "build/r13/src/rtl/bfu_hub_dispatch_station.sv",
    "build/r13/src/rtl/bfu_hub_input.sv",
    "build/r13/src/rtl/bfu_hub_registers.sv",
    "build/r13/src/rtl/bfu_hub_result_fifo.sv",
    "build/r13/src/rtl/bfu_lane.sv",
    "build/r13/src/rtl/bfu_lane_context.sv",
    "build/r13/src/rtl/bfu_lane_feedthrough.sv",
    "build/r13/src/rtl/bfu_lane_input.sv",
    "build/r13/src/rtl/bfu_lane_operand.sv",
    "build/r13/src/rtl/bfu_lane_result.sv",
    "build/r13/src/rtl/bfu_lane_scheduler.sv",
    "build/r13/src/rtl/bfu_lane_table.sv",
    "build/r13/src/rtl/bfu_range_select.sv",
    "build/r13/src/rtl/bfu_rsqrt_seed.sv",
    "build/r13/src/rtl/bfu_sram.sv"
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
      "build/r13/src/tb/bfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r13/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/r13/src/tests/cases/",
      "+test=random_gaps +cases=build/r13/src/tests/cases/",
      "+test=backpressure +cases=build/r13/src/tests/cases/",
      "+test=hold_phases +cases=build/r13/src/tests/cases/",
      "+test=config +cases=build/r13/src/tests/cases/",
      "+test=table2 +cases=build/r13/src/tests/cases/",
      "+test=directed +cases=build/r13/src/tests/cases/",
      "+test=reset +cases=build/r13/src/tests/cases/",
      "+test=min_reset +cases=build/r13/src/tests/cases/",
      "+test=result_count +cases=build/r13/src/tests/cases/",
      "+test=result_count_pressure +cases=build/r13/src/tests/cases/",
      "+test=result_count_reset +cases=build/r13/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r13/src/model/lane.py",
  "macros": [
    "fakeram_256x64",
    "bfu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/top_spare_fix.mk",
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
