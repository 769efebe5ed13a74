# Hand-off views of both levels into build/handoff

# The Makefile reads this file twice, through its own line and through mk/*.mk.
ifndef handoff_included
handoff_included := 1

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_THREADS := 4

# Name the levels' folders here, because mk/lane.mk and mk/top.mk are read after this file.
# A later release hands off other databases by overriding each level's folder, stage, stream log and targets.
HANDOFF_LANE_BUILD ?= $(BUILD)/bfu_lane
HANDOFF_LANE_STAGE ?= 6_1_fill
HANDOFF_LANE_GDS_TARGET ?= lane-gds
HANDOFF_LANE_VIEWS_TARGET ?= lane-views
HANDOFF_LANE_FINAL_TARGET ?= lane-final
HANDOFF_TOP_BUILD ?= $(BUILD)/bfu
HANDOFF_TOP_STAGE ?= 6_1_final
HANDOFF_TOP_LANE_STAGES ?= $(HANDOFF_TOP_STAGE)
HANDOFF_TOP_STREAM ?= 6_2_stream
HANDOFF_TOP_GDS_TARGET ?= top-final
HANDOFF_MANIFEST_OPTIONS ?=
HANDOFF_LANE_DATABASE := $(HANDOFF_LANE_BUILD)/$(HANDOFF_LANE_STAGE).odb
HANDOFF_TOP_DATABASE := $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE).odb
HANDOFF_TOP_STREAM_LOG := $(HANDOFF_TOP_BUILD)/logs/$(HANDOFF_TOP_STREAM).log
HANDOFF_LANE := $(HANDOFF_DIR)/bfu_lane
HANDOFF_TOP := $(HANDOFF_DIR)/bfu

# Files by the target that makes them, relative to the hand-off folder
HANDOFF_LANE_GDS := bfu_lane/bfu_lane.gds
HANDOFF_LANE_VIEWS := $(addprefix bfu_lane/,bfu_lane.lef bfu_lane_ss.lib bfu_lane_tt.lib bfu_lane_ff.lib)
HANDOFF_LANE_NETLIST := bfu_lane/bfu_lane.v
HANDOFF_LANE_WRITTEN := $(addprefix bfu_lane/,bfu_lane_ss.spef bfu_lane_tt.spef bfu_lane_ff.spef \
	bfu_lane_func.sdc bfu_lane_shift.sdc)
HANDOFF_TOP_GDS := bfu/bfu.gds
HANDOFF_TOP_WRITTEN := $(addprefix bfu/,bfu.lef bfu.v bfu_ss.lib bfu_tt.lib bfu_ff.lib \
	bfu_ss.spef bfu_tt.spef bfu_ff.spef bfu_func.sdc bfu_shift.sdc)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LANE_GDS) $(HANDOFF_LANE_VIEWS) $(HANDOFF_LANE_NETLIST) \
	$(HANDOFF_LANE_WRITTEN) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_WRITTEN))

.PHONY: handoff handoff-lane-views handoff-top-views handoff-manifest handoff-force

# Build the lane, then the top on the lane's routed views, then the hand-off, each in a make of its own
# mk/top.mk takes the routed lane views only if they exist when it is read, so a single make would lay out the top on
# the placed lane from a clean checkout.
handoff:
	$(MAKE) lane-gds lane-views
	$(MAKE) TOP_LANE_VIEWS=routed top-final
	$(MAKE) TOP_LANE_VIEWS=routed handoff-manifest

handoff-lane-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LANE_WRITTEN))
handoff-top-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TOP_WRITTEN))
handoff-manifest: $(HANDOFF_DIR)/MANIFEST.rst

