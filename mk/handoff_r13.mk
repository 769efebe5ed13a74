# Release 1.3 hand-off into build/handoff_r13

HANDOFF_R13_DIR := $(BUILD)/handoff_r13

# Settings of mk/handoff.mk for the 1.3 top on the 1.2 lane
HANDOFF_R13_SETTINGS = HANDOFF_DIR=$(HANDOFF_R13_DIR) HANDOFF_WORK=$(BUILD)/handoff_r13_work \
	HANDOFF_LANE_BUILD=$(SPARE_LANE_DIR) HANDOFF_LANE_STAGE=spare_2_final \
	HANDOFF_LANE_GDS_TARGET=spare-lane-gds HANDOFF_LANE_VIEWS_TARGET=spare-lane-views HANDOFF_LANE_FINAL_TARGET=spare-lane \
	HANDOFF_TOP_BUILD=$(FIX_DIR) HANDOFF_TOP_STAGE=fix_1_route HANDOFF_TOP_LANE_STAGES=fix_1_route \
	HANDOFF_TOP_STREAM=fix_2_stream HANDOFF_TOP_GDS_TARGET=fix-gds \
	HANDOFF_MANIFEST_OPTIONS="--target handoff-r13 --release 1.3 \
	--database bfu $(FIX_DIR)/fix_1_route.odb --database bfu_lane $(SPARE_LANE_DIR)/spare_2_final.odb \
	--compare bfu/bfu.lef 1.2 $(HANDOFF_R12_DIR)/bfu/bfu.lef \
	--compare bfu_lane/bfu_lane.lef 1.2 $(HANDOFF_R12_DIR)/bfu_lane/bfu_lane.lef \
	--compare-base bfu/bfu.gds 1.2 $(HANDOFF_R12_DIR)/bfu/bfu.gds"

.PHONY: handoff-r13

# Hand off release 1.2 first, because the manifest compares the abstracts and the GDS with those of 1.2
handoff-r13:
	$(MAKE) handoff-r12
	$(MAKE) fix-gds
	$(MAKE) $(HANDOFF_R13_SETTINGS) handoff-manifest
