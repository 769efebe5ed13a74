# Release 1.1 functional ECO on the routed 1.0 top, into build/bfu_eco1

ECO_DIR := $(BUILD)/bfu_eco1
ECO_THREADS := 8
ECO_FLOW := flow/eco
ECO_RTL := $(patsubst rtl/%,$(ECO_BENCH_SRC)/rtl/%,$(TOP_RTL))
ECO_START := $(TOP_DIR)/6_1_final.odb
ECO_START_NETLIST := $(TOP_DIR)/final/bfu.v
ECO_ENV := TOP_BUILD=$(abspath $(ECO_DIR)) TOP_SDC=$(abspath $(TOP_SDC)) \
	LANE_VIEWS=$(abspath $(LANE_ROUTED_VIEW_DIR)) TOP_THREADS=$(ECO_THREADS)
ECO_COMMON := $(TOP_FLOW_COMMON) $(LANE_ROUTED_VIEW_DIR)/bfu_lane.lef $(LANE_ROUTED_VIEW_DIR)/bfu_lane_ss.lib

.PHONY: eco-synth eco-patch eco-place eco-repair eco-final eco-gate eco-picture eco-force

eco-synth: $(ECO_DIR)/synth.v
eco-patch: $(ECO_DIR)/eco_1_patch.odb
eco-repair: $(ECO_DIR)/eco_2_repair.odb
eco-final: $(ECO_DIR)/final/bfu.gds
eco-picture: $(ECO_DIR)/final/bfu.png $(ECO_DIR)/final/bfu_patch.png

# Rewrite a stage's input hash only when the content changed
# $(call eco_hash,STAGE,FILES)
define eco_hash
	@mkdir -p $(ECO_DIR)/logs $(dir $(ECO_DIR)/$(1))
	@sha256sum $(2) > $(ECO_DIR)/$(1).inputs.new
	@if cmp -s $(ECO_DIR)/$(1).inputs.new $(ECO_DIR)/$(1).inputs; then \
		rm $(ECO_DIR)/$(1).inputs.new; \
	else \
		mv $(ECO_DIR)/$(1).inputs.new $(ECO_DIR)/$(1).inputs; echo "eco: $(1) inputs changed"; \
	fi
endef

eco-force:

# The patched RTL comes from the copy that eco-src makes in mk/eco.mk
$(ECO_RTL): $(ECO_BENCH_STAMP)

# Synthesis of the patched RTL, with the script and settings of 1.0
$(ECO_DIR)/synth.inputs: $(ECO_RTL) eco-force
	$(call eco_hash,synth,$(ECO_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(LANE_ROUTED_VIEW_DIR)/bfu_lane_ss.lib)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	@echo "eco: synthesis of the patched RTL"
	TOP_THREADS=$(ECO_THREADS) $(SYNTH) $(TOP_SYNTH_SCRIPT) $(abspath $(ECO_DIR)) $(TOP_SDC) \
		$(LANE_ROUTED_VIEW_DIR)/bfu_lane_ss.lib $(ECO_RTL) > $(ECO_DIR)/logs/1_synth.log 2>&1
	@grep -m1 "cells$$" $(ECO_DIR)/synth_cells.txt

# Cells and pins that the routed netlist needs to follow the patched one
$(ECO_DIR)/patch.inputs: $(ECO_DIR)/synth.v $(ECO_START_NETLIST) eco-force
	$(call eco_hash,patch,$(ECO_DIR)/synth.v $(ECO_START_NETLIST) scripts/eco_patch.py scripts/netlist.py \
		$(LANE_ROUTED_VIEW_DIR)/bfu_lane.lef)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.inputs
	@echo "eco: patch"
	$(PYTHON) scripts/eco_patch.py --old $(ECO_START_NETLIST) --new $(ECO_DIR)/synth.v \
		--lef $(LANE_ROUTED_VIEW_DIR)/bfu_lane.lef --out $(ECO_DIR)/patch.json --tcl $@ \
		--except-list $(ECO_DIR)/frozen_except.toml > $(ECO_DIR)/logs/2_patch.log 2>&1 \
		|| { tail -5 $(ECO_DIR)/logs/2_patch.log; exit 1; }
	@grep "cells to add" $(ECO_DIR)/logs/2_patch.log

# Layout steps, each from the one before
# $(call eco_step,STAGE,SCRIPT,INPUT,OTHER INPUTS)
define eco_step
$(ECO_DIR)/$(1).inputs: $(3) $(4) eco-force
	$$(call eco_hash,$(1),$(3) $(4) $(ECO_FLOW)/$(2).tcl $(ECO_COMMON) tools/hooks/extract.tcl)

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).inputs
	@echo "eco: $(1)"
	$(ECO_ENV) TOP_STAGE=$(1) TOP_INPUT=$(abspath $(3)) ECO_PATCH=$(abspath $(ECO_DIR))/patch.tcl \
		ECO_CHAINS_IN=$(abspath $(TOP_DIR))/scan_chains.txt \
		$$(call layout_step,$(ECO_FLOW)/$(2).tcl) > $(ECO_DIR)/logs/$(1).log 2>&1
	@grep "^eco:" $(ECO_DIR)/logs/$(1).log | grep -v "clocked from" | tail -8
