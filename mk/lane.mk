# Lane build: synthesis, layout, views and picture into build/bfu_lane

LANE_DIR := $(BUILD)/bfu_lane
LANE_THREADS := 8
LANE_SDC := constraints/bfu_lane.sdc
LANE_FLOW := flow/lane
LANE_RTL := $(sort $(wildcard rtl/bfu_lane*.sv)) \
	$(addprefix rtl/,bfu_fma.sv bfu_range_select.sv bfu_rsqrt_seed.sv bfu_const_mul.sv \
	bfu_clock_gate.sv bfu_feed_buffer.sv bfu_sram.sv)
LANE_FLOW_COMMON := $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/open.tcl $(LANE_FLOW)/report.tcl $(LANE_SDC) \
	tools/hooks/feed_layers.tcl
LANE_ENV := LANE_BUILD=$(abspath $(LANE_DIR)) LANE_SDC=$(abspath $(LANE_SDC)) LANE_THREADS=$(LANE_THREADS)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-global-route lane-route lane-route-repair lane-final lane-gds \
	lane-views lane-picture lane-check lane-early lane-force

lane-synth: $(LANE_DIR)/synth.v
lane-floorplan: $(LANE_DIR)/2_3_scan_swap.odb
lane-place: $(LANE_DIR)/3_3_detail_place.odb
lane-cts: $(LANE_DIR)/4_1_cts.odb
lane-global-route: $(LANE_DIR)/5_1_global_route.odb
lane-route: $(LANE_DIR)/5_2_detail_route.odb
lane-route-repair: $(LANE_DIR)/5_3_route_repair.odb
lane-final: $(LANE_DIR)/6_1_fill.odb
lane-gds: $(LANE_DIR)/final/bfu_lane.gds

# Rewrite a stage's input hash only when the content changed, so dates alone redo nothing
# $(call lane_hash,STAGE,FILES)
define lane_hash
	@mkdir -p $(LANE_DIR)/logs $(dir $(LANE_DIR)/$(1))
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
# $(call lane_step,STAGE,SCRIPT,INPUT,HOOKS)
define lane_step
$(LANE_DIR)/$(1).inputs: $(3) lane-force
	$$(call lane_hash,$(1),$(3) $(LANE_FLOW)/$(2).tcl $(LANE_FLOW_COMMON) $(4))

$(LANE_DIR)/$(1).odb: $(LANE_DIR)/$(1).inputs
	@echo "lane: $(1)"
	$(LANE_ENV) LANE_INPUT=$(abspath $(3)) $$(call layout_step,$(LANE_FLOW)/$(2).tcl) > $(LANE_DIR)/logs/$(1).log 2>&1
endef

$(eval $(call lane_step,2_1_floorplan,floorplan,$(LANE_DIR)/synth.v))
$(eval $(call lane_step,2_2_power_grid,power_grid,$(LANE_DIR)/2_1_floorplan.odb))
$(eval $(call lane_step,2_3_scan_swap,scan_swap,$(LANE_DIR)/2_2_power_grid.odb))
$(eval $(call lane_step,3_1_global_place,global_place,$(LANE_DIR)/2_3_scan_swap.odb))
$(eval $(call lane_step,3_2_scan_stitch,scan_stitch,$(LANE_DIR)/3_1_global_place.odb))
$(eval $(call lane_step,3_3_detail_place,detail_place,$(LANE_DIR)/3_2_scan_stitch.odb,flow/spare/place.tcl flow/spare/settings.tcl))
$(eval $(call lane_step,4_1_cts,cts,$(LANE_DIR)/3_3_detail_place.odb))
$(eval $(call lane_step,5_1_global_route,global_route,$(LANE_DIR)/4_1_cts.odb,tools/hooks/feed_length.tcl))
$(eval $(call lane_step,5_2_detail_route,detail_route,$(LANE_DIR)/5_1_global_route.odb,tools/hooks/extract.tcl))
$(eval $(call lane_step,5_3_route_repair,route_repair,$(LANE_DIR)/5_2_detail_route.odb,tools/hooks/route_repair.tcl tools/hooks/extract.tcl))
$(eval $(call lane_step,6_1_fill,fill,$(LANE_DIR)/5_3_route_repair.odb))

