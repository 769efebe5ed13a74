# Unit benches of the leaf modules

VERILATOR ?= verilator
UNIT_BUILD := $(BUILD)/unit
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: unit unit-fma unit-range

unit: unit-fma unit-range unit-lane

unit-fma:
	mkdir -p $(UNIT_BUILD)/fma
	$(PYTHON) tests/unit/fma/gen_vectors.py $(UNIT_BUILD)/fma/vectors.hex
	$(VERILATOR) --binary --timing -j 4 --top-module bfu_fma_tb -f tests/unit/fma/files.f --Mdir $(UNIT_BUILD)/fma/obj > $(UNIT_BUILD)/fma/build.log
	$(UNIT_BUILD)/fma/obj/Vbfu_fma_tb +vectors=$(UNIT_BUILD)/fma/vectors.hex | tee $(UNIT_BUILD)/fma/run.log | tail -n 3
	grep -qx "BENCH PASS" $(UNIT_BUILD)/fma/run.log && ! grep -q "BENCH FAIL" $(UNIT_BUILD)/fma/run.log

unit-range:
	mkdir -p $(UNIT_BUILD)/range
	$(PYTHON) tests/unit/range_select/gen_vectors.py $(UNIT_BUILD)/range/vectors.hex
	$(VERILATOR) --binary --timing -j 4 --top-module range_select_tb -f tests/unit/range_select/files.f --Mdir $(UNIT_BUILD)/range/obj > $(UNIT_BUILD)/range/build.log
	$(UNIT_BUILD)/range/obj/Vrange_select_tb +vectors=$(UNIT_BUILD)/range/vectors.hex | tee $(UNIT_BUILD)/range/run.log | tail -n 3
	grep -qx "BENCH PASS" $(UNIT_BUILD)/range/run.log && ! grep -q "BENCH FAIL" $(UNIT_BUILD)/range/run.log
