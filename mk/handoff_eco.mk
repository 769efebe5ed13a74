# Release 1.1 hand-off into build/handoff_eco1

HANDOFF_ECO_DIR := $(BUILD)/handoff_eco1
HANDOFF_ECO_REFERENCE := $(BUILD)/handoff/bfu/bfu.lef

# Settings of mk/handoff.mk for the ECO's top, whose every stage names the lane views that it read
HANDOFF_ECO_SETTINGS = HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_WORK=$(BUILD)/handoff_eco1_work \
	HANDOFF_TOP_BUILD=$(ECO_DIR) HANDOFF_TOP_STAGE=eco_3_final \
	HANDOFF_TOP_LANE_STAGES="eco_1_patch eco_2_repair eco_3_final" \
	HANDOFF_TOP_STREAM=eco_4_stream HANDOFF_TOP_GDS_TARGET=eco-final \
	HANDOFF_MANIFEST_OPTIONS="--target handoff-eco --release 1.1 \
	--database bfu $(ECO_DIR)/eco_3_final.odb --database bfu_lane $(HANDOFF_LANE_BUILD)/6_1_fill.odb \
	--compare bfu/bfu.lef 1.0 $(HANDOFF_ECO_REFERENCE)"

.PHONY: handoff-eco

# Hand off release 1.0 first, because the manifest compares the top's abstract with that of 1.0
handoff-eco:
	$(MAKE) handoff
	$(MAKE) TOP_LANE_VIEWS=routed eco-final
	$(MAKE) TOP_LANE_VIEWS=routed $(HANDOFF_ECO_SETTINGS) handoff-manifest

# Write the manifest again when the abstract of 1.0 changes
$(HANDOFF_ECO_DIR)/MANIFEST.rst: $(HANDOFF_ECO_REFERENCE)
