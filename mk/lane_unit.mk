# Lane unit bench

LANE_UNIT_BUILD := $(BUILD)/unit/lane
LANE_UNIT_SEED ?= 1
VERILATOR ?= verilator
LANE_UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: unit-lane

# Start every register from a random value, so that only the reset clears them
unit-lane:
	mkdir -p $(LANE_UNIT_BUILD)
	$(PYTHON) tests/unit/lane/gen_vectors.py --seed $(LANE_UNIT_SEED) --out $(LANE_UNIT_BUILD)/vectors
	$(VERILATOR) --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --top-module lane_tb -f tests/unit/lane/files.f \
		$(LANE_UNIT_CELLS) --Mdir $(LANE_UNIT_BUILD)/obj -o Vlane_tb > $(LANE_UNIT_BUILD)/build.log 2>&1
	$(LANE_UNIT_BUILD)/obj/Vlane_tb +vectors=$(LANE_UNIT_BUILD)/vectors +verilator+rand+reset+2 \
		+verilator+seed+$(LANE_UNIT_SEED) > $(LANE_UNIT_BUILD)/run.log || true
	grep -E "latency|checked [0-9]+ results|BENCH" $(LANE_UNIT_BUILD)/run.log
	grep -qx "BENCH PASS" $(LANE_UNIT_BUILD)/run.log && ! grep -q "BENCH FAIL" $(LANE_UNIT_BUILD)/run.log
