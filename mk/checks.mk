# Project checks beyond the sign-off command

CHECKS_DIR := $(BUILD)/checks

# Inputs of the checks, by level
CHECK_TOP_SYNTH ?= $(BUILD)/bfu/synth.v
CHECK_LANE_SYNTH ?= $(BUILD)/bfu_lane/synth.v
CHECK_TOP_DEF ?= $(BUILD)/bfu/final/bfu.def
CHECK_LANE_DEF ?= $(BUILD)/bfu_lane/final/bfu_lane.def
CHECK_TOP_FINAL ?= $(BUILD)/signoff/bfu/layout/final.v
CHECK_LANE_FINAL ?= $(BUILD)/signoff/bfu_lane/layout/final.v
CHECK_TOP_SPEF ?= $(BUILD)/signoff/bfu/parasitics/{corner}.spef
CHECK_LANE_SPEF ?= $(BUILD)/signoff/bfu_lane/parasitics/{corner}.spef
CHECK_TOP_REPORT ?= $(BUILD)/signoff/bfu/report.json
CHECK_LANE_REPORT ?= $(BUILD)/signoff/bfu_lane/report.json
CHECK_SEED ?= 1

# Timer sessions run through the layout tool, one script each
CHECK_FLAT_ARGS = --top-netlist $(CHECK_TOP_FINAL) --lane-netlist $(CHECK_LANE_FINAL) \
	--top-spef '$(CHECK_TOP_SPEF)' --lane-spef '$(CHECK_LANE_SPEF)' --sdc constraints/bfu.sdc --jobs 2
CHECK_FLAT_ENV = FLAT_COMMAND='$(PNR) -exit'

# The simulator runs a file list with a top and a seed, through sim_run of tools/tools.mk
define check_sim
$(if $(value sim_run),$(call sim_run,$(1),$(2),$(CHECK_SEED)),$(error sim_run is not defined in tools/tools.mk))
endef

.PHONY: checks checks-bad check-slvt check-transport check-latency check-flat-timing check-ir-share \
	check-reset-x check-scan-shift check-slvt-bad check-transport-bad check-latency-bad \
	check-flat-timing-bad check-ir-share-bad check-reset-x-bad check-scan-shift-bad check-capture-hold-bad \
	lane-check-bad top-check-bad

checks: check-slvt check-transport check-latency check-flat-timing check-ir-share check-reset-x check-scan-shift

check-slvt:
	$(PYTHON) scripts/check_slvt.py --top $(CHECK_TOP_DEF) --lane $(CHECK_LANE_DEF)

check-transport:
	$(PYTHON) scripts/check_transport.py --top $(CHECK_TOP_SYNTH) --lane $(CHECK_LANE_SYNTH)

check-latency:
	$(CHECK_FLAT_ENV) $(PYTHON) scripts/clock_latency.py $(CHECK_FLAT_ARGS) --out-dir $(CHECKS_DIR)/flat

check-flat-timing:
	$(CHECK_FLAT_ENV) $(PYTHON) scripts/flat_timing.py $(CHECK_FLAT_ARGS) --out-dir $(CHECKS_DIR)/flat \
		--table $(CHECKS_DIR)/flat/flat_timing.txt

check-ir-share:
	$(PYTHON) scripts/check_ir_share.py --lane-report $(CHECK_LANE_REPORT) --top-report $(CHECK_TOP_REPORT)

# Reset both levels' RTL from all X for the minimum length
CHECK_RESET_LIST ?= tb/reset_xcheck.f

check-reset-x:
	@mkdir -p $(CHECKS_DIR)/reset
	@echo "reset xcheck: simulating, log $(CHECKS_DIR)/reset/sim.log"
	$(call check_sim,$(CHECK_RESET_LIST),reset_xcheck_tb) > $(CHECKS_DIR)/reset/sim.log 2>&1; \
		status=$$?; grep "^reset xcheck:\|^RESET XCHECK" $(CHECKS_DIR)/reset/sim.log; \
		test $$status -eq 0 && grep -q "^RESET XCHECK PASS" $(CHECKS_DIR)/reset/sim.log

check-scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan
	SCAN_SIM_COMMAND='$(call check_sim,$(CHECKS_DIR)/scan/files.f,scan_shift_tb)' \
		$(PYTHON) scripts/scan_shift.py --top $(CHECK_TOP_FINAL) --lane $(CHECK_LANE_FINAL) \
		--out-dir $(CHECKS_DIR)/scan --seed $(CHECK_SEED)