# Stream the final layout with the kit's cell layouts as instances
KLAYOUT ?= klayout
LANE_GDS_INPUTS := $(LANE_DIR)/6_1_fill.odb $(LANE_FLOW)/stream.py

$(LANE_DIR)/final/bfu_lane.gds.inputs: $(LANE_GDS_INPUTS) lane-force
	$(call lane_hash,final/bfu_lane.gds,$(LANE_GDS_INPUTS))

$(LANE_DIR)/final/bfu_lane.gds: $(LANE_DIR)/final/bfu_lane.gds.inputs
	@echo "lane: stream"
	$(KLAYOUT) -zz -rd design=$(abspath $(LANE_DIR))/final/bfu_lane.def -rd out=$(abspath $@) \
		-r $(LANE_FLOW)/stream.py > $(LANE_DIR)/logs/6_2_stream.log 2>&1

# Abstract and one timing view per corner, each corner in a session of its own
# The view SDC drops the port drivers, so that the clock driver's delay stays out of every arc.
LANE_VIEW_DIR := $(LANE_DIR)/views
LANE_VIEW_INPUTS := $(LANE_DIR)/6_1_fill.odb $(LANE_FLOW)/views.tcl $(LANE_FLOW_COMMON) tools/hooks/extract.tcl

$(LANE_VIEW_DIR)/final_views.inputs: $(LANE_VIEW_INPUTS) lane-force
	$(call lane_hash,views/final_views,$(LANE_VIEW_INPUTS))

$(LANE_VIEW_DIR)/final_views.done: $(LANE_VIEW_DIR)/final_views.inputs
	@echo "lane: views"
	grep -v '^set_driving_cell' $(LANE_SDC) > $(LANE_VIEW_DIR)/view.sdc
	for corner in slow typical fast; do \
		LANE_BUILD=$(abspath $(LANE_DIR)) LANE_SDC=$(abspath $(LANE_VIEW_DIR))/view.sdc LANE_THREADS=$(LANE_THREADS) \
		LANE_INPUT=$(abspath $(LANE_DIR))/6_1_fill.odb LANE_VIEW_CORNER=$$corner \
		$(call layout_step,$(LANE_FLOW)/views.tcl) > $(LANE_DIR)/logs/7_views_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

lane-views: $(LANE_VIEW_DIR)/final_views.done

# Draw the final layout
lane-picture: $(LANE_DIR)/final/bfu_lane.png

LANE_PICTURE_INPUTS := $(LANE_DIR)/6_1_fill.odb $(LANE_FLOW)/picture.tcl

$(LANE_DIR)/final/bfu_lane.png.inputs: $(LANE_PICTURE_INPUTS) lane-force
	$(call lane_hash,final/bfu_lane.png,$(LANE_PICTURE_INPUTS))

$(LANE_DIR)/final/bfu_lane.png: $(LANE_DIR)/final/bfu_lane.png.inputs
	@echo "lane: picture"
	LANE_BUILD=$(abspath $(LANE_DIR)) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit \
		$(LANE_FLOW)/picture.tcl > $(LANE_DIR)/logs/7_picture.log 2>&1

# Hold the placed lane to its floorplan and scan targets
lane-check: $(LANE_DIR)/3_3_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LANE_DIR)/3_3_detail_place.def \
		--settings $(LANE_FLOW)/settings.tcl --chains $(LANE_DIR)/scan_chains.txt \
		--floorplan-def $(LANE_DIR)/2_1_floorplan.def

# Check constraints and taps before routing
lane-early: $(LANE_DIR)/3_3_detail_place.odb
	signoff run signoff/bfu_lane.toml --early $(LANE_DIR)/3_3_detail_place.def --out $(BUILD)/signoff-early-lane
