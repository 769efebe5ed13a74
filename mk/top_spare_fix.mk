# Release 1.3: a metal-only fix on the routed 1.2 top, into build/bfu_r13

FIX_DIR := $(BUILD)/bfu_r13
FIX_FLOW := flow/fix
FIX_THREADS := 8
FIX_RTL := $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(TOP_RTL))
FIX_START := $(SPARE_TOP_DIR)/spare_2_final.odb
FIX_START_NETLIST := $(SPARE_TOP_DIR)/final/bfu.v
FIX_LANE_VIEWS := $(SPARE_LANE_DIR)/views
FIX_ENV := TOP_BUILD=$(abspath $(FIX_DIR)) TOP_SDC=$(abspath $(TOP_SDC)) \
	LANE_VIEWS=$(abspath $(FIX_LANE_VIEWS)) TOP_THREADS=$(FIX_THREADS)

.PHONY: fix-synth fix-plan fix-route fix-gds fix-gate fix-picture fix-force

fix-synth: $(FIX_DIR)/synth.v
fix-plan: $(FIX_DIR)/fix.tcl
fix-route: $(FIX_DIR)/fix_1_route.odb
fix-gds: $(FIX_DIR)/final/bfu.gds
fix-picture: $(FIX_DIR)/final/bfu.png

fix-force:

# Rewrite a stage's input hash only when the content changed
# $(call fix_hash,STAGE,FILES)
define fix_hash
	@mkdir -p $(FIX_DIR)/logs $(dir $(FIX_DIR)/$(1))
	@sha256sum $(2) > $(FIX_DIR)/$(1).inputs.new
	@if cmp -s $(FIX_DIR)/$(1).inputs.new $(FIX_DIR)/$(1).inputs; then \
		rm $(FIX_DIR)/$(1).inputs.new; \
	else \
		mv $(FIX_DIR)/$(1).inputs.new $(FIX_DIR)/$(1).inputs; echo "fix: $(1) inputs changed"; \
	fi
endef

# The 1.3 RTL comes from the copy that eco13-src makes
$(FIX_RTL): $(R13_STAMP)

