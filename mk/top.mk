# Top build: lane views, synthesis, layout, stream and picture into build/bfu

TOP_DIR := $(BUILD)/bfu
TOP_THREADS := 8
TOP_SDC := constraints/bfu.sdc
TOP_FLOW := flow/top
TOP_SYNTH_SCRIPT := tools/synth_top.tcl
TOP_RTL := rtl/bfu.sv $(sort $(wildcard rtl/bfu_hub*.sv)) rtl/bfu_clock_gate.sv rtl/bfu_lane.sv
TOP_FLOW_COMMON := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/open.tcl $(TOP_SDC)

# Lane views: the lane's routed views once they exist, else views of its latest placed or clock-tree database
LANE_ROUTED_VIEW_DIR := $(LANE_DIR)/views
LANE_PLACED_VIEW_DIR := $(LANE_DIR)/views_placed
LANE_PLACED_SOURCE ?= $(lastword $(wildcard $(addprefix $(LANE_DIR)/,3_3_detail_place.odb 4_1_cts.odb 5_1_global_route.odb)))
LANE_PLACED_VIEWS := $(LANE_PLACED_VIEW_DIR)/bfu_lane.lef $(LANE_PLACED_VIEW_DIR)/bfu_lane_ss.lib
TOP_LANE_VIEWS ?= $(if $(wildcard $(LANE_ROUTED_VIEW_DIR)/final_views.done),routed,placed)
TOP_LANE_VIEW_DIR := $(if $(filter routed,$(TOP_LANE_VIEWS)),$(LANE_ROUTED_VIEW_DIR),$(LANE_PLACED_VIEW_DIR))
TOP_LANE_VIEW_FILES := $(TOP_LANE_VIEW_DIR)/bfu_lane.lef $(TOP_LANE_VIEW_DIR)/bfu_lane_ss.lib

TOP_ENV := TOP_BUILD=$(abspath $(TOP_DIR)) TOP_SDC=$(abspath $(TOP_SDC)) \
	LANE_VIEWS=$(abspath $(TOP_LANE_VIEW_DIR)) TOP_THREADS=$(TOP_THREADS)

.PHONY: lane-views-placed top-synth top-floorplan top-place top-cts top-global-route top-route top-route-repair top-hold-repair top-final \
	top-picture top-check top-early top-force

lane-views-placed: $(LANE_PLACED_VIEWS)
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_3_scan_swap.odb
top-place: $(TOP_DIR)/3_3_detail_place.odb
top-cts: $(TOP_DIR)/4_1_clock_tree.odb
top-global-route: $(TOP_DIR)/5_1_global_route.odb
top-route: $(TOP_DIR)/5_2_detail_route.odb
top-route-repair: $(TOP_DIR)/5_3_route_repair.odb
top-hold-repair: $(TOP_DIR)/5_5_hold_repair.odb
top-final: $(TOP_DIR)/final/bfu.gds
top-picture: $(TOP_DIR)/final/bfu.png

# Rewrite a stage's input hash only when the content changed, so dates alone redo nothing
# $(call top_hash,DIR,STAGE,FILES)
define top_hash
	@mkdir -p $(1)/logs
	@sha256sum $(3) > $(1)/$(2).inputs.new
	@if cmp -s $(1)/$(2).inputs.new $(1)/$(2).inputs; then \
		rm $(1)/$(2).inputs.new; \
	else \
		mv $(1)/$(2).inputs.new $(1)/$(2).inputs; echo "top: $(2) inputs changed"; \
	fi
endef

top-force:

# Lane abstract and SS timing view from the placed lane
# The lane's database is hashed, not named as a prerequisite, so that this never starts the lane's own stages.
# The view SDC drops the port drivers, so that the clock driver's delay stays out of every arc.
$(LANE_PLACED_VIEW_DIR)/views.inputs: top-force
	@test -n "$(LANE_PLACED_SOURCE)" || { echo "top: no placed lane database in $(LANE_DIR)"; exit 1; }
	$(call top_hash,$(LANE_PLACED_VIEW_DIR),views,$(LANE_PLACED_SOURCE) $(LANE_SDC) $(TOP_FLOW)/lane_views.tcl $(LANE_FLOW_COMMON))