# Rewrite a session's input hash only when the content changed, so dates alone redo nothing
# $(call handoff_hash,NAME,FILES)
define handoff_hash
	@mkdir -p $(HANDOFF_WORK)/logs
	@sha256sum $(2) > $(HANDOFF_WORK)/$(1).inputs.new
	@if cmp -s $(HANDOFF_WORK)/$(1).inputs.new $(HANDOFF_WORK)/$(1).inputs; then \
		rm $(HANDOFF_WORK)/$(1).inputs.new; \
	else \
		mv $(HANDOFF_WORK)/$(1).inputs.new $(HANDOFF_WORK)/$(1).inputs; echo "handoff: $(1) inputs changed"; \
	fi
endef

handoff-force:

# Copy the lane's layout, abstract, timing views and netlist
$(HANDOFF_DIR)/$(HANDOFF_LANE_GDS): $(HANDOFF_LANE_BUILD)/final/bfu_lane.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LANE_VIEWS)): $(HANDOFF_LANE)/%: $(HANDOFF_LANE_BUILD)/views/final_views.done
	@mkdir -p $(@D)
	cp $(HANDOFF_LANE_BUILD)/views/$* $@

$(HANDOFF_DIR)/$(HANDOFF_LANE_NETLIST): $(HANDOFF_LANE_DATABASE)
	@mkdir -p $(@D)
	cp $(HANDOFF_LANE_BUILD)/final/bfu_lane.v $@

# Stream the top only once the lane's stream exists, so that its lanes are merged
$(HANDOFF_TOP_BUILD)/final/bfu.gds.inputs: $(HANDOFF_LANE_BUILD)/final/bfu_lane.gds

# Copy the top's layout once its stream log shows the lanes merged
$(HANDOFF_DIR)/$(HANDOFF_TOP_GDS): $(HANDOFF_TOP_BUILD)/final/bfu.gds
	@mkdir -p $(@D)
	@grep -q "^stream: top bfu " $(HANDOFF_TOP_STREAM_LOG) || \
		{ echo "handoff: no stream summary in $(HANDOFF_TOP_STREAM_LOG)"; exit 1; }
	@! grep "^stream: top bfu " $(HANDOFF_TOP_STREAM_LOG) | grep -q "'bfu_lane'" || \
		{ echo "handoff: the top's stream holds the lanes as empty cells"; exit 1; }
	cp $< $@

# Lane parasitics by corner and constraints by mode, one session each
# The timing sessions read the constraints without port drivers, so that the clock driver's delay stays out of every arc.
HANDOFF_LANE_INPUTS := $(HANDOFF_LANE_DATABASE) constraints/bfu_lane.sdc flow/top/views.tcl flow/lane/settings.tcl \
	tools/hooks/extract.tcl
HANDOFF_LANE_ENV = LANE_BUILD=$(abspath $(HANDOFF_LANE_BUILD)) LANE_THREADS=$(HANDOFF_THREADS) VIEW_LEVEL=bfu_lane \
	VIEW_INPUT=$(abspath $(HANDOFF_LANE_DATABASE)) VIEW_DIR=$(abspath $(HANDOFF_LANE))

$(HANDOFF_WORK)/bfu_lane.inputs: $(HANDOFF_LANE_DATABASE) handoff-force
	$(call handoff_hash,bfu_lane,$(HANDOFF_LANE_INPUTS))

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LANE_WRITTEN)) &: $(HANDOFF_WORK)/bfu_lane.inputs
	@echo "handoff: lane parasitics and constraints"
	grep -v '^set_driving_cell' constraints/bfu_lane.sdc > $(HANDOFF_WORK)/bfu_lane_view.sdc
	! grep -n 'set_driving_cell' $(HANDOFF_WORK)/bfu_lane_view.sdc
	for corner in slow typical fast; do \
		echo "handoff: lane $$corner"; \
		$(HANDOFF_LANE_ENV) LANE_SDC=$(abspath $(HANDOFF_WORK))/bfu_lane_view.sdc VIEW_CORNER=$$corner \
		$(call layout_step,flow/top/views.tcl) > $(HANDOFF_WORK)/logs/bfu_lane_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
		echo "handoff: lane $$mode"; \
		$(HANDOFF_LANE_ENV) LANE_SDC=$(abspath constraints/bfu_lane.sdc) VIEW_MODE=$$mode \
		$(call layout_step,flow/top/views.tcl) > $(HANDOFF_WORK)/logs/bfu_lane_$$mode.log 2>&1 || exit 1; \
	done

