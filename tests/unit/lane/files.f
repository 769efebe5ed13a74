rtl/bfu_clock_gate.sv
rtl/bfu_feed_buffer.sv
rtl/bfu_sram.sv
rtl/bfu_fma.sv
rtl/bfu_rsqrt_seed.sv
rtl/bfu_const_mul.sv
rtl/bfu_range_select.sv
rtl/bfu_lane_input.sv
rtl/bfu_lane_table.sv
rtl/bfu_lane_operand.sv
rtl/bfu_lane_context.sv
rtl/bfu_lane_scheduler.sv
rtl/bfu_lane_result.sv
rtl/bfu_lane_feedthrough.sv
rtl/bfu_lane.sv
tb/fakeram_256x64.sv
tests/unit/lane/lane_tb.sv