endef

$(eval $(call eco_step,eco_1_patch,patch,$(ECO_START),$(ECO_DIR)/patch.tcl $(TOP_DIR)/scan_chains.txt))
$(eval $(call eco_step,eco_2_repair,repair,$(ECO_DIR)/eco_1_patch.odb,$(ECO_DIR)/patch.tcl tools/hooks/eco_repair.tcl))
$(eval $(call eco_step,eco_3_final,final,$(ECO_DIR)/eco_2_repair.odb))

# Stream the ECO's layout with the kit's cells and the lane's own stream
ECO_GDS_INPUTS := $(ECO_DIR)/eco_3_final.odb $(TOP_FLOW)/stream.py $(LANE_ROUTED_VIEW_DIR)/bfu_lane.lef $(LANE_GDS)

$(ECO_DIR)/final/bfu.gds.inputs: $(ECO_GDS_INPUTS) eco-force
	$(call eco_hash,final/bfu.gds,$(ECO_GDS_INPUTS))

$(ECO_DIR)/final/bfu.gds: $(ECO_DIR)/final/bfu.gds.inputs
	@echo "eco: stream"
	$(KLAYOUT) -zz -rd design=$(abspath $(ECO_DIR))/final/bfu.def -rd out=$(abspath $@) \
		-rd lane_lef=$(abspath $(LANE_ROUTED_VIEW_DIR))/bfu_lane.lef -rd lane_gds=$(abspath $(LANE_GDS)) \
		-r $(TOP_FLOW)/stream.py > $(ECO_DIR)/logs/eco_4_stream.log 2>&1
	@grep "^stream:" $(ECO_DIR)/logs/eco_4_stream.log

# Hold the ECO's routed slack and router markers to the open items
eco-gate: $(ECO_DIR)/eco_3_final.odb
	$(PYTHON) scripts/flow_gate.py --level bfu_eco1 --summary $(ECO_DIR)/reports/eco_3_final_summary.rpt \
		--drc $(ECO_DIR)/reports/eco_1_patch_route_drc.rpt $(ECO_DIR)/reports/eco_2_repair_route_drc.rpt

# Draw the ECO's layout
$(ECO_DIR)/final/bfu.png.inputs: $(ECO_DIR)/eco_3_final.odb $(TOP_FLOW)/picture.tcl eco-force
	$(call eco_hash,final/bfu.png,$(ECO_DIR)/eco_3_final.odb $(TOP_FLOW)/picture.tcl)

$(ECO_DIR)/final/bfu.png: $(ECO_DIR)/final/bfu.png.inputs
	@echo "eco: picture"
	$(ECO_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit \
		$(TOP_FLOW)/picture.tcl > $(ECO_DIR)/logs/eco_5_picture.log 2>&1

# Draw the hub column with the patch's cells in one colour and the repair's buffers in another
ECO_PATCH_PICTURE_INPUTS := $(ECO_DIR)/eco_3_final.odb $(TOP_DIR)/final/bfu.def $(ECO_FLOW)/picture.tcl

$(ECO_DIR)/final/bfu_patch.png.inputs: $(ECO_PATCH_PICTURE_INPUTS) eco-force
	$(call eco_hash,final/bfu_patch.png,$(ECO_PATCH_PICTURE_INPUTS))

$(ECO_DIR)/final/bfu_patch.png: $(ECO_DIR)/final/bfu_patch.png.inputs
	@echo "eco: patch picture"
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(TOP_DIR)/final/bfu.def | awk '$$1 == "-" { print $$2 }' > $(ECO_DIR)/start_cells.txt
	$(ECO_ENV) ECO_START_CELLS=$(abspath $(ECO_DIR))/start_cells.txt QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit \
		$(ECO_FLOW)/picture.tcl > $(ECO_DIR)/logs/eco_6_patch_picture.log 2>&1
	test -s $@