# Top abstract, netlist, timing views and parasitics by corner, and constraints by mode, one session each
# The first step refuses a top whose layout stages read other lane views than the ones handed off.
HANDOFF_TOP_INPUTS := $(HANDOFF_TOP_DATABASE) constraints/bfu.sdc flow/top/views.tcl flow/top/settings.tcl tools/hooks/extract.tcl \
	$(addprefix $(HANDOFF_LANE_BUILD)/views/,bfu_lane.lef bfu_lane_ss.lib bfu_lane_tt.lib bfu_lane_ff.lib)
HANDOFF_TOP_ENV = TOP_BUILD=$(abspath $(HANDOFF_TOP_BUILD)) LANE_VIEWS=$(abspath $(HANDOFF_LANE_BUILD))/views \
	TOP_THREADS=$(HANDOFF_THREADS) VIEW_LEVEL=bfu VIEW_INPUT=$(abspath $(HANDOFF_TOP_DATABASE)) \
	VIEW_DIR=$(abspath $(HANDOFF_TOP))

$(HANDOFF_WORK)/bfu.inputs: $(HANDOFF_TOP_DATABASE) $(HANDOFF_LANE_BUILD)/views/final_views.done handoff-force
	$(call handoff_hash,bfu,$(HANDOFF_TOP_INPUTS))

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TOP_WRITTEN)) &: $(HANDOFF_WORK)/bfu.inputs
	@echo "handoff: top views"
	for stage in $(HANDOFF_TOP_LANE_STAGES); do \
		inputs=$(HANDOFF_TOP_BUILD)/$$stage.inputs; \
		test `grep -c '/views/bfu_lane' $$inputs` -eq 2 && grep '/views/bfu_lane' $$inputs | sha256sum --check --quiet || \
			{ echo "handoff: $$inputs names other lane views than the ones handed off"; exit 1; }; \
	done
	grep -v '^set_driving_cell' constraints/bfu.sdc > $(HANDOFF_WORK)/bfu_view.sdc
	! grep -n 'set_driving_cell' $(HANDOFF_WORK)/bfu_view.sdc
	for corner in slow typical fast; do \
		echo "handoff: top $$corner"; \
		$(HANDOFF_TOP_ENV) TOP_SDC=$(abspath $(HANDOFF_WORK))/bfu_view.sdc VIEW_CORNER=$$corner \
		$(call layout_step,flow/top/views.tcl) > $(HANDOFF_WORK)/logs/bfu_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
		echo "handoff: top $$mode"; \
		$(HANDOFF_TOP_ENV) TOP_SDC=$(abspath constraints/bfu.sdc) VIEW_MODE=$$mode \
		$(call layout_step,flow/top/views.tcl) > $(HANDOFF_WORK)/logs/bfu_$$mode.log 2>&1 || exit 1; \
	done

# List every file with its corner, mode, target and hash
$(HANDOFF_DIR)/MANIFEST.rst: $(HANDOFF_FILES) scripts/manifest.py
	$(PYTHON) scripts/manifest.py --dir $(HANDOFF_DIR) $(HANDOFF_MANIFEST_OPTIONS) \
		--made-by $(HANDOFF_LANE_GDS_TARGET) $(HANDOFF_LANE_GDS) \
		--made-by $(HANDOFF_LANE_VIEWS_TARGET) $(HANDOFF_LANE_VIEWS) \
		--made-by $(HANDOFF_LANE_FINAL_TARGET) $(HANDOFF_LANE_NETLIST) \
		--made-by handoff-lane-views $(HANDOFF_LANE_WRITTEN) \
		--made-by $(HANDOFF_TOP_GDS_TARGET) $(HANDOFF_TOP_GDS) \
		--made-by handoff-top-views $(HANDOFF_TOP_WRITTEN)

endif
