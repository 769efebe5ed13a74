# Release 1.2: spare cells on the routed 1.0 lane and the routed 1.1 top

SPARE_LANE_DIR := $(BUILD)/bfu_lane_r12
SPARE_TOP_DIR := $(BUILD)/bfu_r12
SPARE_FLOW := flow/spare
SPARE_THREADS := 8
SPARE_COMMON := $(SPARE_FLOW)/settings.tcl tools/hooks/extract.tcl
SPARE_LANE_ENV := SPARE_LEVEL=lane LANE_BUILD=$(abspath $(SPARE_LANE_DIR)) LANE_SDC=$(abspath $(LANE_SDC)) \
	LANE_THREADS=$(SPARE_THREADS)
SPARE_TOP_ENV := SPARE_LEVEL=top TOP_BUILD=$(abspath $(SPARE_TOP_DIR)) TOP_SDC=$(abspath $(TOP_SDC)) \
	LANE_VIEWS=$(abspath $(SPARE_LANE_DIR))/views TOP_THREADS=$(SPARE_THREADS)
SPARE_LANE_VIEWS := $(SPARE_LANE_DIR)/views/final_views.done
SPARE_LANE_GDS := $(SPARE_LANE_DIR)/final/bfu_lane.gds

.PHONY: spare-lane spare-lane-gds spare-lane-views spare-top spare-top-gds spare-gate spare-picture spare-force

spare-lane: $(SPARE_LANE_DIR)/spare_2_final.odb
spare-lane-gds: $(SPARE_LANE_GDS)
spare-lane-views: $(SPARE_LANE_VIEWS)
spare-top: $(SPARE_TOP_DIR)/spare_2_final.odb
spare-top-gds: $(SPARE_TOP_DIR)/final/bfu.gds
spare-picture: $(SPARE_TOP_DIR)/final/bfu.png

spare-force:

# Rewrite a stage's input hash only when the content changed
# $(call spare_hash,DIR,STAGE,FILES)
define spare_hash
	@mkdir -p $(1)/logs $(dir $(1)/$(2))
	@sha256sum $(3) > $(1)/$(2).inputs.new
	@if cmp -s $(1)/$(2).inputs.new $(1)/$(2).inputs; then \
		rm $(1)/$(2).inputs.new; \
	else \
		mv $(1)/$(2).inputs.new $(1)/$(2).inputs; echo "spare: $(notdir $(1)) $(2) inputs changed"; \
	fi
endef

# Layout steps of one level, each from the one before
# $(call spare_step,DIR,ENV,STAGE,SCRIPT,INPUT,OTHER INPUTS)
define spare_step
$(1)/$(3).inputs: $(5) $(6) spare-force
	$$(call spare_hash,$(1),$(3),$(5) $(6) $(SPARE_FLOW)/$(4).tcl $(SPARE_COMMON))

$(1)/$(3).odb: $(1)/$(3).inputs
	@echo "spare: $(notdir $(1)) $(3)"
	$(2) SPARE_STAGE=$(3) SPARE_INPUT=$(abspath $(5)) \
		$$(call layout_step,$(SPARE_FLOW)/$(4).tcl) > $(1)/logs/$(3).log 2>&1
	@grep "^spare: [0-9]\|^spare: farthest\|^spare: .* groups\|^$(3) " $(1)/logs/$(3).log | tail -12
endef

# Lane: spares on the routed 1.0 lane
$(eval $(call spare_step,$(SPARE_LANE_DIR),$(SPARE_LANE_ENV),spare_1_insert,insert,$(LANE_DIR)/6_1_fill.odb,$(LANE_FLOW_COMMON)))
$(eval $(call spare_step,$(SPARE_LANE_DIR),$(SPARE_LANE_ENV),spare_2_final,final,$(SPARE_LANE_DIR)/spare_1_insert.odb,$(LANE_FLOW_COMMON)))

$(SPARE_LANE_GDS).inputs: $(SPARE_LANE_DIR)/spare_2_final.odb $(LANE_FLOW)/stream.py spare-force
	$(call spare_hash,$(SPARE_LANE_DIR),final/bfu_lane.gds,$(SPARE_LANE_DIR)/spare_2_final.odb $(LANE_FLOW)/stream.py)