$(LANE_PLACED_VIEWS) &: $(LANE_PLACED_VIEW_DIR)/views.inputs
	@echo "top: placed lane views from $(notdir $(LANE_PLACED_SOURCE))"
	grep -v '^set_driving_cell' $(LANE_SDC) > $(LANE_PLACED_VIEW_DIR)/view.sdc
	LANE_BUILD=$(abspath $(LANE_PLACED_VIEW_DIR)) LANE_SDC=$(abspath $(LANE_PLACED_VIEW_DIR))/view.sdc LANE_THREADS=$(TOP_THREADS) \
		LANE_VIEW_INPUT=$(abspath $(LANE_PLACED_SOURCE)) LANE_VIEW_DIR=$(abspath $(LANE_PLACED_VIEW_DIR)) LANE_VIEW_CORNER=ss \
		$(call layout_step,$(TOP_FLOW)/lane_views.tcl) > $(LANE_PLACED_VIEW_DIR)/logs/views_ss.log 2>&1

# Synthesis of the hub with the lanes as blocks
$(TOP_DIR)/synth.inputs: $(TOP_LANE_VIEW_FILES) top-force
	$(call top_hash,$(TOP_DIR),synth,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOP_LANE_VIEW_DIR)/bfu_lane_ss.lib)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	@echo "top: synthesis"
	TOP_THREADS=$(TOP_THREADS) $(SYNTH) $(TOP_SYNTH_SCRIPT) $(abspath $(TOP_DIR)) $(TOP_SDC) \
		$(TOP_LANE_VIEW_DIR)/bfu_lane_ss.lib $(TOP_RTL) > $(TOP_DIR)/logs/1_synth.log 2>&1
	@grep -m1 "cells$$" $(TOP_DIR)/synth_cells.txt

# Layout steps, each from the one before
# $(call top_step,STAGE,SCRIPT,INPUT,HOOKS)
define top_step
$(TOP_DIR)/$(1).inputs: $(3) $(TOP_LANE_VIEW_FILES) top-force
	$$(call top_hash,$(TOP_DIR),$(1),$(3) $(TOP_LANE_VIEW_FILES) $(TOP_FLOW)/$(2).tcl $(TOP_FLOW_COMMON) $(4))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).inputs
	@echo "top: $(1)"
	$(TOP_ENV) TOP_STAGE=$(1) TOP_INPUT=$(abspath $(3)) $$(call layout_step,$(TOP_FLOW)/$(2).tcl) > $(TOP_DIR)/logs/$(1).log 2>&1
endef

$(eval $(call top_step,2_1_floorplan,floorplan,$(TOP_DIR)/synth.v))
$(eval $(call top_step,2_2_power_grid,power_grid,$(TOP_DIR)/2_1_floorplan.odb))
$(eval $(call top_step,2_3_scan_swap,scan_swap,$(TOP_DIR)/2_2_power_grid.odb))
$(eval $(call top_step,3_1_global_place,global_place,$(TOP_DIR)/2_3_scan_swap.odb))
$(eval $(call top_step,3_2_scan_stitch,scan_stitch,$(TOP_DIR)/3_1_global_place.odb))
$(eval $(call top_step,3_3_detail_place,detail_place,$(TOP_DIR)/3_2_scan_stitch.odb,flow/spare/place.tcl flow/spare/settings.tcl))
$(eval $(call top_step,4_1_clock_tree,clock_tree,$(TOP_DIR)/3_3_detail_place.odb,tools/hooks/trunk_layers.tcl))
$(eval $(call top_step,5_1_global_route,global_route,$(TOP_DIR)/4_1_clock_tree.odb))
$(eval $(call top_step,5_2_detail_route,detail_route,$(TOP_DIR)/5_1_global_route.odb,tools/hooks/extract.tcl))
$(eval $(call top_step,5_3_route_repair,route_repair,$(TOP_DIR)/5_2_detail_route.odb,tools/hooks/extract.tcl))
$(eval $(call top_step,5_4_hold_repair,hold_repair,$(TOP_DIR)/5_3_route_repair.odb,tools/hooks/extract.tcl))
$(eval $(call top_step,5_5_hold_repair,hold_repair,$(TOP_DIR)/5_4_hold_repair.odb,tools/hooks/extract.tcl))
$(eval $(call top_step,5_6_eco,eco,$(TOP_DIR)/5_5_hold_repair.odb,tools/hooks/extract.tcl))
$(eval $(call top_step,6_1_final,final,$(TOP_DIR)/5_6_eco.odb,tools/hooks/extract.tcl))