# Synthesis of the 1.3 RTL, with the script and settings of 1.0, only to tell the fix what must change
$(FIX_DIR)/synth.inputs: $(FIX_RTL) fix-force
	$(call fix_hash,synth,$(FIX_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(FIX_LANE_VIEWS)/bfu_lane_ss.lib)

$(FIX_DIR)/synth.v: $(FIX_DIR)/synth.inputs
	@echo "fix: synthesis of the 1.3 RTL"
	TOP_THREADS=$(FIX_THREADS) $(SYNTH) $(TOP_SYNTH_SCRIPT) $(abspath $(FIX_DIR)) $(TOP_SDC) \
		$(FIX_LANE_VIEWS)/bfu_lane_ss.lib $(FIX_RTL) > $(FIX_DIR)/logs/1_synth.log 2>&1
	@grep -m1 "cells$$" $(FIX_DIR)/synth_cells.txt

# Spares and pins that make the routed 1.2 netlist equal to the 1.3 netlist
$(FIX_DIR)/fix.inputs: $(FIX_DIR)/synth.v $(FIX_START_NETLIST) fix-force
	$(call fix_hash,fix,$(FIX_DIR)/synth.v $(FIX_START_NETLIST) $(SPARE_TOP_DIR)/final/bfu.def \
		scripts/spare_fix.py scripts/eco_patch.py scripts/netlist.py $(FIX_LANE_VIEWS)/bfu_lane.lef)

$(FIX_DIR)/fix.tcl: $(FIX_DIR)/fix.inputs
	@echo "fix: spares"
	$(PYTHON) scripts/spare_fix.py --old $(FIX_START_NETLIST) --new $(FIX_DIR)/synth.v \
		--def $(SPARE_TOP_DIR)/final/bfu.def --lef $(FIX_LANE_VIEWS)/bfu_lane.lef \
		--out $(FIX_DIR)/fix.json --tcl $@.new > $(FIX_DIR)/logs/2_fix.log 2>&1 \
		|| { tail -5 $(FIX_DIR)/logs/2_fix.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep "spares used\|points differ" $(FIX_DIR)/logs/2_fix.log

# Rewire and route
FIX_ROUTE_INPUTS := $(FIX_START) $(FIX_DIR)/fix.tcl $(FIX_FLOW)/route.tcl $(TOP_FLOW_COMMON) tools/hooks/extract.tcl \
	$(FIX_LANE_VIEWS)/bfu_lane.lef $(FIX_LANE_VIEWS)/bfu_lane_ss.lib

$(FIX_DIR)/fix_1_route.inputs: $(FIX_ROUTE_INPUTS) fix-force
	$(call fix_hash,fix_1_route,$(FIX_ROUTE_INPUTS))

$(FIX_DIR)/fix_1_route.odb: $(FIX_DIR)/fix_1_route.inputs
	@echo "fix: fix_1_route"
	$(FIX_ENV) TOP_STAGE=fix_1_route TOP_INPUT=$(abspath $(FIX_START)) FIX_PATCH=$(abspath $(FIX_DIR))/fix.tcl \
		$(call layout_step,$(FIX_FLOW)/route.tcl) > $(FIX_DIR)/logs/fix_1_route.log 2>&1
	@grep "^fix: \|^fix_1_route " $(FIX_DIR)/logs/fix_1_route.log

# Stream with the kit's cells and the 1.2 lane's stream
FIX_GDS_INPUTS := $(FIX_DIR)/fix_1_route.odb $(TOP_FLOW)/stream.py $(FIX_LANE_VIEWS)/bfu_lane.lef $(SPARE_LANE_GDS)

$(FIX_DIR)/final/bfu.gds.inputs: $(FIX_GDS_INPUTS) fix-force
	$(call fix_hash,final/bfu.gds,$(FIX_GDS_INPUTS))

$(FIX_DIR)/final/bfu.gds: $(FIX_DIR)/final/bfu.gds.inputs
	@echo "fix: stream"
	$(KLAYOUT) -zz -rd design=$(abspath $(FIX_DIR))/final/bfu.def -rd out=$(abspath $@) \
		-rd lane_lef=$(abspath $(FIX_LANE_VIEWS))/bfu_lane.lef -rd lane_gds=$(abspath $(SPARE_LANE_GDS)) \
		-r $(TOP_FLOW)/stream.py > $(FIX_DIR)/logs/fix_2_stream.log 2>&1
	@grep "^stream:" $(FIX_DIR)/logs/fix_2_stream.log

# Hold the fix's routed slack and router markers to the open items
fix-gate: $(FIX_DIR)/fix_1_route.odb
	$(PYTHON) scripts/flow_gate.py --level bfu_r13 --summary $(FIX_DIR)/reports/fix_1_route_summary.rpt \
		--drc $(FIX_DIR)/reports/fix_1_route_route_drc.rpt

# Draw the top
$(FIX_DIR)/final/bfu.png.inputs: $(FIX_DIR)/fix_1_route.odb $(TOP_FLOW)/picture.tcl fix-force
	$(call fix_hash,final/bfu.png,$(FIX_DIR)/fix_1_route.odb $(TOP_FLOW)/picture.tcl)

$(FIX_DIR)/final/bfu.png: $(FIX_DIR)/final/bfu.png.inputs
	@echo "fix: picture"
	$(FIX_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit \
		$(TOP_FLOW)/picture.tcl > $(FIX_DIR)/logs/fix_3_picture.log 2>&1

# Every project check on the 1.3 top's database and sign-off files, with the 1.2 lane
FIX_SIGNOFF_DIR := $(BUILD)/signoff/bfu_r13
FIX_RESET_LIST := $(R13_SRC)/tb/reset_xcheck.f

.PHONY: fix-checks

$(FIX_RESET_LIST): $(R13_STAMP)

fix-checks: $(FIX_RESET_LIST)
	$(MAKE) -k checks CHECKS_DIR=$(BUILD)/checks_r13 \
		CHECK_TOP_SYNTH=$(FIX_DIR)/synth.v CHECK_TOP_DEF=$(FIX_DIR)/final/bfu.def \
		CHECK_TOP_FINAL=$(FIX_SIGNOFF_DIR)/layout/final.v \
		CHECK_TOP_SPEF='$(FIX_SIGNOFF_DIR)/parasitics/{corner}.spef' \
		CHECK_TOP_REPORT=$(FIX_SIGNOFF_DIR)/report.json \
		CHECK_LANE_DEF=$(SPARE_LANE_DIR)/final/bfu_lane.def \
		CHECK_LANE_FINAL=$(SPARE_LANE_SIGNOFF_DIR)/layout/final.v \
		CHECK_LANE_SPEF='$(SPARE_LANE_SIGNOFF_DIR)/parasitics/{corner}.spef' \
		CHECK_LANE_REPORT=$(SPARE_LANE_SIGNOFF_DIR)/report.json CHECK_RESET_LIST=$(FIX_RESET_LIST)

# Draw the hub column with the spares marked, the used ones and the fix's nets in a second colour
$(FIX_DIR)/final/bfu_fix.png: $(FIX_DIR)/final/bfu.png $(SPARE_FLOW)/picture.tcl
	PICTURE_DEF=$(abspath $(FIX_DIR))/final/bfu.def PICTURE_LEFS="$(abspath $(FIX_LANE_VIEWS))/bfu_lane.lef" \
		PICTURE_USED="$$($(PYTHON) -c 'import json,sys; print(" ".join(g["spare"] for g in json.load(open(sys.argv[1]))["gates"]))' $(FIX_DIR)/fix.json)" \
		PICTURE_OUT=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit \
		$(SPARE_FLOW)/picture.tcl > $(FIX_DIR)/logs/fix_4_picture.log 2>&1
	test -s $@

fix-picture: $(FIX_DIR)/final/bfu_fix.png
