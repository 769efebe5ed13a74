# Figures for the design review

REVIEW_DIR := $(BUILD)/review

.PHONY: review-dead-logic

# Synthesize the 1.0 lane with the dead forwards tied low, and count the cells that go
# The sed lines must each change exactly one line, or the figure would measure nothing.
review-dead-logic:
	@rm -rf $(REVIEW_DIR)/dead && mkdir -p $(REVIEW_DIR)/dead/rtl $(REVIEW_DIR)/dead/synth
	cp $(LANE_RTL) $(REVIEW_DIR)/dead/rtl/
	sed -i -e 's/^\(  assign c_forward_result = \)plan_result_write &/\11'"'"'b0 \&/' \
		-e 's/^\(  assign b_forward_exp = \)plan_exp_write &/\11'"'"'b0 \&/' $(REVIEW_DIR)/dead/rtl/bfu_lane_scheduler.sv
	test $$(diff rtl/bfu_lane_scheduler.sv $(REVIEW_DIR)/dead/rtl/bfu_lane_scheduler.sv | grep -c '^>') -eq 2
	LANE_THREADS=$(LANE_THREADS) $(SYNTH) $(SYNTH_LANE_SCRIPT) $(abspath $(REVIEW_DIR))/dead/synth $(LANE_SDC) \
		$(addprefix $(REVIEW_DIR)/dead/rtl/,$(notdir $(LANE_RTL))) > $(REVIEW_DIR)/dead/synth.log 2>&1
	@echo "review: 1.0 lane $$(grep -m1 'cells$$' $(LANE_DIR)/synth_cells.txt)"
	@echo "review: dead forwards tied low $$(grep -m1 'cells$$' $(REVIEW_DIR)/dead/synth/synth_cells.txt)"