$(SPARE_LANE_GDS): $(SPARE_LANE_GDS).inputs
	@echo "spare: lane stream"
	$(KLAYOUT) -zz -rd design=$(abspath $(SPARE_LANE_DIR))/final/bfu_lane.def -rd out=$(abspath $@) \
		-r $(LANE_FLOW)/stream.py > $(SPARE_LANE_DIR)/logs/spare_3_stream.log 2>&1

# Lane views, each corner in a session of its own, from the SDC without its port drivers
SPARE_LANE_VIEW_INPUTS := $(SPARE_LANE_DIR)/spare_2_final.odb $(LANE_FLOW)/views.tcl $(LANE_FLOW_COMMON) tools/hooks/extract.tcl

$(SPARE_LANE_DIR)/views/final_views.inputs: $(SPARE_LANE_VIEW_INPUTS) spare-force
	$(call spare_hash,$(SPARE_LANE_DIR),views/final_views,$(SPARE_LANE_VIEW_INPUTS))

$(SPARE_LANE_VIEWS): $(SPARE_LANE_DIR)/views/final_views.inputs
	@echo "spare: lane views"
	grep -v '^set_driving_cell' $(LANE_SDC) > $(SPARE_LANE_DIR)/views/view.sdc
	for corner in slow typical fast; do \
		LANE_BUILD=$(abspath $(SPARE_LANE_DIR)) LANE_SDC=$(abspath $(SPARE_LANE_DIR))/views/view.sdc \
		LANE_THREADS=$(SPARE_THREADS) LANE_INPUT=$(abspath $(SPARE_LANE_DIR))/spare_2_final.odb LANE_VIEW_CORNER=$$corner \
		$(call layout_step,$(LANE_FLOW)/views.tcl) > $(SPARE_LANE_DIR)/logs/spare_4_views_$$corner.log 2>&1 || exit 1; \
	done
	cmp $(SPARE_LANE_DIR)/views/bfu_lane.lef $(LANE_ROUTED_VIEW_DIR)/bfu_lane.lef \
		&& echo "spare: lane LEF equals release 1.0's" || echo "spare: lane LEF differs from release 1.0's"
	touch $@

# Top: spares in the hub of the routed 1.1 top, with the 1.2 lane's views
SPARE_TOP_COMMON := $(TOP_FLOW_COMMON) $(SPARE_LANE_DIR)/views/bfu_lane.lef $(SPARE_LANE_DIR)/views/bfu_lane_ss.lib

$(SPARE_LANE_DIR)/views/bfu_lane.lef $(SPARE_LANE_DIR)/views/bfu_lane_ss.lib: $(SPARE_LANE_VIEWS)

$(eval $(call spare_step,$(SPARE_TOP_DIR),$(SPARE_TOP_ENV),spare_1_insert,insert,$(ECO_DIR)/eco_3_final.odb,$(SPARE_TOP_COMMON)))
$(eval $(call spare_step,$(SPARE_TOP_DIR),$(SPARE_TOP_ENV),spare_2_final,final,$(SPARE_TOP_DIR)/spare_1_insert.odb,$(SPARE_TOP_COMMON)))

# Stream the top with the kit's cells and the 1.2 lane's stream
SPARE_TOP_GDS_INPUTS := $(SPARE_TOP_DIR)/spare_2_final.odb $(TOP_FLOW)/stream.py $(SPARE_LANE_DIR)/views/bfu_lane.lef \
	$(SPARE_LANE_GDS)

$(SPARE_TOP_DIR)/final/bfu.gds.inputs: $(SPARE_TOP_GDS_INPUTS) spare-force
	$(call spare_hash,$(SPARE_TOP_DIR),final/bfu.gds,$(SPARE_TOP_GDS_INPUTS))

$(SPARE_TOP_DIR)/final/bfu.gds: $(SPARE_TOP_DIR)/final/bfu.gds.inputs
	@echo "spare: top stream"
	$(KLAYOUT) -zz -rd design=$(abspath $(SPARE_TOP_DIR))/final/bfu.def -rd out=$(abspath $@) \
		-rd lane_lef=$(abspath $(SPARE_LANE_DIR))/views/bfu_lane.lef -rd lane_gds=$(abspath $(SPARE_LANE_GDS)) \
		-r $(TOP_FLOW)/stream.py > $(SPARE_TOP_DIR)/logs/spare_3_stream.log 2>&1
	@grep "^stream:" $(SPARE_TOP_DIR)/logs/spare_3_stream.log

