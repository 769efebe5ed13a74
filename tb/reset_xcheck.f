${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tb/fakeram_256x64.sv
rtl/bfu.sv
rtl/bfu_clock_gate.sv
rtl/bfu_const_mul.sv
rtl/bfu_feed_buffer.sv
rtl/bfu_fma.sv
rtl/bfu_hub.sv
rtl/bfu_hub_capture_station.sv
rtl/bfu_hub_collector.sv
rtl/bfu_hub_control.sv
rtl/bfu_hub_dispatch.sv
rtl/bfu_hub_dispatch_station.sv
rtl/bfu_hub_input.sv
rtl/bfu_hub_registers.sv
rtl/bfu_hub_result_fifo.sv
rtl/bfu_lane.sv
rtl/bfu_lane_context.sv
rtl/bfu_lane_feedthrough.sv
rtl/bfu_lane_input.sv
rtl/bfu_lane_operand.sv
rtl/bfu_lane_result.sv
rtl/bfu_lane_scheduler.sv
rtl/bfu_lane_table.sv
rtl/bfu_range_select.sv
rtl/bfu_rsqrt_seed.sv
rtl/bfu_sram.sv
tb/reset_xcheck_tb.sv
