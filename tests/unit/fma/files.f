rtl/bfu_fma.sv
tests/unit/fma/bfu_fma_tb.sv