# Show that each check fails on a bad input, with exit status 1 (a miss) rather than 2 (cannot run)
checks-bad: check-slvt-bad check-transport-bad check-latency-bad check-flat-timing-bad check-ir-share-bad \
	check-reset-x-bad check-scan-shift-bad check-capture-hold-bad lane-check-bad top-check-bad

# The lane's floorplan with its die 10% taller, so that it starts under 62%
lane-check-bad: $(BUILD)/bfu_lane/3_3_detail_place.odb
	@mkdir -p $(CHECKS_DIR)/floorplan
	awk '/^DIEAREA/ { $$8 = int($$8 * 1.1) } { print }' $(LANE_DIR)/2_1_floorplan.def > $(CHECKS_DIR)/floorplan/lane_tall.def
	$(PYTHON) scripts/check_floorplan.py --def $(LANE_DIR)/3_3_detail_place.def \
		--settings $(LANE_FLOW)/settings.tcl --chains $(LANE_DIR)/scan_chains.txt \
		--floorplan-def $(CHECKS_DIR)/floorplan/lane_tall.def > $(CHECKS_DIR)/floorplan/lane_bad.log 2>&1; \
		status=$$?; grep "starting utilization" $(CHECKS_DIR)/floorplan/lane_bad.log; \
		test $$status -eq 1 && grep -q "MISS starting utilization" $(CHECKS_DIR)/floorplan/lane_bad.log

# The top's placed database with its die 20% wider, off the 2.2:1 outline
top-check-bad: $(BUILD)/bfu/3_3_detail_place.odb
	@mkdir -p $(CHECKS_DIR)/floorplan
	awk '/^DIEAREA/ { $$7 = int($$7 * 1.2) } { print }' $(TOP_DIR)/3_3_detail_place.def > $(CHECKS_DIR)/floorplan/top_wide.def
	$(PYTHON) scripts/check_floorplan_top.py --def $(CHECKS_DIR)/floorplan/top_wide.def \
		--lane-lef $(TOP_LANE_VIEW_DIR)/bfu_lane.lef --settings $(TOP_FLOW)/settings.tcl \
		--chains $(TOP_DIR)/scan_chains.txt > $(CHECKS_DIR)/floorplan/top_bad.log 2>&1; \
		status=$$?; grep "outline" $(CHECKS_DIR)/floorplan/top_bad.log; \
		test $$status -eq 1 && grep -q "FAIL outline" $(CHECKS_DIR)/floorplan/top_bad.log

# The capture station's assertion on a result word that changes after its valid
check-capture-hold-bad:
	@mkdir -p $(CHECKS_DIR)/capture
	$(call check_sim,tb/capture_hold.f,capture_hold_tb) > $(CHECKS_DIR)/capture/sim.log 2>&1; \
		status=$$?; grep "capture" $(CHECKS_DIR)/capture/sim.log; \
		test $$status -eq 1 && grep -q "changed before its capture station loaded it" $(CHECKS_DIR)/capture/sim.log

check-slvt-bad:
	$(PYTHON) scripts/check_slvt.py --bad-case; test $$? -eq 1

check-transport-bad:
	$(PYTHON) scripts/check_transport.py --bad-case; test $$? -eq 1

check-latency-bad:
	$(PYTHON) scripts/clock_latency.py --bad-case; test $$? -eq 1

check-flat-timing-bad:
	$(PYTHON) scripts/flat_timing.py --bad-case; test $$? -eq 1

check-ir-share-bad:
	$(PYTHON) scripts/check_ir_share.py --bad-case; test $$? -eq 1

# A one-cycle reset leaves lane control bits unknown
check-reset-x-bad:
	@mkdir -p $(CHECKS_DIR)/reset
	$(call check_sim,tb/reset_xcheck.f,reset_xcheck_tb) +reset_cycles=1 > $(CHECKS_DIR)/reset/bad.log 2>&1; \
		test $$? -eq 1
	grep -m3 "^reset xcheck: cycle\|^RESET XCHECK" $(CHECKS_DIR)/reset/bad.log

check-scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/scan_bad
	SCAN_SIM_COMMAND='$(call check_sim,$(CHECKS_DIR)/scan_bad/files.f,scan_shift_tb)' \
		$(PYTHON) scripts/scan_shift.py --bad-case --out-dir $(CHECKS_DIR)/scan_bad; test $$? -eq 1
	@mkdir -p $(CHECKS_DIR)/scan_loose
	SCAN_SIM_COMMAND='$(call check_sim,$(CHECKS_DIR)/scan_loose/files.f,scan_shift_tb)' \
		$(PYTHON) scripts/scan_shift.py --bad-loose --out-dir $(CHECKS_DIR)/scan_loose; test $$? -eq 1
