# Boys function unit

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF ?= signoff

include tools/tools.mk
-include mk/*.mk

.PHONY: all vectors model-check unit bench-lock ci signoff views clean

all: views

# Hand-off views of both levels, with their manifest, for each release in turn
views: handoff handoff-eco handoff-r12 handoff-r13

# Whole sign-off of every release, each top after its lane and followed by the project's own checks
# Releases 1.0 and 1.1 run as one chain and 1.2 and 1.3 as another, side by side, since neither reads the
# other's runs. Each run takes seven cores.
SIGNOFF_CORES := 7

.PHONY: signoff-base signoff-spare

signoff: views
	$(MAKE) -j2 -k signoff-base signoff-spare

signoff-base:
	$(SIGNOFF) run signoff/bfu_lane.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bfu_lane
	$(SIGNOFF) run signoff/bfu.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bfu
	$(MAKE) -k checks
	$(SIGNOFF) run signoff/bfu_eco1.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bfu_eco1
	$(MAKE) -k eco-checks

signoff-spare:
	$(SIGNOFF) run signoff/bfu_lane_r12.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bfu_lane_r12
	$(SIGNOFF) run signoff/bfu_r12.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bfu_r12
	$(MAKE) -k spare-checks
	$(SIGNOFF) run signoff/bfu_r13.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bfu_r13
	$(MAKE) -k fix-checks

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model-check:
	$(PYTHON) model/error_sweep.py --quick

clean:
	rm -rf $(BUILD)/*

# Sign-off groups that CI runs on every landing
CI_DIR := $(BUILD)/ci

.PHONY: ci-function-top ci-function-lane ci-mutants-lane ci-coverage-top ci-coverage-lane ci-checks lane-gate top-gate \
	ci-function-eco ci-mutants-eco ci-coverage-eco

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

# The 1.3 configuration's function groups run on the 1.3 copy that eco13-src makes
.PHONY: ci-function-r13 ci-mutants-r13

ci-function-r13: eco13-src
	$(SIGNOFF) run signoff/bfu_r13.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_DIR)/signoff-bfu_r13

ci-mutants-r13: eco13-src
	$(SIGNOFF) run signoff/bfu_r13.toml -j $(CI_CORES) --only mutants --out $(CI_DIR)/signoff-bfu_r13-mutants

# The ECO's function groups run on the patched copy that eco-src makes
ci-function-eco: eco-src
	$(SIGNOFF) run signoff/bfu_eco1.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_DIR)/signoff-bfu_eco1

ci-mutants-eco: eco-src
	$(SIGNOFF) run signoff/bfu_eco1.toml -j $(CI_CORES) --only mutants --out $(CI_DIR)/signoff-bfu_eco1-mutants

ci-coverage-eco: eco-src
	$(SIGNOFF) run signoff/bfu_eco1.toml -j $(CI_CORES) --only coverage --out $(CI_DIR)/signoff-bfu_eco1-coverage

ci-checks:
	$(MAKE) check-slvt
	$(MAKE) check-transport
	$(MAKE) check-reset-x
	$(MAKE) check-capture-hold-bad

# Three streams side by side, each quoted list in order: the function groups of the 1.0 and 1.1 tops,
# those of the lane and the 1.3 top, and the flow
CI_STEPS := "model-check unit ci-function-top ci-coverage-top ci-function-eco ci-mutants-eco" \
	"ci-function-lane ci-mutants-lane ci-coverage-lane eco-bench ci-coverage-eco eco13-bench ci-function-r13 ci-mutants-r13" \
	"lane-place lane-check lane-early lane-final lane-gate lane-gds lane-views \
	top-place top-check top-early top-final top-gate ci-checks lane-equiv top-chain-equiv \
	eco-gate eco-chain-equiv spare-gate spare-lane-equiv spare-route-equiv fix-gate fix-chain-equiv"

# The patched copies are made once before the streams start, since all three read them
ci:
	-$(MAKE) --no-print-directory eco-src
	-$(MAKE) --no-print-directory eco13-src
	scripts/ci.sh $(CI_STEPS)
