# Release 1.2 hand-off into build/handoff_r12

HANDOFF_R12_DIR := $(BUILD)/handoff_r12

# Settings of mk/handoff.mk for both 1.2 levels, whose layout stages name the 1.2 lane views that they read
HANDOFF_R12_SETTINGS = HANDOFF_DIR=$(HANDOFF_R12_DIR) HANDOFF_WORK=$(BUILD)/handoff_r12_work \
	HANDOFF_LANE_BUILD=$(SPARE_LANE_DIR) HANDOFF_LANE_STAGE=spare_2_final \
	HANDOFF_LANE_GDS_TARGET=spare-lane-gds HANDOFF_LANE_VIEWS_TARGET=spare-lane-views HANDOFF_LANE_FINAL_TARGET=spare-lane \
	HANDOFF_TOP_BUILD=$(SPARE_TOP_DIR) HANDOFF_TOP_STAGE=spare_2_final \
	HANDOFF_TOP_LANE_STAGES="spare_1_insert spare_2_final" \
	HANDOFF_TOP_STREAM=spare_3_stream HANDOFF_TOP_GDS_TARGET=spare-top-gds \
	HANDOFF_MANIFEST_OPTIONS="--target handoff-r12 --release 1.2 \
	--database bfu $(SPARE_TOP_DIR)/spare_2_final.odb --database bfu_lane $(SPARE_LANE_DIR)/spare_2_final.odb \
	--compare bfu/bfu.lef 1.1 $(HANDOFF_ECO_DIR)/bfu/bfu.lef \
	--compare bfu_lane/bfu_lane.lef 1.1 $(HANDOFF_ECO_DIR)/bfu_lane/bfu_lane.lef"

.PHONY: handoff-r12

# Hand off release 1.1 first, because the manifest compares both abstracts with those of 1.1
handoff-r12:
	$(MAKE) handoff-eco
	$(MAKE) spare-lane-gds spare-lane-views
	$(MAKE) spare-top-gds
	$(MAKE) $(HANDOFF_R12_SETTINGS) handoff-manifest
