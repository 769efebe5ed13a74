# Tool commands

# Synthesis
SYNTH := gatesyn
SYNTH_LANE_SCRIPT := tools/synth_lane.tcl

# Place and route, which takes OpenROAD's command line and Tcl
OPENROAD_EXE := $(shell command -v laypnr)
PNR := $(OPENROAD_EXE)

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# $(call synth_lane,OUT_DIR,SDC,RTL_FILES): synthesize the lane into OUT_DIR/synth.v
synth_lane = $(SYNTH) $(SYNTH_LANE_SCRIPT) $(1) $(2) $(3)

# $(call layout_step,SCRIPT): run one layout step in a fresh session and leave
layout_step = FLOW_HOOKS=$(abspath tools/hooks) $(PNR) -exit $(1)

# $(call sim_run,FILE_LIST,TOP,SEED): four-state simulation of a file list
sim_run = $(SIM) sim --threads 2 --build-threads 2 -f $(1) --top $(2) --seed $(3)

# Equivalence checks, lane and top
include tools/equiv.mk
