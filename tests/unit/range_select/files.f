rtl/bfu_rsqrt_seed.sv
rtl/bfu_const_mul.sv
rtl/bfu_range_select.sv
tests/unit/range_select/range_select_tb.sv
