rtl/bfu_clock_gate.sv
rtl/bfu_hub.sv
rtl/bfu_hub_control.sv
rtl/bfu_hub_input.sv
rtl/bfu_hub_dispatch.sv
rtl/bfu_hub_registers.sv
rtl/bfu_hub_dispatch_station.sv
rtl/bfu_hub_capture_station.sv
rtl/bfu_hub_collector.sv
rtl/bfu_hub_result_fifo.sv
tests/unit/hub/bfu_hub_lane_model.sv
tests/unit/hub/bfu_hub_tb.sv