# Stream the final layout with the kit's cells and the lane's own stream
KLAYOUT ?= klayout
LANE_GDS := $(LANE_DIR)/final/bfu_lane.gds
TOP_GDS_INPUTS := $(TOP_DIR)/6_1_final.odb $(TOP_FLOW)/stream.py $(TOP_LANE_VIEW_DIR)/bfu_lane.lef

$(TOP_DIR)/final/bfu.gds.inputs: $(TOP_GDS_INPUTS) top-force
	$(call top_hash,$(TOP_DIR),final/bfu.gds,$(TOP_GDS_INPUTS) $(wildcard $(LANE_GDS)))

$(TOP_DIR)/final/bfu.gds: $(TOP_DIR)/final/bfu.gds.inputs
	@echo "top: stream"
	$(KLAYOUT) -zz -rd design=$(abspath $(TOP_DIR))/final/bfu.def -rd out=$(abspath $@) \
		-rd lane_lef=$(abspath $(TOP_LANE_VIEW_DIR))/bfu_lane.lef -rd lane_gds=$(abspath $(LANE_GDS)) \
		-r $(TOP_FLOW)/stream.py > $(TOP_DIR)/logs/6_2_stream.log 2>&1
	@grep "^stream:" $(TOP_DIR)/logs/6_2_stream.log

# Draw the final layout
TOP_PICTURE_INPUTS := $(TOP_DIR)/6_1_final.odb $(TOP_FLOW)/picture.tcl

$(TOP_DIR)/final/bfu.png.inputs: $(TOP_PICTURE_INPUTS) top-force
	$(call top_hash,$(TOP_DIR),final/bfu.png,$(TOP_PICTURE_INPUTS))

$(TOP_DIR)/final/bfu.png: $(TOP_DIR)/final/bfu.png.inputs
	@echo "top: picture"
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit \
		$(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/6_3_picture.log 2>&1

# Hold the placed top to its floorplan and scan targets
top-check: $(TOP_DIR)/3_3_detail_place.odb
	$(PYTHON) scripts/check_floorplan_top.py --def $(TOP_DIR)/3_3_detail_place.def \
		--lane-lef $(TOP_LANE_VIEW_DIR)/bfu_lane.lef --settings $(TOP_FLOW)/settings.tcl \
		--chains $(TOP_DIR)/scan_chains.txt

# Check constraints and taps before routing
top-early: $(TOP_DIR)/3_3_detail_place.odb
	signoff run signoff/bfu.toml --early $(TOP_DIR)/3_3_detail_place.def --out $(BUILD)/signoff-early-top

# List the hub's clock branches by their latest register, on the clock tree stage's estimates and on routed wires
.PHONY: top-branches
top-branches: $(TOP_DIR)/4_1_clock_tree.odb $(TOP_DIR)/5_3_route_repair.odb
	$(TOP_ENV) TOP_INPUT=$(abspath $(TOP_DIR))/4_1_clock_tree.odb BRANCH_WIRES=estimated BRANCH_ROWS=40 \
		$(call layout_step,$(TOP_FLOW)/branch_report.tcl) > $(TOP_DIR)/logs/branches_4_1.log 2>&1
	$(TOP_ENV) TOP_INPUT=$(abspath $(TOP_DIR))/5_3_route_repair.odb BRANCH_WIRES=extracted BRANCH_ROWS=40 \
		$(call layout_step,$(TOP_FLOW)/branch_report.tcl) > $(TOP_DIR)/logs/branches_5_3.log 2>&1
	grep "^branches\|^BR" $(TOP_DIR)/logs/branches_4_1.log | head -6
	grep "^branches\|^BR" $(TOP_DIR)/logs/branches_5_3.log | head -6