# Hold both levels' routed slack and router markers to the open items
spare-gate: $(SPARE_LANE_DIR)/spare_2_final.odb $(SPARE_TOP_DIR)/spare_2_final.odb
	$(PYTHON) scripts/flow_gate.py --level bfu_lane_r12 --summary $(SPARE_LANE_DIR)/reports/spare_2_final_summary.rpt \
		--drc $(SPARE_LANE_DIR)/reports/spare_1_insert_route_drc.rpt
	$(PYTHON) scripts/flow_gate.py --level bfu_r12 --summary $(SPARE_TOP_DIR)/reports/spare_2_final_summary.rpt \
		--drc $(SPARE_TOP_DIR)/reports/spare_1_insert_route_drc.rpt

# Draw the top
$(SPARE_TOP_DIR)/final/bfu.png.inputs: $(SPARE_TOP_DIR)/spare_2_final.odb $(TOP_FLOW)/picture.tcl spare-force
	$(call spare_hash,$(SPARE_TOP_DIR),final/bfu.png,$(SPARE_TOP_DIR)/spare_2_final.odb $(TOP_FLOW)/picture.tcl)

$(SPARE_TOP_DIR)/final/bfu.png: $(SPARE_TOP_DIR)/final/bfu.png.inputs
	@echo "spare: top picture"
	$(SPARE_TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit \
		$(TOP_FLOW)/picture.tcl > $(SPARE_TOP_DIR)/logs/spare_5_picture.log 2>&1

# Every project check on both 1.2 levels' databases and sign-off files
SPARE_LANE_SIGNOFF_DIR := $(BUILD)/signoff/bfu_lane_r12
SPARE_TOP_SIGNOFF_DIR := $(BUILD)/signoff/bfu_r12

.PHONY: spare-checks

spare-checks: $(ECO_RESET_LIST)
	$(MAKE) -k checks CHECKS_DIR=$(BUILD)/checks_r12 \
		CHECK_TOP_SYNTH=$(ECO_DIR)/synth.v CHECK_TOP_DEF=$(SPARE_TOP_DIR)/final/bfu.def \
		CHECK_TOP_FINAL=$(SPARE_TOP_SIGNOFF_DIR)/layout/final.v \
		CHECK_TOP_SPEF='$(SPARE_TOP_SIGNOFF_DIR)/parasitics/{corner}.spef' \
		CHECK_TOP_REPORT=$(SPARE_TOP_SIGNOFF_DIR)/report.json \
		CHECK_LANE_DEF=$(SPARE_LANE_DIR)/final/bfu_lane.def \
		CHECK_LANE_FINAL=$(SPARE_LANE_SIGNOFF_DIR)/layout/final.v \
		CHECK_LANE_SPEF='$(SPARE_LANE_SIGNOFF_DIR)/parasitics/{corner}.spef' \
		CHECK_LANE_REPORT=$(SPARE_LANE_SIGNOFF_DIR)/report.json CHECK_RESET_LIST=$(ECO_RESET_LIST)

# Draw the hub column and the lane with their spare groups marked
SPARE_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

$(SPARE_TOP_DIR)/final/bfu_spares.png: $(SPARE_TOP_DIR)/final/bfu.png $(SPARE_FLOW)/picture.tcl
	PICTURE_DEF=$(abspath $(SPARE_TOP_DIR))/final/bfu.def PICTURE_LEFS="$(abspath $(SPARE_LANE_DIR))/views/bfu_lane.lef" \
		PICTURE_OUT=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit \
		$(SPARE_FLOW)/picture.tcl > $(SPARE_TOP_DIR)/logs/spare_6_picture.log 2>&1
	test -s $@

$(SPARE_LANE_DIR)/final/bfu_lane_spares.png: $(SPARE_LANE_GDS) $(SPARE_FLOW)/picture.tcl
	PICTURE_DEF=$(abspath $(SPARE_LANE_DIR))/final/bfu_lane.def PICTURE_LEFS="$(SPARE_KIT_LEF)" \
		PICTURE_OUT=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit \
		$(SPARE_FLOW)/picture.tcl > $(SPARE_LANE_DIR)/logs/spare_6_picture.log 2>&1
	test -s $@

spare-picture: $(SPARE_TOP_DIR)/final/bfu_spares.png $(SPARE_LANE_DIR)/final/bfu_lane_spares.png
