# Lane build: synthesis, floorplan and placement into build/bfu_lane

LANE_DIR := $(BUILD)/bfu_lane
LANE_THREADS := 4
LANE_SDC := constraints/bfu_lane.sdc
LANE_FLOW := flow/lane
LANE_RTL := $(sort $(wildcard rtl/bfu_lane*.sv)) \
	$(addprefix rtl/,bfu_fma.sv bfu_range_select.sv bfu_rsqrt_seed.sv bfu_const_mul.sv \
	bfu_clock_gate.sv bfu_feed_buffer.sv bfu_sram.sv)
LANE_FLOW_COMMON := $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/open.tcl $(LANE_SDC)
LANE_ENV := LANE_BUILD=$(abspath $(LANE_DIR)) LANE_SDC=$(abspath $(LANE_SDC)) LANE_THREADS=$(LANE_THREADS)

.PHONY: lane-synth lane-floorplan lane-place lane-check lane-early lane-force

lane-synth: $(LANE_DIR)/synth.v
lane-floorplan: $(LANE_DIR)/2_3_scan_swap.odb
lane-place: $(LANE_DIR)/3_3_detail_place.odb

# Rewrite a stage's input hash only when the content changed, so dates alone redo nothing
# $(call lane_hash,STAGE,FILES)
define lane_hash
	@mkdir -p $(LANE_DIR)/logs
	@sha256sum $(2) > $(LANE_DIR)/$(1).inputs.new
	@if cmp -s $(LANE_DIR)/$(1).inputs.new $(LANE_DIR)/$(1).inputs; then \
		rm $(LANE_DIR)/$(1).inputs.new; \
	else \
		mv $(LANE_DIR)/$(1).inputs.new $(LANE_DIR)/$(1).inputs; echo "lane: $(1) inputs changed"; \
	fi
endef

lane-force:

# Synthesis
$(LANE_DIR)/synth.inputs: lane-force
	$(call lane_hash,synth,$(LANE_RTL) $(LANE_SDC) $(SYNTH_LANE_SCRIPT) tools/tools.mk)

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.inputs
	@echo "lane: synthesis"
	LANE_THREADS=$(LANE_THREADS) $(call synth_lane,$(abspath $(LANE_DIR)),$(LANE_SDC),$(LANE_RTL)) \
		> $(LANE_DIR)/logs/1_synth.log 2>&1
	@grep -m1 "cells$$" $(LANE_DIR)/synth_cells.txt

# Layout steps, each from the one before
# $(call lane_step,STAGE,SCRIPT,INPUT)
define lane_step
$(LANE_DIR)/$(1).inputs: $(3) lane-force
	$$(call lane_hash,$(1),$(3) $(LANE_FLOW)/$(2).tcl $(LANE_FLOW_COMMON))

$(LANE_DIR)/$(1).odb: $(LANE_DIR)/$(1).inputs
	@echo "lane: $(1)"
	$(LANE_ENV) LANE_INPUT=$(abspath $(3)) $$(call layout_step,$(LANE_FLOW)/$(2).tcl) > $(LANE_DIR)/logs/$(1).log 2>&1
endef

$(eval $(call lane_step,2_1_floorplan,floorplan,$(LANE_DIR)/synth.v))
$(eval $(call lane_step,2_2_power_grid,power_grid,$(LANE_DIR)/2_1_floorplan.odb))
$(eval $(call lane_step,2_3_scan_swap,scan_swap,$(LANE_DIR)/2_2_power_grid.odb))
$(eval $(call lane_step,3_1_global_place,global_place,$(LANE_DIR)/2_3_scan_swap.odb))
$(eval $(call lane_step,3_2_scan_stitch,scan_stitch,$(LANE_DIR)/3_1_global_place.odb))
$(eval $(call lane_step,3_3_detail_place,detail_place,$(LANE_DIR)/3_2_scan_stitch.odb))

# Hold the placed lane to its floorplan and scan targets
lane-check: $(LANE_DIR)/3_3_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LANE_DIR)/3_3_detail_place.def \
		--settings $(LANE_FLOW)/settings.tcl --chains $(LANE_DIR)/scan_chains.txt

# Check constraints and taps before routing
lane-early: $(LANE_DIR)/3_3_detail_place.odb
	signoff run signoff/bfu_lane.toml --early $(LANE_DIR)/3_3_detail_place.def --out $(BUILD)/signoff-early-lane
