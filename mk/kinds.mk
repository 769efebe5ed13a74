# Placed cells and sign-off power by cell kind

KINDS_LIMITS := signoff/bfu_lane.limits.toml
KINDS_CASE := tests/cases/cell_kinds/unknown_names

.PHONY: cell-kinds cell-kinds-bad power-groups

# Count the placed cells of both levels by kind
cell-kinds:
	$(PYTHON) scripts/cell_kinds.py $(BUILD)/bfu_lane/final/bfu_lane.def --netlist $(BUILD)/bfu_lane/synth.v
	$(PYTHON) scripts/cell_kinds.py $(BUILD)/bfu/final/bfu.def --netlist $(BUILD)/bfu/synth.v

# Show that a cell name of no known kind fails the count, with status 1 (a miss) rather than 2 (cannot run)
cell-kinds-bad:
	$(PYTHON) scripts/cell_kinds.py $(KINDS_CASE).def --netlist $(KINDS_CASE).v; test $$? -eq 1

# Split the sign-off power of both levels by group and by kind
power-groups:
	$(PYTHON) scripts/power_groups.py $(BUILD)/signoff/bfu_lane --limits $(KINDS_LIMITS) --netlist $(BUILD)/bfu_lane/synth.v
	$(PYTHON) scripts/power_groups.py $(BUILD)/signoff/bfu --limits $(KINDS_LIMITS) --netlist $(BUILD)/bfu/synth.v \
		--lane $(BUILD)/signoff/bfu_lane
