${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/bfu_clock_gate.sv
rtl/bfu_hub_capture_station.sv
tb/capture_hold_tb.sv
