# Boys function unit

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF ?= signoff

include tools/tools.mk
-include mk/*.mk

.PHONY: all vectors model-check unit bench-lock ci signoff views clean

all: views

# Hand-off views of both levels, with their manifest
views: handoff

# Whole sign-off: the lane, then the top on the lane's views, then the project's own checks
SIGNOFF_CORES := 12

signoff: views
	$(SIGNOFF) run signoff/bfu_lane.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bfu_lane
	$(SIGNOFF) run signoff/bfu.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bfu
	$(MAKE) -k checks

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model-check:
	$(PYTHON) model/error_sweep.py --quick

clean:
	rm -rf $(BUILD)/*

# Sign-off groups that CI runs on every landing
CI_DIR := $(BUILD)/ci

.PHONY: ci-function-top ci-function-lane ci-mutants-lane ci-coverage-top ci-coverage-lane ci-checks lane-gate top-gate

# Hold the lane's routed slack and router markers to the open items
lane-gate: lane-final
	$(PYTHON) scripts/flow_gate.py --level bfu_lane --summary $(BUILD)/bfu_lane/reports/5_3_summary.rpt \
		--drc $(BUILD)/bfu_lane/reports/5_3_route_drc.rpt

# Hold the top's routed slack and router markers to the open items
top-gate: top-final
	$(PYTHON) scripts/flow_gate.py --level bfu --summary $(BUILD)/bfu/reports/6_1_summary.rpt \
		--drc $(BUILD)/bfu/reports/5_2_route_drc.rpt $(BUILD)/bfu/reports/5_3_route_drc.rpt \
		$(BUILD)/bfu/reports/5_4_hold_repair_route_drc.rpt $(BUILD)/bfu/reports/5_5_hold_repair_route_drc.rpt \
		$(BUILD)/bfu/reports/5_6_eco_route_drc.rpt

# Each sign-off run takes four cores, because the flow runs beside it
CI_CORES := 4

ci-function-top:
	$(SIGNOFF) run signoff/bfu.toml -j $(CI_CORES) --only lock,design,bench,mutants --out $(CI_DIR)/signoff-bfu

ci-function-lane:
	$(SIGNOFF) run signoff/bfu_lane.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_DIR)/signoff-bfu_lane

ci-mutants-lane:
	$(SIGNOFF) run signoff/bfu_lane.toml -j $(CI_CORES) --only mutants --out $(CI_DIR)/signoff-bfu_lane-mutants

ci-coverage-top:
	$(SIGNOFF) run signoff/bfu.toml -j $(CI_CORES) --only coverage --out $(CI_DIR)/signoff-bfu-coverage

ci-coverage-lane:
	$(SIGNOFF) run signoff/bfu_lane.toml -j $(CI_CORES) --only coverage --out $(CI_DIR)/signoff-bfu_lane-coverage

ci-checks:
	$(MAKE) check-slvt
	$(MAKE) check-transport
	$(MAKE) check-reset-x
	$(MAKE) check-capture-hold-bad

# Three streams side by side, each quoted list in order: the top's function groups and the extra benches,
# the lane's function groups, and the flow
CI_STEPS := "model-check unit ci-function-top ci-coverage-top bench-extra bench-extra-bad bench-edge bench-edge-bad" \
	"ci-function-lane ci-mutants-lane ci-coverage-lane select-check select-check-bad" \
	"lane-place lane-check lane-early lane-final lane-gate lane-gds lane-views \
	top-place top-check top-early top-final top-gate ci-checks lane-equiv top-chain-equiv"

ci:
	scripts/ci.sh $(CI_STEPS)
